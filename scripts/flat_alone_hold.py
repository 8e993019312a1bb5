#!/usr/bin/env python3
"""Hold slack of the slice's ends in the top's flat timing against the slice timed alone.

Differences are the alone slack less the flat one, so a positive figure is the amount by
which flat reads lower.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SLACK_FAILURE = re.compile(r"^(setup|hold) slack ")


class Fault(Exception):
    pass


# Hold ends of the slice alone, in the format of sign-off's report
def read_alone(path):
    if not os.path.isfile(path):
        raise Fault(f"no alone report {path}")
    ends = {}
    duplicates = 0
    outputs = 0
    worst_line = None
    lowest = math.inf
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) >= 3 and fields[1] == "min":
                worst_line = float(fields[2]) * 1000.0
                continue
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7:
                raise Fault(f"{path}:{number}: slack line not understood: {line.strip()}")
            _, _, role, is_port, slack, pin, start = fields
            try:
                value = float(slack) * 1000.0
            except ValueError:
                raise Fault(f"{path}:{number}: slack {slack!r} is not a number")
            lowest = min(lowest, value)
            if role == "output hold" and is_port == "1":
                outputs += 1
                continue
            if role != "hold" or is_port != "0":
                raise Fault(f"{path}:{number}: hold end of role {role!r}, port {is_port!r} not understood")
            if pin in ends:
                duplicates += 1
                if value >= ends[pin][0]:
                    continue
            ends[pin] = (value, start)
    if not ends:
        raise Fault(f"{path}: no hold end inside the slice")
    if worst_line is None:
        raise Fault(f"{path}: no worst min line")
    if abs(worst_line - lowest) > 0.001:
        raise Fault(f"{path}: worst min {worst_line:.3f} ps but the lowest end reads {lowest:.3f} ps")
    return ends, outputs, duplicates


# The parasitics that sign-off read, from its session script
def alone_parasitics(path):
    script = os.path.join(os.path.dirname(path), "sta.tcl")
    if not os.path.isfile(script):
        raise Fault(f"no session script {script} beside the alone report")
    with open(script) as handle:
        for line in handle:
            found = re.match(r'^set ::so::spef "(.*)"\s*$', line)
            if found:
                return found.group(1) or "none (no parasitics)"
    raise Fault(f"{script}: no SPEF named")


# The frame of an alone report from a session of the flat timer
# It names its session and parasitics and closes with the count of its slack
# lines, so a cut or foreign list fails here.
def alone_session(path, corner, mode):
    if not os.path.isfile(path):
        raise Fault(f"no alone report {path} (the alone session stopped before writing it)")
    named = {}
    slacks = 0
    closing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if closing is not None:
                raise Fault(f"{path}:{number}: line after the closing count")
            if kind == "session" and len(fields) == 3:
                named[kind] = (fields[1], fields[2])
            elif kind in ("netlist", "parasitics", "constraints") and len(fields) == 2:
                named[kind] = fields[1]
            elif kind == "slack":
                slacks += 1
            elif kind == "worst":
                continue
            elif kind == "ends" and len(fields) == 2 and fields[1].isdigit():
                closing = int(fields[1])
            else:
                raise Fault(f"{path}:{number}: line not understood: {line.strip()}")
    if closing is None:
        raise Fault(f"{path}: no closing count, the list is cut")
    if closing != slacks:
        raise Fault(f"{path}: {slacks} slack lines, the closing count says {closing}")
    for kind in ("session", "netlist", "parasitics", "constraints"):
        if kind not in named:
            raise Fault(f"{path}: no {kind} line")
    if named["session"] != (corner, mode):
        raise Fault(f"{path}: session {named['session']}, expected {corner} {mode}")
    return named


# The flat session's list of slice ends
def read_flat(path, corner, mode, copies):
    if not os.path.isfile(path):
        raise Fault(f"no flat end list {path} (the flat session stopped before writing it)")
    session = None
    parasitics = {}
    slices = []
    failures = []
    slacks = defaultdict(dict)
    untimed = defaultdict(set)
    lines = 0
    closing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if closing is not None:
                raise Fault(f"{path}:{number}: line after the closing count")
            if kind == "session" and len(fields) == 3:
                session = (fields[1], fields[2])
            elif kind == "parasitics" and len(fields) == 3:
                parasitics[fields[1]] = fields[2]
            elif kind == "slice" and len(fields) == 2:
                slices.append(fields[1])
            elif kind == "failure" and len(fields) >= 2:
                failures.append("\t".join(fields[1:]))
            elif kind == "end" and len(fields) == 4:
                try:
                    slacks[fields[1]][fields[2]] = float(fields[3])
                except ValueError:
                    raise Fault(f"{path}:{number}: slack {fields[3]!r} is not a number")
                lines += 1
            elif kind == "untimed" and len(fields) == 3:
                untimed[fields[1]].add(fields[2])
                lines += 1
            elif kind == "ends" and len(fields) == 2 and fields[1].isdigit():
                closing = int(fields[1])
            else:
                raise Fault(f"{path}:{number}: line not understood: {line.strip()}")
    if closing is None:
        raise Fault(f"{path}: no closing count, the list is cut")
    if closing != lines:
        raise Fault(f"{path}: {lines} ends listed, the closing count says {closing}")
    if session != (corner, mode):
        raise Fault(f"{path}: session {session}, expected {corner} {mode}")
    if len(slices) != copies:
        raise Fault(f"{path}: {len(slices)} slice copies, {copies} expected")
    for kind in ("top", "slice"):
        if kind not in parasitics:
            raise Fault(f"{path}: the {kind} parasitics are not named")
    faults = [failure for failure in failures if not SLACK_FAILURE.match(failure)]
    if faults:
        raise Fault(f"{path}: the flat session failed: {'; '.join(faults)}")
    return {"slices": slices, "slacks": slacks, "untimed": untimed, "parasitics": parasitics,
            "verdicts": failures}


def histogram(values, low=-10, high=10):
    bins = defaultdict(int)
    for value in values:
        bins[max(low - 1, min(high, math.floor(value)))] += 1
    rows = []
    for start in range(low - 1, high + 1):
        if not bins.get(start):
            continue
        if start == low - 1:
            label = f"below {low:+d}"
        elif start == high:
            label = f"{high:+d} and above"
        else:
            label = f"{start:+d} to {start + 1:+d}"
        rows.append((label, bins[start]))
    return rows


def compare(mode, flat_path, alone_path, args, out):
    if args.alone_from == "session":
        named = alone_session(alone_path, args.corner, mode)
    alone, outputs, duplicates = read_alone(alone_path)
    flat = read_flat(flat_path, args.corner, mode, args.slices)
    failures = []
    lines = []
    say = lines.append

    say(f"== {args.corner} {mode}")
    if args.alone_from == "session":
        say(f"alone, in the flat timer: {alone_path}")
        say(f"  netlist {named['netlist']}")
        say(f"  constraints {named['constraints']}")
        say(f"  parasitics {named['parasitics']}")
    else:
        say(f"alone: {alone_path}")
        say(f"  parasitics {alone_parasitics(alone_path)}")
    say(f"  {len(alone)} hold ends inside the slice, {outputs} output ports left out"
        + (f", {duplicates} ends listed twice (the lower kept)" if duplicates else ""))
    say(f"flat: {flat_path}")
    say(f"  parasitics of the top {flat['parasitics']['top']}")
    say(f"  parasitics of each slice copy {flat['parasitics']['slice']}")
    for verdict in flat["verdicts"]:
        say(f"  the flat check's own verdict: {verdict}")

    # Partners in every copy
    order = sorted(alone, key=lambda pin: alone[pin][0])
    rank = {pin: index for index, pin in enumerate(order)}
    rows = []
    unmatched = []
    for pin in order:
        alone_slack = alone[pin][0]
        missing = []
        for copy in flat["slices"]:
            flat_slack = flat["slacks"][copy].get(pin)
            if flat_slack is None:
                reason = "untimed" if pin in flat["untimed"][copy] else "absent"
                missing.append(f"{copy} {reason}")
                continue
            rows.append((alone_slack - flat_slack, pin, copy, alone_slack, flat_slack))
        if missing:
            unmatched.append((pin, alone_slack, missing))
    matched = len(alone) - len(unmatched)
    flat_only = set()
    for copy in flat["slices"]:
        flat_only |= set(flat["slacks"][copy]) - set(alone)
    say(f"matched: {matched} of {len(alone)} alone ends in all {len(flat['slices'])} copies, "
        f"{len(rows)} end-copy pairs; {len(flat_only)} flat slice ends are not in the alone report")
    for pin, alone_slack, missing in unmatched:
        if rank[pin] < args.worst:
            failures.append(f"{args.corner} {mode}: {pin} (alone {alone_slack:.3f} ps, rank {rank[pin] + 1}) "
                            f"has no flat partner in {', '.join(missing)}")
    late = [entry for entry in unmatched if rank[entry[0]] >= args.worst]
    if late:
        say(f"  {len(late)} ends outside the {args.worst} worst have no partner in some copy:")
        for pin, alone_slack, missing in late[:10]:
            say(f"    {pin} alone {alone_slack:.3f} ps, rank {rank[pin] + 1}: {', '.join(missing)}")
        if len(late) > 10:
            say(f"    and {len(late) - 10} more")
    if not rows:
        failures.append(f"{args.corner} {mode}: no end has a flat partner")
        return lines, failures, None

    # Per end, the copy where flat reads lowest
    per_end = {}
    for row in rows:
        if row[1] not in per_end or row[0] > per_end[row[1]][0]:
            per_end[row[1]] = row
    low_ends = [row for row in per_end.values() if row[3] < args.low]
    figures = {}
    for label, chosen in ((f"alone under {args.low:g} ps", low_ends), ("all ends", list(per_end.values()))):
        if not chosen:
            say(f"{label}: no matched end")
            figures[label] = None
            continue
        worst = max(chosen)
        least = min(chosen)
        differences = sorted(row[0] for row in chosen)
        median = differences[len(differences) // 2]
        below = sum(1 for value in differences if value > 0)
        figures[label] = worst
        say(f"{label}: {len(chosen)} ends, flat below alone at {below}")
        say(f"  largest flat below alone {worst[0]:+.3f} ps at {worst[2]}/{worst[1]} "
            f"(alone {worst[3]:.3f} ps, flat {worst[4]:.3f} ps)")
        say(f"  largest flat above alone {-least[0]:+.3f} ps at {least[2]}/{least[1]} "
            f"(alone {least[3]:.3f} ps, flat {least[4]:.3f} ps)")
        say(f"  median of alone less flat {median:+.3f} ps")

    # Distribution and copies, over the ends that a margin matters for
    if low_ends:
        say(f"alone less flat (ps), lowest copy of each end with alone under {args.low:g} ps:")
        for label, count in histogram(row[0] for row in low_ends):
            say(f"  {label:>16}  {count:6d}")
        say("largest flat below alone by copy, ends with alone under "
            f"{args.low:g} ps:")
        for copy in flat["slices"]:
            mine = [row for row in rows if row[2] == copy and row[3] < args.low]
            if mine:
                top = max(mine)
                say(f"  {copy}  {top[0]:+.3f} ps at {top[1]}")

    # Table of every end
    table = os.path.join(out, f"{args.corner}_{mode}.ends.tsv")
    with open(table, "w") as handle:
        handle.write("# end\talone_ps\tflat_lowest_ps\tcopy\talone_less_flat_ps\tstartpoint_alone\n")
        for pin in order:
            if pin not in per_end:
                continue
            row = per_end[pin]
            handle.write(f"{pin}\t{row[3]:.3f}\t{row[4]:.3f}\t{row[2]}\t{row[0]:.3f}\t{alone[pin][1]}\n")
    say(f"table: {table}")
    return lines, failures, figures[f"alone under {args.low:g} ps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--session", nargs=3, action="append", required=True,
                        metavar=("MODE", "FLAT_ENDS", "ALONE_TSV"))
    parser.add_argument("--corner", default="ff")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--low", type=float, default=30.0, help="alone slack under which an end counts (ps)")
    parser.add_argument("--worst", type=int, default=200, help="alone ends that must all have flat partners")
    parser.add_argument("--alone-from", choices=("signoff", "session"), default="signoff",
                        help="sign-off's own report, or a session of the flat timer (scripts/slice_alone_hold.tcl)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    report = []
    largest = []
    for mode, flat_path, alone_path in args.session:
        try:
            lines, found, figure = compare(mode, flat_path, alone_path, args, args.out)
        except Fault as fault:
            failures.append(f"{args.corner} {mode}: {fault}")
            continue
        report.extend(lines)
        failures.extend(found)
        if figure is not None:
            largest.append((figure[0], mode, figure))

    if largest and len(largest) == len(args.session):
        value, mode, row = max(largest)
        report.append("")
        report.append(f"flat below alone, alone under {args.low:g} ps, over the modes: {value:+.3f} ps "
                      f"({args.corner} {mode}, {row[2]}/{row[1]})")
        report.append(f"addition to the routed hold margin, rounded up: {math.ceil(max(0.0, value) * 10) / 10:.1f} ps")
    elif not failures:
        failures.append("no mode gave a figure")

    for line in report:
        print(line)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL flat against alone hold: {failure}")
        return 1
    print("PASS flat against alone hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
