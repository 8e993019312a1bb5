#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift bench's chain table."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT_KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.port_order = []
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def split_top(text, separator=","):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expression_bits(module, part)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
    if constant:
        return ["const"] * int(constant.group(1))
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        raise ValueError(f"cannot read the connection {text!r} in {module.name}")
    name, high, low = clean(match.group(1)), match.group(2), match.group(3)
    if high is None:
        return module.bits(name)
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = COMMENTS.sub(" ", handle.read())
        for header, body in re.findall(r"\bmodule\s+(" + NAME + r")(.*?)\bendmodule\b", text, re.S):
            module = Module(clean(header))
            modules[module.name] = module
            statements = split_top(body, ";")
            ports = re.match(r"\s*\((.*)\)\s*$", statements[0], re.S)
            if ports:
                module.port_order = [clean(p) for p in split_top(ports.group(1))]
            for statement in statements[1:]:
                statement = statement.strip()
                keyword = statement.split(None, 1)[0] if statement else ""
                declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$",
                                       statement, re.S)
                if declaration and keyword in STATEMENT_KEYWORDS:
                    kind, high, low, names = declaration.groups()
                    for name in split_top(names):
                        name = clean(name)
                        if high is not None:
                            module.ranges[name] = (int(high), int(low))
                        if kind != "wire":
                            module.directions[name] = kind
                    continue
                if keyword == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.aliases.append((expression_bits(module, left), expression_bits(module, right)))
                    continue
                instance = re.match(r"(" + NAME + r")\s*(" + NAME + r")\s*\((.*)\)\s*$", statement, re.S)
                if instance:
                    cell, name, pins = instance.groups()
                    connections = {}
                    for pin in split_top(pins):
                        pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
                        if pin_match:
                            connections[pin_match.group(1)] = pin_match.group(2)
                    module.instances.append((clean(cell), clean(name), connections))
    return modules


