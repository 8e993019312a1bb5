#!/usr/bin/env python3
# Which of the sign-off DRC's windows hold the cells and rerouted nets of an ECO

import argparse
import math
import pathlib
import re
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("drc", type=pathlib.Path, help="drc folder of a sign-off run")
parser.add_argument("def_file", type=pathlib.Path, help="final DEF of the ECO")
parser.add_argument("eco_log", type=pathlib.Path, help="log of the ECO stage")
args = parser.parse_args()

# Windows
# The sign-off DRC splits the die into a grid of about 10 um squares (the die's width and height
# each divided into whole steps of at most 10 um) and writes each drawn square, with every shape
# that comes near it, to windowN.gds. A file's square is the one that holds the middle of its
# clipped layers (those that span less than the clip limit), taken as the median of their centres.
CLIP_LIMIT = 30.0
STEP = 10.0
definition = args.def_file.read_text()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition).groups()]
columns = math.ceil((die[2] - die[0]) / STEP)
rows = math.ceil((die[3] - die[1]) / STEP)
width = (die[2] - die[0]) / columns
height = (die[3] - die[1]) / rows
windows = {}
for gds in sorted(args.drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem))):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    centres = []
    for layer in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if not box.empty() and box.width() < CLIP_LIMIT and box.height() < CLIP_LIMIT:
            centres.append(box.center())
    if not centres:
        sys.exit(f"eco_drc_windows: {gds} has no clipped layer")
    x = statistics.median(point.x for point in centres)
    y = statistics.median(point.y for point in centres)
    column = min(columns - 1, int((x - die[0]) / width))
    row = min(rows - 1, int((y - die[1]) / height))
    windows[gds.stem] = (die[0] + column * width, die[1] + row * height,
                         die[0] + (column + 1) * width, die[1] + (row + 1) * height)
if not windows:
    sys.exit(f"eco_drc_windows: no window GDS in {args.drc}")

# ECO cells and nets, as the stage's log names them
text = args.eco_log.read_text()
# ECO 1 added cells; ECO 2 took spares that were already placed.
cells = re.search(r"^ECO: (?:cells added|spares used) \d+: (.+)$", text, re.M)
nets = re.search(r"^ECO: nets rerouted \d+: (.+)$", text, re.M)
if not cells or not nets:
    sys.exit(f"eco_drc_windows: {args.eco_log} names no added or used cells or no rerouted nets")
cells = cells.group(1).split()
nets = nets.group(1).split()

# Their shapes in the DEF: cell outlines from the placement and the LEF sizes are not read, so a
# cell counts by its origin with a margin of one row; a net by each routed segment.
places = {}
for name in cells:
    match = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition, re.M)
    if not match:
        sys.exit(f"eco_drc_windows: {name} is not placed in {args.def_file}")
    x, y = (int(value) / scale for value in match.groups())
    places[name] = [(x - 0.27, y - 0.27, x + 1.35, y + 0.54)]

nets_section = definition[definition.index("\nNETS "):definition.index("\nEND NETS")]
statements = {}
for statement in nets_section.split(";"):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if match:
        statements[match.group(1).replace("\\", "")] = statement
for name in nets:
    statement = statements.get(name)
    if statement is None:
        sys.exit(f"eco_drc_windows: net {name} is not in {args.def_file}")
    segments = []
    for route in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        for first, second in zip(points, points[1:] or points):
            segments.append((min(first[0], second[0]), min(first[1], second[1]),
                             max(first[0], second[0]), max(first[1], second[1])))
    if not segments:
        sys.exit(f"eco_drc_windows: net {name} has no routing in {args.def_file}")
    places[name] = segments


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


print(f"{len(windows)} windows drawn, {len(set(windows.values()))} squares ({columns} x {rows} in the die)")
if len(set(windows.values())) < len(windows):
    print("note: some files map to the same square, so their square is uncertain by one step")
for name, box in windows.items():
    print(f"  {name}: ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
held = 0
for name, shapes in places.items():
    inside = sorted({window for window, box in windows.items() for shape in shapes if overlaps(shape, box)})
    kind = "cell" if name in cells else "net"
    print(f"{kind} {name}: {', '.join(inside) if inside else 'in no window'}")
    held += bool(inside)
print(f"{held} of {len(cells)} cells and {len(nets)} nets lie in a window")
