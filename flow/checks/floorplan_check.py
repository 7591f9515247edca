import os
import re
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]
# a global placement is not legal yet: its cells must only stay off the macros
global_placement = "--global" in sys.argv[2:]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def setting_list(name):
    return design.evalTclString(f'join ${name} "\\n"').split("\n")


design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
failures = []


def check(condition, text):
    print(f"{'pass' if condition else 'FAIL'}: {text}")
    if not condition:
        failures.append(text)


def microns(value):
    return value / dbu


sram_master = setting("sram_master")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
not_counted = re.compile(r"^sg13g2_(fill|decap)")

# utilization: cells without fill and decap, and macros, over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in cells if not not_counted.match(inst.getMaster().getName()))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = (cell_area + macro_area) / core.area()
# The core is sized for the synthesized cells grown by the floorplan's
# factor, which covers every cell that repair, the tree and spares add. The
# projection grows the cells that synthesis gave; buffers that global
# placement's repair has added already (resizer names, a lower-case word and
# a number) are part of that growth.
resizer_name = re.compile(r"^[a-z][a-z_]*\d+$")
synthesized_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                       for inst in cells if not not_counted.match(inst.getMaster().getName())
                       and not resizer_name.match(inst.getName()))
growth = float(setting("placement_growth"))
projected = (synthesized_area * growth + macro_area) / core.area()
target = float(setting("utilization"))
tolerance = float(setting("utilization_tolerance"))
check(abs(projected - target) <= tolerance,
      f"utilization {100 * utilization:.1f}% now, {100 * projected:.1f}% with cells grown {growth:g} times "
      f"(cells {microns(microns(cell_area)):.0f} um2, {microns(microns(synthesized_area)):.0f} of them from synthesis, "
      f"macros {microns(microns(macro_area)):.0f} um2), "
      f"target {100 * target:.0f} +- {100 * tolerance:.0f}")

# macros: all twelve, placed and fixed, inside the core, on the grid, apart
check(len(macros) == 12, f"{len(macros)} srams of 12")
grid = tech.getDB().getTech().getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
        core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(inside and on_grid and fixed, f"{inst.getName()} inside the core, on the grid, fixed")
overlaps = 0
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        one = first.getBBox()
        other = second.getBBox()
        if one.xMax() > other.xMin() and other.xMax() > one.xMin() and \
                one.yMax() > other.yMin() and other.yMax() > one.yMin():
            overlaps += 1
check(overlaps == 0, f"{overlaps} overlapping sram pairs")

# keep-outs: no cell inside a macro's halo
halo = 0 if global_placement else round(float(setting("macro_halo_um")) * dbu)
intruders = 0
halo_boxes = []
for inst in macros:
    box = inst.getBBox()
    halo_boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if global_placement:
        x_centre = (box.xMin() + box.xMax()) // 2
        y_centre = (box.yMin() + box.yMax()) // 2
        box = odb.Rect(x_centre, y_centre, x_centre, y_centre)
    for x_low, y_low, x_high, y_high in halo_boxes:
        if box.xMax() > x_low and box.xMin() < x_high and box.yMax() > y_low and box.yMin() < y_high:
            intruders += 1
            break
if global_placement:
    check(intruders <= len(cells) // 100,
          f"{intruders} cell centres over a macro, at most 1% before legalization")
else:
    check(intruders == 0, f"{intruders} cells inside a macro halo of {microns(halo)} um")
hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
check(len(hard) == len(macros), f"{len(hard)} halo blockages for {len(macros)} srams")
check(len(soft) >= 1, f"{len(soft)} soft blockages over the channels without pins")


# macro orientation: each pair's pins face the shared channel
def pin_side(inst):
    pin = inst.findITerm("A_CLK").getBBox()
    box = inst.getBBox()
    return "south" if abs(pin.yMin() - box.yMin()) < abs(pin.yMax() - box.yMax()) else "north"


by_name = {}
for inst in macros:
    match = re.search(r"u_sram_(\w+)\.u_macro$", inst.getName())
    if match:
        by_name[match.group(1)] = inst
