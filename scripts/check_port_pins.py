#!/usr/bin/env python3
# Fabric and walk pins of a top DEF against the spine between the two slice rows

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=pathlib.Path, help="the top's DEF")
size = parser.add_mutually_exclusive_group(required=True)
size.add_argument("--slice-lef", type=pathlib.Path, help="LEF whose SIZE gives the slice's outline")
size.add_argument("--slice-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="slice outline in um")
args = parser.parse_args()

EDGES = {"fabric": ("west", ("req_", "rsp_")), "walk": ("east", ("walk_",))}


def fail(text):
    print(f"FAIL port pins: {text}")
    sys.exit(1)


# Slice outline
if args.slice_lef:
    try:
        lef = args.slice_lef.read_text()
    except OSError as error:
        fail(f"cannot read {args.slice_lef}: {error}")
    found = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S)
    sizes = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(2), re.M) if found else []
    if len(sizes) != 1:
        fail(f"{args.slice_lef} has no single MACRO with a SIZE")
    slice_master = found.group(1)
    slice_size = tuple(float(value) for value in sizes[0])
else:
    slice_master = None
    slice_size = tuple(args.slice_size)


# DEF statements
# Only the header, the slice instances and the pins are kept. Statements run to their
# semicolon, which may be several lines on.
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
KEPT = (None, "COMPONENTS", "PINS")


def statements(path):
    section = None
    text = []
    number = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not text:
                if section is None and words[0] in SECTIONS:
                    section = words[0]
                    continue
                if section is not None and words[0] in ("END", "ENDEXT") and words[1:2] in ([section], []):
                    yield section, "END", number
                    section = None
                    continue
                if section is None and words[:2] == ["END", "DESIGN"]:
                    yield None, "END DESIGN", number
                    return
            if section not in KEPT:
                continue
            text.append(line.strip())
            if ";" in line:
                yield section, " ".join(text), number
                text = []
    yield None, "EOF", number


TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

units = None
die = None
slices = {}
pins = {}
unread = []
ended = set()
try:
    for section, statement, number in statements(args.def_file):
        if statement == "EOF":
            fail(f"{args.def_file} ends before END DESIGN")
        if statement == "END DESIGN":
            ended.add("DESIGN")
            break
        if statement == "END":
            ended.add(section)
            continue
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                units = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", statement)]
                if len(points) != 4:
                    fail(f"line {number}: the die is not a rectangle: {statement}")
                die = (min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]),
                       max(points[1], points[3]))
        elif section == "COMPONENTS":
            found = re.match(r"- (u_slice\d+) (\S+) ", statement)
            if not found:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not place or place.group(3) not in TRANSFORMS:
                unread.append(f"line {number}: {found.group(1)} is not placed")
                continue
            slices[found.group(1)] = (found.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        elif section == "PINS":
            found = re.match(r"- (\S+) ", statement)
            if not found:
                unread.append(f"line {number}: pin statement without a name")
                continue
            name = found.group(1).replace("\\", "")
            kind = next((kind for kind, (_, prefixes) in EDGES.items() if name.startswith(prefixes)), None)
            if kind is None:
                continue
            boxes = [tuple(int(value) for value in box)
                     for box in re.findall(r"\+ LAYER \S+ (?:(?:MASK|SPACING|DESIGNRULEWIDTH) \S+ )*"
                                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                           statement)]
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not boxes or len(places) != 1 or places[0][2] not in TRANSFORMS:
                unread.append(f"line {number}: pin {name} has no single placed shape")
                continue
            x, y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
            corners = [TRANSFORMS[orient](cx, cy) for box in boxes for cx in box[0::2] for cy in box[1::2]]
            pins[name] = (kind, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners))
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.def_file}: {error}")

for what, ok in (("UNITS DISTANCE MICRONS", units), ("DIEAREA", die), ("END COMPONENTS", "COMPONENTS" in ended),
                 ("END PINS", "PINS" in ended)):
    if not ok:
        fail(f"{args.def_file} has no {what}")
if unread:
    fail(f"{len(unread)} statements not understood ({unread[0]})")
