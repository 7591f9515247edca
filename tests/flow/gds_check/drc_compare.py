# What the seal ring and fill add to the kit's main DRC deck: the markers of
# a run on the stand-in with seal ring and fill that a run on the same
# stand-in streamed alone does not have, by rule. Fails (exit 1) when one of
# the runs left no result, or when any marker is added.
# On a clip, top-cell markers that touch the clip's edge come from shapes
# cut there, and the seal ring's closed-ring rule (Seal.n) sees a cut ring;
# both are listed apart and left to the whole-die run. Markers in other
# cells carry that cell's coordinates and are never set apart.
# Run: python3 tests/flow/gds_check/drc_compare.py <run dir, streamed alone>
#          <run dir, seal ring and fill> [clip box x1,y1,x2,y2 in um]
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

WHOLE_RING_RULES = {"Seal.n"}


# step 1: every marker of a run, as (rule, cell, geometry): from the merged
# result database of a finished run, or from the database of each rule
# table of a run that was stopped before the merge
def markers(run_dir):
    found = {}
    paths = glob.glob(os.path.join(run_dir, "*_full.lyrdb")) or glob.glob(os.path.join(run_dir, "*.lyrdb"))
    for path in paths:
        root = ElementTree.parse(path).getroot()
        for item in root.find("items"):
            rule = item.findtext("category").strip("'")
            cell = item.findtext("cell")
            values = tuple(value.text for value in item.find("values"))
            found.setdefault(rule, set()).add((cell, values))
    return paths, found


def on_clip_edge(marker, clip):
    x1, y1, x2, y2 = clip
    if marker[0] != "fde_chip":
        return False
    for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", " ".join(marker[1])):
        x, y = float(x), float(y)
        if min(abs(x - x1), abs(x - x2), abs(y - y1), abs(y - y2)) < 0.001:
            return True
    return False


alone_dir, filled_dir = sys.argv[1], sys.argv[2]
clip = [float(value) for value in sys.argv[3].split(",")] if len(sys.argv) > 3 else None
alone_paths, alone = markers(alone_dir)
filled_paths, filled = markers(filled_dir)
failed = False
for run_dir, paths in ((alone_dir, alone_paths), (filled_dir, filled_paths)):
    if not paths:
        print(f"FAIL: no result database in {run_dir}")
        failed = True

# step 2: the table, and the verdict
rules = sorted(set(alone) | set(filled))
added_total = 0
print("| Rule | Streamed alone | With seal ring and fill | Added | Added at the clip edge or whole-ring |")
print("|---|---|---|---|---|")
for rule in rules:
    added = filled.get(rule, set()) - alone.get(rule, set())
    apart = set()
    if clip is not None:
        apart = {marker for marker in added if rule in WHOLE_RING_RULES or on_clip_edge(marker, clip)}
    added_total += len(added - apart)
    print(f"| {rule} | {len(alone.get(rule, set()))} | {len(filled.get(rule, set()))} | "
          f"{len(added - apart)} | {len(apart)} |")
print(f"result databases: {len(alone_paths)} streamed alone, {len(filled_paths)} with seal ring and fill")
if added_total:
    print(f"FAIL: {added_total} markers added by the seal ring and fill")
    failed = True
else:
    print("pass: no marker added by the seal ring and fill")
sys.exit(1 if failed else 0)
