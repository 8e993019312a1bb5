#!/usr/bin/env python3
"""Correlation of the flow's routed timing with sign-off's, end by end.

select --worst N --setup-report SS.tsv --hold-report FF.tsv --out ENDS
    The ends to time for one mode, as lines "side end": the N worst setup ends of sign-off's slow
    report, the N worst hold ends of its fast report, and every end whose reported path starts at
    an input port.
union --out ENDS FILE ...
    The ends of several such lists and of the timing sessions' port lines, for the flow's session.
table --mode NAME SS.tsv FF.tsv SETUP_SESSION HOLD_SESSION [--mode ...] --flow-session FLOW
      --reference LABEL --candidate LABEL --out TABLE [--worst N] [--setup-bound PS] [--hold-bound PS]
      [--flow-mode NAME]
    Pairs every chosen end with its slack in each session and writes the table. An end without a
    partner, a session that does not give sign-off's slack with sign-off's parasitics, a candidate
    SPEF that lacks nets of the reference, or a difference past the bounds (5 ps setup, 3 ps hold)
    fails. The flow's session holds one mode's constraints (--flow-mode, the first mode given): in
    that mode every end needs a partner there too, and in the others an end that the flow does not
    time is counted without an offset.

Sign-off's reports are its sta.tsv files. An end's slack is the worst over its path groups. The
registers that capture from an input port are the ends whose path in sign-off's report starts at an
input port, together with the ends of every path from an input port that the session in sign-off's
way finds (its port lines). The exit status is 0 only if every check passed.
"""
import argparse
import os
import sys

REPRODUCTION_PS = 0.1
FAIL_LINES = 20


class Failure(Exception):
    pass


