"""Worst setup and hold path of each path group, per mode and corner, from a
sign-off run's timing reports (TIMING/MODE/CORNER/setup.rpt and hold.rpt).

usage: python3 runs/worst_paths.py SIGNOFF_OUT/timing > runs/reports/NAME.txt

Exit 1 when a mode has no corner, a report is missing, or a report holds a
path without a slack line.
"""
import os
import re
import sys


def fail(message):
    print(f"WORST_PATHS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Step 1: one record per path: group, start, end, slack
def paths(report):
    records = []
    current = {}
    with open(report) as handle:
        for line in handle:
            line = line.rstrip()
            start = re.match(r"^Startpoint: (\S+)", line)
            if start:
                if current:
                    fail(f"{report}: a path without a slack line before {start.group(1)}")
                current = {"start": start.group(1)}
                continue
            end = re.match(r"^Endpoint: (\S+)", line)
            if end and current:
                current["end"] = end.group(1)
                continue
            group = re.match(r"^Path Group: (\S+)", line)
            if group and current:
                current["group"] = group.group(1)
                continue
            slack = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if slack and current:
                if "end" not in current or "group" not in current:
                    fail(f"{report}: a slack line without endpoint or group")
                current["slack"] = float(slack.group(1))
                records.append(current)
                current = {}
    if current:
        fail(f"{report}: the last path has no slack line")
    return records


# Step 2: the worst path of each group, per mode, corner and check
timing = sys.argv[1] if len(sys.argv) > 1 else ""
if not os.path.isdir(timing):
    fail(f"no folder {timing}")
print("| Mode | Corner | Check | Path group | Slack (ns) | Startpoint | Endpoint |")
print("|---|---|---|---|---|---|---|")
for mode in sorted(os.listdir(timing)):
    corners = sorted(os.listdir(os.path.join(timing, mode)))
    if not corners:
        fail(f"mode {mode} has no corner")
    for corner in corners:
        for check in ("setup", "hold"):
            report = os.path.join(timing, mode, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                fail(f"no report {report}")
            worst = {}
            for record in paths(report):
                group = record["group"]
                if group not in worst or record["slack"] < worst[group]["slack"]:
                    worst[group] = record
            for group in sorted(worst):
                record = worst[group]
                print(f"| {mode} | {corner} | {check} | {group} | {record['slack']:+.3f} | "
                      f"{record['start']} | {record['end']} |")
