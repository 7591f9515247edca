import json
import sys

design_path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
with open(design_path) as handle:
    design = json.load(handle)

for name in design["files"]:
    print(name)
