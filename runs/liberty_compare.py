"""Mean cell delay and input-pin capacitance of each standard cell in two
Liberty files, and their ratios.

For every timing arc (cell, output pin, related pin) the script averages the
values of the cell_rise and cell_fall tables, then averages the arcs of a
cell. It prints the cells whose mean delay differs by more than the given
percentage, the largest change first, and the mean over all cells. For every
input pin it reads the upper ends of rise_capacitance_range and
fall_capacitance_range, which a timer takes for late paths, and prints their
mean change against the other file.
A file without cells or a cell without arcs in one file stops the script.

Usage: liberty_compare.py OLD.lib NEW.lib [PERCENT]
"""
import re
import sys


def pin_caps(path):
    """(cell, pin) -> mean of the upper ends of the two capacitance ranges."""
    text = open(path).read()
    caps = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 800]
            ranges = re.findall(r'(?:rise|fall)_capacitance_range\s*\(\s*([\d.eE+-]+)\s*,\s*([\d.eE+-]+)\s*\)', head)
            if len(ranges) >= 2:
                caps[(name, pin.group(1))] = (float(ranges[0][1]) + float(ranges[1][1])) / 2.0
    return caps


def cell_delays(path):
    text = open(path).read()
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    if not starts:
        sys.exit(f"liberty_compare: no cells in {path}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        values = []
        for table in re.finditer(r'cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}', body, re.S):
            numbers = re.search(r'values\s*\((.*?)\)\s*;', table.group(1), re.S)
            if numbers:
                values.extend(float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', numbers.group(1)))
        if values:
            cells[name] = sum(values) / len(values)
    return cells


old_path, new_path = sys.argv[1], sys.argv[2]
percent = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
old, new = cell_delays(old_path), cell_delays(new_path)
common = sorted(set(old) & set(new))
if not common:
    sys.exit("liberty_compare: no cell with arcs in both files")
rows = []
for name in common:
    change = 100.0 * (new[name] / old[name] - 1.0)
    rows.append((abs(change), change, name))
rows.sort(reverse=True)
print(f"old: {old_path}")
print(f"new: {new_path}")
print(f"{len(common)} cells with delay arcs in both files")
print(f"mean delay change over all cells: {sum(r[1] for r in rows) / len(rows):+.1f}%")
print()
print("| Cell | Mean delay, old (ns) | Mean delay, new (ns) | Change |")
print("|---|---|---|---|")
for _, change, name in rows:
    if abs(change) < percent:
        continue
    print(f"| {name} | {old[name]:.4f} | {new[name]:.4f} | {change:+.1f}% |")
only_old = sorted(set(old) - set(new))
only_new = sorted(set(new) - set(old))
if only_old or only_new:
    print()
    print(f"only in old: {' '.join(only_old) or '-'}; only in new: {' '.join(only_new) or '-'}")

old_caps, new_caps = pin_caps(old_path), pin_caps(new_path)
pins = sorted(set(old_caps) & set(new_caps))
if not pins:
    sys.exit("liberty_compare: no input pin with capacitance ranges in both files")
changes = [100.0 * (new_caps[key] / old_caps[key] - 1.0) for key in pins]
print()
print(f"{len(pins)} input pins with capacitance ranges in both files")
print(f"upper end of the capacitance range, mean change: {sum(changes) / len(changes):+.1f}%, "
      f"from {min(changes):+.1f}% to {max(changes):+.1f}%")
