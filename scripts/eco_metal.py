#!/usr/bin/env python3
"""Difference logic of the metal-only ECO 3"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

SPARE_FUNCTIONS = ("NAND2", "NOR2", "INV", "AOI21", "OAI21", "XOR2", "AO22")
REGISTER_MAP = (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x800, 0xFFC)

# Registers whose outputs the difference logic is written in, by the RTL's names
LEAVES = {
    "rst": "u_sync_core_reset.stage2",
    "request": "u_regs.u_sync_request.stage2",
    "acknowledge": "u_regs.core_acknowledge",
    "waiting": "u_regs.waiting",
    "reset_flag": "u_regs.core_reset_flag",
    "write": "u_apb.core_write",
    "write_data_4": "u_apb.core_write_data[4]",
}
ADDRESS = "u_apb.core_address[{}]"

# Registers whose next state ECO 3 changes or adds
INTERRUPT = "u_regs.core_interrupt"
READ_DATA_4 = "u_regs.core_read_data[4]"
SATURATION = "u_regs.status_saturation"
ENABLE = "u_regs.int_enable_saturation"


def log(message):
    print(f"eco_metal: {message}", flush=True)


def fail(message):
    print(f"eco_metal: FAIL, {message}", flush=True)
    sys.exit(1)


def find_register(design, rtl_name):
    # A register keeps its RTL name, followed by the kind that synthesis gave it
    found = [name for name in design.registers if name.startswith(rtl_name + "$")]
    if len(found) != 1:
        fail(f"{design.netlist.path}: {len(found)} registers named {rtl_name}")
    return found[0]


def pin_net(design, instance, pin):
    master, pins = design.netlist.instances[instance]
    if pin not in pins:
        fail(f"{instance} ({master}) has no net on {pin}")
    return design.netlist.resolve(pins[pin])


class Values:
    """Register outputs drawn so that the register map's decodes are hit"""

    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.generator = np.random.default_rng(seed)
        self.stimulus = eco_cone.Stimulus(patterns, seed + 1)
        self.rtl = {}

    def draw(self, share):
        return self.generator.random(self.patterns) < share

    def set_register(self, name, value):
        # The registers keep the RTL's polarity, and QN gives its complement
        self.rtl[name] = value
        self.stimulus.values[("boundary", name, "QN")] = np.packbits(~value)

    def prepare(self, layout, patched):
        for role, rtl_name in LEAVES.items():
            share = {"request": 0.75, "acknowledge": 0.25, "waiting": 0.25, "reset_flag": 0.25, "rst": 0.2}.get(role, 0.5)
            value = self.draw(share)
            self.set_register(find_register(layout, rtl_name), value)
            if find_register(patched, rtl_name) != find_register(layout, rtl_name):
                fail(f"{rtl_name} has another name in the patched netlist")
        listed = np.array(REGISTER_MAP)[self.generator.integers(0, len(REGISTER_MAP), self.patterns)]
        address = np.where(self.draw(0.8), listed, self.generator.integers(0, 4096, self.patterns))
        for bit in range(12):
            name = find_register(layout, ADDRESS.format(bit))
            self.set_register(name, ((address >> bit) & 1).astype(bool))
        self.address = address

    def leaf(self, layout, role):
        return self.rtl[find_register(layout, LEAVES[role])]


def unpack(packed, patterns):
    return np.unpackbits(packed)[:patterns].astype(bool)


def logic_nets(design, roots):
    # Nets of the logic cones behind the given nets, up to registers and ports
    seen = set()
    stack = [design.netlist.resolve(net) for net in roots]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.leaf_key(net) is not None:
            continue
        instance, _ = design.driver[net]
        _, inputs = design.gate_inputs(instance)
        stack.extend(inputs)
    return seen


def read_locations(path):
    # Placed origins of the instances, in database units
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


