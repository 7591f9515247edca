# GDS stage: streams the final DEF of fde_chip into one GDS with the kit's
# cell views, adds the kit's seal ring to the top cell and fills the die.
#
# Run with KLayout's Python, 4 threads at most:
#   klayout -zz -r flow/gds.py -rd in_def=build/flow/6_final.def -rd out_gds=build/flow/6_final.gds
# Optional: -rd steps=stream,seal,fill (the steps to run, all by default)
#           -rd report=<path> (default: the GDS path, _gds.rpt for .gds)
#           -rd threads=4
# Runs from the repository root. Needs PDK_ROOT, FLOW_HOME, tclsh, and
# klayout on the path for the seal ring.
# Fails (exit 1) on any failed check; a failed run leaves no GDS behind.
import os
import re
import subprocess
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402  (flow/fill.py, next to this script)

started = time.time()
step_seconds = {}
failures = []
report_lines = []


def say(text):
    print(text, flush=True)
    report_lines.append(text)


def check(condition, text):
    say(f"{'pass' if condition else 'FAIL'}: {text}")
    if not condition:
        failures.append(text)


def give_up(text):
    check(False, text)
    finish()


def finish():
    say(f"GDS run time: {time.time() - started:.1f} s ("
        + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in step_seconds.items()) + ")")
    say(f"GDS result: {'FAILED' if failures else 'passed'}, {len(failures)} failed checks")
    if failures and os.path.exists(gds_path):
        os.remove(gds_path)
        say(f"GDS removed: {gds_path}")
    with open(report_path, "w") as handle:
        handle.write("# written by flow/gds.py\n")
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


def timed(name, since):
    step_seconds[name] = time.time() - since
    return time.time()


# step 1: arguments
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"FAIL: missing argument -rd {name}=...")
        sys.exit(1)
    return value


def_path = argument("in_def")
gds_path = argument("out_gds")
report_path = argument("report", re.sub(r"\.gds$", "", gds_path) + "_gds.rpt")
steps = argument("steps", "stream,seal,fill").split(",")
threads = int(argument("threads", "4"))
for name in steps:
    if name not in ("stream", "seal", "fill"):
        print(f"FAIL: unknown step '{name}'")
        sys.exit(1)
if os.path.exists(gds_path):
    os.remove(gds_path)
say(f"GDS input {def_path}, output {gds_path}, steps {','.join(steps)}")

# step 2: settings of the flow, read by Tcl itself
pdk_root = os.environ["PDK_ROOT"]
kit_tech = f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech"
settings_script = """
source flow/settings.tcl
puts "top=$top"
puts "lefs=[join [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef] { }]"
"""
result = subprocess.run(["tclsh"], input=settings_script, capture_output=True, text=True)
if result.returncode != 0:
    print(f"FAIL: flow/settings.tcl did not load: {result.stderr.strip()}")
    sys.exit(1)
settings = dict(line.split("=", 1) for line in result.stdout.strip().split("\n"))
top_name = settings["top"]
lef_paths = settings["lefs"].split()

# The technology LEF holds no macro. Every other LEF has its GDS in the
# gds folder next to its lef folder, under the same name.
gds_views = []
for lef in lef_paths[1:]:
    view = re.sub(r"/lef/([^/]+)\.lef$", r"/gds/\1.gds", lef)
    check(os.path.exists(view), f"GDS view {view} of {os.path.basename(lef)}")
    gds_views.append(view)

# step 3: the DEF's own figures, to check the stream against
with open(def_path) as handle:
    def_text = handle.read()


