#!/usr/bin/env python3
"""Clock pads of the top by gate, with each gate's enable duty and the pads' power.

Joins the output of scripts/gate_pads.tcl (pads ahead of and behind each clock gate, and each
tap's delays), a gate duty table of scripts/gates_behind.py, and a sign-off run's
power/instances.tsv, and prints a table of every gate that has pads, then sums by where the pads
stand. Every pad and delay must have a power row, and every gate a duty, or the script fails.
"""
import argparse
import sys


def read_pads(path):
    gates, taps = {}, {}
    passed = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GATE":
                name, source = fields[1], fields[2]
                ahead_count = int(fields[4])
                ahead = fields[5:5 + ahead_count]
                rest = fields[5 + ahead_count:]
                if rest[0] != "behind":
                    raise ValueError(f"cannot read {line.strip()!r}")
                behind = rest[2:2 + int(rest[1])]
                gates[name] = (source, ahead, behind)
            elif fields[0] == "TAP":
                taps[fields[1]] = fields[4:4 + int(fields[3])]
            elif fields[0] == "PASS" and fields[1:3] == ["gate", "pads:"]:
                passed = True
    if not passed:
        raise ValueError(f"{path} has no PASS line of scripts/gate_pads.tcl")
    return gates, taps


def read_duty(path):
    duty = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("gate\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            duty[fields[0]] = float(fields[3])
    return duty


def read_power(path):
    power = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            power[fields[0].replace("\\", "")] = float(fields[5]) * 1e3
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pads", help="output of scripts/gate_pads.tcl")
    parser.add_argument("duty", help="gate duty table of scripts/gates_behind.py")
    parser.add_argument("power", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    try:
        gates, taps = read_pads(args.pads)
        duty = read_duty(args.duty)
        power = read_power(args.power)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL gate pad table: {error}")
        return 1

    def pad_power(names):
        missing = [name for name in names if name.replace("\\", "") not in power]
        if missing:
            raise KeyError(missing[0])
        return sum(power[name.replace("\\", "")] for name in names)

    rows = []
    sums = {"ahead": [0, 0.0], "behind": [0, 0.0], "tap delays": [0, 0.0]}
    try:
        for name, (source, ahead, behind) in sorted(gates.items()):
            if name not in duty:
                print(f"FAIL gate pad table: no duty for {name}")
                return 1
            ahead_mw, behind_mw = pad_power(ahead), pad_power(behind)
            sums["ahead"][0] += len(ahead)
            sums["ahead"][1] += ahead_mw
            sums["behind"][0] += len(behind)
            sums["behind"][1] += behind_mw
            if ahead or behind:
                rows.append((name, duty[name], len(ahead), len(behind), ahead_mw + behind_mw))
        for tap, delays in sorted(taps.items()):
            sums["tap delays"][0] += len(delays)
            sums["tap delays"][1] += pad_power(delays)
    except KeyError as error:
        print(f"FAIL gate pad table: no power row for {error.args[0]}")
        return 1

    print(f"{'gate':64s} {'duty':>6s} {'ahead':>5s} {'behind':>6s} {'pads_uW':>8s}")
    for name, gate_duty, ahead, behind, milliwatts in sorted(rows, key=lambda row: (row[1], row[0])):
        print(f"{name:64s} {gate_duty:6.3f} {ahead:5d} {behind:6d} {milliwatts * 1e3:8.2f}")
    for where, (count, milliwatts) in sums.items():
        print(f"pads {where}: {count} cells, {milliwatts:.4f} mW")
    print(f"PASS gate pad table: {len(gates)} gates, {len(rows)} with pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