class Design:
    """Net loads per module, with port crossings up and down the hierarchy."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.connections = {}
        for module in modules.values():
            loads = {}
            for cell, name, connections in module.instances:
                bits = {pin: expression_bits(module, text) for pin, text in connections.items()}
                self.connections[(module.name, name)] = (cell, bits)
                for pin, pin_bits in bits.items():
                    for position, bit in enumerate(pin_bits):
                        loads.setdefault(bit, []).append((name, cell, pin, position))
            for left, right in module.aliases:
                for target, source in zip(left, right):
                    loads.setdefault(source, []).append((None, "assign", target, 0))
            self.loads[module.name] = loads

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.connections[(name, instance)][0]
        return self.modules[name]

    def port_bit(self, module, pin, position):
        return module.bits(pin)[position]

    def next_stops(self, path, net):
        """Flops, ports and loops reached from a net through buffers and inverters,
        each with the inversions on the way."""
        stops = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, inversions = pending.pop()
            if (path, net) in seen or net == "const":
                continue
            seen.add((path, net))
            module = self.module_at(path)
            if module.directions.get(net.split("[")[0]) == "output":
                if not path:
                    stops.append(("port", net, inversions, path))
                else:
                    parent = self.module_at(path[:-1])
                    cell, bits = self.connections[(parent.name, path[-1])]
                    position = module.bits(net.split("[")[0]).index(net)
                    outer = bits.get(net.split("[")[0], [])
                    if position < len(outer):
                        pending.append((path[:-1], outer[position], inversions))
            for name, cell, pin, position in self.loads[module.name].get(net, []):
                if name is None:
                    pending.append((path, pin, inversions))
                    continue
                if cell in self.modules:
                    inner = self.modules[cell]
                    if inner.directions.get(pin) == "input":
                        pending.append((path + (name,), inner.bits(pin)[position], inversions))
                    continue
                _, bits = self.connections[(module.name, name)]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", path + (name,), inversions, bits))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    extra = 1 if INVERTER.match(cell) else 0
                    for output in bits.get("Y", []):
                        pending.append((path, output, inversions + extra))
        return stops


def trace(design, chain, flop_limit):
    top = design.modules[design.top]
    start = f"scan_in[{chain}]" if "scan_in" in top.ranges else "scan_in"
    end = f"scan_out[{chain}]" if "scan_out" in top.ranges else "scan_out"
    path, net = (), start
    flops, inversions, first, last = 0, 0, None, None
    # Half periods from a bit set while the clock is low until the last flop
    # takes it; a falling-edge flop takes it half a period after a rising one.
    half_periods = 0
    while flops <= flop_limit:
        stops = design.next_stops(path, net)
        flop_stops = [stop for stop in stops if stop[0] == "flop"]
        port_stops = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out")]
        if len(flop_stops) == 1 and not port_stops:
            _, flop_path, through, bits = flop_stops[0]
            flops += 1
            inversions += through + 1
            cell = design.connections[(design.module_at(flop_path[:-1]).name, flop_path[-1])][0]
            rising = cell.startswith("SDFH")
            half_periods += 1 if (half_periods % 2 == 0) == rising else 2
            name = ".".join(flop_path)
            first = first or name
            last = name
            path, net = flop_path[:-1], bits["QN"][0]
            continue
        if not flop_stops and len(port_stops) == 1 and port_stops[0][1] == end:
            inversions += port_stops[0][2]
            return {"chain": chain, "length": flops, "inversions": inversions,
                    "delay": (half_periods + 1) // 2,
                    "first": first, "last": last, "ends": True}
        where = "/".join(path + (net,))
        return {"chain": chain, "length": flops, "inversions": inversions, "first": first,
                "last": last, "ends": False,
                "reason": f"after {flops} flops at {where}: {len(flop_stops)} scan inputs, "
                          f"ports {[stop[1] for stop in port_stops]}"}
    return {"chain": chain, "length": flops, "ends": False, "reason": "loop", "inversions": 0,
            "first": first, "last": last}


def chain_list(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            chains += list(range(int(low), int(high) + 1))
        elif part:
            chains.append(int(part))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan_in bits, such as 0-1 or 0-15,19")
    parser.add_argument("--clocks", default="core_clk apb_clk", help="clock ports driven in shift")
    parser.add_argument("--include", help="SystemVerilog chain table and instance for the bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise ValueError(f"no module {args.top}")
        design = Design(modules, args.top)
        top = modules[args.top]
        flop_count = sum(1 for module in modules.values() for cell, _, _ in module.instances
                         if SCAN_FLOP.match(cell))
        results = [trace(design, chain, flop_count) for chain in chain_list(args.chains)]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    # Report
    broken = 0
    for result in results:
        if result["ends"] and result["length"] > 0:
            print(f"  chain {result['chain']}: {result['length']} flops, {result['inversions']} inversions, "
                  f"{result['delay']} cycles, "
                  f"{result['first']} to {result['last']}")
        else:
            broken += 1
            print(f"  chain {result['chain']} broken {result.get('reason', 'with no flop')}")
    if broken:
        print(f"FAIL scan chains: {broken} of {len(results)} chains do not run from scan_in to scan_out")
        return 1

    # Bench table
    if args.include:
        width = top.ranges.get("scan_in", (0, 0))[0] + 1
        clocks = [clock for clock in args.clocks.split() if clock in top.directions]
        count = len(results)
        lines = [
            f"localparam int SCAN_WIDTH = {width};",
            f"localparam int CHAINS = {count};",
            "localparam int CHAIN_BIT [CHAINS] = '{" + ", ".join(str(r["chain"]) for r in results) + "};",
            "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(r["length"]) for r in results) + "};",
            "localparam int DELAY [CHAINS] = '{" + ", ".join(str(r["delay"]) for r in results) + "};",
            "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(r["inversions"] % 2) for r in results) + "};",
            "",
            f"logic [SCAN_WIDTH-1:0] scan_in;",
            f"logic [SCAN_WIDTH-1:0] scan_out;",
            "",
            f"{args.top} dut (",
        ]
        pins = [f"  .{clock} (shift_clk)" for clock in clocks]
        pins += ["  .scan_en (scan_en)", "  .scan_in (scan_in)", "  .scan_out (scan_out)"]
        lines.append(",\n".join(pins))
        lines.append(");")
        with open(args.include, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"PASS scan chains: {len(results)} chains traced in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