if not slices:
    fail(f"no u_slice instance in {args.def_file}")
if slice_master and any(master != slice_master for master, *_ in slices.values()):
    fail(f"slice instances of another master than {slice_master}: "
         f"{', '.join(sorted(name for name, (master, *_) in slices.items() if master != slice_master))}")


def um(value):
    return value / units


# Slice outlines and the spine
# An outline turned by a quarter swaps the LEF's width and height.
outlines = {}
for name, (master, x, y, orient) in slices.items():
    width, height = (round(value * units) for value in slice_size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    outlines[name] = (x, y, x + width, y + height)

middle = (die[1] + die[3]) / 2
south = [name for name, box in outlines.items() if (box[1] + box[3]) / 2 < middle]
north = [name for name, box in outlines.items() if (box[1] + box[3]) / 2 >= middle]
if not south or not north:
    fail(f"the slices do not form two rows ({len(south)} south, {len(north)} north of the die's middle)")
spine_low = max(outlines[name][3] for name in south)
spine_high = min(outlines[name][1] for name in north)
if spine_high <= spine_low:
    fail(f"no spine: the south row reaches {um(spine_low):.3f} um and the north row starts at {um(spine_high):.3f} um")
print(f"  slices: {len(slices)}, south row {', '.join(sorted(south))} up to {um(spine_low):.3f} um, "
      f"north row {', '.join(sorted(north))} from {um(spine_high):.3f} um")
print(f"  spine: {um(spine_low):.3f} to {um(spine_high):.3f} um, {um(spine_high - spine_low):.3f} um high")


# Pins
# A pin's margin is its distance inside the spine's height, negative outside. A pin that shares rows
# with a slice's outline lies beside the slice nearest its edge, or under it.
def beside(box, edge):
    rows = [(outline[0] if edge == "west" else -outline[2], name) for name, outline in outlines.items()
            if box[1] < outline[3] and box[3] > outline[1]]
    return min(rows)[1] if rows else None


faults = []
worst = None
for kind, (edge, prefixes) in EDGES.items():
    group = {name: box for name, (pin_kind, *box) in pins.items() if pin_kind == kind}
    if not group:
        fail(f"no {kind} pins ({', '.join(prefix + '*' for prefix in prefixes)}) in {args.def_file}")
    off_edge = [name for name, box in group.items() if (box[0] != die[0] if edge == "west" else box[2] != die[2])]
    margins = {name: min(box[1] - spine_low, spine_high - box[3]) for name, box in group.items()}
    outside = sorted((name for name, margin in margins.items() if margin < 0), key=margins.get)
    by_slice = {name: beside(box, edge) for name, box in group.items() if beside(box, edge)}
    low, high = min(box[1] for box in group.values()), max(box[3] for box in group.values())
    least = min(margins, key=margins.get)
    print(f"  {kind} pins: {len(group)}, {len(group) - len(off_edge)} on the {edge} edge, "
          f"from {um(low):.3f} to {um(high):.3f} um, {len(outside)} outside the spine; "
          f"least margin {um(margins[least]):.3f} um at {least}")
    if off_edge:
        faults.append(f"{len(off_edge)} of {len(group)} {kind} pins off the {edge} edge ({sorted(off_edge)[0]})")
    if outside:
        faults.append(f"{len(outside)} of {len(group)} {kind} pins outside the spine, worst {outside[0]} "
                      f"at {um(group[outside[0]][1]):.3f} to {um(group[outside[0]][3]):.3f} um")
    if by_slice:
        name = min(by_slice, key=margins.get)
        faults.append(f"{len(by_slice)} of {len(group)} {kind} pins beside or under a slice ({name} beside {by_slice[name]})")
    if worst is None or margins[least] < worst[1]:
        worst = (least, margins[least])

count = len(pins)
if faults:
    for fault in faults:
        print(f"FAIL port pins: {fault}")
    sys.exit(1)
print(f"PASS port pins: {count} fabric and walk pins on their edges within the spine's height "
      f"({um(spine_low):.3f} to {um(spine_high):.3f} um), none beside a slice; "
      f"worst {worst[0]}, {um(worst[1]):.3f} um inside")
