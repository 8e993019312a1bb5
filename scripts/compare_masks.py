#!/usr/bin/env python3
# Which drawn layers of a top's GDS differ from those of an earlier release

import argparse
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before", type=pathlib.Path, help="GDS of the earlier release")
parser.add_argument("after", type=pathlib.Path, help="GDS of the change")
parser.add_argument("--lyt", type=pathlib.Path, required=True, help="KLayout technology with the layer map")
parser.add_argument("--margin", type=float, default=1.0, help="window around each routing difference (um)")
parser.add_argument("--frozen", default="", help="comma-separated layers that must not differ")
args = parser.parse_args()

# Drawn layers
# The technology's layer map names each mask layer's drawing datatype.
mapping = re.search(r"layer_map\('([^)]*)'\)", args.lyt.read_text())
if not mapping:
    sys.exit(f"compare_masks: no layer map in {args.lyt}")
layers = {}
for entry in mapping.group(1).split("';'"):
    name, spec = [part.strip() for part in entry.split(":")]
    if re.fullmatch(r"(M\d|V\d)", name):
        layer, datatype = (int(value) for value in spec.split("/"))
        layers[name] = (layer, datatype)
frozen = [name for name in args.frozen.split(",") if name]
for name in frozen:
    if name not in layers:
        sys.exit(f"compare_masks: {name} is not a drawn layer of {args.lyt}")


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


before = load(args.before)
after = load(args.after)
if before.top_cell().name != after.top_cell().name:
    sys.exit(f"compare_masks: top cells {before.top_cell().name} and {after.top_cell().name} differ")

# Cells and their places
# Every instance of the top must be the same in both, so that a difference can only come from the
# top's own wiring.
def instances(layout):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in layout.top_cell().each_inst()
                  if not layout.cell(inst.cell_index).name.startswith(("VIA", "via")))


if instances(before) != instances(after):
    print("FAIL masks: the top's cell instances differ, so every layer may have changed")
    sys.exit(1)

# Routing geometry
# The top's own shapes and its vias, without the cells, are compared whole. Where they differ, the
# layer's full geometry (cells included) is compared in a window around the difference, since a
# via's landing that lies inside a cell's pin leaves the mask as it was.
def routing(layout, index, box=None):
    top = layout.top_cell()
    iterator = top.begin_shapes_rec(index) if box is None else top.begin_shapes_rec_touching(index, box)
    iterator.unselect_all_cells()
    iterator.select_cells("VIA*")
    iterator.select_cells("via*")
    iterator.select_cells(top.name)
    return db.Region(iterator)


def full(layout, index, box):
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))


margin = int(round(args.margin / after.dbu))
changed = []
for name, (layer, datatype) in sorted(layers.items(), key=lambda item: (int(item[0][1:]), item[0][0])):
    index_before = before.find_layer(layer, datatype)
    index_after = after.find_layer(layer, datatype)
    if index_before is None and index_after is None:
        print(f"{name:4s} not drawn")
        continue
    if index_before is None or index_after is None:
        print(f"{name:4s} drawn in one GDS only")
        changed.append(name)
        continue
    difference = routing(before, index_before) ^ routing(after, index_after)
    if difference.is_empty():
        print(f"{name:4s} unchanged")
        continue
    windows = db.Region([polygon.bbox().enlarged(margin, margin) for polygon in difference.merged().each()]).merged()
    mask_difference = db.Region()
    for window in windows.each():
        box = window.bbox()
        clip = db.Region(box)
        mask_difference += (full(before, index_before, box) & clip) ^ (full(after, index_after, box) & clip)
    mask_difference.merge()
    area = mask_difference.area() * after.dbu * after.dbu
    routing_area = difference.merged().area() * after.dbu * after.dbu
    if mask_difference.is_empty():
        print(f"{name:4s} unchanged as a mask: wiring differs in {windows.count()} windows "
              f"({routing_area:.4f} um2), all of it inside the cells' own shapes")
        continue
    print(f"{name:4s} changed: {mask_difference.count()} shapes, {area:.4f} um2 of mask differ")
    changed.append(name)

print(f"masks changed: {' '.join(changed) if changed else 'none'}")
failed = [name for name in frozen if name in changed]
if failed:
    print(f"FAIL masks: frozen layers changed: {' '.join(failed)}")
    sys.exit(1)
if frozen:
    print(f"PASS masks: the frozen layers ({' '.join(frozen)}) are unchanged")
