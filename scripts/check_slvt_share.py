#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or Verilog netlist."""
import argparse
import re
import sys

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_INSTANCE = re.compile(r"(?:^|;)\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    text = COMMENTS.sub(" ", text)
    masters = []
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        masters += [name for name in VERILOG_INSTANCE.findall(body)
                    if name not in ("module", "input", "output", "inout", "wire", "assign")]
    if not masters:
        raise ValueError("no module with instances")
    return masters


def read_masters(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if path.endswith(".def"):
        return masters_from_def(text)
    return masters_from_verilog(text)


def count_flavours(masters):
    flavours = {}
    for master in masters:
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    parser.add_argument("--max-count", type=int, default=None, metavar="N",
                        help="also fail when the SLVT cells outnumber N")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DESIGN",
                        help="count every instance of MASTER as the standard cells of DESIGN")
    args = parser.parse_args()

    # Count, with each block instance standing for the block's own cells
    path = args.design
    try:
        masters = read_masters(path)
        flavours = count_flavours(masters)
        blocks = []
        for entry in args.block:
            name, _, block_design = entry.partition("=")
            instances = masters.count(name)
            if not instances:
                raise ValueError(f"no instance of {name}")
            path = block_design
            for flavour, count in count_flavours(read_masters(path)).items():
                flavours[flavour] = flavours.get(flavour, 0) + instances * count
            blocks.append(f"{instances} x {name} ({path})")
    except (OSError, ValueError) as error:
        print(f"FAIL SLVT share: cannot read {path}: {error}")
        return 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL SLVT share: no standard cells in {args.design}")
        return 1
    slvt = flavours.get("SL", 0)
    share = 100.0 * slvt / total

    counts = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    design = " with ".join([args.design] + blocks)
    print(f"{design}: {total} standard cells ({counts}), taps and fill left out")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% ({slvt} of {total}, at most {args.limit:g}%)")
    if args.max_count is not None:
        count_verdict = "PASS" if slvt <= args.max_count else "FAIL"
        print(f"{count_verdict} SLVT count {slvt} (at most {args.max_count})")
        if count_verdict == "FAIL":
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
