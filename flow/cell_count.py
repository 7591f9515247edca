import json
import re
import sys

stat_path = sys.argv[1]
liberty_path = sys.argv[2]
lanes = sys.argv[3]
with open(stat_path) as handle:
    modules = json.load(handle)["modules"]

# cell areas from the liberty, since the stat's module area includes submodules
cell_area = {}
with open(liberty_path) as handle:
    liberty = handle.read()
for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", liberty):
    cell_area[match.group(1)] = float(match.group(2))

not_counted = re.compile(r"^sg13g2_(buf|tiehi|tielo)")
kit_cell = re.compile(r"^sg13g2_|^RM_IHPSG13_")
flop = re.compile(r"^sg13g2_s?df")


# unit of an instance path: the first level below the core
def unit_of(path):
    levels = path.split(".")
    if len(levels) < 3:
        return levels[-1]
    return levels[2]


classes = {}
unit_names = {}
for name, stat in modules.items():
    name = name.lstrip("\\")
    module_class, _, path = name.partition("$")
    if not path:
        path = module_class
    unit = unit_of(path)
    depth = path.count(".")
    if depth >= 2 and depth < unit_names.get(unit, (99, ""))[0]:
        unit_names[unit] = (depth, module_class)
    row = classes.setdefault(unit, {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0})
    for cell_type, count in stat["num_cells_by_type"].items():
        if not kit_cell.match(cell_type) or cell_type.startswith(("RM_", "sg13g2_IOPad")):
            continue
        if not_counted.match(cell_type):
            row["buffers"] += count
            continue
        row["cells"] += count
        row["area"] += count * cell_area[cell_type]
        if flop.match(cell_type):
            row["flops"] += count

# units of one module class are summed, lanes and slices among them
table = {}
for unit, row in classes.items():
    module_class = unit_names.get(unit, (0, "fde_core" if unit == "u_core" else unit))[1]
    entry = table.setdefault(module_class, {"instances": 0, "cells": 0, "flops": 0, "buffers": 0, "area": 0.0})
    entry["instances"] += 1
    for key in ("cells", "flops", "buffers", "area"):
        entry[key] += row[key]

total = {key: sum(entry[key] for entry in table.values()) for key in ("cells", "flops", "buffers", "area")}
print(f"Cell count of 1_synth.v at LANES={lanes}, without buffers and ties")
print()
print(f"{'module class':<18} {'inst':>5} {'cells':>8} {'flops':>7} {'area um2':>11} {'buf+tie':>8}")
for module_class in sorted(table, key=lambda key: -table[key]["cells"]):
    entry = table[module_class]
    print(f"{module_class:<18} {entry['instances']:>5} {entry['cells']:>8} {entry['flops']:>7} "
          f"{entry['area']:>11.0f} {entry['buffers']:>8}")
print(f"{'total':<18} {'':>5} {total['cells']:>8} {total['flops']:>7} {total['area']:>11.0f} {total['buffers']:>8}")
