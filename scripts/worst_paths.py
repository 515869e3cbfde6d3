#!/usr/bin/env python3
"""Print the worst paths of a sign-off run's timing reports, shortly.

    worst_paths.py RUN_DIR [--mode func] [--group clk_core] [--count 5]

Reads RUN_DIR/timing/MODE/SS/setup.rpt and RUN_DIR/timing/MODE/FF/hold.rpt
(full paths with the clock network expanded) and prints, for the given path
group, each path's start point, end point, slack, and the launch and capture
clock latencies: the arrival of the clock at the start point's and the end
point's clock pin, less the clock edge. For a path from an input, the
launch latency is the clock's arrival at the pin that the input delay
refers to. Stops if a report is missing, holds
fewer paths of the group than asked for, or a path cannot be read.
"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"worst_paths: FAIL, {message}")
    sys.exit(1)


def read_paths(path, group):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        found_group = re.search(r"^Path Group: (.+)$", block, re.M)
        if not found_group or found_group.group(1).strip() != group:
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        edges = [(match.start(), float(match.group(1)))
                 for match in re.finditer(r"^\s+\S+\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)]
        clock_pins = [(match.start(), float(match.group(1)), match.group(2))
                      for match in re.finditer(r"^(?:\s+\S+){1,3}\s+(-?\d+\.\d+) [\^v] (\S+)/(?:CLK|clk)\s", block, re.M)]
        # The launch latency is the clock's arrival at the start point, or
        # for an input at the pin that its input delay refers to
        launch = [(time, name) for place, time, name in clock_pins if place < edges[1][0]]
        capture = [(time, name) for place, time, name in clock_pins if place > edges[1][0]]
        if not launch or not capture:
            fail(f"no clock arrival at the start or end of the path from {start} to {end} in {path}")
        if capture[0][1] != end.rsplit("/", 1)[0]:
            fail(f"the capture clock of the path from {start} to {end} reaches {capture[0][1]} in {path}")
        paths.append({
            "start": start, "end": end, "slack_ps": float(slack.group(1)) * 1000,
            "launch_ps": (launch[0][0] - edges[0][1]) * 1000, "capture_ps": (capture[0][0] - edges[1][1]) * 1000,
            "port": launch[0][1] != start,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of a sign-off run")
    parser.add_argument("run_dir")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--group", default="clk_core")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    for check, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        path = os.path.join(arguments.run_dir, "timing", arguments.mode, corner, report)
        paths = read_paths(path, arguments.group)
        if len(paths) < arguments.count:
            fail(f"{path} holds {len(paths)} paths of group {arguments.group}, fewer than {arguments.count}")
        print(f"{check} at {corner}, mode {arguments.mode}, group {arguments.group} ({path})")
        print(f"  {'slack ps':>8} {'launch ps':>9} {'capture ps':>10}  start point -> end point")
        for entry in sorted(paths, key=lambda entry: entry["slack_ps"])[:arguments.count]:
            start = entry["start"] + (" (input)" if entry["port"] else "")
            print(f"  {entry['slack_ps']:8.1f} {entry['launch_ps']:9.1f} {entry['capture_ps']:10.1f}  "
                  f"{start} -> {entry['end']}")


if __name__ == "__main__":
    main()
