#!/usr/bin/env python3
"""Check that a VDD and VSS strap pair on one layer sits on the middle of every block of a routed DEF."""

import argparse
import re
import sys


def read_lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    sys.exit(f"FAIL strap centring: no SIZE of {macro} in {path}")


def read_def(path, macro, layer):
    units = None
    blocks = []
    straps = {"VDD": set(), "VSS": set()}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if found:
                units = float(found.group(1))
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("SPECIALNETS "):
                section = "specialnets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if found and found.group(2) == macro:
                    blocks.append((found.group(1), int(found.group(3)), found.group(5)))
            elif section == "specialnets":
                found = re.match(r"- (\S+)", stripped)
                if found:
                    net = found.group(1)
                # A vertical stripe on the layer: both ends at one x
                found = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", stripped)
                if found and net in straps:
                    x1, x2 = found.group(2), found.group(4)
                    if x2 == "*" or x2 == x1:
                        straps[net].add(int(x1))
    if units is None:
        sys.exit(f"FAIL strap centring: no UNITS in {path}")
    return units, blocks, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its width")
    parser.add_argument("--macro", default="atu_slice")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--tolerance", type=float, default=0.01, help="um")
    arguments = parser.parse_args()

    width, _ = read_lef_size(arguments.lef, arguments.macro)
    units, blocks, straps = read_def(arguments.def_file, arguments.macro, arguments.layer)
    if not blocks:
        sys.exit(f"FAIL strap centring: no {arguments.macro} in {arguments.def_file}")
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"FAIL strap centring: no {net} strap on {arguments.layer} in {arguments.def_file}")

    failures = 0
    print(f"{'block':<12}{'middle um':>12}{'VDD um':>10}{'VSS um':>10}{'pair um':>10}{'off um':>9}")
    for name, x, orientation in blocks:
        middle = x / units + width / 2.0
        vdd = min(straps["VDD"], key=lambda position: abs(position / units - middle)) / units
        vss = min(straps["VSS"], key=lambda position: abs(position / units - middle)) / units
        pair = (vdd + vss) / 2.0
        offset = pair - middle
        print(f"{name:<12}{middle:>12.3f}{vdd:>10.3f}{vss:>10.3f}{pair:>10.3f}{offset:>+9.3f}")
        if abs(offset) > arguments.tolerance:
            failures += 1
            print(f"FAIL strap centring: the {arguments.layer} pair over {name} is {offset:+.3f} um from its middle "
                  f"(at most {arguments.tolerance} um)")
    if failures:
        sys.exit(1)
    print(f"PASS strap centring: the {arguments.layer} pair over each of {len(blocks)} blocks is within "
          f"{arguments.tolerance} um of its middle")


if __name__ == "__main__":
    main()
