#!/usr/bin/env python3
"""Read a finished equivalence job and show each listed register proved.

    listed.py WORK_DIR LISTED.txt

Passes only when the job's report holds verdict EQUIVALENT with exit 0,
every compare point of both designs compared with none open or one-sided,
no instance dropped, and each register of the list (one name a line, #
for comments) is an instance of the candidate netlist that the job read
(WORK_DIR/in/net.v). The checker proves the netlists with registers free,
through the outputs and the macros' pins, so a listed register is proved
with the whole netlist, not on its own.
"""

import json
import os
import re
import sys


def fail(message):
    print(f"eqcheck: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    work_dir, listed_path = sys.argv[1:]
    report_path = os.path.join(work_dir, "report.json")
    netlist_path = os.path.join(work_dir, "in", "net.v")
    for path in (report_path, netlist_path, listed_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(listed_path) as handle:
        listed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        designs = report["designs"]
        dropped = report["counted"]["instances_dropped"]
        compared = report["comparison"]["compare_points_compared"]
        comparable = report["comparison"]["compare_points_comparable"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {report_path}: {error!r}")
    if verdict != "EQUIVALENT" or exit_code != 0:
        fail(f"the verdict is {verdict} (exit {exit_code}), so no listed register is proved")
    if len(designs) != 2:
        fail(f"the report describes {len(designs)} designs, not 2")
    for design in designs:
        points = design.get("compare_points", {})
        for key in ("open", "one_sided", "agreed_open", "broken"):
            if key not in points:
                fail(f"the report lacks compare_points.{key} of the {design.get('role')} design")
            if points[key] != 0:
                fail(f"{points[key]} compare points of the {design.get('role')} design are {key}")
    if any(dropped):
        fail(f"instances were dropped: {dropped}")
    if compared != comparable:
        fail(f"{compared} of {comparable} compare points were compared")
    with open(netlist_path) as handle:
        netlist = handle.read()
    instances = set(re.findall(r"(?m)^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(", netlist))
    for name in listed:
        if name not in instances:
            fail(f"listed register {name} is not an instance of {netlist_path}")
        print(f"eqcheck: listed register {name}: in the netlist proved equal to the RTL")
    print(f"eqcheck: all {len(listed)} listed registers proved, with the whole netlist "
          f"(verdict {verdict}, {compared} compare points, none open, no instance dropped)")


if __name__ == "__main__":
    main()
