#!/usr/bin/env python3
"""Power units table."""

import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("SRAM macros", re.compile(r"fakeram")),
    ("SRAM clock gates", None),
    ("other clock gates", re.compile(r"^ICG")),
    ("clock tree", None),
    ("hold buffers", None),
    ("fill and taps", re.compile(r"^(FILLER|TAPCELL|DECAP)")),
]
TREE = re.compile(r"^(clkbuf_|clkdelay_|clk_core_root|clk_core_band|clk_core_macro|clkload)")
HOLD = re.compile(r"^hold\d+$")
SRAM_GATE = re.compile(r"\.u_gate_sram_")
REPAIR = re.compile(r"^(rebuffer|remap|split|input|output|place|wire|max_cap|max_length|fanout|load_slew|gate_clone)\w*\d+$")


def group_of(instance, cell):
    if "fakeram" in cell:
        return "SRAM macros"
    if cell.startswith("ICG"):
        return "SRAM clock gates" if SRAM_GATE.search(instance) else "other clock gates"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "fill and taps"
    if TREE.match(instance):
        return "clock tree"
    if HOLD.match(instance):
        return "hold buffers"
    if REPAIR.match(instance):
        return "repair buffers at the top"
    if instance.startswith("spare_"):
        return "spare cells"
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    if "." in instance or "/" in instance:
        return head
    return None


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Give each instance its cell, input nets and output nets."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        inputs, outputs = [], []
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            for bit in re.split(r"\s*,\s*", net.strip("{} ")):
                (outputs if pin in OUTPUT_PINS else inputs).append(bit.lstrip("\\"))
        instances[name] = (cell, inputs, outputs)
    return instances


def unit_by_cone(instances, unit_of):
    """Give each unnamed cell the unit of the nearest named cells it drives, else that drives it."""
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, inputs, outputs) in instances.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net].append(name)
    found = {}
    for name in instances:
        if unit_of(name) is not None:
            continue
        for neighbours in (lambda current: [load for net in instances[current][2] for load in loads[net]],
                           lambda current: [driver for net in instances[current][1] for driver in drivers[net]]):
            seen = {name}
            frontier = [name]
            votes = defaultdict(int)
            while frontier and not votes:
                following = []
                for current in frontier:
                    for other in neighbours(current):
                        if other in seen:
                            continue
                        seen.add(other)
                        unit = unit_of(other)
                        if unit is not None:
                            votes[unit] += 1
                        else:
                            following.append(other)
                frontier = following
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
                break
        else:
            found[name] = "ports and ties"
    return found


def main():
    parser = argparse.ArgumentParser(description="Sum a per-instance power table by unit")
    parser.add_argument("table", help="instances.tsv of a power run")
    parser.add_argument("--netlist", help="final netlist, to place unnamed cells by their cone")
    parser.add_argument("--fixed-mw", type=float, default=0.0, help="power added outside the table, in mW")
    args = parser.parse_args()

    cones = {}
    if args.netlist:
        print(f"power units: reading {args.netlist}", file=sys.stderr)
        instances = read_netlist(args.netlist)
        def named_unit(name):
            if name not in instances:
                return None
            unit = group_of(name, instances[name][0])
            return unit if unit and unit.startswith("u_") else None
        cones = unit_by_cone(instances, named_unit)
        print(f"power units: {len(cones)} unnamed cells placed by their cone", file=sys.stderr)

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unknown = []
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power units: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power units: line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power units: line {number} is not numeric: {line.strip()}")
            group = group_of(instance, cell)
            if group is None and instance in cones:
                group = cones[instance]
            if group is None:
                unknown.append(instance)
                continue
            entry = sums[group]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index] * 1e3
    if unknown:
        sys.exit(f"power units: {len(unknown)} instances belong to no unit, e.g. {unknown[:5]}")

    total = [0.0] * 4
    print(f"{'unit':32} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for group, entry in sorted(sums.items(), key=lambda item: -item[1][4]):
        print(f"{group:32} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:9.3f}")
        for index in range(4):
            total[index] += entry[index + 1]
    print(f"{'table sum':32} {'':7} {total[0]:9.3f} {total[1]:9.3f} {total[2]:8.3f} {total[3]:9.3f}")
    if args.fixed_mw:
        print(f"{'fixed SRAM figure':32} {'':7} {'':9} {'':9} {'':8} {args.fixed_mw:9.3f}")
        print(f"{'power_mw':32} {'':7} {'':9} {'':9} {'':8} {total[3] + args.fixed_mw:9.3f}")


if __name__ == "__main__":
    main()
