#!/usr/bin/env python3
# The eight slices of a top layout stand where release 1.0 placed them

import re
import sys

PLACEMENT = re.compile(r"^\s*-\s+(u_slice\d+)\s+atu_slice\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;")


def slices(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = PLACEMENT.match(line)
            if match:
                name, _, x, y, orient = match.groups()
                found[name] = (int(x), int(y), orient)
    if len(found) != 8:
        sys.exit(f"FAIL slice places: {path} places {len(found)} slices, 8 expected")
    return found


reference, layout = sys.argv[1:3]
expected = slices(reference)
placed = slices(layout)
moved = [f"{name} at {placed.get(name)} against {place}" for name, place in sorted(expected.items()) if placed.get(name) != place]
for line in moved:
    print(f"FAIL slice places: {line}")
if moved:
    sys.exit(1)
print(f"PASS slice places: the eight slices of {layout} stand as in {reference}")