class Finder:
    """Existing nets of the start's register file, by function"""

    def __init__(self, layout, simulation, nets, locations, centre, patterns):
        self.layout = layout
        self.patterns = patterns
        self.centre = centre
        self.table = {}
        self.entries = []
        for net in sorted(nets):
            if net.startswith("1'b") or self.is_clock(net):
                continue
            value = unpack(simulation.value(net), patterns)
            driver = layout.driver.get(net)
            place = locations.get(driver[0].replace("\\", "")) if driver else None
            distance = abs(place[0] - centre[0]) + abs(place[1] - centre[1]) if place else 10 ** 12
            self.entries.append((net, value, distance))
            self.table.setdefault(value.tobytes(), []).append((distance, net))

    def is_clock(self, net):
        driver = self.layout.driver.get(net)
        return driver is not None and self.layout.cell_of(driver[0]).kind == "clock_gate"

    def exact(self, target):
        # The nearest net that carries the function or its complement
        # A complement costs an inverter, so it is taken only where the true net is missing
        best = None
        for polarity, value in ((0, target), (1, ~target)):
            for distance, net in self.table.get(value.tobytes(), []):
                candidate = (polarity, distance, net)
                if best is None or candidate < best:
                    best = candidate
        return None if best is None else [(best[2], best[0])]

    def cover(self, target, limit=3):
        # An AND of few existing nets, each implied by the function
        found = self.exact(target)
        if found:
            return found
        if not target.any():
            return None
        candidates = []
        for net, value, distance in self.entries:
            for polarity, literal in ((0, value), (1, ~value)):
                if literal.all() or (target & ~literal).any():
                    continue
                candidates.append((net, polarity, literal, distance))
        chosen = []
        product = np.ones(self.patterns, dtype=bool)
        while len(chosen) < limit and (product != target).any():
            best = None
            for net, polarity, literal, distance in candidates:
                count = int((product & literal).sum())
                key = (count, polarity, distance, net)
                if best is None or key < best[0]:
                    best = (key, net, polarity, literal)
            if best is None or best[0][0] == int(product.sum()):
                return None
            chosen.append((best[1], best[2]))
            product &= best[3]
        return chosen if not (product != target).any() else None


