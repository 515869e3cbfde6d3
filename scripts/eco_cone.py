#!/usr/bin/env python3
# ECO cone extraction

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np


def log(message):
    print(f"eco_cone: {message}", flush=True)


def fail(message):
    print(f"eco_cone: FAIL, {message}", flush=True)
    sys.exit(1)


# Liberty

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.symmetry = []
        self.signature = None
        self.buffers = set()
        self.tables = {}

    def is_buffer(self, pin):
        return pin in self.buffers


def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+&|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = value | parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = value ^ parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = value & parse_not()
        return value

    def parse_not():
        if peek() == "!":
            take()
            return ~parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = ~value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token in ("0", "1"):
            return np.full(1 << len(inputs), token == "1")
        return inputs[token]

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


def truth_tables(cell):
    count = len(cell.inputs)
    rows = np.arange(1 << count)
    variables = {pin: ((rows >> index) & 1).astype(bool) for index, pin in enumerate(cell.inputs)}
    tables = {}
    for pin in cell.outputs:
        table = parse_function(cell.functions[pin], variables)
        tables[pin] = np.broadcast_to(table, rows.shape).copy()
    return tables


def find_symmetry(cell, tables):
    # Group input pins that can trade places without changing any output
    count = len(cell.inputs)
    rows = np.arange(1 << count)
    groups = []
    for index, pin in enumerate(cell.inputs):
        placed = False
        for group in groups:
            other = cell.inputs.index(group[0])
            bit_a = (rows >> index) & 1
            bit_b = (rows >> other) & 1
            swapped = rows ^ ((bit_a ^ bit_b) << index) ^ ((bit_a ^ bit_b) << other)
            if all(np.array_equal(table, table[swapped]) for table in tables.values()):
                group.append(pin)
                placed = True
                break
        if not placed:
            groups.append([pin])
    return groups


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = LibraryCell(match.group(1))
            pins = list(re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", body))
            for pin_index, pin_match in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                name = pin_match.group(2)
                if direction.group(1) == "output":
                    cell.outputs.append(name)
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell.functions[name] = function.group(1)
                else:
                    cell.inputs.append(name)
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell.kind = "clock_gate"
            elif re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", body):
                cell.kind = "register"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or len(cell.functions) < len(cell.outputs):
                cell.kind = "macro"
            else:
                tables = truth_tables(cell)
                cell.tables = tables
                cell.symmetry = find_symmetry(cell, tables)
                cell.signature = (tuple(cell.inputs), tuple((pin, tables[pin].tobytes()) for pin in cell.outputs))
                if len(cell.inputs) == 1:
                    identity = np.array([False, True])
                    cell.buffers = {pin for pin in cell.outputs if np.array_equal(tables[pin], identity)}
                if not cell.inputs:
                    cell.kind = "constant"
            cells.setdefault(cell.name, cell)
    return cells


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.vectors = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1) is not None:
                tokens.append(("name", match.group(1)))
            elif match.group(2) is not None:
                tokens.append(("name", match.group(2)))
            elif match.group(3) is not None:
                tokens.append(("const", match.group(3)))
            elif match.group(4) is not None:
                tokens.append(("number", match.group(4)))
            else:
                tokens.append(("punct", match.group(5)))
        self.tokens = tokens
        self.position = 0
        self.parse_module()
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{self.path}: expected {expected}, found {token[1]}")
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_module(self):
        while self.take()[1] != "module":
            pass
        self.take()
        self.skip_statement()
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                vector = None
                if self.peek()[1] == "[":
                    vector = self.parse_range()
                while True:
                    name = self.take()[1]
                    if vector:
                        self.vectors[name] = vector
                    if value != "wire":
                        self.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.parse_instance()

    def parse_expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0]]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.vectors:
            high, low = self.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def parse_instance(self):
        master = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def parse_bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def keep_start_names(start, patched, cells):
    """Give a patched register the start's name where only the kind that synthesis appends differs"""
    def registers(netlist):
        return [name for name, (master, _) in netlist.instances.items()
                if master in cells and cells[master].kind == "register"]

    start_registers = set(registers(start))
    by_rtl_name = {}
    for name in start_registers:
        by_rtl_name.setdefault(name.split("$")[0], []).append(name)
    renames = []
    for name in registers(patched):
        if name in start_registers:
            continue
        olds = by_rtl_name.get(name.split("$")[0], [])
        if len(olds) == 1 and olds[0] not in patched.instances:
            renames.append((name, olds[0]))
    for name, old in renames:
        patched.instances[old] = patched.instances.pop(name)
    return renames


