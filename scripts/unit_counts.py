#!/usr/bin/env python3
"""Cell counts of a synthesis run, in total and by unit."""

import re
import sys

if len(sys.argv) == 4:
    top, flat_counts, netlist = sys.argv[1:]
elif len(sys.argv) == 3:
    top, flat_counts, netlist = None, sys.argv[1], None
    usage = sys.argv[2]
else:
    sys.exit("usage: unit_counts.py TOP FLAT_COUNTS HIERARCHICAL_NETLIST, or FLAT_COUNTS MODULE_USAGE")

# Read the flat counts by cell
cells = {}
with open(flat_counts) as handle:
    for line in handle:
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_\S+)\s*$", line)
        if match:
            cells[match.group(3)] = int(match.group(1))
if not cells:
    sys.exit(f"unit_counts.py: no cell lines in {flat_counts}")


def flat(pattern):
    return sum(count for name, count in cells.items() if re.match(pattern, name))


# Print the totals
everything = flat(r".")
print(f"cells        {everything}")
print(f"flops        {flat(r'(DFF|SDF)')}")
print(f"clock_gates  {flat(r'ICG')}")
for flavour, tag in (("rvt", "R"), ("lvt", "L"), ("slvt", "SL")):
    print(f"{flavour}_pct      {100.0 * flat(rf'.*_ASAP7_75t_{tag}$') / everything:.1f}")
print()

# Count by module from a usage report, where no netlist is given
if netlist is None:
    print(f"{'module':32} {'cells':>7}")
    module = None
    found = 0
    with open(usage) as handle:
        for line in handle:
            heading = re.match(r"=== (.+) ===", line)
            count = re.match(r"\s*(\d+)\s+[\d.]+\s+cells\s*$", line)
            if heading:
                module = heading.group(1)
            elif count and module:
                print(f"{module:32} {int(count.group(1)):>7}")
                found += 1
                module = None
    if not found:
        sys.exit(f"unit_counts.py: no module lines in {usage}")
    sys.exit(0)

# Read each module's own cells and its instances of other modules
modules = {}
module = None
with open(netlist) as handle:
    for line in handle:
        start = re.match(r"module\s+(\S+?)\s*\(", line)
        if start:
            module = modules.setdefault(start.group(1), {"cells": 0, "flops": 0, "gates": 0, "children": []})
            continue
        if line.startswith("endmodule"):
            module = None
            continue
        instance = re.match(r"\s+(\S+)\s+(\\\S+|\S+)\s+\($", line)
        if module is None or not instance:
            continue
        master, name = instance.group(1), instance.group(2).lstrip("\\")
        if "_ASAP7_" in master:
            module["cells"] += 1
            module["flops"] += bool(re.match(r"(DFF|SDF)", master))
            module["gates"] += master.startswith("ICG")
        else:
            module["children"].append((name, master))
if top not in modules:
    sys.exit(f"unit_counts.py: no module {top} in {netlist}")


def total(name):
    module = modules[name]
    sums = [module["cells"], module["flops"], module["gates"]]
    for _, child in module["children"]:
        sums = [a + b for a, b in zip(sums, total(child))]
    return sums


# Print each unit under the top with all that it holds
print(f"{'unit':32} {'cells':>7} {'flops':>6} {'gates':>6}")
units = sorted(modules[top]["children"]) + [(f"{top} (own logic)", None)]
for name, master in units:
    counts = total(master) if master else [modules[top][key] for key in ("cells", "flops", "gates")]
    print(f"{name:32} {counts[0]:>7} {counts[1]:>6} {counts[2]:>6}")
print(f"{'hierarchical run':32} {total(top)[0]:>7} {total(top)[1]:>6} {total(top)[2]:>6}")
