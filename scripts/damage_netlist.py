#!/usr/bin/env python3
"""Write a damaged copy of a netlist, for checks that must fail on it.

The named flip-flop's D pin is moved onto its own output net, so that the
register keeps (or, through QN, toggles) its value in place of its next
state. The script stops if the instance, or its D or output pin, is not
found exactly once.

    damage_netlist.py IN.v OUT.v INSTANCE
"""

import re
import sys


def damage(text, instance):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance + " "
    starts = [m.start() for m in re.finditer(re.escape(escaped) + r"\s*\(", text)]
    if len(starts) != 1:
        raise SystemExit(f"damage_netlist: instance {instance} found {len(starts)} times, expected once")
    start = starts[0]
    end = text.index(");", start) + 2
    block = text[start:end]
    d_pins = re.findall(r"\.D\(([^()]*)\)", block)
    out_pins = re.findall(r"\.(QN|Q)\(([^()]*)\)", block)
    if len(d_pins) != 1 or len(out_pins) != 1:
        raise SystemExit(f"damage_netlist: {instance} has {len(d_pins)} D and {len(out_pins)} output pins, expected one of each")
    out_net = out_pins[0][1].strip()
    if d_pins[0].strip() == out_net:
        raise SystemExit(f"damage_netlist: {instance} already reads its own output")
    damaged = block.replace(f".D({d_pins[0]})", f".D({out_net})")
    return text[:start] + damaged + text[end:], d_pins[0].strip(), out_net


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, target, instance = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    damaged, old_net, new_net = damage(text, instance)
    with open(target, "w") as handle:
        handle.write(damaged)
    print(f"damage_netlist: {instance} D moved from {old_net} to {new_net} in {target}")


if __name__ == "__main__":
    main()
