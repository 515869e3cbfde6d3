#!/usr/bin/env python3
"""Placement fingerprint of a layout"""

import argparse
import hashlib
import pathlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"fingerprint: FAIL, {message}", flush=True)
    sys.exit(1)


def kind_of(master):
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("fakeram"):
        return "macros"
    return "logic"


def read_components(path):
    entries = []
    expected = None
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                fail(f"{path}: unplaced or unread component: {statement.strip()[:120]}")
            name, master, _, x, y, orient = match.groups()
            entries.append(f"{name} {master} {x} {y} {orient}")
            statement = ""
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if len(entries) != expected:
        fail(f"{path}: {len(entries)} components read, the section gives {expected}")
    return sorted(entries)


def fingerprint(entries):
    counts = {"instances": len(entries), "logic": 0, "fillers": 0, "taps": 0, "macros": 0}
    digests = {kind: hashlib.sha256() for kind in ("all", "logic", "fillers", "taps", "macros")}
    for entry in entries:
        kind = kind_of(entry.split(" ", 2)[1])
        counts[kind] += 1
        digests[kind].update((entry + "\n").encode())
        digests["all"].update((entry + "\n").encode())
    lines = [f"{key} {value}" for key, value in counts.items()]
    lines += [f"sha256_{kind} {digest.hexdigest()}" for kind, digest in digests.items()]
    return lines


def read_fingerprint(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, value = line.split()
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="Write or check the placement fingerprint of a DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose components are read")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="fingerprint file to write")
    group.add_argument("--check", help="fingerprint file that the layout must match")
    parser.add_argument("--title", default="", help="what the written fingerprint is of")
    args = parser.parse_args()

    print(f"fingerprint: reading the components of {args.def_path}", flush=True)
    lines = fingerprint(read_components(args.def_path))

    if args.write:
        header = [
            f"# Placement fingerprint of {args.title or args.def_path}",
            "# Every instance's name, master, place and orientation, fillers and taps included, as a sorted",
            "# list's digest with its counts. Written by scripts/eco_fingerprint.py; do not edit.",
        ]
        pathlib.Path(args.write).write_text("\n".join(header + lines) + "\n")
        print("\n".join(f"fingerprint: {line}" for line in lines))
        print(f"fingerprint: wrote {args.write}")
        return 0

    committed = read_fingerprint(args.check)
    found = dict(line.split() for line in lines)
    differences = [key for key in committed if committed[key] != found.get(key)]
    missing = [key for key in found if key not in committed]
    if missing:
        fail(f"{args.check} lacks {', '.join(missing)}")
    for key in differences:
        print(f"fingerprint: {key} is {found.get(key)}, the fingerprint gives {committed[key]}")
    if differences:
        fail(f"the placement of {args.def_path} differs from {args.check} ({len(differences)} of {len(committed)} items)")
    print(f"fingerprint: PASS, {args.def_path} matches {args.check} ({found['instances']} instances)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