def verilog_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def write_difference(path, roles):
    # The roles are existing nets or ANDs of them; the function is ECO 3's
    ports = {}
    lines = []
    for role, literals in roles.items():
        terms = []
        for net, polarity in literals:
            port = verilog_name(net)
            ports[port] = net
            terms.append(("~" if polarity else "") + port)
        lines.append(f"  wire {role} = {' & '.join(terms)};")
    inputs = sorted(ports) + ["enable_qn"]
    text = [
        "// Difference logic of ECO 3, written by scripts/eco_metal.py",
        "module eco3_difference (",
        *[f"  input  {port}," for port in inputs],
        "  output enable_d,",
        "  output interrupt_d,",
        "  output read_data_4_d",
        ");",
        *lines,
        "  wire enable_q = ~enable_qn;",
        "  wire saturation_q = ~saturation_qn;",
        "  assign enable_d = ~rst & (enable_write ? write_data_4 : enable_q);",
        "  assign interrupt_d = interrupt_d_old | (saturation_d & enable_d);",
        "  assign read_data_4_d = read_data_4_d_old | (read_008 & saturation_q) | (read_00c & enable_q);",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return ports


def form(arguments, cells):
    keys = {}
    layout_netlist = eco_cone.Netlist(arguments.layout)
    patched_netlist = eco_cone.Netlist(arguments.patched)
    for name, old_name in eco_cone.keep_start_names(layout_netlist, patched_netlist, cells):
        log(f"register {name} of the patched netlist keeps the start's name {old_name}")
    layout = eco_cone.Design(layout_netlist, cells, keys)
    patched = eco_cone.Design(patched_netlist, cells, keys)
    for design in (layout, patched):
        log(f"{design.netlist.path}: {len(design.netlist.instances)} instances, {len(design.registers)} registers")

    # Check the register list of the comparison
    with open(arguments.cone) as handle:
        record = json.load(handle)
    changed = sorted(name.split("$")[0] for name in record["changed_registers"])
    new = sorted(entry["name"].split("$")[0] for entry in record["new_registers"])
    log(f"changed registers {changed}, new {new}")
    if changed != sorted([INTERRUPT, READ_DATA_4]) or new != [ENABLE]:
        fail(f"the comparison gives changed {changed} and new {new}, where ECO 3 changes "
             f"{INTERRUPT} and {READ_DATA_4} and adds {ENABLE}")

    # Draw the register outputs
    values = Values(arguments.patterns, arguments.seed)
    values.prepare(layout, patched)
    enable_qn = np.packbits(~values.draw(0.5))
    values.stimulus.values[("boundary", find_register(patched, ENABLE), "QN")] = enable_qn
    layout_values = eco_cone.Simulation(layout, values.stimulus)
    patched_values = eco_cone.Simulation(patched, values.stimulus)

    # Spell out the register file's decodes from the drawn outputs
    def leaf(role):
        return values.leaf(layout, role)

    accept = leaf("request") & ~leaf("acknowledge") & ~leaf("waiting") & ~leaf("reset_flag")
    write_access = accept & leaf("write")
    read_access = accept & ~leaf("write")
    targets = {
        "rst": leaf("rst"),
        "enable_write": write_access & (values.address == 0x00C),
        "write_data_4": leaf("write_data_4"),
        "read_008": read_access & (values.address == 0x008),
        "read_00c": read_access & (values.address == 0x00C),
    }
    for role, target in targets.items():
        log(f"target {role}: {int(target.sum())} of {arguments.patterns} patterns high")
        if not target.any() or target.all():
            fail(f"the drawn patterns never toggle {role}")

    # Take the register pins as they are
    interrupt = find_register(layout, INTERRUPT)
    read_data_4 = find_register(layout, READ_DATA_4)
    saturation = find_register(layout, SATURATION)
    pins = {
        "interrupt_d_old": pin_net(layout, interrupt, "D"),
        "read_data_4_d_old": pin_net(layout, read_data_4, "D"),
        "saturation_d": pin_net(layout, saturation, "D"),
        "saturation_qn": pin_net(layout, saturation, "QN"),
    }

    # Find the decodes among the register file's nets, nearest the spares first
    locations = read_locations(arguments.start_def)
    spares = [place for name, place in locations.items() if name.startswith("spare_regs_")]
    if not spares:
        fail(f"{arguments.start_def} holds no register file spares")
    centre = (sum(x for x, _ in spares) / len(spares), sum(y for _, y in spares) / len(spares))
    roots = [pin_net(layout, name, "D") for name in layout.registers if name.startswith("u_regs.")]
    nets = logic_nets(layout, roots)
    log(f"{len(nets)} nets in the register file's cones")
    finder = Finder(layout, layout_values, nets, locations, centre, arguments.patterns)
    roles = {}
    for role, target in targets.items():
        literals = finder.cover(target)
        if literals is None:
            fail(f"no net or AND of three nets of the start carries {role}")
        roles[role] = literals
        log(f"role {role}: " + " & ".join(("~" if polarity else "") + net for net, polarity in literals))
    for role, net in pins.items():
        roles[role] = [(net, 0)]
        log(f"role {role}: {net}")

    # Write the function
    os.makedirs(arguments.out, exist_ok=True)
    difference = os.path.join(arguments.out, "difference.v")
    ports = write_difference(difference, roles)
    log(f"wrote {difference} with {len(ports)} existing nets")

    # Keep what the check needs
    state = {
        "ports": ports,
        "registers": {"interrupt": interrupt, "read_data_4": read_data_4, "saturation": saturation,
                      "enable": find_register(patched, ENABLE)},
        "roles": {role: [[net, polarity] for net, polarity in literals] for role, literals in roles.items()},
    }
    with open(os.path.join(arguments.out, "roles.json"), "w") as handle:
        json.dump(state, handle, indent=1)
    return layout, patched, values, layout_values, patched_values, state


def read_mapped(path, cells):
    netlist = eco_cone.Netlist(path)
    mapped = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        match = re.match(r"^([A-Z0-9]+?)x1_ASAP7_75t_R$", master)
        if not match or match.group(1) not in SPARE_FUNCTIONS:
            fail(f"{path}: {name} is a {master}, which no spare provides")
        mapped.append({"name": name, "function": match.group(1), "master": master,
                       "pins": {pin: netlist.resolve(net) for pin, net in pins.items()}})
    return netlist, mapped


def free_spares(netlist, cluster):
    # Spares of a cluster whose outputs drive nothing, by function
    loaded = set()
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "L", "H"):
                loaded.add(netlist.resolve(net))
    counts = {}
    for name, (master, pins) in netlist.instances.items():
        match = re.match(rf"^spare_{cluster}_.*", name)
        family = re.match(r"^([A-Z0-9]+?)x1_ASAP7", master)
        if not match or not family or name.endswith("_tie"):
            continue
        outputs = [netlist.resolve(pins[pin]) for pin in ("Y", "QN") if pin in pins]
        if not any(net in loaded for net in outputs):
            counts[family.group(1)] = counts.get(family.group(1), 0) + 1
    return counts


