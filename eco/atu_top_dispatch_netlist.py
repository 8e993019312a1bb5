#!/usr/bin/env python3
"""Release 3.3's dispatch change made in release 3.0's synthesized top netlist.

The slice bus's kind and tenant now follow u_command_core.command_pending
where they followed u_dispatch.command_issue. In 3.0's netlist the bus is
one AND2 and one NOR2 for the kind and eight AO32 for the tenant, fed by
command_issue's QN and an inverter of it. Those pins move to command_pending's
QN and the inverter of it that the netlist already has, and nothing else
changes. Any other shape of the netlist stops the script.

usage: atu_top_dispatch_netlist.py SOURCE TARGET
"""
import re
import sys

ISSUE_QN_CELL = r"\u_dispatch.command_issue$_SDFF_PP0_"
PENDING_QN_CELL = r"\u_command_core.command_pending$_SDFFE_PP0P_"


def fail(message):
    sys.exit(f"FAIL dispatch netlist edit: {message}")


def instances(text):
    pattern = re.compile(r"^(\s*)(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4))}
        yield match, match.group(2), match.group(3), pins


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    cells = {name: (cell, pins, match) for match, cell, name, pins in instances(text)}

    # The two registers and their inverters
    for name in (ISSUE_QN_CELL, PENDING_QN_CELL):
        if name not in cells:
            fail(f"no instance {name}")
    issue_n = cells[ISSUE_QN_CELL][1]["QN"]
    pending_n = cells[PENDING_QN_CELL][1]["QN"]
    inverters = {pins["A"]: pins["Y"] for cell, pins, _ in cells.values() if cell.startswith("INVx") and "A" in pins}
    if issue_n not in inverters or pending_n not in inverters:
        fail("command_issue or command_pending has no inverter of its QN")
    issue = inverters[issue_n]
    pending = inverters[pending_n]

    # The bus: the drivers of u_slice0's in_kind and in_tenant, shared by all slices
    slice_pins = cells["u_slice0"][1]
    bus_nets = []
    for port in ("in_kind", "in_tenant"):
        bus_nets += [net.strip() for net in slice_pins[port].strip("{} ").split(",")]
    drivers = {pins["Y"]: name for name, (cell, pins, _) in cells.items() if "Y" in pins}
    edits = {}
    for net in bus_nets:
        if net not in drivers:
            fail(f"bus net {net} has no driver")
        name = drivers[net]
        cell, pins, _ = cells[name]
        moved = {pin: (pending if value == issue else pending_n) for pin, value in pins.items()
                 if pin != "Y" and value in (issue, issue_n)}
        if not moved:
            fail(f"{name} ({cell}) on the bus does not read command_issue")
        edits[name] = moved
    for index in range(8):
        for port in ("in_kind", "in_tenant"):
            if cells[f"u_slice{index}"][1][port] != slice_pins[port]:
                fail(f"u_slice{index}.{port} is not on u_slice0's bus")
    kinds = sorted(cells[name][0] for name in edits)
    if kinds != sorted(["AND2x2_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"] + ["AO32x1_ASAP7_75t_L"] * 8):
        fail(f"the bus is built of {kinds}, not one AND2, one NOR2 and eight AO32")

    # Pin by pin, from the end of the file so that offsets hold
    pieces = []
    last = len(text)
    for name in sorted(edits, key=lambda name: cells[name][2].start(), reverse=True):
        match = cells[name][2]
        body = match.group(0)
        for pin, net in edits[name].items():
            body, count = re.subn(r"\.%s\(\s*[^()]*\)" % pin, f".{pin}({net})", body)
            if count != 1:
                fail(f"pin {pin} of {name} found {count} times")
        pieces.append(text[match.end():last])
        pieces.append(body)
        last = match.start()
    pieces.append(text[:last])
    edited = "".join(reversed(pieces))

    moved = sum(len(pins) for pins in edits.values())
    header = (f"// Release 3.0's synthesized atu_top with release 3.3's dispatch change, written by\n"
              f"// eco/atu_top_dispatch_netlist.py: {moved} pins of {len(edits)} bus gates moved from\n"
              f"// u_dispatch.command_issue to u_command_core.command_pending\n")
    open(target, "w").write(header + edited)
    print(f"PASS dispatch netlist edit: {moved} pins of {len(edits)} gates moved to command_pending")


if __name__ == "__main__":
    main()
