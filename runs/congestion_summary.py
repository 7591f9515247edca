"""Overflow of a global-route congestion report, in total and by 100 um
column of the die (the x of each gcell's lower left corner).

Usage: congestion_summary.py REPORT [REPORT ...]
A report with a violation that the script cannot read stops it.
"""
import collections
import re
import sys

entry = re.compile(r'comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)')
for path in sys.argv[1:]:
    text = open(path).read()
    violations = text.count("violation type:")
    found = entry.findall(text)
    if len(found) != violations:
        sys.exit(f"congestion_summary: {path}: {violations} violations, {len(found)} read")
    by_column = collections.Counter()
    total = 0
    for capacity, usage, overflow, x, y in found:
        total += int(overflow)
        by_column[int(float(x) // 100) * 100] += int(overflow)
    print(f"{path}: {len(found)} gcells in overflow, {total} tracks over")
    for column, overflow in sorted(by_column.items(), key=lambda item: -item[1]):
        print(f"  x {column} to {column + 100} um: {overflow}")
