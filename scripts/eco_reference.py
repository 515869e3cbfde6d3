#!/usr/bin/env python3
"""Build an ECO level's reference netlist, as a netlist ECO flow makes it.

The reference is the synthesized netlist of the level that the ECO starts
from, with the full fan-in cones of the changed and new registers taken
from the synthesis of the patched RTL, and the gates that no longer drive
anything swept. The register lists come from the level's cone record
(scripts/eco_cone.py), which the layout script reads too, so that both
follow one comparison. A register that the comparison left undecided is
not in those lists and keeps its start cone; its name is written to the
listed-registers file for the own equivalence check.

    eco_reference.py --level pmon_eco2 --start START.v --patched PATCHED.v \
        --cone CONE.json --out REFERENCE.v --listed LISTED.txt

The script stops when a register of the cone record is missing from the
start netlist, when a cone input (a port, or a pin of a register or macro)
has no net to attach to in the start netlist, or when the written netlist,
read back, does not hold the start's cones for the other registers and the
patched cones for the changed ones, gate for gate.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

import eco_cone
from eco_cone import Design, Netlist, Simulation, Stimulus, base_pin, clean, read_liberty

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def log(message):
    print(f"eco_reference: {message}", flush=True)


def fail(message):
    print(f"eco_reference: FAIL, {message}", flush=True)
    sys.exit(1)


# Edits

class Edit:
    def __init__(self, start, patched, cells, prefix):
        self.start = start
        self.patched = patched
        self.cells = cells
        self.prefix = prefix
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in start.netlist.instances.items()}
        self.net_map = {}
        self.copied = {}
        self.work = []
        self.new_registers = set()
        self.inputs = set()

    def new_net(self, net):
        return f"{self.prefix}n_{clean(net)}"

    def attach(self, net, reader):
        """Return the start-side net for a net of the patched netlist"""
        net = self.patched.netlist.resolve(net)
        if net in self.net_map:
            return self.net_map[net]
        leaf = self.patched.leaf_key(net)
        if leaf is None:
            mapped = self.new_net(net)
            instance = self.patched.driver[net][0]
            if instance not in self.copied:
                self.copied[instance] = f"{self.prefix}{clean(instance)}"
                self.work.append(instance)
        elif leaf[0] == "constant":
            mapped = f"1'b{leaf[1]}"
        elif leaf[0] == "port":
            if leaf[1] not in self.start.input_ports:
                fail(f"cone input port {leaf[1]} (read by {reader}) has no net to attach to in the start netlist")
            mapped = leaf[1]
        elif leaf[0] == "boundary":
            instance, pin = leaf[1], leaf[2]
            if instance in self.new_registers:
                mapped = self.new_net(net)
            else:
                entry = self.start.netlist.instances.get(instance)
                if entry is None or pin not in entry[1]:
                    fail(f"cone input {instance}/{pin} (read by {reader}) has no net to attach to in the start netlist")
                mapped = self.start.netlist.resolve(entry[1][pin])
                self.inputs.add(f"{instance}/{pin}")
        else:
            fail(f"cone net {net} (read by {reader}) is {leaf[0]} in the patched netlist")
        self.net_map[net] = mapped
        return mapped

    def copy_cones(self):
        while self.work:
            instance = self.work.pop()
            master, pins = self.patched.netlist.instances[instance]
            cell = self.cells[master]
            connections = {}
            for pin in cell.inputs:
                if pin not in pins:
                    fail(f"{instance}/{pin} of the patched cone is not connected")
                connections[pin] = self.attach(pins[pin], instance)
            for pin in cell.outputs:
                if pin in pins:
                    net = self.patched.netlist.resolve(pins[pin])
                    connections[pin] = self.new_net(net)
                    self.net_map.setdefault(net, self.new_net(net))
            name = self.copied[instance]
            if name in self.instances:
                fail(f"the copied gate {name} clashes with an instance of the start netlist")
            self.instances[name] = (master, connections)

    def replace_register(self, name, new):
        master, patched_pins = self.patched.netlist.instances[name]
        cell = self.cells[master]
        if new:
            connections = {}
        else:
            start_master, connections = self.instances[name]
            start_cell = self.cells[start_master]
            if start_cell.outputs != cell.outputs:
                fail(f"{name} is a {start_master} in the start and a {master} in the patched netlist, with other outputs")
            connections = {pin: net for pin, net in connections.items() if base_pin(pin) in cell.outputs or pin == "CLK"}
        for pin in cell.inputs:
            if pin == "CLK" and not new:
                continue
            if pin not in patched_pins:
                continue
            connections[pin] = self.attach(patched_pins[pin], name)
        if new:
            for pin in cell.outputs:
                if pin in patched_pins:
                    connections[pin] = self.new_net(self.patched.netlist.resolve(patched_pins[pin]))
        self.instances[name] = (master, connections)

    def sweep(self):
        """Remove logic gates whose outputs reach nothing, until none is left"""
        loads = {}
        outputs = set()
        for port, direction in self.start.netlist.ports.items():
            if direction != "input":
                outputs.update(self.start.netlist.parse_bits(port))
        for target, source in self.start.netlist.aliases.items():
            loads[source] = loads.get(source, 0) + 1
        drives = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if base_pin(pin) in cell.outputs:
                    drives.setdefault(name, []).append(net)
                else:
                    loads[net] = loads.get(net, 0) + 1
        swept = []
        candidates = [name for name in self.instances if self.cells[self.instances[name][0]].kind in ("logic", "constant")]
        while candidates:
            following = []
            for name in candidates:
                if name not in self.instances:
                    continue
                master, pins = self.instances[name]
                if self.cells[master].kind not in ("logic", "constant"):
                    continue
                if any(loads.get(net, 0) or net in outputs for net in drives.get(name, [])):
                    continue
                del self.instances[name]
                swept.append(name)
                cell = self.cells[master]
                for pin, net in pins.items():
                    if base_pin(pin) not in cell.outputs:
                        loads[net] -= 1
                        if loads[net] == 0:
                            driver = self.driver_of(net)
                            if driver is not None:
                                following.append(driver)
            candidates = following
        return swept

    def driver_of(self, net):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for name, (master, pins) in self.instances.items():
                cell = self.cells[master]
                for pin, value in pins.items():
                    if base_pin(pin) in cell.outputs:
                        self._drivers[value] = name
        return self._drivers.get(net)


# Writing

def escape(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def net_text(net, vectors):
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in vectors:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(net)


def pin_groups(pins):
    groups = {}
    for pin, net in pins.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match:
            groups.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            groups[pin] = net
    return groups


def write_netlist(path, netlist, instances, header):
    vectors = netlist.vectors
    port_bits = set()
    for port in netlist.ports:
        port_bits.update(netlist.parse_bits(port))
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    for target, source in netlist.aliases.items():
        nets.update((target, source))
    nets = sorted(net for net in nets if not net.startswith("1'b") and net not in port_bits)
    lines = [f"/* {line} */" for line in header]
    lines.append(f"module pmon({', '.join(escape(port) for port in netlist.ports)});")
    for port, direction in netlist.ports.items():
        if port in vectors:
            high, low = vectors[port]
            lines.append(f"  {direction} [{high}:{low}] {escape(port)};")
        else:
            lines.append(f"  {direction} {escape(port)};")
    for net in nets:
        lines.append(f"  wire {escape(net)};")
    for target, source in netlist.aliases.items():
        lines.append(f"  assign {net_text(target, vectors)} = {net_text(source, vectors)};")
    for name in sorted(instances):
        master, pins = instances[name]
        parts = []
        for pin, value in pin_groups(pins).items():
            if isinstance(value, dict):
                width = max(value) + 1
                if sorted(value) != list(range(width)):
                    fail(f"{name}/{pin} has gaps in its bits")
                bits = ", ".join(net_text(value[bit], vectors) for bit in reversed(range(width)))
                parts.append(f"    .{pin}({{{bits}}})")
            else:
                parts.append(f"    .{pin}({net_text(value, vectors)})")
        lines.append(f"  {master} {escape(name)} (")
        lines.append(",\n".join(parts))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Checks of the written netlist

def check_written(path, cells, start, patched, keys, changed, new, listed):
    reference = Design(Netlist(path), cells, keys)
    problems = []
    patched_registers = set(patched.registers)
    if set(reference.registers) != patched_registers:
        extra = sorted(set(reference.registers) - patched_registers)
        missing = sorted(patched_registers - set(reference.registers))
        problems.append(f"registers differ from the patched netlist: {len(extra)} more ({', '.join(extra[:5])}), "
                        f"{len(missing)} fewer ({', '.join(missing[:5])})")
    renewed = set(changed) | set(new)
    same_as_patched = 0
    same_as_start = 0
    for name in sorted(reference.registers):
        state = reference.register_state(name)
        if name in renewed:
            if state != patched.register_state(name):
                problems.append(f"{name}: the next state is not the patched netlist's cone")
            else:
                same_as_patched += 1
        elif name in start.registers:
            if state != start.register_state(name):
                problems.append(f"{name}: the next state is not the start netlist's cone")
            else:
                same_as_start += 1
    # Outputs and the inputs of macros and clock gates keep the start's
    # logic, which must also be the patched netlist's: the ECO may only
    # change registers
    stimulus = Stimulus(1024, 1)
    reference_values = Simulation(reference, stimulus)
    patched_values = Simulation(patched, stimulus)
    points = []
    for port, direction in start.netlist.ports.items():
        if direction != "input":
            points.extend((f"output {bit}", bit, bit, bit) for bit in start.netlist.parse_bits(port))
    for name, (master, pins) in start.netlist.instances.items():
        cell = cells[master]
        if cell.kind not in ("macro", "clock_gate"):
            continue
        reference_pins = reference.netlist.instances.get(name, (None, {}))[1]
        patched_pins = patched.netlist.instances.get(name, (None, {}))[1]
        for pin in pins:
            if base_pin(pin) in cell.inputs:
                if pin not in reference_pins or pin not in patched_pins:
                    problems.append(f"{name}/{pin} is not connected in the reference and the patched netlist")
                    continue
                points.append((f"{name}/{pin}", pins[pin], reference_pins[pin], patched_pins[pin]))
    for label, start_net, reference_net, patched_net in points:
        if reference.node(reference_net) != start.node(start_net):
            problems.append(f"{label} is not the start netlist's logic")
        elif reference.node(reference_net) != patched.node(patched_net) and not np.array_equal(
                reference_values.value(reference_net), patched_values.value(patched_net)):
            problems.append(f"the patch changes {label}, which lies outside the registers' cones")
    other_points = len(points)
    for name in listed:
        if name not in reference.registers:
            problems.append(f"listed register {name} is not in the reference")
    return reference, problems, same_as_patched, same_as_start, other_points


def main():
    parser = argparse.ArgumentParser(description="Build an ECO level's reference netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="reference netlist of the level that the ECO starts from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--cone", required=True, help="the level's cone record")
    parser.add_argument("--libraries", help="library list of the patched synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed", required=True, help="where to write the undecided registers")
    arguments = parser.parse_args()

    prefix = arguments.level.replace("pmon_", "").split("_")[0] + "_ref_"
    libraries = arguments.libraries or os.path.join(os.path.dirname(arguments.patched), "libraries.txt")
    for path in (arguments.start, arguments.patched, arguments.cone, libraries):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(arguments.cone) as handle:
        record = json.load(handle)
    for key in ("changed_registers", "new_registers", "undecided_registers"):
        if key not in record:
            fail(f"the cone record {arguments.cone} has no {key}")
    changed = list(record["changed_registers"])
    new = [entry["name"] for entry in record["new_registers"]]
    listed = list(record["undecided_registers"])

    with open(libraries) as handle:
        cells = read_liberty([line.strip() for line in handle if line.strip()])
    eco_cone.fail = fail
    keys = {}
    start_netlist = Netlist(arguments.start)
    patched_netlist = Netlist(arguments.patched)
    for name, old_name in eco_cone.keep_start_names(start_netlist, patched_netlist, cells):
        log(f"register {name} of the patched netlist keeps the start's name {old_name}")
    start = Design(start_netlist, cells, keys)
    patched = Design(patched_netlist, cells, keys)
    for design in (start, patched):
        log(f"{design.netlist.path}: {len(design.netlist.instances)} instances, {len(design.registers)} registers")
    log(f"cone record {arguments.cone}: {len(changed)} changed, {len(new)} new, {len(listed)} undecided registers")

    # Each register of the record must be where the edit expects it
    for name in changed + listed:
        if name not in start.registers:
            fail(f"register {name} of the cone record is missing from the start netlist {arguments.start}")
    for name in changed + new + listed:
        if name not in patched.registers:
            fail(f"register {name} of the cone record is missing from the patched netlist {arguments.patched}")
    for name in new:
        if name in start.netlist.instances:
            fail(f"new register {name} is already in the start netlist")
    removed = sorted(set(start.registers) - set(patched.registers))
    if removed:
        fail(f"registers of the start netlist that the patched netlist lacks: {', '.join(removed[:10])}")
    unlisted = sorted(set(patched.registers) - set(start.registers) - set(new))
    if unlisted:
        fail(f"registers of the patched netlist that are neither in the start nor new: {', '.join(unlisted[:10])}")

    # Copy the cones
    edit = Edit(start, patched, cells, prefix)
    edit.new_registers = set(new)
    for name in changed + new:
        edit.replace_register(name, name in new)
    edit.copy_cones()

    # A new register may only feed the copied cones
    copied = set(edit.copied)
    renewed = set(changed) | set(new)
    for name in new:
        master, pins = patched.netlist.instances[name]
        outputs = {patched.netlist.resolve(pins[pin]) for pin in cells[master].outputs if pin in pins}
        for reader, (reader_master, reader_pins) in patched.netlist.instances.items():
            reader_cell = cells[reader_master]
            for pin, net in reader_pins.items():
                if base_pin(pin) in reader_cell.outputs or patched.netlist.resolve(net) not in outputs:
                    continue
                if reader not in copied and reader not in renewed:
                    fail(f"new register {name} feeds {reader}/{pin}, which lies outside the copied cones")
    log(f"cones: {len(edit.copied)} gates copied from the patched netlist for {len(changed)} changed "
        f"and {len(new)} new registers")

    for name in sorted(edit.inputs):
        log(f"  input {name}")
    swept = edit.sweep()
    log(f"sweep: {len(swept)} gates of the start netlist drove nothing any more and were removed")

    # Write, then read back and check
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    header = [
        f"Reference netlist of {arguments.level}, generated by scripts/eco_reference.py; do not edit.",
        f"Start: {arguments.start}; cones of {len(changed)} changed and {len(new)} new registers from {arguments.patched};",
        f"{len(edit.copied)} gates copied, {len(swept)} swept; {len(listed)} undecided registers keep their start cone.",
    ]
    temporary = arguments.out + ".new"
    write_netlist(temporary, start.netlist, edit.instances, header)
    reference, problems, same_as_patched, same_as_start, other_points = check_written(
        temporary, cells, start, patched, keys, changed, new, listed)
    for problem in problems[:20]:
        log(f"check: {problem}")
    if problems:
        fail(f"{len(problems)} problems in the written reference {temporary}")
    log(f"check: {len(reference.netlist.instances)} instances, {len(reference.registers)} registers; "
        f"{same_as_patched} registers hold the patched cone and {same_as_start} the start cone, gate for gate; "
        f"{other_points} outputs and macro or clock gate inputs keep the start's logic")
    os.replace(temporary, arguments.out)
    with open(arguments.listed + ".new", "w") as handle:
        handle.write(f"# Registers of {arguments.level} that the bounded comparison left undecided, "
                     f"generated by scripts/eco_reference.py from {arguments.cone}\n")
        for name in listed:
            handle.write(name + "\n")
    os.replace(arguments.listed + ".new", arguments.listed)
    log(f"summary: {len(changed)} changed, {len(new)} new, {len(listed)} listed registers; "
        f"{len(edit.copied)} gates copied, {len(swept)} swept")
    log(f"wrote {arguments.out} and {arguments.listed}")


if __name__ == "__main__":
    main()
