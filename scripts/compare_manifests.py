#!/usr/bin/env python3
# Compares a rebuilt hand-off's manifest with a committed one, row by row

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("committed", type=pathlib.Path)
parser.add_argument("rebuilt", type=pathlib.Path)
parser.add_argument("--except", dest="excepted", action="append", default=[],
                    help="a file whose size and digest may differ")
args = parser.parse_args()


def rows(path):
    table = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("file\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"compare_manifests: {path}: unreadable row: {line}")
        table[fields[0]] = tuple(fields[1:])
    if not table:
        sys.exit(f"compare_manifests: {path} has no rows")
    return table


committed = rows(args.committed)
rebuilt = rows(args.rebuilt)
faults = []
for name in sorted(set(committed) | set(rebuilt)):
    if name not in rebuilt:
        faults.append(f"{name} is missing from the rebuilt hand-off")
    elif name not in committed:
        faults.append(f"{name} is not in the committed manifest")
    elif committed[name] != rebuilt[name]:
        if name in args.excepted:
            print(f"differs, as allowed: {name}")
        else:
            faults.append(f"{name} differs: {committed[name][0]} bytes {committed[name][1][:12]} "
                          f"against {rebuilt[name][0]} bytes {rebuilt[name][1][:12]}")
    else:
        print(f"equal: {name}")
for name in args.excepted:
    if name not in committed:
        faults.append(f"{name}, allowed to differ, is not in the committed manifest")
for fault in faults:
    print(f"FAIL hand-off: {fault}")
if faults:
    sys.exit(1)
print(f"PASS hand-off: {len(committed)} files, all equal to {args.committed} but {', '.join(args.excepted) or 'none'}")
