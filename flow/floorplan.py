import math
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)


# a failing command stops the stage; evalTclString itself only logs it
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} flow_result") != "0":
        sys.exit(f"FLOORPLAN error in '{command[:80]}': {design.evalTclString('set flow_result')}")
    return design.evalTclString("set flow_result")


def setting(name):
    return tcl(f"set {name}")


def setting_list(name):
    return tcl(f'join ${name} "\\n"').split("\n")


def microns(value):
    return design.micronToDBU(value)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


tcl("source flow/settings.tcl")

# read
for lef in ("tech_lef", "cell_lef", "io_lef", "sram_lef", "bondpad_lef"):
    tech.readLef(setting(lef))
for lib in setting_list("slow_libs"):
    tech.readLiberty(lib)
design.readVerilog(f"{out}/1_synth.v")
design.link(setting("top"))
block = design.getBlock()
db_tech = tech.getDB().getTech()

# buffers that abc left for its own load model go before sizing
tcl("remove_buffers")

# every flop a scan flop; scan_replace crashes once supply pins are connected
tcl("scan_replace")

# The divider flop reaches the sym_clk pad on a net that is never buffered,
# so the forwarded clock keeps the path that the timing of the symbol port
# assumes. The resizer's estimate also crashes on a net behind a generated
# clock that is defined on an output port.
sym_clk_pad = None
for inst in block.getInsts():
    pad_pin = inst.findITerm("pad")
    if pad_pin is not None and pad_pin.getNet() is not None and \
            [bterm.getName() for bterm in pad_pin.getNet().getBTerms()] == ["sym_clk"]:
        sym_clk_pad = inst
if sym_clk_pad is None:
    sys.exit("FLOORPLAN error: no pad drives port sym_clk")
sym_clk_pad.findITerm("c2p").getNet().setDoNotTouch(True)

# area to place
library = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}


def master_area(master):
    return master.getWidth() * master.getHeight() / design.micronToDBU(1.0) ** 2


cell_area = 0.0
macro_area = 0.0
sram_master = setting("sram_master")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == sram_master:
        macro_area += master_area(master)
    elif master.isCore():
        cell_area += master_area(master)
print(f"FLOORPLAN cell_area_um2 {cell_area:.0f} macro_area_um2 {macro_area:.0f}")

# core: the utilization target, and no less than the sram columns need
utilization = float(setting("utilization"))
site_width = 0.48
row_height = 3.78
sram = library[sram_master]
sram_width = sram.getWidth() / microns(1.0)
sram_height = sram.getHeight() / microns(1.0)
pin_channel = float(setting("pin_channel_um"))
halo = float(setting("macro_halo_um"))
column_pairs = len(setting_list("sram_west")) // 2

growth = float(setting("placement_growth"))
side = math.sqrt((cell_area * growth + macro_area) / utilization)
least_height = column_pairs * (2 * sram_height + pin_channel) + (column_pairs + 1) * 2 * halo
least_width = 2 * sram_width + 2 * halo + 200.0
side = max(side, least_height, least_width)
core_width = snap_up(side, site_width)
core_height = snap_up(side, row_height)

# die: bond pad and seal offset, pad depth and the core ring gap on each side
ring_depth = float(setting("bondpad_um")) + float(setting("seal_offset_um")) + float(setting("pad_depth_um"))
margin = ring_depth + float(setting("pad_to_core_um"))
die = math.ceil(max(core_width, core_height) + 2 * margin)
core_x = snap_down((die - core_width) / 2, site_width)
core_y = snap_down((die - core_height) / 2, row_height)
tcl(f"initialize_floorplan -die_area {{0 0 {die} {die}}} "
    f"-core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}} "
    f"-site {setting('site')}")
core = block.getCoreArea()
print(f"FLOORPLAN die_um {die} core_um {core.dx() / microns(1.0):.2f} x {core.dy() / microns(1.0):.2f}")

# tracks on the cells' grid
pitch_x = float(setting("track_pitch_x"))
pitch_y = float(setting("track_pitch_y"))
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# pads: signal pads by the port on their pad pin, supply pads by master
pad_of_port = {}
supply_pads = {}
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if not master_name.startswith("sg13g2_IOPad"):
        continue
    pad_pin = inst.findITerm("pad")
    if pad_pin is not None and pad_pin.getNet() is not None and pad_pin.getNet().getBTerms():
        port = pad_pin.getNet().getBTerms()[0].getName()
        pad_of_port[port] = inst
    else:
        supply_pads.setdefault(master_name, []).append(inst)
for pads in supply_pads.values():
    pads.sort(key=lambda inst: inst.getName())

