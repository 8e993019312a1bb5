#!/usr/bin/env python3
"""The outline and every macro's place and orientation in a layout DEF, against a reference DEF."""
import argparse
import re
import sys

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE_AREA = re.compile(r"^\s*DIEAREA\s+(.*?)\s*;")
COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Unreadable(Exception):
    pass


def read_layout(path, master):
    """Database units, outline text and {name: (master, x, y, orientation)} of the macros."""
    units = outline = None
    declared = None
    entries = []
    pending = ""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if declared is None:
                if units is None and (match := UNITS.match(line)):
                    units = int(match.group(1))
                elif outline is None and (match := DIE_AREA.match(line)):
                    outline = " ".join(match.group(1).split())
                elif match := COMPONENTS.match(line):
                    declared = int(match.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            while ";" in pending:
                entry, pending = pending.split(";", 1)
                if entry.strip():
                    entries.append(entry.strip())
        else:
            raise Unreadable("no complete COMPONENTS section" if declared is not None else "no COMPONENTS section")
    if units is None or outline is None:
        raise Unreadable("no UNITS or no DIEAREA before the components")
    if pending.strip() or len(entries) != declared:
        raise Unreadable(f"COMPONENTS says {declared}, {len(entries)} read")

    macros = {}
    for entry in entries:
        match = ENTRY.match(entry)
        if not match:
            raise Unreadable(f"cannot read the component {entry[:80]!r}")
        name, cell = match.groups()
        if not master.fullmatch(cell):
            continue
        place = PLACE.search(entry)
        if not place:
            raise Unreadable(f"macro {name} is not placed")
        macros[name] = (cell, int(place.group(2)), int(place.group(3)), place.group(4))
    return units, outline, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose outline and macro places must be kept")
    parser.add_argument("layout", help="DEF to check")
    parser.add_argument("--master", required=True, help="regular expression for the macros' masters")
    args = parser.parse_args()

    try:
        master = re.compile(args.master)
    except re.error as error:
        print(f"FAIL macro places: --master {args.master!r}: {error}")
        return 1
    layouts = []
    for path in (args.reference, args.layout):
        try:
            layouts.append(read_layout(path, master))
        except (OSError, Unreadable) as error:
            print(f"FAIL macro places: cannot read {path}: {error}")
            return 1
    (reference_units, reference_outline, expected), (units, outline, placed) = layouts
    if not expected:
        print(f"FAIL macro places: no macro of {args.master} in {args.reference}")
        return 1

    faults = []
    if units != reference_units:
        faults.append(f"{units} units a micron against {reference_units}")
    if outline != reference_outline:
        faults.append(f"outline {outline} against {reference_outline}")
    for name in sorted(set(expected) | set(placed)):
        if name not in placed:
            faults.append(f"{name} missing")
        elif name not in expected:
            faults.append(f"{name} ({placed[name][0]}) not in the reference")
        elif placed[name] != expected[name]:
            cell, x, y, orientation = placed[name]
            _, x0, y0, orientation0 = expected[name]
            faults.append(f"{name} at ({x} {y}) {orientation} against ({x0} {y0}) {orientation0}")
    for fault in faults:
        print(f"FAIL macro places: {fault}")
    if faults:
        return 1
    print(f"PASS macro places: outline {outline} and {len(placed)} macros of {args.layout} as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