def fields(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                yield number, line.split("\t")


def signoff_report(path):
    """{side: {end: slack_ps}}, {side: {end: startpoint}} and the input ports of sign-off's sta.tsv."""
    slacks = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    inputs = set()
    ended = False
    for number, row in fields(path):
        kind = row[0]
        if kind == "slack":
            if len(row) != 7 or row[1] not in slacks:
                raise Failure(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(row[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed slack {row[4]!r}")
            side, end = row[1], row[5]
            if end not in slacks[side] or slack < slacks[side][end]:
                slacks[side][end] = slack
                starts[side][end] = row[6]
        elif kind == "port":
            if len(row) < 3:
                raise Failure(f"{path}:{number}: unparsed port line")
            if row[2] == "input":
                inputs.add(row[1])
        elif kind == "end":
            ended = True
    if not ended:
        raise Failure(f"{path}: no end line, the report is cut short")
    if not slacks["max"] or not slacks["min"]:
        raise Failure(f"{path}: no slack lines")
    if not inputs:
        raise Failure(f"{path}: no input ports")
    return slacks, starts, inputs


def session(path):
    """The session's header, its parasitics {label: file}, its slacks {label: {side: {end: ps}}}
    and its port ends {side: set}."""
    header = None
    parasitics = {}
    slacks = {}
    ports = {"max": set(), "min": set()}
    ended = False
    for number, row in fields(path):
        kind = row[0]
        if kind == "session":
            header = row[1:]
        elif kind == "parasitics":
            if len(row) < 3:
                raise Failure(f"{path}:{number}: unparsed parasitics line")
            parasitics[row[1]] = row[2]
            slacks[row[1]] = {"max": {}, "min": {}}
        elif kind == "port":
            if len(row) != 4 or row[1] not in ports:
                raise Failure(f"{path}:{number}: unparsed port line")
            ports[row[1]].add(row[2])
        elif kind == "slack":
            if len(row) != 7 or row[1] not in slacks or row[3] not in ("max", "min"):
                raise Failure(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed slack {row[5]!r}")
            table = slacks[row[1]][row[3]]
            if row[4] not in table or slack < table[row[4]]:
                table[row[4]] = slack
        elif kind == "end":
            ended = True
        else:
            raise Failure(f"{path}:{number}: unknown line {kind!r}")
    if header is None:
        raise Failure(f"{path}: no session line")
    if not ended:
        raise Failure(f"{path}: no end line, the session stopped early")
    return header, parasitics, slacks, ports


def chosen(setup, hold, worst):
    """{(side, end): reason} for one mode from sign-off's slow and fast reports."""
    ends = {}
    for side, report in (("max", setup), ("min", hold)):
        slacks, starts, inputs = report
        ranked = sorted(slacks[side].items(), key=lambda item: (item[1], item[0]))
        for end, _ in ranked[:worst]:
            ends[(side, end)] = "worst"
        for end, start in starts[side].items():
            if start in inputs:
                ends[(side, end)] = "both" if (side, end) in ends else "port"
    return ends


def spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, _, value = line.partition(" ")
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def command_select(arguments):
    ends = chosen(signoff_report(arguments.setup_report), signoff_report(arguments.hold_report), arguments.worst)
    with open(arguments.out, "w") as handle:
        for side, end in sorted(ends):
            handle.write(f"{side} {end}\n")
    print(f"selected {len(ends)} ends into {arguments.out}")


def command_union(arguments):
    ends = set()
    for path in arguments.files:
        if path.endswith(".tsv"):
            _, _, _, ports = session(path)
            ends.update((side, end) for side in ports for end in ports[side])
        else:
            for number, row in fields(path):
                words = row[0].split(" ")
                if len(words) != 2:
                    raise Failure(f"{path}:{number}: unparsed end line")
                ends.add(tuple(words))
    with open(arguments.out, "w") as handle:
        for side, end in sorted(ends):
            handle.write(f"{side} {end}\n")
    print(f"{len(ends)} ends into {arguments.out}")


def format_ps(value):
    return "" if value is None else f"{value:.2f}"


def command_table(arguments):
    reference, candidate = arguments.reference, arguments.candidate
    bounds = {"max": arguments.setup_bound, "min": arguments.hold_bound}
    checks = {"max": "setup", "min": "hold"}
    failures = []
    rows = []

    flow_header, flow_parasitics, flow_slacks, _ = session(arguments.flow_session)
    if flow_header[:1] != ["flow"]:
        raise Failure(f"{arguments.flow_session}: not the flow's session")
    if candidate not in flow_parasitics:
        raise Failure(f"{arguments.flow_session}: no parasitics {candidate}")
    covered = {}

    flow_mode = arguments.flow_mode or arguments.mode[0][0]
    untimed = {}
    for mode, setup_path, hold_path, setup_session, hold_session in arguments.mode:
        setup = signoff_report(setup_path)
        hold = signoff_report(hold_path)
        ends = chosen(setup, hold, arguments.worst)
        sessions = {}
        for side, path, corner in (("max", setup_session, "SS"), ("min", hold_session, "FF")):
            header, parasitics, slacks, ports = session(path)
            if header != ["signoff", mode, corner]:
                raise Failure(f"{path}: session of {' '.join(header)}, not signoff {mode} {corner}")
            for label in (reference, candidate):
                if label not in parasitics:
                    raise Failure(f"{path}: no parasitics {label}")
            if parasitics[candidate] != flow_parasitics[candidate]:
                raise Failure(f"{path}: parasitics {candidate} are not the flow session's")
            pair = (parasitics[reference], parasitics[candidate])
            if pair not in covered:
                missing = spef_nets(pair[0]) - spef_nets(pair[1])
                covered[pair] = len(missing)
                if missing:
                    failures.append(f"FAIL parasitics: {len(missing)} nets of {pair[0]} are not in {pair[1]}, "
                                    f"e.g. {sorted(missing)[0]}")
            for end in ports[side]:
                if (side, end) not in ends:
                    ends[(side, end)] = "port"
            sessions[side] = (corner, slacks)

        for (side, end), reason in sorted(ends.items(), key=lambda item: (item[0][0] != "max", item[0][1])):
            corner, slacks = sessions[side]
            report = setup if side == "max" else hold
            signoff = report[0][side].get(end)
            with_reference = slacks[reference][side].get(end)
            with_candidate = slacks[candidate][side].get(end)
            flow = flow_slacks[candidate][side].get(end)
            difference = None if None in (with_reference, with_candidate) else with_candidate - with_reference
            offset = None if None in (flow, with_candidate) else flow - with_candidate
            rows.append([end, mode, corner, checks[side], format_ps(signoff), format_ps(with_candidate),
                         format_ps(with_reference), format_ps(difference), format_ps(flow), format_ps(offset), reason])
            where = f"{mode} {corner} {checks[side]} {end}"
            partners = {"sign-off's report": signoff, f"the session with {reference}": with_reference,
                        f"the session with {candidate}": with_candidate}
            if mode == flow_mode:
                partners["the flow's session"] = flow
            elif flow is None:
                untimed[(mode, side)] = untimed.get((mode, side), 0) + 1
            absent = [name for name, value in partners.items() if value is None]
            if absent:
                failures.append(f"FAIL {where}: no partner in {', '.join(absent)}")
                continue
            if abs(with_reference - signoff) > REPRODUCTION_PS:
                failures.append(f"FAIL {where}: the session reads {with_reference:.2f} ps with {reference}, "
                                f"sign-off {signoff:.2f} ps")
            if abs(difference) > bounds[side]:
                failures.append(f"FAIL {where}: {candidate} {with_candidate:.2f} ps against {reference} "
                                f"{with_reference:.2f} ps, {difference:+.2f} ps past {bounds[side]:g} ps")

    summary = []
    for mode in [entry[0] for entry in arguments.mode]:
        for side in ("max", "min"):
            group = [row for row in rows if row[1] == mode and row[3] == checks[side]]
            paired = [row for row in group if row[4] and row[7]]
            differences = [float(row[7]) for row in paired]
            offsets = [float(row[9]) for row in paired if row[9]]
            failing = sum(1 for value in differences if abs(value) > bounds[side])
            needed = len(group) - untimed.get((mode, side), 0)
            complete = len(paired) == len(group) and len(offsets) == needed
            verdict = "PASS" if group and complete and not failing else "FAIL"
            if paired and offsets:
                count = untimed.get((mode, side), 0)
                not_timed = f", {count} not timed by the flow" if count else ""
                summary.append(
                    f"{verdict} {mode} {checks[side]}: {len(group)} ends, {len(paired)} paired, {failing} past "
                    f"{bounds[side]:g} ps; {candidate} - {reference} {min(differences):+.2f} to {max(differences):+.2f} ps; "
                    f"session offset {min(offsets):+.2f} to {max(offsets):+.2f} ps, mean "
                    f"{sum(offsets) / len(offsets):+.2f} ps{not_timed}")
            else:
                summary.append(f"FAIL {mode} {checks[side]}: {len(group)} ends, {len(paired)} paired, "
                               f"{len(offsets)} timed by the flow")

    sources = [arguments.flow_session] + [path for entry in arguments.mode for path in entry[1:]]
    sources = [os.path.relpath(path) if os.path.abspath(path).startswith(os.getcwd() + os.sep) else path
               for path in sources]
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/correlation_table.py from {len(sources)} files:\n")
        for path in sources:
            handle.write(f"#   {path}\n")
        handle.write(f"# Slacks in ps. difference = {candidate} - {reference} in sign-off's way; "
                     f"session offset = the flow's session - sign-off's way, both with {candidate}.\n")
        for line in summary:
            handle.write(f"# {line}\n")
        handle.write("\t".join(["end", "mode", "corner", "check", "signoff_report", f"with_{candidate}",
                                f"with_{reference}", "difference", "flow_session", "session_offset", "chosen"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    shown = 0
    for line in failures:
        if shown < FAIL_LINES or line.startswith("FAIL parasitics"):
            print(line)
            shown += 1
    if len(failures) > shown:
        print(f"FAIL ... and {len(failures) - shown} more in {arguments.out}")
    for line in summary:
        print(line)
    verdict = "PASS" if not failures and all(line.startswith("PASS") for line in summary) else "FAIL"
    print(f"{verdict} correlation {candidate} against {reference}: {len(rows)} ends, {len(failures)} failures, "
          f"table {arguments.out}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("select")
    select.add_argument("--worst", type=int, default=200)
    select.add_argument("--setup-report", required=True)
    select.add_argument("--hold-report", required=True)
    select.add_argument("--out", required=True)
    union = commands.add_parser("union")
    union.add_argument("--out", required=True)
    union.add_argument("files", nargs="+")
    table = commands.add_parser("table")
    table.add_argument("--mode", nargs=5, action="append", required=True,
                       metavar=("NAME", "SETUP_REPORT", "HOLD_REPORT", "SETUP_SESSION", "HOLD_SESSION"))
    table.add_argument("--flow-session", required=True)
    table.add_argument("--reference", default="signoff")
    table.add_argument("--candidate", default="flow")
    table.add_argument("--worst", type=int, default=200)
    table.add_argument("--setup-bound", type=float, default=5.0)
    table.add_argument("--hold-bound", type=float, default=3.0)
    table.add_argument("--flow-mode")
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "select":
            command_select(arguments)
            return 0
        if arguments.command == "union":
            command_union(arguments)
            return 0
        return command_table(arguments)
    except Failure as failure:
        print(f"FAIL correlation: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