tcl("source flow/supplies.tcl")
supply_masters = dict(zip(setting_list("supply_masters")[0::2], setting_list("supply_masters")[1::2]))
rows = {"west": "IO_WEST", "east": "IO_EAST", "north": "IO_NORTH", "south": "IO_SOUTH"}
tcl("make_fake_io_site -name IOLibSite -width 1 -height " + setting("pad_depth_um"))
tcl(f"make_fake_io_site -name IOLibCSite -width {setting('pad_depth_um')} -height {setting('pad_depth_um')}")
io_offset = float(setting("bondpad_um")) + float(setting("seal_offset_um"))
tcl(f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {io_offset}")

pad_names = []
placed_ports = set()
for edge, row in rows.items():
    names = []
    for index, entry in enumerate(setting_list(f"pads_{edge}")):
        if entry in supply_masters:
            master_name = supply_masters[entry]
            waiting = supply_pads.get(master_name, [])
            if waiting:
                inst = waiting.pop(0)
            else:
                inst = odb.dbInst_create(block, library[master_name], f"u_pad_{entry.lower()}_{edge}_{index}")
        else:
            if entry not in pad_of_port:
                sys.exit(f"FLOORPLAN error: no pad drives port {entry}")
            inst = pad_of_port[entry]
            placed_ports.add(entry)
        names.append(inst.getName())
    pad_names.extend(names)
    tcl(f"place_pads -row {row} {{{' '.join(names)}}}")
unplaced = set(pad_of_port) - placed_ports
if unplaced:
    sys.exit(f"FLOORPLAN error: pads with no place in the pad lists: {sorted(unplaced)}")
leftover = [inst.getName() for pads in supply_pads.values() for inst in pads]
if leftover:
    sys.exit(f"FLOORPLAN error: supply pads with no place in the pad lists: {leftover}")

tcl("place_corners sg13g2_Corner")
for row in rows.values():
    tcl(f"place_io_fill -row {row} {setting('io_fillers')}")
tcl("connect_by_abutment")
tcl(f"place_bondpad -bond bondpad_70x70 -offset {{5.0 -{setting('bondpad_um')}}} {{{' '.join(pad_names)}}}")
tcl("remove_io_rows")

# sram columns: pairs face a shared pin channel, gaps share what is left
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != sram_master:
        continue
    match = re.search(r"u_sram_(\w+)\.u_macro$", inst.getName())
    if match is None:
        sys.exit(f"FLOORPLAN error: sram {inst.getName()} is not a slice's u_macro")
    macros[match.group(1)] = inst

core_lx = core.xMin() / microns(1.0)
core_ly = core.yMin() / microns(1.0)
core_ux = core.xMax() / microns(1.0)
core_uy = core.yMax() / microns(1.0)
pair_height = 2 * sram_height + pin_channel
gap = snap_down((core_uy - core_ly - column_pairs * pair_height) / (column_pairs + 1), row_height)
print(f"FLOORPLAN gap_um {gap:.2f} pin_channel_um {pin_channel}")

# west column upright and its mirror image in the east, so the pins of the
# upper strip of a pair face south and those of the lower strip north
orientations = {
    "west": ("R0", "MX"),
    "east": ("MY", "R180"),
}
gap_boxes = []
open_gaps = setting_list("open_gaps")
open_gaps = set(zip(open_gaps[0::2], (int(index) for index in open_gaps[1::2])))
for column in ("west", "east"):
    names = setting_list(f"sram_{column}")
    x = core_lx if column == "west" else core_ux - sram_width
    top = core_uy
    for pair in range(column_pairs):
        pair_top = snap_down(top - gap - core_ly, row_height) + core_ly
        upper_y = pair_top - sram_height
        lower_y = upper_y - pin_channel - sram_height
        for name, y, orientation in ((names[2 * pair], upper_y, orientations[column][0]),
                                     (names[2 * pair + 1], lower_y, orientations[column][1])):
            if name not in macros:
                sys.exit(f"FLOORPLAN error: no sram for {name}")
            inst = macros.pop(name)
            inst.setOrient(orientation)
            inst.setLocation(microns(x), microns(round(y, 3)))
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            odb.dbBlockage_create(block,
                                  max(box.xMin() - microns(halo), core.xMin()), box.yMin() - microns(halo),
                                  min(box.xMax() + microns(halo), core.xMax()), box.yMax() + microns(halo))
        gap_boxes.append((column, pair, top, pair_top))
        top = lower_y
    gap_boxes.append((column, column_pairs, top, core_ly))
if macros:
    sys.exit(f"FLOORPLAN error: srams with no place in the columns: {sorted(macros)}")

# soft blockages over the gaps that carry no pins, within the columns
for column, index, upper, lower in gap_boxes:
    if (column, index) in open_gaps or upper - lower < 1.0:
        continue
    x_low = core_lx if column == "west" else core_ux - sram_width - halo
    x_high = core_lx + sram_width + halo if column == "west" else core_ux
    blockage = odb.dbBlockage_create(block, microns(x_low), microns(lower), microns(x_high), microns(upper))
    blockage.setSoft()

# rows under the macros and their halos go
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# tie cells near their loads
tcl("repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI")
tcl("repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO")

# power grid
tcl("source flow/pdn.tcl")

design.writeDb(f"{out}/2_floorplan.odb")
print("FLOORPLAN done")
