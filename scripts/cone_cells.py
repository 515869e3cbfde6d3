#!/usr/bin/env python3
# Cell mix of the fan-in cone of some registers in a flat netlist
#
# Walks back from the D pins of the registers whose names contain the given
# text to other registers, macros and ports, and counts the logic cells on
# the way by kind (the drive and threshold voltage left off). Two builds of
# one operator with the same counts are likely the same structure; other
# counts show that synthesis built it otherwise. It proves nothing.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not cells:
        sys.exit(f"cone_cells: no cell instances read from {path}")
    return cells, drivers


def is_boundary(kind):
    return kind.startswith(("DFF", "SDF", "ICG")) or "fakeram" in kind


def cone(cells, drivers, roots):
    seen = set()
    counts = collections.Counter()
    leaves = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None:
            leaves.add(net)
            continue
        if name in seen:
            continue
        kind, pins = cells[name]
        if is_boundary(kind):
            leaves.add(name)
            continue
        seen.add(name)
        counts[re.sub(r"_ASAP7_75t_\w+$", "", kind)] += 1
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return counts, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="text that the register names contain")
    parser.add_argument("--top", type=int, default=12, help="kinds to print")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    for path in args.netlists:
        cells, drivers = read_netlist(path)
        roots = [pins["D"] for name, (kind, pins) in cells.items()
                 if args.registers in name and "D" in pins and is_boundary(kind)]
        if not roots:
            sys.exit(f"cone_cells: no register in {path} contains {args.registers}")
        counts, leaves = cone(cells, drivers, roots)
        mix = ", ".join(f"{kind} {count}" for kind, count in counts.most_common(args.top))
        print(f"{path}: {len(roots)} registers, {sum(counts.values())} cells, "
              f"{len(leaves)} leaves; {mix}")


if __name__ == "__main__":
    main()
