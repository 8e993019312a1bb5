#!/usr/bin/env python3
"""Clock tree of a routed DEF: buffers by level and size, sinks per driver, wire and rules."""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "GCLK"}


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
            else:
                parse_net(text, nets)
    return components, nets


def parse_net(text, nets):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    rule = None
    use = None
    lengths = collections.Counter()
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
            elif key == "USE":
                use = words[index + 2]
            elif key in ("ROUTED", "FIXED", "COVER"):
                layer = words[index + 2]
                last = None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            # A patch rectangle adds no length, and a virtual point is a jump.
            index = words.index(")", index) + 1
            if word == "VIRTUAL":
                last = None
            continue
        if word == "(" and layer is not None:
            closing = words.index(")", index)
            values = words[index + 1:closing]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = closing + 1
            continue
        index += 1
    nets[name] = {"pins": pins, "rule": rule, "use": use, "lengths": lengths}


def trace(components, nets, clock_port, units):
    by_pin = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = name
    root = None
    for name, net in nets.items():
        if ("PIN", clock_port) in net["pins"]:
            root = name
    if root is None:
        sys.exit(f"FAIL clock trace: no net on port {clock_port}")

    levels = collections.defaultdict(collections.Counter)
    placed = {}
    drivers = []
    sinks = 0
    depth_of_sink = collections.Counter()
    wire = collections.Counter()
    rules = collections.Counter()
    waiting = [(root, 0, False)]
    seen = set()
    while waiting:
        name, level, gated = waiting.pop()
        if name in seen:
            continue
        seen.add(name)
        net = nets[name]
        wire.update({layer: length / units for layer, length in net["lengths"].items()})
        rules[net["rule"] or "default"] += 1
        loads = 0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = components.get(instance, "")
            if pin in OUTPUTS:
                continue
            if master.startswith(("BUF", "INV", "ICG", "CKINV")):
                output = next((by_pin[(instance, out)] for out in OUTPUTS if (instance, out) in by_pin), None)
                levels[level + 1][master] += 1
                behind = gated or master.startswith("ICG")
                placed[instance] = (level + 1, master, gated)
                loads += 1
                if output:
                    waiting.append((output, level + 1, behind))
            else:
                sinks += 1
                loads += 1
                depth_of_sink[level] += 1
        drivers.append((name, level, loads))
    return levels, placed, drivers, sinks, depth_of_sink, wire, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--label", default="")
    parser.add_argument("--power", help="per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_file)
    units = 1000.0
    with open(arguments.def_file) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
                break
    levels, placed, drivers, sinks, depth_of_sink, wire, rules = trace(components, nets, arguments.clock, units)

    label = arguments.label or arguments.def_file
    print(f"clock tree of {arguments.clock} in {label}")
    total = collections.Counter()
    for level in sorted(levels):
        row = levels[level]
        total.update(row)
        cells = ", ".join(f"{count} {master}" for master, count in sorted(row.items()))
        print(f"level {level}: {cells}")
    cells = ", ".join(f"{count} {master}" for master, count in sorted(total.items()))
    print(f"cells: {sum(total.values())} ({cells})")
    print(f"sinks: {sinks}, by depth " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depth_of_sink.items())))
    leaf = [loads for name, level, loads in drivers if level > 0]
    if leaf:
        print(f"loads per driven net below the root: mean {sum(leaf) / len(leaf):.1f}, most {max(leaf)}, nets {len(leaf)}")
    print(f"wire: {sum(wire.values()):.1f} um (" + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(wire.items())) + ")")
    print("rules: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    if arguments.power:
        report_power(arguments.power, placed)


def report_power(path, placed):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            instance = row["instance"]
            if instance not in placed:
                continue
            level, master, gated = placed[instance]
            side = "behind a gate" if gated else "free-running"
            for key in ((level, side, master), ("all", side, "")):
                group = groups[key]
                group[0] += 1
                for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), start=1):
                    group[index] += float(row[column]) * 1e3
    print("power by level, side and cell (mW): cells, internal, switching, leakage, total")
    for key in sorted(groups, key=lambda item: (str(item[0]), item[1], item[2])):
        count, internal, switching, leakage, total = groups[key]
        level, side, master = key
        print(f"  {str(level):>3}  {side:<13}  {master:<22} {count:5d}  {internal:.4f}  {switching:.4f}  {leakage:.4f}  {total:.4f}")


if __name__ == "__main__":
    main()
