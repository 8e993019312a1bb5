#!/usr/bin/env python3
"""Buffers and delay cells of routed layouts, split by the step that inserted them."""

import argparse
import collections
import re
import sys

# The layout tools name each inserted cell after its step.
CAUSES = [
    ("clock tree", r"^(clkbuf|clkload|clock_)"),
    ("hold repair", r"^hold"),
    ("setup repair", r"^(rebuffer|split|gate_clone|sizeup)"),
    ("input ports", r"^input"),
    ("output ports", r"^output"),
    ("slew and load repair", r"^(load_slew|wire|max_cap|max_length|fanout)"),
]


def buffers(path):
    found = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not in_components or not stripped.startswith("- "):
                continue
            words = stripped.split()
            name, master = words[1].replace("\\", ""), words[2]
            if not re.match(r"^(BUF|HB)", master):
                continue
            cause = next((label for label, pattern in CAUSES if re.match(pattern, name)), "other")
            kind = "delay cells" if master.startswith("HB") else "buffers"
            found[(cause, kind)] += 1
    if not in_components:
        sys.exit(f"FAIL buffers by cause: no COMPONENTS section in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    arguments = parser.parse_args()

    columns = []
    for item in arguments.layouts:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL buffers by cause: {item} is not LABEL=DEF")
        columns.append((label, buffers(path)))

    keys = sorted({key for _, found in columns for key in found},
                  key=lambda key: ([label for label, _ in CAUSES] + ["other"]).index(key[0]) * 2 + (key[1] == "delay cells"))
    print("cause".ljust(24) + "kind".ljust(13) + "".join(label.rjust(10) for label, _ in columns))
    for key in keys:
        print(key[0].ljust(24) + key[1].ljust(13) + "".join(str(found[key]).rjust(10) for _, found in columns))
    for kind in ("buffers", "delay cells"):
        totals = [sum(count for (cause, each), count in found.items() if each == kind) for _, found in columns]
        print("total".ljust(24) + kind.ljust(13) + "".join(str(total).rjust(10) for total in totals))


if __name__ == "__main__":
    main()
