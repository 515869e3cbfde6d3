#!/usr/bin/env python3
# Hold buffers by the pins they feed

import argparse
import collections
import glob
import gzip
import re
import sys

CLASSES = [
    ("scan", "SI pins, flop to flop along a chain (scan shift)"),
    ("sram_wd_in", "SRAM inputs, wd_in"),
    ("sram_addr_in", "SRAM inputs, addr_in"),
    ("sram_enable", "SRAM inputs, ce_in and we_in"),
    ("flop_d", "D pins of functional flops, directly"),
    ("logic", "functional logic, from a flop or a port"),
    ("behind_sram", "D pins behind an SRAM output"),
    ("crossing", "pins of the other clock domain (crossings)"),
]
SRAM_CLASSES = {"wd_in": "sram_wd_in", "addr_in": "sram_addr_in", "ce_in": "sram_enable", "we_in": "sram_enable"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[().,;{}=]")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"hold_buffers: FAIL, {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty: pin directions and the kind of each cell
def read_liberty(paths, cells):
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        cell_depth = 0
        for line in text.split("\n"):
            stripped = line.strip()
            found_cell = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
            found_pin = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
            if found_cell and depth == 1:
                cell = {"pins": {}, "functions": {}, "kind": "logic", "clock_pins": set()}
                cells[found_cell.group(1)] = cell
                cell_depth = depth + 1
            elif cell is not None and found_pin and depth == cell_depth:
                pin = found_pin.group(2)
                pin_depth = depth + 1
            elif cell is not None and depth == cell_depth:
                if re.match(r"(ff|ff_bank)\s*\(", stripped):
                    cell["kind"] = "flop"
                elif re.match(r"latch\s*\(", stripped):
                    cell["kind"] = "latch"
                elif re.match(r"memory\s*\(", stripped):
                    cell["kind"] = "memory"
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["kind"] = "clock_gate"
            if cell is not None and pin is not None and depth == pin_depth:
                direction = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                function = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                if function:
                    cell["functions"][pin] = function.group(1).replace(" ", "")
                if re.match(r"clock\s*:\s*true", stripped):
                    cell["clock_pins"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0])
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                cell["kind"] = "inverter"
        if cell["kind"] == "logic" and not inputs and outputs:
            cell["kind"] = "tie"
    return cells


# Verilog: one flat module of cell instances
def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"{path}: cannot read '{gap.strip()[:40]}'")
        position = match.end()
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else re.sub(r"\s+", "", word)


def statements(path):
    current = []
    for word in tokens(path):
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current and current != ["endmodule"]:
        raise NetlistError(f"{path}: statement without its ';' at the end ({' '.join(current[:6])})")


def bits(words, widths):
    found = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1].startswith("["):
            found.append(word + words[index + 1])
            index += 2
            continue
        if word in widths:
            high, low = widths[word]
            step = -1 if high >= low else 1
            found.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        elif re.match(r"\d+'", word):
            found.append("constant")
        else:
            found.append(word)
        index += 1
    return found


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        widths = {}
        for statement in statements(path):
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                if rest and rest[0].startswith("["):
                    high, low = map(int, re.findall(r"\d+", rest[0]))
                    for name in rest[1:]:
                        if name != ",":
                            widths[name] = (high, low)
                            if head != "wire":
                                for bit in bits([name], widths):
                                    self.ports[bit] = head
                elif head != "wire":
                    for name in rest:
                        if name != ",":
                            self.ports[name] = head
                continue
            if head == "assign":
                equal = statement.index("=")
                left = bits(statement[1:equal], widths)
                right = bits(statement[equal + 1:], widths)
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            self.add_instance(statement, widths)
        self.connect()

    def add_instance(self, statement, widths):
        cell, name = statement[0], statement[1]
        if cell not in self.library:
            raise NetlistError(f"instance {name} is of cell {cell}, which no Liberty file holds")
        self.cells[name] = cell
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                word = statement[end]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connected = bits(statement[start:end], widths)
            direction = self.library[cell]["pins"].get(pin)
            if direction is None:
                raise NetlistError(f"instance {name} uses pin {pin}, which cell {cell} does not have")
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for offset, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
            index = end + 1
        self.pins[name] = pins

    def net(self, name):
        seen = set()
        while name in self.alias:
            if name in seen:
                raise NetlistError(f"assign loop at {name}")
            seen.add(name)
            name = self.alias[name]
        return name

    def connect(self):
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, pins in self.pins.items():
            directions = self.library[self.cells[name]]["pins"]
            for pin, net in pins.items():
                if net == "constant":
                    continue
                net = self.net(net)
                pins[pin] = net
                if directions[pin.split("[")[0]] == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.library[self.cells[name]]["kind"]

    def pin_of(self, name, direction):
        directions = self.library[self.cells[name]]["pins"]
        return [pin for pin in self.pins[name] if directions[pin.split("[")[0]] == direction]

    # Follow a clock pin back to its port
    def domain(self, name, cache):
        if name in cache:
            return cache[name]
        clocks = [pin for pin in self.pins[name] if pin.split("[")[0] in self.library[self.cells[name]]["clock_pins"]]
        if len(clocks) != 1:
            raise NetlistError(f"{name} ({self.cells[name]}) has {len(clocks)} clock pins")
        net = self.pins[name][clocks[0]]
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"clock net {net} of {name} has no driver")
            source, pin = driver
            if source == "port":
                cache[name] = pin
                return pin
            kind = self.kind(source)
            if kind in ("buffer", "inverter"):
                net = self.pins[source][self.pin_of(source, "input")[0]]
            elif kind == "clock_gate":
                net = self.pins[source]["CLK"]
            else:
                raise NetlistError(f"clock of {name} comes from {source} ({self.cells[source]})")
        raise NetlistError(f"clock of {name} passes more than 64 cells")