def shortfall(demand, supply):
    # An inverter may also be a NAND2 or NOR2 with its inputs joined
    missing = 0
    for function, count in demand.items():
        if function != "INV":
            missing += max(0, count - supply.get(function, 0))
    joined = sum(max(0, supply.get(function, 0) - demand.get(function, 0)) for function in ("NAND2", "NOR2"))
    missing += max(0, demand.get("INV", 0) - supply.get("INV", 0) - joined)
    return missing


# Functions barred in turn, so that the mapping fits the register file's spares
BAR_CHOICES = ([], ["AOI21"], ["OAI21"], ["AO22"], ["XOR2"], ["AOI21", "OAI21"], ["AOI21", "AO22"], ["AOI21", "XOR2"])
SCAN_MUX = {"AO22": 1, "INV": 1}


def map_on_spares(arguments, cells, supply):
    difference = os.path.join(arguments.out, "difference.v")
    best = None
    for index, barred in enumerate(BAR_CHOICES):
        mapped_path = os.path.join(arguments.out, f"difference_mapped_{index}.v")
        command = shlex.split(arguments.mapper) + [mapped_path, difference, "eco3_difference"] + barred
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(arguments.out, f"map_{index}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            log(f"mapping with {barred or 'nothing'} barred failed (exit {result.returncode}), log in map_{index}.log")
            continue
        _, mapped = read_mapped(mapped_path, cells)
        demand = dict(SCAN_MUX)
        for cell in mapped:
            demand[cell["function"]] = demand.get(cell["function"], 0) + 1
        missing = shortfall(demand, supply)
        log(f"mapping with {barred or 'nothing'} barred: {len(mapped)} cells and the scan mux, "
            + ", ".join(f"{function} {count}" for function, count in sorted(demand.items()))
            + f"; {missing} beyond the register file's spares")
        if best is None or (missing, len(mapped)) < best[0]:
            best = ((missing, len(mapped)), mapped_path, barred)
        if missing == 0:
            break
    if best is None:
        fail("no mapping on the spares' functions succeeded")
    chosen = os.path.join(arguments.out, "difference_mapped.v")
    shutil.copyfile(best[1], chosen)
    log(f"mapping taken: {best[2] or 'nothing'} barred, {best[0][0]} cells beyond the register file's spares")
    return chosen


def check(arguments, cells, layout, patched, values, layout_values, patched_values, state):
    # Simulate the mapped logic on the start's nets and the drawn enable
    netlist, mapped = read_mapped(arguments.mapped, cells)
    signals = {}
    for port, net in state["ports"].items():
        signals[port] = unpack(layout_values.value(net), arguments.patterns)
    enable_key = ("boundary", state["registers"]["enable"], "QN")
    signals["enable_qn"] = unpack(values.stimulus.values[enable_key], arguments.patterns)
    pending = list(mapped)
    while pending:
        waiting = []
        for cell in pending:
            library = cells[cell["master"]]
            inputs = [cell["pins"][pin] for pin in library.inputs]
            if any(net not in signals for net in inputs):
                waiting.append(cell)
                continue
            index = np.zeros(arguments.patterns, dtype=np.int64)
            for bit, net in enumerate(inputs):
                index |= signals[net].astype(np.int64) << bit
            for pin in library.outputs:
                signals[cell["pins"][pin]] = library.tables[pin][index]
        if len(waiting) == len(pending):
            fail(f"{arguments.mapped}: {len(waiting)} cells have an input that nothing drives")
        pending = waiting

    # Compare each new next state with the patched synthesis
    registers = state["registers"]
    pairs = {
        "enable_d": registers["enable"],
        "interrupt_d": registers["interrupt"],
        "read_data_4_d": registers["read_data_4"],
    }
    failures = 0
    for output, register in pairs.items():
        expected = unpack(patched_values.value(pin_net(patched, register, "D")), arguments.patterns)
        found = signals.get(output)
        if found is None:
            fail(f"{arguments.mapped} does not drive {output}")
        differ = int((expected != found).sum())
        log(f"check: {output} against {register}/D: {differ} of {arguments.patterns} patterns differ")
        failures += differ > 0
    if failures:
        fail(f"the mapped difference logic differs from the patched synthesis on {failures} registers")

    # Count the cells by function
    counts = {}
    for cell in mapped:
        counts[cell["function"]] = counts.get(cell["function"], 0) + 1
    log("mapped cells: " + ", ".join(f"{function} {count}" for function, count in sorted(counts.items())))
    return mapped


def main():
    parser = argparse.ArgumentParser(description="Form, or check, the difference logic of ECO 3 on the start's nets.")
    parser.add_argument("--layout", required=True, help="netlist of the start's final layout")
    parser.add_argument("--start-def", required=True, help="the start's final DEF, for the places")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--cone", required=True, help="register record of the comparison")
    parser.add_argument("--libraries", required=True, help="library list of the patched synthesis")
    parser.add_argument("--out", required=True, help="folder for the difference logic")
    parser.add_argument("--mapped", help="the difference logic mapped on the spares' functions, to check")
    parser.add_argument("--mapper", help="command that maps a Verilog module on the spares' functions: "
                        "OUT IN TOP and the functions to bar follow it")
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=3)
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.start_def, arguments.patched, arguments.cone, arguments.libraries):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(arguments.libraries) as handle:
        cells = eco_cone.read_liberty([line.strip() for line in handle if line.strip()])
    log(f"{len(cells)} library cells")

    formed = form(arguments, cells)
    if not arguments.mapped and not arguments.mapper:
        return 0

    # Map the logic on the spares' functions, unless a mapped netlist is given to check
    if not arguments.mapped:
        supply = free_spares(formed[0].netlist, "regs")
        log("free spares beside the register file: "
            + ", ".join(f"{function} {count}" for function, count in sorted(supply.items())))
        arguments.mapped = map_on_spares(arguments, cells, supply)
    mapped = check(arguments, cells, *formed)
    state = formed[-1]
    record = {
        "level": "pmon_eco3",
        "registers": state["registers"],
        "roles": state["roles"],
        "ports": state["ports"],
        "cells": mapped,
        "outputs": {"enable_d": "enable", "interrupt_d": "interrupt", "read_data_4_d": "read_data_4"},
    }
    path = os.path.join(arguments.out, "metal.json")
    with open(path, "w") as handle:
        json.dump(record, handle, indent=1)
    log(f"PASS, wrote {path} with {len(mapped)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
