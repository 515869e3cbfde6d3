#!/usr/bin/env python3
"""Give the register rows of a copied synthesis ladder the netlist's names.

    hint_names.py LADDER NETLIST

An ECO level's reference netlist keeps the start netlist's instance name for
a register whose cone it takes from the patched synthesis (for pmon_eco3,
u_regs.status_saturation$_SDFFE_PP0P_, which that synthesis calls
u_regs.status_saturation$_SDFF_PP0_). The ladder of the patched synthesis
then names an instance that the netlist lacks, the checker cannot use the
ladder, and its search without it left the back end's logarithm undecided
within the hour of its budget, at 3 threads and at 4. This script rewrites, in the copy of the ladder in the
job's folder, each 'kept' row whose instance is not in the netlist to the
one netlist instance named after the same source register, and prints each
change. A row with no such instance, or with several, is left as it is and
printed. The checker believes nothing in its hints, so a name written here
can make a proof faster or slower, but never makes one pass.
"""

import re
import sys

ESCAPED = re.compile(r"\\(\S+)")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    ladder_path, netlist_path = sys.argv[1:]
    with open(netlist_path) as handle:
        names = set(ESCAPED.findall(handle.read()))
    by_source = {}
    for name in names:
        if "$" in name:
            by_source.setdefault(name.split("$", 1)[0], []).append(name)

    with open(ladder_path) as handle:
        lines = handle.read().split("\n")
    kept = renamed = left = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] != "kept":
            continue
        kept += 1
        source, instance = fields[0], fields[2]
        if instance in names:
            continue
        matches = by_source.get(source, [])
        if len(matches) == 1:
            fields[2] = matches[0]
            lines[index] = "\t".join(fields)
            renamed += 1
            print(f"eqcheck: hint names: {instance} is {matches[0]} in the netlist")
        else:
            left += 1
            print(f"eqcheck: hint names: {instance} is not in the netlist, and {len(matches)} instances are named after {source}; row left as it is")
    with open(ladder_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eqcheck: hint names: {kept} kept registers in the ladder, {renamed} renamed to the netlist's names, {left} left without a partner name")


if __name__ == "__main__":
    main()
