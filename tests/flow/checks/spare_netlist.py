"""The spare groups that flow/spares.py writes, held to their netlist rules.

usage: openroad -python tests/flow/checks/spare_netlist.py DB.odb [--supplies]

Each group spare_gNNN holds 2 sg13g2_nand2_2, 2 sg13g2_nor2_2, 1 sg13g2_inv_4,
1 sg13g2_mux2_2 and 1 sg13g2_dfrbpq_1, and tie cells. Every input is on a tie
net of its own group, RESET_B high and every other input low; a tie net has
at most 8 loads; the logic outputs are open; every cell is placed and
dont_touch, except the flop, which stays free. With --supplies, every supply
pin is on VDD or VSS, as the stage's global connect leaves it. Exit 1 on any
breach and on a database without spare cells.
"""
import collections
import os
import re
import sys

import odb

GROUP = {"sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_inv_4": 1, "sg13g2_mux2_2": 1, "sg13g2_dfrbpq_1": 1}
FLOP = "sg13g2_dfrbpq_1"
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
HIGH_INPUTS = {"RESET_B"}
TIE_LOADS = 8
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}

problems = []


def problem(message):
    problems.append(message)
    if len(problems) <= 10:
        print(f"SPARE_NETLIST problem: {message}")


def group_of(name):
    match = re.match(r"(spare_g\d+)_", name)
    return match.group(1) if match else None


# Step 1: database
if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
    print(f"SPARE_NETLIST FAIL: no database {sys.argv[1:2]}")
    sys.exit(1)
supplies = "--supplies" in sys.argv[2:]
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Step 2: spare cells by group
groups = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        group = group_of(inst.getName())
        if group is None:
            problem(f"{inst.getName()} names no group")
            continue
        groups[group].append(inst)
if not groups:
    print("SPARE_NETLIST FAIL: the database holds no spare cell")
    sys.exit(1)

# Step 3: each group's cells, ties and marks
tie_nets = 0
for group, instances in sorted(groups.items()):
    logic = collections.Counter(inst.getMaster().getName() for inst in instances
                                if inst.getMaster().getName() not in TIES)
    if logic != collections.Counter(GROUP):
        problem(f"{group} holds {dict(logic)}, not {GROUP}")
    for inst in instances:
        master = inst.getMaster().getName()
        if not inst.isPlaced():
            problem(f"{inst.getName()} is not placed")
        if inst.isDoNotTouch() == (master == FLOP):
            problem(f"{inst.getName()} ({master}) dont_touch is {inst.isDoNotTouch()}")
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getSigType() in SUPPLIES:
                wanted = SUPPLIES[iterm.getSigType()]
                if supplies and (net is None or net.getName() != wanted):
                    problem(f"{inst.getName()}/{pin} is on {net.getName() if net else 'no net'}, not {wanted}")
                continue
            if master in TIES:
                if iterm.isOutputSignal():
                    tie_nets += 1
                    loads = [other for other in net.getITerms() if other != iterm] if net else []
                    if not loads or len(loads) > TIE_LOADS:
                        problem(f"{inst.getName()} drives {len(loads)} loads, not 1 to {TIE_LOADS}")
                    for load in loads:
                        if group_of(load.getInst().getName()) != group:
                            problem(f"{inst.getName()} drives {load.getInst().getName()} of another group")
                continue
            if iterm.isOutputSignal():
                if net is not None:
                    problem(f"output {inst.getName()}/{pin} is on net {net.getName()}")
                continue
            wanted = "high" if pin in HIGH_INPUTS else "low"
            drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
            driver_master = drivers[0].getInst().getMaster().getName() if len(drivers) == 1 else None
            if driver_master not in TIES or TIES[driver_master][1] != wanted:
                problem(f"input {inst.getName()}/{pin} is not tied {wanted} "
                        f"(net {net.getName() if net else 'none'}, driver {driver_master})")

# Step 4: verdict
cells = sum(len(instances) for instances in groups.values())
print(f"SPARE_NETLIST groups {len(groups)}, cells {cells}, tie nets {tie_nets}, "
      f"supplies {'checked' if supplies else 'not checked'}")
if problems:
    print(f"SPARE_NETLIST FAIL: {len(problems)} problems")
    sys.exit(1)
print("SPARE_NETLIST pass")