# Structural hashing

def base_pin(pin):
    return pin.split("[", 1)[0]


class Design:
    def __init__(self, netlist, cells, keys):
        self.netlist = netlist
        self.cells = cells
        self.keys = keys
        self.driver = {}
        self.memo = {}
        self.loops = set()
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: {name} is a {master}, which no library holds")
            for pin, net in pins.items():
                if base_pin(pin) in cell.outputs:
                    self.driver[netlist.resolve(net)] = (name, pin)
            if cell.kind == "register":
                self.registers[name] = master
        self.input_ports = set()
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            for bit in netlist.parse_bits(port):
                self.input_ports.add(bit)

    def intern(self, key):
        number = self.keys.get(key)
        if number is None:
            number = len(self.keys)
            self.keys[key] = number
        return number

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def leaf_key(self, net):
        if net.startswith("1'b"):
            return ("constant", int(net[3]))
        if net in self.input_ports:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", self.netlist.path, net)
        cell = self.cell_of(driver[0])
        if cell.kind == "constant":
            return ("constant", int(cell.tables[driver[1]][0]))
        if cell.kind != "logic":
            return ("boundary", driver[0], driver[1])
        return None

    def gate_inputs(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        return cell, [self.netlist.resolve(pins[pin]) if pin in pins else "1'b0" for pin in cell.inputs]

    def node(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                open_nets.discard(current)
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                self.memo[current] = self.intern(leaf)
                continue
            instance, pin = self.driver[current]
            cell, inputs = self.gate_inputs(instance)
            pending = [source for source in inputs if source not in self.memo]
            if pending and current not in open_nets:
                open_nets.add(current)
                for source in pending:
                    if source in open_nets:
                        self.loops.add(source)
                        self.memo[source] = self.intern(("loop", self.netlist.path, source))
                    else:
                        stack.append(source)
                continue
            ids = dict(zip(cell.inputs, (self.memo[source] for source in inputs)))
            if cell.is_buffer(pin):
                number = ids[cell.inputs[0]]
            else:
                groups = tuple(tuple(sorted(ids[member] for member in group)) for group in cell.symmetry)
                number = self.intern(("gate", cell.signature, pin, groups))
            self.memo[current] = number
            stack.pop()
            open_nets.discard(current)
        return self.memo[net]

    def register_state(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        return tuple((pin, self.node(pins[pin]) if pin in pins else None) for pin in cell.inputs)


# Random simulation

class Stimulus:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.generator = np.random.default_rng(seed)
        self.values = {}

        # Bias some patterns towards zero or one, so that wide compares and
        # address decodes are also hit
        shares = np.array([0.5, 0.1, 0.9, 0.02, 0.98])
        self.density = shares[np.arange(patterns) * len(shares) // patterns]
        self.zero = np.packbits(np.zeros(patterns, dtype=bool))
        self.one = np.packbits(np.ones(patterns, dtype=bool))

    def value(self, key):
        if key[0] == "constant":
            return self.one if key[1] else self.zero
        if key[0] in ("undriven", "loop"):
            return self.zero
        if key not in self.values:
            self.values[key] = np.packbits(self.generator.random(self.patterns) < self.density)
        return self.values[key]


class Simulation:
    def __init__(self, design, stimulus):
        self.design = design
        self.stimulus = stimulus
        self.values = {}

    def value(self, net):
        design = self.design
        net = design.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        design.node(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = design.leaf_key(current)
            if leaf is None and current in design.loops:
                leaf = ("loop",)
            if leaf is not None:
                self.values[current] = self.stimulus.value(leaf)
                stack.pop()
                continue
            instance, pin = design.driver[current]
            cell, inputs = design.gate_inputs(instance)
            pending = [source for source in inputs if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            index = np.zeros(self.stimulus.patterns, dtype=np.int32)
            for bit, source in enumerate(inputs):
                index |= np.unpackbits(self.values[source])[: self.stimulus.patterns].astype(np.int32) << bit
            self.values[current] = np.packbits(cell.tables[pin][index])
            stack.pop()
        return self.values[net]


# Equivalence of net pairs

def leaf_name(key):
    if key[0] == "port":
        return "port:" + key[1]
    if key[0] == "boundary":
        return f"pin:{key[1]}/{key[2]}"
    return None


def write_blif(path, design, roots, inputs):
    lines = [".model cone"]
    body = []
    names = {}

    def name_of(net):
        if net not in names:
            leaf = design.leaf_key(net)
            if leaf is not None and leaf[0] in ("port", "boundary"):
                names[net] = leaf_name(leaf)
            else:
                names[net] = f"n{len(names)}"
        return names[net]

    done = set()
    stack = [design.netlist.resolve(net) for net in roots]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        leaf = design.leaf_key(net)
        if leaf is not None or net in design.loops:
            if leaf is not None and leaf[0] == "constant":
                body.append(f".names {name_of(net)}")
                if leaf[1]:
                    body.append("1")
            elif leaf is None or leaf[0] in ("undriven", "loop"):
                body.append(f".names {name_of(net)}")
            continue
        instance, pin = design.driver[net]
        cell, sources = design.gate_inputs(instance)
        table = cell.tables[pin]
        rows = np.nonzero(table)[0]
        body.append(".names " + " ".join(name_of(source) for source in sources) + " " + name_of(net))
        for row in rows:
            body.append("".join("1" if (row >> bit) & 1 else "0" for bit in range(len(sources))) + " 1")
        stack.extend(sources)
    lines.append(".inputs " + " ".join(sorted(inputs)))
    lines.append(".outputs " + " ".join(f"out{index}" for index in range(len(roots))))
    lines.extend(body)
    for index, net in enumerate(roots):
        lines.append(f".names {name_of(design.netlist.resolve(net))} out{index}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cone_leaves(design, roots):
    leaves = set()
    done = set()
    stack = [design.netlist.resolve(net) for net in roots]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        leaf = design.leaf_key(net)
        if leaf is not None:
            if leaf[0] in ("port", "boundary"):
                leaves.add(leaf_name(leaf))
            continue
        if net in design.loops:
            continue
        stack.extend(design.gate_inputs(design.driver[net][0])[1])
    return leaves


def prove_pairs(pairs, spec, implementation, work_dir, seconds, splits, groups=None, jobs=4):
    # Take out each output that the checker shows to differ, and prove the
    # rest. A group left undecided is split in halves a few times, since
    # smaller groups of neighbouring registers prove faster. The pairs may
    # come in groups of their own. The groups of a round run side by side,
    # each checker run limited to its time and half a minute more. Return
    # the pairs that differ and those still undecided.
    failed = []
    undecided = []
    if groups is None:
        groups = [list(pairs)] if pairs else []
    waiting = [(list(group), 0) for group in groups if group]

    def run(index, group):
        spec_roots = [pair[0] for pair in group]
        implementation_roots = [pair[1] for pair in group]
        spec_path = os.path.join(work_dir, f"spec{index}.blif")
        implementation_path = os.path.join(work_dir, f"implementation{index}.blif")
        try:
            result = subprocess.run(["yosys-abc", "-c", f"cec -T {seconds} {spec_path} {implementation_path}"],
                                    capture_output=True, text=True, timeout=seconds + 30)
            return result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            return ""

    while waiting:
        current, waiting = waiting, []
        for index, (group, depth) in enumerate(current):
            spec_roots = [pair[0] for pair in group]
            implementation_roots = [pair[1] for pair in group]
            inputs = cone_leaves(spec, spec_roots) | cone_leaves(implementation, implementation_roots)
            write_blif(os.path.join(work_dir, f"spec{index}.blif"), spec, spec_roots, inputs)
            write_blif(os.path.join(work_dir, f"implementation{index}.blif"), implementation, implementation_roots, inputs)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            outputs = list(pool.map(run, range(len(current)), [group for group, _ in current]))
        for (group, depth), output in zip(current, outputs):
            if "Networks are equivalent" in output:
                continue
            shown = re.search(r"^Output out(\d+):", output, re.M)
            if shown:
                index = int(shown.group(1))
                failed.append(group[index])
                log(f"proof: {group[index][0]} differs")
                rest = group[:index] + group[index + 1:]
                if rest:
                    waiting.append((rest, depth))
            elif len(group) > 1 and depth < splits:
                middle = len(group) // 2
                log(f"proof: {len(group)} outputs undecided, split in two")
                waiting.extend([(group[:middle], depth + 1), (group[middle:], depth + 1)])
            else:
                undecided.extend(group)
    return failed, undecided


# Cone extraction

def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def check_cone(record, prefix, cells, layout, patched, layout_values, patched_values, stimulus):
    nets = record["nets"]
    problems = []

    # Check names, masters and net keys
    used = {pin["net"] for pin in record["register_pins"]}
    drivers = {}
    for cell in record["cells"]:
        if not cell["name"].startswith(prefix):
            problems.append(f"cell {cell['name']} lacks the prefix {prefix}")
        library_cell = cells.get(cell["master"])
        if library_cell is None or library_cell.kind != "logic":
            problems.append(f"cell {cell['name']} is a {cell['master']}, not a logic cell of the libraries")
            continue
        if set(cell["pins"]) != set(library_cell.inputs + library_cell.outputs):
            problems.append(f"cell {cell['name']} does not connect exactly the pins of {cell['master']}")
        used.update(cell["pins"].values())
        for pin in library_cell.outputs:
            if pin in cell["pins"]:
                drivers.setdefault(cell["pins"][pin], []).append((cell, pin))
    for entry in record["register_pins"]:
        if entry["pin"] == "QN":
            drivers.setdefault(entry["net"], []).append((entry, "QN"))
    for key in sorted(used):
        if key not in nets:
            problems.append(f"net {key} is used but not defined")
    for key, net in nets.items():
        if not key.startswith(prefix):
            problems.append(f"net {key} lacks the prefix {prefix}")
        if net["kind"] == "new" and len(drivers.get(key, [])) != 1:
            problems.append(f"new net {key} has {len(drivers.get(key, []))} drivers")
        if net["kind"] != "new" and key in drivers:
            problems.append(f"net {key} is {net['kind']} and also driven by a new cell")
        if net["kind"] == "existing":
            instance, pin = net["driver"]
            if instance not in layout.netlist.instances:
                problems.append(f"net {key}: {instance} is not in {layout.netlist.path}")
                continue
            master, pins = layout.netlist.instances[instance]
            if base_pin(pin) not in cells[master].outputs or pin not in pins:
                problems.append(f"net {key}: {instance}/{pin} is not a connected output in the layout")
    if problems:
        return problems

    # Simulate the edit on the layout and compare each register input with the patched netlist
    values = {}

    def value(key):
        if key in values:
            return values[key]
        stack = [key]
        while stack:
            current = stack[-1]
            net = nets[current]
            if net["kind"] == "constant":
                values[current] = stimulus.value(("constant", net["value"]))
            elif net["kind"] == "port":
                values[current] = stimulus.value(("port", net["name"]))
            elif net["kind"] == "existing":
                instance, pin = net["driver"]
                values[current] = layout_values.value(layout.netlist.instances[instance][1][pin])
            else:
                driver, pin = drivers[current][0]
                if "instance" in driver:
                    values[current] = stimulus.value(("boundary", driver["instance"], "QN"))
                else:
                    cell = cells[driver["master"]]
                    sources = [driver["pins"][source] for source in cell.inputs]
                    pending = [source for source in sources if source not in values]
                    if pending:
                        if len(stack) > 100000:
                            raise RuntimeError("the new cells form a loop")
                        stack.extend(pending)
                        continue
                    index = np.zeros(stimulus.patterns, dtype=np.int32)
                    for bit, source in enumerate(sources):
                        index |= np.unpackbits(values[source])[: stimulus.patterns].astype(np.int32) << bit
                    values[current] = np.packbits(cell.tables[pin][index])
            stack.pop()
        return values[key]

    for entry in record["register_pins"]:
        if entry["pin"] == "QN":
            continue
        expected = patched_values.value(patched.netlist.instances[entry["instance"]][1][entry["pin"]])
        if not np.array_equal(value(entry["net"]), expected):
            problems.append(f"{entry['instance']}/{entry['pin']} differs from the patched netlist in simulation")
    return problems


def report_check(record, prefix, cells, layout, patched, layout_values, patched_values, stimulus):
    problems = check_cone(record, prefix, cells, layout, patched, layout_values, patched_values, stimulus)
    for problem in problems[:20]:
        log(f"check: {problem}")
    if problems:
        fail(f"{len(problems)} problems in the cone of {record['level']}")
    existing = sum(net["kind"] == "existing" for net in record["nets"].values())
    log(f"check: {len(record['nets'])} nets defined, {existing} existing drivers in the layout, "
        f"{len(record['register_pins'])} register pins equal to the patched netlist over {stimulus.patterns} patterns")


def main():
    parser = argparse.ArgumentParser(description="Take the cones of an ECO's changed registers")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start's final layout")
    parser.add_argument("--libraries", help="library list of the patched synthesis")
    parser.add_argument("--out")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-seconds", type=int, default=60)
    parser.add_argument("--net-proof-seconds", type=int, default=120,
                        help="time for a group of layout nets taken by function")
    parser.add_argument("--proof-jobs", type=int, default=4, help="checker runs side by side")
    parser.add_argument("--proof-splits", type=int, default=3,
                        help="halvings of an undecided group of restructured registers")
    parser.add_argument("--check", metavar="CONE", help="only check a written cone against the netlists")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.check:
        parser.error("give --out, or --check with a written cone")

    prefix = arguments.level.replace("pmon_", "").split("_")[0] + "_"
    libraries = arguments.libraries or os.path.join(os.path.dirname(arguments.patched), "libraries.txt")
    for path in (arguments.base, arguments.patched, arguments.layout, libraries):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the libraries and netlists
    with open(libraries) as handle:
        library_paths = [line.strip() for line in handle if line.strip()]
    cells = read_liberty(library_paths)
    log(f"{len(cells)} library cells from {len(library_paths)} libraries")
    keys = {}
    base_netlist = Netlist(arguments.base)
    patched_netlist = Netlist(arguments.patched)
    for name, old_name in keep_start_names(base_netlist, patched_netlist, cells):
        log(f"register {name} of the patched netlist keeps the start's name {old_name}")
    base = Design(base_netlist, cells, keys)
    patched = Design(patched_netlist, cells, keys)
    layout = Design(Netlist(arguments.layout), cells, keys)
    for design in (base, patched, layout):
        log(f"{design.netlist.path}: {len(design.netlist.instances)} instances, {len(design.registers)} registers")

    stimulus = Stimulus(arguments.patterns, arguments.seed)
    base_values = Simulation(base, stimulus)
    patched_values = Simulation(patched, stimulus)
    layout_values = Simulation(layout, stimulus)

    # Check a cone that was written before
    if arguments.check:
        with open(arguments.check) as handle:
            record = json.load(handle)
        log(f"checking {arguments.check}")
        report_check(record, prefix, cells, layout, patched, layout_values, patched_values, stimulus)
        log("check: PASS")
        return

    # Compare the next state of every register. A register counts as
    # changed when it is new, or when a random pattern or the proof below
    # tells its next state from the start's.
    changed = []
    new = []
    restructured = []
    for name in sorted(patched.registers):
        if name not in base.registers:
            new.append(name)
            continue
        if base.register_state(name) == patched.register_state(name):
            continue
        base_pins = base.netlist.instances[name][1]
        patched_pins = patched.netlist.instances[name][1]
        if base.node(base_pins["CLK"]) != patched.node(patched_pins["CLK"]):
            fail(f"{name} moved to another clock, which an ECO cannot follow")
        if np.array_equal(base_values.value(base_pins["D"]), patched_values.value(patched_pins["D"])):
            restructured.append(name)
        else:
            changed.append(name)
    removed = sorted(set(base.registers) - set(patched.registers))
    log(f"registers: {len(changed)} changed, {len(new)} new, {len(removed)} removed, "
        f"{len(restructured)} restructured with the same next state under {arguments.patterns} random patterns")

    # Prove the restructured registers, since random patterns rarely hit a
    # full address decode. Each unit's registers form a group of their own,
    # so that a unit that the bounded proof cannot decide (a multiplier
    # built in another structure) leaves the others decided.
    work_dir = tempfile.mkdtemp(prefix="eco_cone_")
    units = {}
    for name in restructured:
        pair = (patched.netlist.instances[name][1]["D"], base.netlist.instances[name][1]["D"])
        units.setdefault(name.rsplit(".", 1)[0] if "." in name else "", []).append(pair)
    pairs = [pair for unit in sorted(units) for pair in units[unit]]
    failed, unproven = prove_pairs(pairs, patched, base, work_dir, arguments.proof_seconds, arguments.proof_splits,
                                   groups=[units[unit] for unit in sorted(units)], jobs=arguments.proof_jobs)
    failed = {net for net, _ in failed}
    unproven_nets = {net for net, _ in unproven}
    proved_changed = [name for name in restructured if patched.netlist.instances[name][1]["D"] in failed]
    undecided_registers = [name for name in restructured if name not in proved_changed
                           and patched.netlist.instances[name][1]["D"] in unproven_nets]
    log(f"proof: {len(restructured) - len(proved_changed) - len(undecided_registers)} restructured registers "
        f"proved equal, {len(proved_changed)} changed, {len(undecided_registers)} undecided, in {len(units)} units")
    if undecided_registers:
        log(f"{len(undecided_registers)} undecided registers are not counted as changed: they keep their start cone "
            f"in the reference and the layout, and are listed for the own equivalence check of the reference")
        for name in undecided_registers:
            log(f"  undecided {name}")
    changed = sorted(changed + proved_changed)
    for name in changed:
        log(f"  changed {name}")
    for name in new:
        log(f"  new {name}")
    if removed:
        fail(f"registers removed by the patch, which the cone cannot express: {', '.join(removed[:10])}")
    if not changed and not new:
        log("no register changed its next state, so there is no ECO to make")
        sys.exit(1)

    # Simulate the layout and index its nets by function
    by_structure = {}
    by_function = {}
    constant_values = {stimulus.zero.tobytes(), stimulus.one.tobytes()}
    for net, (instance, pin) in layout.driver.items():
        cell = layout.cell_of(instance)
        if cell.kind not in ("logic", "register", "macro", "clock_gate"):
            continue
        if cell.kind == "logic" and cell.is_buffer(pin):
            continue
        rank = 0 if cell.kind != "logic" else 1
        structure = layout.node(net)
        if by_structure.get(structure, (9,))[0] > rank:
            by_structure[structure] = (rank, instance, pin, net)
        if cell.kind in ("register", "macro", "clock_gate") and pin not in cell.functions:
            if cell.kind == "register" and pin != "QN":
                continue
        signature = layout_values.value(net).tobytes()
        if signature in constant_values:
            continue
        if by_function.get(signature, (9,))[0] > rank:
            by_function[signature] = (rank, instance, pin, net)
    log(f"layout: {len(by_function)} distinct net functions")

    # Walk the fan-in of the changed and new registers
    def walk(excluded):
        nets = {}
        net_keys = {}
        copied = {}
        register_pins = []
        proof_pairs = []
        work = []

        def key_of(net):
            net = patched.netlist.resolve(net)
            if net in net_keys:
                return net_keys[net]
            key = f"{prefix}net_{clean(net)}"
            net_keys[net] = key
            work.append(net)
            return key

        for name in changed + new:
            master, pins = patched.netlist.instances[name]
            for pin in cells[master].inputs:
                if pin != "CLK":
                    register_pins.append({"instance": name, "pin": pin, "net": key_of(pins[pin])})

        while work:
            net = work.pop()
            key = net_keys[net]
            leaf = patched.leaf_key(net)
            if leaf is not None:
                if leaf[0] == "constant":
                    nets[key] = {"kind": "constant", "value": leaf[1]}
                elif leaf[0] == "port":
                    nets[key] = {"kind": "port", "name": leaf[1]}
                elif leaf[0] == "boundary" and leaf[1] in new:
                    nets[key] = {"kind": "new"}
                    register_pins.append({"instance": leaf[1], "pin": leaf[2], "net": key})
                elif leaf[0] == "boundary" and leaf[1] in layout.netlist.instances:
                    nets[key] = {"kind": "existing", "driver": [leaf[1], leaf[2]]}
                else:
                    fail(f"{net} is driven by {leaf}, which the layout lacks")
                continue
            match = by_structure.get(patched.node(net))
            if match is None and net not in excluded:
                match = by_function.get(patched_values.value(net).tobytes())
                if match is not None:
                    proof_pairs.append((net, match[3]))
            if match is not None:
                nets[key] = {"kind": "existing", "driver": [match[1], match[2]]}
                continue
            nets[key] = {"kind": "new"}
            instance = patched.driver[net][0]
            if instance not in copied:
                copied[instance] = f"{prefix}cell_{clean(instance)}"
                for source in patched.gate_inputs(instance)[1]:
                    key_of(source)
        return nets, net_keys, copied, register_pins, proof_pairs

    # Prove every net taken by function, and copy the logic of any that fails
    excluded = set()
    while True:
        nets, net_keys, copied, register_pins, proof_pairs = walk(excluded)
        log(f"cone: {len(copied)} cells to copy, {len(proof_pairs)} nets taken from the layout by function")
        failed, undecided = prove_pairs(proof_pairs, patched, layout, work_dir, arguments.net_proof_seconds, 3,
                                        jobs=arguments.proof_jobs)
        failed += undecided
        if not failed:
            log(f"proof: all {len(proof_pairs)} nets taken by function are equal to the layout's")
            break
        log(f"proof: {len(failed)} nets differ from the layout net of the same simulation, copied instead")
        excluded.update(net for net, _ in failed)

    shutil.rmtree(work_dir, ignore_errors=True)

    # Count the whole cone for comparison
    cone_gates = set()
    stack = [patched.netlist.resolve(patched.netlist.instances[name][1][pin])
             for name in changed + new for pin in cells[patched.netlist.instances[name][0]].inputs if pin != "CLK"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched.leaf_key(net) is not None or net in patched.loops:
            continue
        instance = patched.driver[net][0]
        cone_gates.add(instance)
        stack.extend(patched.gate_inputs(instance)[1])

    reused = len(cone_gates) - len(copied)
    log(f"cone: {len(cone_gates)} gates in the patched cones, {reused} left to the layout's logic, {len(copied)} new cells")

    # Write the cells, giving a fresh net to any output that the layout already drives
    cell_list = []
    for instance, cell_name in sorted(copied.items(), key=lambda item: item[1]):
        master, pins = patched.netlist.instances[instance]
        cell = cells[master]
        connections = {}
        for pin in cell.inputs + cell.outputs:
            net = patched.netlist.resolve(pins[pin]) if pin in pins else None
            key = net_keys.get(net) if net is not None else None
            if pin in cell.outputs and (key is None or nets[key]["kind"] != "new" or patched.driver.get(net, (None,))[0] != instance):
                key = f"{cell_name}_{pin}"
                nets[key] = {"kind": "new"}
            if key is None:
                fail(f"{instance}/{pin} of the cone has no net")
            connections[pin] = key
        cell_list.append({"name": cell_name, "master": master, "pins": connections})

    # Put each new register on the clock of a near neighbour
    new_registers = []
    for name in new:
        master, pins = patched.netlist.instances[name]
        clock = patched.node(pins["CLK"])
        candidates = [other for other in patched.registers
                      if other not in new and other in layout.netlist.instances
                      and patched.node(patched.netlist.instances[other][1]["CLK"]) == clock]
        if not candidates:
            fail(f"no register of the layout shares the clock of {name}")
        neighbour = max(candidates, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        new_registers.append({"name": name, "master": master, "clock_like": neighbour})
        log(f"  new {name} ({master}) clocked like {neighbour}")

    # Check the cone before writing it
    record = {
        "level": arguments.level,
        "base_netlist": arguments.base,
        "patched_netlist": arguments.patched,
        "changed_registers": changed,
        "new_registers": new_registers,
        "undecided_registers": undecided_registers,
        "cells": cell_list,
        "register_pins": register_pins,
        "nets": dict(sorted(nets.items())),
        "stats": {"cone_cells": len(cone_gates), "reused_cells": reused, "new_cells": len(cell_list),
                  "undecided_registers": len(undecided_registers)},
    }
    report_check(record, prefix, cells, layout, patched, layout_values, patched_values, stimulus)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        json.dump(record, handle, indent=1)
    os.replace(arguments.out + ".new", arguments.out)
    log(f"summary: {len(changed)} changed registers, {len(new)} new registers, {len(cone_gates)} cone cells, "
        f"{reused} reused, {len(cell_list)} new cells")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