channel = float(setting("pin_channel_um"))
for column in ("west", "east"):
    names = setting_list(f"sram_{column}")
    for pair in range(len(names) // 2):
        upper = by_name.get(names[2 * pair])
        lower = by_name.get(names[2 * pair + 1])
        if upper is None or lower is None:
            check(False, f"{column} pair {names[2 * pair]}/{names[2 * pair + 1]} present")
            continue
        facing = pin_side(upper) == "south" and pin_side(lower) == "north"
        gap = microns(upper.getBBox().yMin() - lower.getBBox().yMax())
        check(facing and abs(gap - channel) < 0.01,
              f"{names[2 * pair]} pins south ({upper.getOrient()}) and {names[2 * pair + 1]} pins north "
              f"({lower.getOrient()}) across a {gap:.2f} um channel")
        for inst in (upper, lower):
            flush = inst.getBBox().xMin() == core.xMin() if column == "west" else inst.getBBox().xMax() == core.xMax()
            check(flush, f"{inst.getName()} flush with the {column} core edge")

# pin sides: each pad on its edge, in the listed order
die = block.getDieArea()
supply_kind = dict(zip(setting_list("supply_masters")[1::2], setting_list("supply_masters")[0::2]))


def pad_label(inst):
    pad_pin = inst.findITerm("pad")
    if pad_pin is not None and pad_pin.getNet() is not None and pad_pin.getNet().getBTerms():
        return pad_pin.getNet().getBTerms()[0].getName()
    return supply_kind.get(inst.getMaster().getName())


def edge_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
check(len(pads) == 57, f"{len(pads)} pads of 57")
for edge in ("west", "east", "north", "south"):
    on_edge = [inst for inst in pads if edge_of(inst.getBBox()) == edge]
    vertical = edge in ("west", "east")
    on_edge.sort(key=lambda inst: inst.getBBox().yMin() if vertical else inst.getBBox().xMin())
    found = [pad_label(inst) for inst in on_edge]
    check(found == setting_list(f"pads_{edge}"), f"{edge} pads in order: {' '.join(found)}")
corners = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
check(len(corners) == 4, f"{len(corners)} corner cells")

# routing layers: the cells' track grid on Metal1 to Metal5, supplies on top
tech_db = tech.getDB().getTech()
pitch_x = round(float(setting("track_pitch_x")) * dbu)
pitch_y = round(float(setting("track_pitch_y")) * dbu)
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    grid_of_layer = block.findTrackGrid(tech_db.findLayer(name))
    ok = grid_of_layer is not None and grid_of_layer.getNumGridPatternsX() > 0 and grid_of_layer.getNumGridPatternsY() > 0
    if ok:
        ok = grid_of_layer.getGridPatternX(0)[2] == pitch_x and grid_of_layer.getGridPatternY(0)[2] == pitch_y
    check(ok, f"{name} tracks at {setting('track_pitch_x')} x {setting('track_pitch_y')} um")
check(setting("signal_layers") == "Metal2-Metal5", f"signal layers {setting('signal_layers')}, none above Metal5")
high_signal = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
        if shape.getTechLayer() is not None and shape.getTechLayer().getName().startswith("Top"):
            high_signal += 1
check(high_signal == 0, f"{high_signal} signal wire shapes on TopMetal1 or TopMetal2")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    if net is not None:
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
    check({"Metal1", "Metal5", "TopMetal1", "TopMetal2"} <= layers,
          f"{net_name} grid on {' '.join(sorted(layers))}")

# scan: every flop a scan flop; chains once stitched
flops = [inst for inst in cells if re.match(r"^sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check(not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops {plain[:3]}")
chains = []
for index in range(4):
    pad = next((inst for inst in pads if pad_label(inst) == f"scan_in[{index}]"), None)
    length = 0
    net = pad.findITerm("p2c").getNet() if pad is not None else None
    while net is not None:
        next_flop = next((iterm.getInst() for iterm in net.getITerms()
                          if iterm.getMTerm().getName() == "SCD" and iterm.getInst() in flops), None)
        # a lockup latch passes the chain on from its D to its Q
        lockup = next((iterm.getInst() for iterm in net.getITerms()
                       if iterm.getMTerm().getName() == "D"
                       and iterm.getInst().getMaster().getName() == "sg13g2_dllrq_1"), None)
        if next_flop is None and lockup is not None:
            net = lockup.findITerm("Q").getNet()
            continue
        if next_flop is None:
            break
        length += 1
        net = next_flop.findITerm("Q").getNet()
    chains.append(length)
stitched = sum(1 for length in chains if length > 0)
expected = int(setting("scan_chains_stitched"))
balanced = stitched == 0 or max(chains) - min(chains) <= 1
check(stitched == expected and balanced, f"{stitched} scan chains stitched (expected {expected}), lengths {chains}")

print(f"FLOORPLAN CHECK {'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