def def_section(name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", def_text, re.S | re.M)
    if match is None:
        return 0, ""
    return int(match.group(1)), match.group(2)


die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if die_match is None or units_match is None:
    give_up("DEF has a rectangular DIEAREA and UNITS")
def_dbu = 1.0 / int(units_match.group(1))
die_def = [int(value) for value in die_match.groups()]
component_count, _ = def_section("COMPONENTS")
_, pins_text = def_section("PINS")
port_names = re.findall(r"^\s*- (\S+) \+ NET", pins_text, re.M)

# A via is the name after a point of a routed path, in NETS and
# SPECIALNETS, whether or not any view defines it; special wiring may step
# it as an array (DO nx BY ny). The other words that may follow a point
# are the path's own keywords.
path_words = {"NEW", "RECT", "MASK", "VIRTUAL"}
via_use = re.compile(r"\)\s+([^\s()+;]+)(?:\s+[NSEW]|\s+F[NSEW])?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
def_vias = {}
for section in ("SPECIALNETS", "NETS"):
    _, text = def_section(section)
    for match in via_use.finditer(text):
        name = match.group(1)
        if name in path_words or re.fullmatch(r"-?\d+", name):
            continue
        count = int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
        def_vias[name] = def_vias.get(name, 0) + count
del def_text
say(f"DEF: {component_count} components, {len(port_names)} ports, "
    f"{sum(def_vias.values())} vias of {len(def_vias)} kinds")
mark = time.time()

# step 4: the DEF with the kit's technology, layer map and LEFs; every path
# absolute, since a technology's relative LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(f"{kit_tech}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{kit_tech}/sg13g2.map"
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
def_layout = pya.Layout()
def_layout.read(def_path, options)
def_top = def_layout.cell(top_name)
if def_top is None:
    give_up(f"DEF top cell {top_name}")
check(round(def_layout.dbu, 9) == round(def_dbu, 9), f"database unit {def_layout.dbu} um")

# Via check: a via the reader cannot resolve is dropped with a warning only.
gds_vias = {}
placed = 0
for instance in def_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        gds_vias[name[4:]] = gds_vias.get(name[4:], 0) + instance.size()
    else:
        placed += instance.size()
check(placed == component_count, f"{placed} instances placed of {component_count} DEF components")
mismatched = sorted(name for name in set(def_vias) | set(gds_vias)
                    if def_vias.get(name, 0) != gds_vias.get(name, 0))
for name in mismatched[:20]:
    say(f"  via {name}: DEF {def_vias.get(name, 0)}, GDS {gds_vias.get(name, 0)}")
check(not mismatched and sum(gds_vias.values()) == sum(def_vias.values()),
      f"{sum(gds_vias.values())} vias in the GDS of {sum(def_vias.values())} in the DEF, "
      f"{len(mismatched)} kinds differ")

# step 5: cell views. The DEF reader made each macro from its LEF; those
# cells are emptied and filled from the kit's GDS, and the top cell's tree
# is copied into a clean layout, leaving the GDS files' other cells behind.
macro_names = set()
for cell in def_layout.each_cell():
    if cell.cell_index() != def_top.cell_index() and not cell.name.startswith("VIA_"):
        macro_names.add(cell.name)
        cell.clear()
for view in gds_views:
    def_layout.read(view)
layout = pya.Layout()
layout.dbu = def_layout.dbu
top = layout.create_cell(top_name)
top.copy_tree(def_top)
def_layout = None

# The kit ships eight SRAM bit-kit placeholder cells empty (ORFS ihp-sg13g2
# platform, GDS_ALLOW_EMPTY); any other empty cell is a missing view.
allowed_empty = re.compile(r"^RM_IHPSG13_\dP_BITKIT_16x2_"
                           r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
unexpected = [name for name in empty if not allowed_empty.match(name)]
for name in unexpected[:20]:
    say(f"  empty cell {name}")
check(not unexpected, f"every cell resolved ({len(empty)} empty cells, each an SRAM bit-kit placeholder)")
missing = [name for name in macro_names if layout.cell(name) is None]
check(not missing, f"{len(macro_names)} macros of the DEF present ({len(missing)} missing)")
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
check(not orphans, f"one top cell {top_name} ({len(orphans)} others)")
check(top.name == top_name, f"top cell named {top_name}")

# step 6: ports. The kit's LVS deck reads text on datatype 25 of each metal
# and its DRC deck wants every pin shape (datatype 2) on drawing (datatype 0).
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
labelled = {}
for metal, number in metal_layers.items():
    text_layer = layout.find_layer(number, 25)
    pin_layer = layout.find_layer(number, 2)
    drawing_layer = layout.find_layer(number, 0)
    if text_layer is None:
        continue
    pins = pya.Region(top.shapes(pin_layer)) if pin_layer is not None else pya.Region()
    for shape in top.shapes(text_layer).each():
        if shape.is_text():
            inside = pins.interacting(pya.Region(pya.Box(shape.text.x - 1, shape.text.y - 1,
                                                         shape.text.x + 1, shape.text.y + 1)))
            labelled.setdefault(shape.text.string, []).append(not inside.is_empty())
    if not pins.is_empty():
        drawing = pya.Region()
        if drawing_layer is not None:
            drawing = pya.Region(pya.RecursiveShapeIterator(layout, top, drawing_layer, pins.bbox(), False))
        uncovered = pins - drawing
        check(uncovered.is_empty(), f"{metal} pin shapes ({number}/2) on drawing ({number}/0)")
unlabelled = [name for name in port_names if name not in labelled]
off_pin = [name for name, places in labelled.items() if not all(places)]
check(not unlabelled, f"{len(port_names)} ports labelled on datatype 25 ({len(unlabelled)} without)")
check(not off_pin, f"every port label on its pin shape ({len(off_pin)} off)")
mark = timed("stream", mark)

# step 7: seal ring, the kit's PCell made by the kit's script, its shapes
# put flat into the top cell; its EdgeSeal boundary is the die
die = pya.Box(*die_def)
check(die.width() == die.height(), f"square die, {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um")


def inside_die(box):
    return die.contains(box.p1) and die.contains(box.p2)


if "seal" in steps:
    seal_path = re.sub(r"\.gds$", "", gds_path) + "_sealring.gds"
    seal_log = seal_path + ".log"
    seal_environment = dict(os.environ, PDK="ihp-sg13g2",
                            KLAYOUT_PATH=f"{pdk_root}/ihp-sg13g2/libs.tech/klayout")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit_tech}/scripts/sealring.py",
               "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
               "-rd", f"offset_x={die.left * layout.dbu}", "-rd", f"offset_y={die.bottom * layout.dbu}",
               "-rd", f"output={seal_path}"]
    with open(seal_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=seal_environment)
    if result.returncode != 0 or not os.path.exists(seal_path):
        give_up(f"seal ring from the kit's sealring.py (see {seal_log})")
    seal_layout = pya.Layout()
    seal_layout.read(seal_path)
    seal_top = seal_layout.top_cell()
    for index in seal_layout.layer_indexes():
        info = seal_layout.get_info(index)
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(seal_layout.begin_shapes(seal_top, index))
    edge_seal = pya.Region(top.shapes(layout.layer(39, 0)))
    boundary = pya.Region(top.shapes(layout.layer(39, 4)))
    check(boundary.count() == 1 and boundary.bbox() == die,
          f"EdgeSeal boundary (39/4) is the die {die}")
    check(not edge_seal.is_empty() and inside_die(edge_seal.bbox()), f"seal ring within the die, {edge_seal.bbox()}")
    check(inside_die(top.bbox()), f"nothing outside the seal ring boundary (layout extent {top.bbox()})")
    mark = timed("seal", mark)

# step 8: fill
if "fill" in steps:
    if "seal" not in steps:
        give_up("fill needs the seal ring step")
    statistics, densities, limits = fill.fill_top(layout, top, lef_paths, kit_tech, threads, say)
    for line in statistics:
        say(line)
    # global density as the kit's density deck counts it: drawing and
    # filler over the EdgeSeal boundary
    say("| Layer | Drawn | Fill | Total | Kit range |")
    say("|---|---|---|---|---|")
    for layer, (total, drawn, added) in densities.items():
        low, high = limits[layer]
        say(f"| {layer} | {100 * drawn:.1f}% | {100 * added:.1f}% | {100 * total:.1f}% | "
            f"{100 * low:.0f}% to {100 * high:.0f}% |")
    for layer, (total, _, _) in densities.items():
        low, high = limits[layer]
        check(low <= total <= high, f"{layer} global density {100 * total:.1f}% within {100 * low:.0f}% to {100 * high:.0f}%")
    mark = timed("fill", mark)

# step 9: write
layout.write(gds_path)
empty_after = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed_empty.match(cell.name)]
check(not empty_after, f"no unresolved cell after seal ring and fill ({len(empty_after)})")
say(f"GDS written: {gds_path}, {os.path.getsize(gds_path) / 1e6:.1f} MB, {layout.cells()} cells")
timed("write", mark)
finish()
