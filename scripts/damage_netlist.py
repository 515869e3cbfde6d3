#!/usr/bin/env python3
"""Write a damaged copy of a netlist, for checks that must fail on it.

    damage_netlist.py IN.v OUT.v INSTANCE
        the named flip-flop's D pin is moved onto its own output net, so
        that the register keeps (or, through QN, toggles) its value in
        place of its next state
    damage_netlist.py IN.v OUT.v INSTANCE --remove
        the named instance is taken out
    damage_netlist.py IN.v OUT.v INSTANCE --disconnect PIN
        the named pin of the instance is left unconnected
    damage_netlist.py IN.v OUT.v REGISTER --swap-driver FROM TO
        the gate that drives the register's D pin, which must be a FROM,
        becomes a TO (a cell with the same pins and another function)

The script stops if an instance, pin or driver is not found exactly once.
"""

import argparse
import re


def fail(message):
    raise SystemExit(f"damage_netlist: {message}")


def name_text(instance):
    return instance + " " if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "


def find_block(text, instance):
    starts = [m for m in re.finditer(r"(?m)^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape(name_text(instance)) + r"\s*\(", text)]
    if len(starts) != 1:
        fail(f"instance {instance} found {len(starts)} times, expected once")
    start = starts[0].start()
    if text[start] == "\n":
        start += 1
    end = text.index(");", start) + 2
    return start, end


def feedback(text, instance):
    start, end = find_block(text, instance)
    block = text[start:end]
    d_pins = re.findall(r"\.D\(([^()]*)\)", block)
    out_pins = re.findall(r"\.(QN|Q)\(([^()]*)\)", block)
    if len(d_pins) != 1 or len(out_pins) != 1:
        fail(f"{instance} has {len(d_pins)} D and {len(out_pins)} output pins, expected one of each")
    out_net = out_pins[0][1].strip()
    if d_pins[0].strip() == out_net:
        fail(f"{instance} already reads its own output")
    damaged = block.replace(f".D({d_pins[0]})", f".D({out_net})")
    return text[:start] + damaged + text[end:], f"{instance} D moved from {d_pins[0].strip()} to {out_net}"


def remove(text, instance):
    start, end = find_block(text, instance)
    return text[:start] + text[end:], f"{instance} removed"


def disconnect(text, instance, pin):
    start, end = find_block(text, instance)
    block = text[start:end]
    connections = re.findall(r"\." + re.escape(pin) + r"\(([^()]*)\)", block)
    if len(connections) != 1 or not connections[0].strip():
        fail(f"{instance}/{pin} is connected {len(connections)} times, expected once")
    damaged = block.replace(f".{pin}({connections[0]})", f".{pin}()")
    return text[:start] + damaged + text[end:], f"{instance}/{pin} disconnected from {connections[0].strip()}"


def swap_driver(text, register, old_master, new_master):
    start, end = find_block(text, register)
    d_pins = re.findall(r"\.D\(([^()]*)\)", text[start:end])
    if len(d_pins) != 1:
        fail(f"{register} has {len(d_pins)} D pins, expected one")
    net = d_pins[0].strip()
    pattern = re.compile(r"(?m)^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\()([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*?\);)")
    drivers = list(pattern.finditer(text))
    if len(drivers) != 1:
        fail(f"the net {net} at {register}/D has {len(drivers)} drivers on a Y pin, expected one")
    driver = drivers[0]
    if driver.group(2) != old_master:
        fail(f"the driver of {net} is a {driver.group(2)}, not a {old_master}")
    damaged = driver.group(1) + new_master + driver.group(3) + driver.group(4)
    name = driver.group(3).strip().rstrip("(").strip()
    return text[:driver.start()] + damaged + text[driver.end():], f"{name}, the driver of {register}/D, became a {new_master}"


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--remove", action="store_true")
    group.add_argument("--disconnect", metavar="PIN")
    group.add_argument("--swap-driver", nargs=2, metavar=("FROM", "TO"))
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.remove:
        damaged, what = remove(text, arguments.instance)
    elif arguments.disconnect:
        damaged, what = disconnect(text, arguments.instance, arguments.disconnect)
    elif arguments.swap_driver:
        damaged, what = swap_driver(text, arguments.instance, *arguments.swap_driver)
    else:
        damaged, what = feedback(text, arguments.instance)
    with open(arguments.target, "w") as handle:
        handle.write(damaged)
    print(f"damage_netlist: {what} in {arguments.target}")


if __name__ == "__main__":
    main()
