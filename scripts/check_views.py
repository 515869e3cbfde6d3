#!/usr/bin/env python3
"""Pin agreement of the hand-off views"""

import argparse
import re
import sys

SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
SUPPLY_TYPES = {"primary_power": "power", "primary_ground": "ground"}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from error


def expand(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_pins(path, top):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    pins = {}

    # Collect every port declaration of the top module
    for statement in match.group(1).split(";"):
        words = statement.strip()
        declaration = re.match(r"(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", words, flags=re.S)
        if not declaration:
            continue
        direction, high, low, names = declaration.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if not name:
                continue
            bits = expand(name, int(high), int(low)) if high is not None else [name]
            for bit in bits:
                pins[bit] = direction
    if not pins:
        raise ViewError(f"{path}: module {top} declares no ports")
    return pins, {}


def lef_pins(path, top):
    lines = read_text(path).splitlines()
    pins = {}
    supplies = {}
    inside_macro = False
    pin_name = None
    direction = None
    use = "SIGNAL"
    found = False

    # Walk the macro's PIN groups
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            inside_macro = words[1] == top
            found = found or inside_macro
            continue
        if not inside_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == top and pin_name is None:
            inside_macro = False
        elif words[0] == "PIN" and len(words) > 1 and pin_name is None:
            pin_name, direction, use = words[1], None, "SIGNAL"
        elif pin_name is not None and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin_name is not None and words[0] == "USE":
            use = words[1].rstrip(";").upper()
        elif pin_name is not None and words[0] == "END" and len(words) > 1 and words[1] == pin_name:
            if use in SUPPLY_USES:
                supplies[pin_name] = SUPPLY_USES[use]
            else:
                pins[pin_name] = direction or "missing"
            pin_name = None
    if not found:
        raise ViewError(f"{path}: no macro {top}")
    if not pins:
        raise ViewError(f"{path}: macro {top} has no signal pins")
    return pins, supplies


def liberty_pins(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    ranges = {}
    pins = {}
    buses = {}
    supplies = {}
    stack = []
    cell_found = False

    # Follow the groups by their braces
    tokens = re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
    for token in tokens:
        group, group_name, attribute, value = token.groups()
        if group:
            stack.append([group, group_name.strip(), {}])
            if group == "cell" and group_name.strip() == top:
                cell_found = True
            continue
        if token.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            inside_cell = any(item[0] == "cell" and item[1] == top for item in stack)
            if kind == "type" and not inside_cell:
                if "bit_from" in attributes and "bit_to" in attributes:
                    ranges[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif kind == "pin" and inside_cell:
                pins[name] = attributes.get("direction", "missing")
            elif kind == "bus" and inside_cell:
                buses[name] = attributes
            elif kind == "pg_pin" and inside_cell:
                supplies[name] = SUPPLY_TYPES.get(attributes.get("pg_type"), attributes.get("pg_type", "missing"))
            continue
        if stack:
            stack[-1][2][attribute] = value.strip()
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if not cell_found:
        raise ViewError(f"{path}: no cell {top}")

    # Expand each bus by its type
    for name, attributes in buses.items():
        bus_type = attributes.get("bus_type")
        if bus_type not in ranges:
            raise ViewError(f"{path}: bus {name} has no bus type with a range")
        for bit in expand(name, *ranges[bus_type]):
            pins.setdefault(bit, attributes.get("direction", "missing"))
        stray = [pin for pin in pins if pin.startswith(name + "[") and pin not in expand(name, *ranges[bus_type])]
        if stray:
            raise ViewError(f"{path}: bus {name} has bits outside its type: {', '.join(sorted(stray)[:4])}")
    return pins, supplies


def compare(label, reference, other):
    faults = []
    for name in sorted(set(reference) - set(other)):
        faults.append(f"{name} missing from the second view")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"{name} missing from the first view")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            faults.append(f"{name} is {reference[name]} in the first view and {other[name]} in the second")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} {label}: {len(reference)} and {len(other)} pins" + (f", {len(faults)} differences" if faults else ""))
    for fault in faults[:20]:
        print(f"    {fault}")
    if len(faults) > 20:
        print(f"    and {len(faults) - 20} more")
    return not faults


def pin_sections(path):
    # Every PIN ... END block of a LEF, by pin name, as written
    sections = {}
    text = read_text(path)
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    if not sections:
        raise ViewError(f"{path} holds no PIN section")
    return sections


def same_pins(first, second):
    try:
        pins = [pin_sections(first), pin_sections(second)]
    except ViewError as error:
        print(f"FAIL {error}")
        return 1
    problems = sorted(set(pins[0]) ^ set(pins[1]))
    problems += sorted(name for name in set(pins[0]) & set(pins[1]) if pins[0][name] != pins[1][name])
    for name in problems[:10]:
        print(f"pin {name} differs between {first} and {second}")
    if problems:
        print(f"check_views: FAIL, {len(problems)} of {len(pins[0])} PIN sections differ")
        return 1
    print(f"check_views: PASS, the {len(pins[0])} PIN sections of {first} and {second} are equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that the LEF, Liberty and netlist views agree on every pin.")
    parser.add_argument("--top", default="pmon")
    parser.add_argument("--same-pins", nargs=2, metavar="LEF", help="only compare the PIN sections of two LEF files")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="+", metavar="CORNER=FILE")
    arguments = parser.parse_args()
    if arguments.same_pins:
        return same_pins(*arguments.same_pins)
    if not (arguments.netlist and arguments.lef and arguments.liberty):
        parser.error("give --netlist, --lef and --liberty, or --same-pins")

    views = {}
    broken = False
    readers = [("netlist", netlist_pins, arguments.netlist), ("LEF", lef_pins, arguments.lef)]
    for item in arguments.liberty:
        corner, _, path = item.rpartition("=")
        readers.append((f"Liberty {corner or path}", liberty_pins, path))

    # Read every view
    for label, reader, path in readers:
        try:
            views[label] = reader(path, arguments.top)
            print(f"read {label} {path}: {len(views[label][0])} signal pins")
        except ViewError as error:
            print(f"FAIL {label}: {error}")
            broken = True

    # Compare signal pins with the netlist, and supply pins with the LEF
    if "netlist" in views:
        for label in views:
            if label != "netlist":
                broken |= not compare(f"netlist and {label}", views["netlist"][0], views[label][0])
    if "LEF" in views:
        for label in views:
            if label.startswith("Liberty"):
                broken |= not compare(f"LEF and {label} supplies", views["LEF"][1], views[label][1])

    print("check_views: FAIL" if broken else "check_views: PASS")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
