#!/usr/bin/env python3
"""Standard cells, flops and area of each unit from a hierarchical Yosys stat report (macros left out)."""

import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: unit_table.py STAT_REPORT")

module = None
local = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0})
with open(sys.argv[1]) as report:
    for line in report:
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            module = header.group(1)
            continue
        if line.startswith("=== design hierarchy"):
            break
        cell = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+)$", line)
        if module and cell:
            count = int(cell.group(1))
            entry = local[module]
            entry["cells"] += count
            entry["area"] += float(cell.group(2))
            if re.match(r"^(DFF|SDF)", cell.group(3)):
                entry["flops"] += count

if not local:
    sys.exit("unit_table: no module statistics in " + sys.argv[1])

# A module copy is named TYPE$hemipode_vdc.PATH; its unit is the type of the first level of PATH
types = {}
for name in local:
    if "$" in name:
        kind, path = name.split("$", 1)
        types[path] = kind
units = defaultdict(lambda: {"instances": set(), "cells": 0, "flops": 0, "area": 0.0})
for name, entry in local.items():
    if "$" not in name:
        unit, instance = "hemipode_vdc (top level)", name
    else:
        path = name.split("$", 1)[1].split(".")[1:]
        depth = 2 if path[0].startswith("g_") else 1
        depth = 3 if path[0].startswith("g_tag_port") else depth
        instance = "hemipode_vdc." + ".".join(path[:depth])
        unit = types.get(instance, "hemipode_vdc (top level)")
    if entry["cells"] == 0:
        continue
    units[unit]["instances"].add(instance)
    units[unit]["cells"] += entry["cells"]
    units[unit]["flops"] += entry["flops"]
    units[unit]["area"] += entry["area"]

print(f"{'unit':<26}{'copies':>7}{'cells':>9}{'flops':>8}{'area um2':>11}")
total = {"cells": 0, "flops": 0, "area": 0.0}
for unit in sorted(units, key=lambda name: -units[name]["cells"]):
    entry = units[unit]
    print(f"{unit:<26}{len(entry['instances']):>7}{entry['cells']:>9}{entry['flops']:>8}{entry['area']:>11.1f}")
    for key in total:
        total[key] += entry[key]
print(f"{'total':<26}{'':>7}{total['cells']:>9}{total['flops']:>8}{total['area']:>11.1f}")
