#!/usr/bin/env python3
"""Standard cells of two routed layouts by class, threshold voltage and drive strength."""
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"x((?:\d+|p\d+)(?:p\d+)?[A-Za-z]*)$")
MASTER_NAME = re.compile(r"^[A-Za-z_][\w$\[\]./]*$")
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]$")
ATTRIBUTES = {"SOURCE", "UNPLACED", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER",
              "GENERATE", "PROPERTY", "MASKSHIFT"}

# Classes in report order
CLASSES = [
    ("buffers", "buffers"),
    ("delay", "delay cells"),
    ("inverters", "inverters"),
    ("gates", "clock gates"),
    ("sequential", "sequential"),
    ("ties", "tie cells"),
    ("combinational", "combinational"),
    ("physical", "physical"),
    ("macros", "macros, blocks"),
]
THRESHOLDS = [("L", "L (LVT)"), ("SL", "SL (SLVT)"), ("R", "R (RVT)"), ("SRAM", "SRAM")]


class ReportError(Exception):
    pass


def read_lefs(paths):
    areas = {}
    for path in paths:
        found = 0
        master = None
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        master = words[1]
                    elif words[0] == "SIZE" and master and len(words) >= 4 and words[2] == "BY":
                        areas[master] = float(words[1]) * float(words[3].rstrip(";"))
                        found += 1
                    elif words[0] == "END" and len(words) > 1 and words[1] == master:
                        master = None
        except OSError as error:
            raise ReportError(f"cannot read LEF {path}: {error.strerror}")
        except ValueError:
            raise ReportError(f"{path}: unreadable SIZE of {master}")
        if not found:
            raise ReportError(f"{path}: no MACRO with a SIZE")
    return areas