# Start points of the cone behind a net, as (kind, clock domain)
def starts(netlist, net, memo, domains):
    if net in memo:
        if memo[net] is None:
            raise NetlistError(f"combinational loop through net {net}")
        return memo[net]
    memo[net] = None
    driver = netlist.drivers.get(net)
    if driver is None:
        raise NetlistError(f"net {net} has no driver")
    source, pin = driver
    if source == "port":
        found = frozenset({("port", None)})
    else:
        kind = netlist.kind(source)
        if kind in ("flop", "latch"):
            found = frozenset({("flop", netlist.domain(source, domains))})
        elif kind == "memory":
            found = frozenset({("sram", netlist.domain(source, domains))})
        elif kind == "tie":
            found = frozenset({("constant", None)})
        elif kind in ("buffer", "inverter", "logic"):
            found = frozenset()
            for input_pin in netlist.pin_of(source, "input"):
                found |= starts(netlist, netlist.pins[source][input_pin], memo, domains)
        else:
            raise NetlistError(f"cone reaches {source} ({netlist.cells[source]}), a {kind}")
    memo[net] = found
    return found


# Pins reached from a buffer through further buffers
def ends(netlist, buffer):
    found = []
    waiting = [buffer]
    visited = set()
    while waiting:
        name = waiting.pop()
        if name in visited:
            raise NetlistError(f"buffer loop through {name}")
        visited.add(name)
        net = netlist.pins[name][netlist.pin_of(name, "output")[0]]
        loads = netlist.loads.get(net, [])
        if not loads:
            raise NetlistError(f"output net {net} of {name} (behind {buffer}) feeds nothing")
        for load, pin in loads:
            if load != "port" and netlist.kind(load) == "buffer":
                waiting.append(load)
            else:
                found.append((load, pin))
    return found, len(visited)


def classify_end(netlist, load, pin, start_points, end_domain):
    if load == "port":
        return "logic"
    kind = netlist.kind(load)
    base = pin.split("[")[0]
    if kind == "memory":
        if base not in SRAM_CLASSES:
            raise NetlistError(f"ends at SRAM pin {load}/{pin}")
        return SRAM_CLASSES[base]
    domains = {domain for _, domain in start_points if domain is not None}
    if kind in ("flop", "latch", "clock_gate") and domains - {end_domain}:
        return "crossing"
    if kind == "flop" and base == "SI":
        return "scan"
    if kind == "flop" and base == "D":
        if any(start == "sram" for start, _ in start_points):
            return "behind_sram"
        return "flop_d"
    if kind in ("inverter", "logic"):
        return "logic"
    raise NetlistError(f"ends at pin {pin} of {load} ({netlist.cells[load]}), a {kind}")


