"""Databases with one known fault each, for the bad-input tests of the flow checks.

usage: openroad -python tests/flow/checks/bad_inputs.py FAULT IN.odb OUT.odb [X0 Y0 X1 Y1]

Faults (a window is in um, lower left and upper right):
  remove-spares WINDOW    spare groups with a cell centre in the window removed
  remove-decap WINDOW     decap cells with their centre in the window removed
  hard-blockage WINDOW    a hard placement blockage over the window
  unplace-cells           every standard cell unplaced
  no-core                 the core area set to nothing
  no-rows                 every row removed
  spare-open-input        one input of one spare cell disconnected
  spare-flop-dont-touch   one spare flop marked dont_touch
  spare-tie-overload      one more load on the first spare tie net
"""
import re
import sys

import odb

WINDOW_FAULTS = {"remove-spares", "remove-decap", "hard-blockage"}
FAULTS = WINDOW_FAULTS | {"unplace-cells", "no-core", "no-rows", "spare-open-input",
                          "spare-flop-dont-touch", "spare-tie-overload"}


def fail(message):
    print(f"BAD_INPUTS error: {message}")
    sys.exit(1)


# Step 1: arguments and database
if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
    fail(f"usage: bad_inputs.py FAULT IN.odb OUT.odb [X0 Y0 X1 Y1], FAULT one of {sorted(FAULTS)}")
fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
window = None
if fault in WINDOW_FAULTS:
    if len(sys.argv) != 8:
        fail(f"{fault} takes a window X0 Y0 X1 Y1 in um")
    window = [round(float(value) * dbu) for value in sys.argv[4:8]]


def centre_inside(inst):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


def spares():
    return [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]


def destroy(instances):
    """Instances and the nets that only they held."""
    nets = set()
    for inst in instances:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                nets.add(iterm.getNet().getName())
        odb.dbInst_destroy(inst)
    for name in nets:
        net = block.findNet(name)
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)


# Step 2: the fault
if fault == "remove-spares":
    groups = {re.match(r"spare_g\d+", inst.getName()).group(0) for inst in spares() if centre_inside(inst)}
    doomed = [inst for inst in spares() if re.match(r"spare_g\d+", inst.getName()).group(0) in groups]
    destroy(doomed)
    print(f"BAD_INPUTS removed {len(groups)} spare groups, {len(doomed)} cells")
elif fault == "remove-decap":
    doomed = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("sg13g2_decap_") and centre_inside(inst)]
    destroy(doomed)
    print(f"BAD_INPUTS removed {len(doomed)} decap cells")
elif fault == "hard-blockage":
    odb.dbBlockage_create(block, *window)
    print(f"BAD_INPUTS hard blockage over {sys.argv[4:8]} um")
elif fault == "unplace-cells":
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().isCore():
            inst.setPlacementStatus("UNPLACED")
            count += 1
    print(f"BAD_INPUTS unplaced {count} standard cells")
elif fault == "no-core":
    block.setCoreArea(odb.Rect(0, 0, 0, 0))
    print(f"BAD_INPUTS core area {block.getCoreArea().area()}")
elif fault == "no-rows":
    rows = list(block.getRows())
    for row in rows:
        odb.dbRow_destroy(row)
    print(f"BAD_INPUTS removed {len(rows)} rows")
elif fault == "spare-open-input":
    inst = next(inst for inst in spares() if "_nand2_" in inst.getName())
    inst.setDoNotTouch(False)
    inst.findITerm("A").disconnect()
    inst.setDoNotTouch(True)
    print(f"BAD_INPUTS disconnected {inst.getName()}/A")
elif fault == "spare-flop-dont-touch":
    inst = next(inst for inst in spares() if "_flop_" in inst.getName())
    inst.setDoNotTouch(True)
    print(f"BAD_INPUTS marked {inst.getName()} dont_touch")
elif fault == "spare-tie-overload":
    load = next(inst for inst in spares() if "_flop_" in inst.getName())
    net = block.findNet(re.match(r"spare_g\d+", load.getName()).group(0) + "_lo0")
    load.findITerm("D").disconnect()
    load.findITerm("D").connect(net)
    print(f"BAD_INPUTS {net.getName()} now drives {len(net.getITerms()) - 1} loads")

# Step 3: write
odb.write_db(db, target)
print(f"BAD_INPUTS wrote {target}")