def parse_component(statement):
    match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", statement)
    if not match or not MASTER_NAME.match(match.group(2)):
        return None
    rest = match.group(3).strip()
    if rest and not rest.startswith("+"):
        return None
    for attribute in filter(None, (part.strip() for part in rest.split("+"))):
        keyword = attribute.split()[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if not PLACEMENT.match(attribute):
                return None
        elif keyword not in ATTRIBUTES:
            return None
    return match.group(2)


def read_components(path):
    masters = []
    declared = None
    statement = ""
    start = 0
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if declared is None:
                    header = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                    if header:
                        declared = int(header.group(1))
                    continue
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise ReportError(f"{path}:{start}: cannot parse component: {statement}")
                    break
                if not text or text.startswith("#"):
                    continue
                if not statement:
                    start = number
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                master = parse_component(statement)
                if master is None:
                    raise ReportError(f"{path}:{start}: cannot parse component: {statement}")
                masters.append(master)
                statement = ""
            else:
                if declared is None:
                    raise ReportError(f"{path}: no COMPONENTS section")
                raise ReportError(f"{path}: no END COMPONENTS")
    except OSError as error:
        raise ReportError(f"cannot read DEF {path}: {error.strerror}")
    if len(masters) != declared:
        raise ReportError(f"{path}: COMPONENTS declares {declared}, the section holds {len(masters)}")
    return masters


def classify(master):
    match = STANDARD_CELL.match(master)
    if not match:
        return "macros"
    base = match.group(1)
    if base.startswith(("TAPCELL", "DECAP", "FILL")):
        return "physical"
    if base.startswith("BUF"):
        return "buffers"
    if base.startswith("HB"):
        return "delay"

    # Clock inverters (CKINVDC) count with the inverters
    if base.startswith(("INV", "CKINV")):
        return "inverters"
    if base.startswith("ICG"):
        return "gates"
    if base.startswith(("DFF", "ASYNC_DFF", "SDF", "DHL", "DLL")):
        return "sequential"
    if base.startswith("TIE"):
        return "ties"
    return "combinational"


def drive_strength(master):
    match = DRIVE.search(STANDARD_CELL.match(master).group(1))
    return "x" + match.group(1) if match else "none"


def drive_order(drive):
    number = re.match(r"x(\d*)(?:p(\d+))?", drive)
    if not number or not (number.group(1) or number.group(2)):
        return (float("inf"), drive)
    return (float(f"{number.group(1) or 0}.{number.group(2) or 0}"), drive)


def summarize(masters, areas):
    summary = {
        "cells": {name: 0 for name, _ in CLASSES},
        "area": {name: 0.0 for name, _ in CLASSES},
        "thresholds": {name: 0 for name, _ in THRESHOLDS},
        "drives": {"buffers": {}, "combinational": {}},
        "without_area": 0,
    }
    missing = {}
    for master in masters:
        name = classify(master)
        summary["cells"][name] += 1
        if master in areas:
            summary["area"][name] += areas[master]
        elif name == "macros":
            summary["without_area"] += 1
        else:
            missing[master] = missing.get(master, 0) + 1
        if name in ("physical", "macros"):
            continue
        summary["thresholds"][STANDARD_CELL.match(master).group(2)] += 1
        if name in summary["drives"]:
            drives = summary["drives"][name]
            drive = drive_strength(master)
            drives[drive] = drives.get(drive, 0) + 1
    summary["missing"] = missing
    summary["total_area"] = sum(summary["area"].values())
    summary["logic"] = sum(summary["thresholds"].values())
    return summary


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rounded(value, digits):
    return round(value, digits) + 0.0


def write_report(layouts, output):
    (first_label, first), (second_label, second) = [(label, summary) for label, _, summary in layouts]
    for label, path, _ in layouts:
        print(f"{label:>6}  {path}", file=output)

    # Classes
    print("\nCells by class (area share of all cells with a LEF size)\n", file=output)
    group = "{:-^28}"
    print(f"{'':16}" + "  ".join(group.format(f" {text} ") for text in (first_label, second_label, "change")),
          file=output)
    columns = f"{'class':16}" + "  ".join(["{:>8} {:>10} {:>8}"] * 3)
    print(columns.format(*(["cells", "area um2", "share"] * 2 + ["cells", "area um2", "points"])), file=output)
    rows = [(name, text) for name, text in CLASSES] + [("total", "total")]
    for name, text in rows:
        values = []
        for summary in (first, second):
            cells = sum(summary["cells"].values()) if name == "total" else summary["cells"][name]
            area = summary["total_area"] if name == "total" else summary["area"][name]
            values.append((cells, area, percent(area, summary["total_area"])))
        change = [values[1][0] - values[0][0], rounded(values[1][1] - values[0][1], 1),
                  rounded(values[1][2] - values[0][2], 2)]
        print(f"{text:16}" + "  ".join([
            f"{values[0][0]:>8} {values[0][1]:>10.1f} {values[0][2]:>7.2f}%",
            f"{values[1][0]:>8} {values[1][1]:>10.1f} {values[1][2]:>7.2f}%",
            f"{change[0]:>+8} {change[1]:>+10.1f} {change[2]:>+8.2f}"]), file=output)
    for label, _, summary in layouts:
        if summary["without_area"]:
            print(f"{label}: {summary['without_area']} macros or blocks have no LEF size "
                  "and are counted without area", file=output)

    # Threshold voltages
    print("\nLogic cells by threshold voltage (all but physical cells and macros)\n", file=output)
    group = "{:-^17}"
    print(f"{'':16}" + "  ".join(group.format(f" {text} ") for text in (first_label, second_label, "change")),
          file=output)
    print(f"{'flavour':16}" + "  ".join(["{:>8} {:>8}"] * 3).format(*(["cells", "share"] * 2 + ["cells", "points"])), file=output)
    thresholds = [(name, text) for name, text in THRESHOLDS
                  if name != "SRAM" or first["thresholds"][name] or second["thresholds"][name]]
    for name, text in thresholds + [("total", "total")]:
        values = []
        for summary in (first, second):
            cells = summary["logic"] if name == "total" else summary["thresholds"][name]
            values.append((cells, percent(cells, summary["logic"])))
        print(f"{text:16}" + "  ".join([
            f"{values[0][0]:>8} {values[0][1]:>7.1f}%",
            f"{values[1][0]:>8} {values[1][1]:>7.1f}%",
            f"{values[1][0] - values[0][0]:>+8} {rounded(values[1][1] - values[0][1], 1):>+8.1f}"]), file=output)
    shares = [percent(summary["thresholds"]["SL"], summary["logic"]) for summary in (first, second)]
    print(f"SLVT share: {first_label} {shares[0]:.1f}%, {second_label} {shares[1]:.1f}% "
          f"({rounded(shares[1] - shares[0], 1):+.1f} points)", file=output)

    # Drive strengths
    for name, text in (("buffers", "Buffers"), ("combinational", "Combinational cells")):
        print(f"\n{text} by drive strength\n", file=output)
        print(f"{'drive':16}{first_label:>8}  {second_label:>8}  {'change':>8}", file=output)
        drives = sorted(set(first["drives"][name]) | set(second["drives"][name]), key=drive_order)
        for drive in drives:
            counts = [summary["drives"][name].get(drive, 0) for summary in (first, second)]
            print(f"{drive:16}{counts[0]:>8}  {counts[1]:>8}  {counts[1] - counts[0]:>+8}", file=output)
        totals = [sum(summary["drives"][name].values()) for summary in (first, second)]
        print(f"{'total':16}{totals[0]:>8}  {totals[1]:>8}  {totals[1] - totals[0]:>+8}", file=output)


def write_table(layouts, path):
    lines = ["section\trow\tlayout\tcells\tarea_um2\tpercent"]
    for label, _, summary in layouts:
        for name, text in CLASSES:
            area = summary["area"][name]
            lines.append(f"class\t{text}\t{label}\t{summary['cells'][name]}\t{area:.4f}\t"
                         f"{percent(area, summary['total_area']):.2f}")
        for name, text in THRESHOLDS:
            cells = summary["thresholds"][name]
            lines.append(f"threshold\t{name}\t{label}\t{cells}\t\t{percent(cells, summary['logic']):.2f}")
        for name in ("buffers", "combinational"):
            for drive, cells in sorted(summary["drives"][name].items(), key=lambda item: drive_order(item[0])):
                lines.append(f"drive {name}\t{drive}\t{label}\t{cells}\t\t")
    try:
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise ReportError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs=2, metavar="LABEL=DEF", help="routed DEF, the earlier one first")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeatable)")
    parser.add_argument("--tsv", help="also write the figures as a tab-separated table")
    args = parser.parse_args()

    try:
        areas = read_lefs(args.lef)
        layouts = []
        for entry in args.layouts:
            label, separator, path = entry.partition("=")
            if not separator or not label or not path:
                raise ReportError(f"expected LABEL=DEF, got {entry}")
            summary = summarize(read_components(path), areas)
            if summary["missing"]:
                missing = sorted(summary["missing"].items())
                listed = ", ".join(f"{master} ({count})" for master, count in missing[:8])
                if len(missing) > 8:
                    listed += f" and {len(missing) - 8} more"
                raise ReportError(f"{path}: standard cells missing from the LEFs: {listed}")
            layouts.append((label, path, summary))
        if args.tsv:
            write_table(layouts, args.tsv)
    except ReportError as error:
        print(f"FAIL cells by class: {error}", file=sys.stderr)
        return 1

    write_report(layouts, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