def read_stage(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise NetlistError(f"{path} has no COMPONENTS section")
        return {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s", section.group(1), re.M)}
    return {word[1:] if word.startswith("\\") else word for word in re.findall(r"^\s*\S+\s+(\\?\S+)\s*\(", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description="Sort hold buffers by the pins that they feed.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob, repeated")
    parser.add_argument("--pattern", default=r"hold\d+", help="regular expression of hold buffer names")
    parser.add_argument("--stage", action="append", default=[], help="LABEL=FILE, a DEF or netlist of an earlier stage")
    parser.add_argument("--list", help="write one line a buffer to this file")
    arguments = parser.parse_args()

    # Read the libraries and the netlist
    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        fail(f"no Liberty file matches {arguments.liberty}")
    print(f"Reading {len(paths)} Liberty files")
    library = read_liberty(paths, {})
    print(f"Reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist, library)
    except NetlistError as error:
        fail(str(error))
    pattern = re.compile(arguments.pattern)
    buffers = sorted(name for name in netlist.cells if pattern.fullmatch(name))
    print(f"Netlist: {len(netlist.cells)} instances, {len(buffers)} named as hold buffers")
    if not buffers:
        fail(f"no instance matches {arguments.pattern}")

    # Read the earlier stages
    stages = []
    for entry in arguments.stage:
        label, _, path = entry.partition("=")
        try:
            stages.append((label, read_stage(path)))
        except (NetlistError, OSError) as error:
            fail(str(error))
        print(f"Stage {label}: {len(stages[-1][1])} instances in {path}")

    # Trace and sort each buffer
    counts = collections.Counter()
    by_stage = collections.Counter()
    mixed = 0
    rows = []
    memo = {}
    domains = {}
    order = [key for key, _ in CLASSES]
    for buffer in buffers:
        try:
            if netlist.kind(buffer) != "buffer":
                raise NetlistError(f"{buffer} is a {netlist.cells[buffer]}, not a buffer")
            input_net = netlist.pins[buffer][netlist.pin_of(buffer, "input")[0]]
            start_points = starts(netlist, input_net, memo, domains)
            reached, chain = ends(netlist, buffer)
            classes = set()
            for load, pin in reached:
                end_domain = None
                if load != "port" and netlist.kind(load) in ("flop", "latch", "clock_gate"):
                    end_domain = netlist.domain(load, domains)
                classes.add(classify_end(netlist, load, pin, start_points, end_domain))
        except NetlistError as error:
            fail(f"{buffer}: {error}")
        chosen = min(classes, key=order.index)
        if len(classes) > 1:
            mixed += 1
        stage = next((label for label, names in stages if buffer in names), "later" if stages else "")
        counts[chosen] += 1
        by_stage[(chosen, stage)] += 1
        ends_text = " ".join(f"{load}/{pin}" for load, pin in reached)
        starts_text = " ".join(sorted(f"{kind}:{domain}" for kind, domain in start_points))
        rows.append((buffer, netlist.cells[buffer], chosen, ",".join(sorted(classes, key=order.index)), stage, chain, starts_text, ends_text))

    # Print the table
    labels = [label for label, _ in stages] + (["later"] if stages else [])
    print()
    header = f"{'Repaired paths end at':<46} {'buffers':>8}" + "".join(f" {label:>14}" for label in labels)
    print(header)
    print("-" * len(header))
    for key, text in CLASSES:
        line = f"{text:<46} {counts[key]:>8}"
        line += "".join(f" {by_stage[(key, label)]:>14}" for label in labels)
        print(line)
    sram = sum(counts[key] for key in ("sram_wd_in", "sram_addr_in", "sram_enable"))
    print(f"{'SRAM inputs, all':<46} {sram:>8}")
    print(f"{'Total':<46} {sum(counts.values()):>8}" + "".join(
        f" {sum(by_stage[(key, label)] for key in order):>14}" for label in labels))
    print(f"Buffers whose pins fall in more than one class, counted in the first: {mixed}")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("buffer\tcell\tclass\tclasses_reached\tstage\tbuffers_to_end\tstarts\tends\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
        print(f"Wrote {len(rows)} buffers to {arguments.list}")
    if sum(counts.values()) != len(buffers):
        fail(f"sorted {sum(counts.values())} of {len(buffers)} buffers")
    print("hold_buffers: PASS")


if __name__ == "__main__":
    main()
