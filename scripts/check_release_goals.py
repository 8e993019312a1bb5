#!/usr/bin/env python3
"""Goals of a top release that the sign-off command gives no figure for.

hold-buffers DEF --max N
    The hold repair's buffers (instances named hold<N>) in a routed DEF, at most N.
ir-rails REPORT --max NET=PCT ...
    The static drop on each named supply net, as the sign-off run's report.json gives it in its
    ir check's items (drop/NET), at most PCT percent.
cell-classes TSV --max LAYOUT:CLASS[+CLASS...]=N ...
    Cells of the named classes together in one layout of a cells-by-class table
    (scripts/cells_by_class.py --tsv), at most N.
flat-floors DIR --min CORNER_MODE.FIGURE=PS ...
    Figures of the flat timing check's summary lines (DIR/CORNER_MODE.log, 'flat CORNER MODE
    name=value ...'), each at least PS; the log must also hold the check's PASS line.

Each item prints PASS or FAIL; a missing input, an unparsed line or an item without its figure
fails. The exit status is 0 only if every item passed.
"""
import argparse
import json
import os
import re
import sys


class Failure(Exception):
    pass


def bound(text, what):
    name, sep, value = text.partition("=")
    try:
        if not sep or not name:
            raise ValueError
        return name, float(value)
    except ValueError:
        raise Failure(f"{what} {text!r} is not NAME=NUMBER")


def hold_buffers(args):
    try:
        with open(args.def_file, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {args.def_file}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"no COMPONENTS section in {args.def_file}")
    names = re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(2), re.M)
    if len(names) != int(section.group(1)):
        raise Failure(f"{args.def_file}: COMPONENTS says {section.group(1)}, {len(names)} read")
    count = sum(1 for name in names if re.fullmatch(r"hold\d+", name))
    verdict = "PASS" if count <= args.max else "FAIL"
    return [f"{verdict} hold buffers: {count} in {args.def_file} (at most {args.max})"]


def ir_rails(args):
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {args.report}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise Failure(f"{args.report}: the ir check did not pass or is missing")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", str(item.get("name", "")))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", str(item.get("text", "")))
        if not value:
            raise Failure(f"{args.report}: cannot read the drop of {match.group(1)}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    lines = []
    for text in args.max:
        net, limit = bound(text, "--max")
        if net not in drops:
            raise Failure(f"{args.report}: no drop for {net}")
        verdict = "PASS" if drops[net] <= limit else "FAIL"
        lines.append(f"{verdict} drop on {net}: {drops[net]:g}% (at most {limit:g}%)")
    return lines


def flat_floors(args):
    summaries = {}
    lines = []
    for text in args.min:
        key, floor = bound(text, "--min")
        session, _, figure = key.partition(".")
        if not figure or "_" not in session:
            raise Failure(f"--min {text!r} is not CORNER_MODE.FIGURE=PS")
        if session not in summaries:
            corner, mode = session.split("_", 1)
            path = os.path.join(args.directory, f"{session}.log")
            try:
                with open(path, encoding="utf-8", errors="replace") as handle:
                    log = handle.read()
            except OSError as error:
                raise Failure(f"cannot read {path}: {error}")
            if not re.search(rf"^PASS flat timing: {corner} {mode}$", log, re.M):
                raise Failure(f"{path}: no PASS line of the flat timing check")
            found = re.findall(rf"^flat {corner} {mode} (.*)$", log, re.M)
            if len(found) != 1:
                raise Failure(f"{path}: {len(found)} summary lines, one expected")
            figures = {}
            for pair in found[0].split():
                name, value = bound(pair, "summary figure")
                figures[name] = value
            summaries[session] = figures
        if figure not in summaries[session]:
            raise Failure(f"{session}: no figure {figure}")
        value = summaries[session][figure]
        verdict = "PASS" if value >= floor else "FAIL"
        lines.append(f"{verdict} flat {session} {figure}: {value:+.1f} ps (at least {floor:+g} ps)")
    return lines


def cell_classes(args):
    counts = {}
    try:
        with open(args.table, encoding="utf-8") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:4] != ["section", "row", "layout", "cells"]:
                raise Failure(f"{args.table} is not a cells-by-class table")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "class":
                    counts[(fields[2], fields[1])] = int(fields[3])
    except (OSError, ValueError, IndexError) as error:
        raise Failure(f"cannot read {args.table}: {error}")
    lines = []
    for text in args.max:
        name, limit = bound(text, "bound")
        layout, sep, classes = name.partition(":")
        if not sep:
            raise Failure(f"bound {text!r} is not LAYOUT:CLASS=N")
        total = 0
        for each in classes.split("+"):
            if (layout, each) not in counts:
                raise Failure(f"no class {each!r} of layout {layout!r} in {args.table}")
            total += counts[(layout, each)]
        verdict = "PASS" if total <= limit else "FAIL"
        lines.append(f"{verdict} cells {layout} {classes}: {total} (at most {limit:g})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold-buffers")
    command.add_argument("def_file")
    command.add_argument("--max", type=int, required=True)
    command = commands.add_parser("ir-rails")
    command.add_argument("report")
    command.add_argument("--max", action="append", required=True)
    command = commands.add_parser("cell-classes")
    command.add_argument("table")
    command.add_argument("--max", action="append", required=True)
    command = commands.add_parser("flat-floors")
    command.add_argument("directory")
    command.add_argument("--min", action="append", required=True)
    args = parser.parse_args()

    try:
        lines = {"hold-buffers": hold_buffers, "ir-rails": ir_rails, "cell-classes": cell_classes,
                 "flat-floors": flat_floors}[args.command](args)
    except Failure as failure:
        print(f"FAIL {args.command}: {failure}")
        return 1
    for line in lines:
        print(line)
    failed = sum(1 for line in lines if line.startswith("FAIL"))
    print(f"{'PASS' if not failed else 'FAIL'} {args.command}: {len(lines) - failed} of {len(lines)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
