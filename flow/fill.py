# Tiled fill of fde_chip for the kit's density rules: Activ and GatPoly,
# Metal1 to Metal5, TopMetal1 and TopMetal2, on the kit's filler datatypes,
# placed as fill cells in the top cell. Used by flow/gds.py (fill step).
#
# Rule values come from the kit's technology JSON, the table that the kit's
# DRC runner reads; the fill shapes take the kit's filler sizes and spacings
# from the same table. No fill enters a cell whose LEF class is not CORE
# (pads, pad corners and fillers, bond pads, memories), the seal ring's
# spacing, or the spacing of any existing shape of its layer.
import json
import re
import time

import pya

TILE_UM = 100.0
# Wider than the widest keep-out spacing, so that a tile sees every shape
# whose keep-out reaches into it.
TILE_BORDER_UM = 6.0
# Global density aimed at: at least this far above the kit's minimum and
# below its maximum, where a pattern choice allows it.
DENSITY_MARGIN = 0.05
# The kit's windowed minimum (MFil.h: 25% of Metal1 to Metal5 in any
# 800 um window, stepped by 400 um) binds where routing is dense and the
# fixed patterns find no room: on run 15's routed die the centre column
# held 17.7% of Metal3 with the kit pattern. Windows under this density
# take the free-form fill in their 400 um cells.
WINDOW_UM = 800.0
WINDOW_STEP_UM = 400.0
WINDOW_TARGET = 0.30
ZONED_GROUPS = ("Metal2", "Metal3", "Metal4", "Metal5")


# step 1: the kit's tables
def kit_rules(kit_tech):
    with open(f"{kit_tech}/../python/sg13g2_pycell_lib/sg13g2_tech_mod.json") as handle:
        return {name: value for name, value in json.load(handle)["drc_rules"].items()
                if isinstance(value, (int, float))}


# Layers by the kit's names (Activ.filler, Metal1.drawing...) in its layer
# properties; the filler layers of the metals must agree with the layer
# map's FILL purpose.
def kit_layers(kit_tech):
    with open(f"{kit_tech}/sg13g2.lyp") as handle:
        properties = handle.read()
    layers = {}
    for name, source in re.findall(r"<name>(\S+)</name>\s*<source>(\d+/\d+)</source>", properties):
        layers[name] = tuple(int(part) for part in source.split("/"))
    with open(f"{kit_tech}/sg13g2.map") as handle:
        for name, purposes, number, datatype in re.findall(r"^(\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$",
                                                            handle.read(), re.M):
            if purposes == "FILL" and layers.get(f"{name}.filler") != (int(number), int(datatype)):
                raise RuntimeError(f"layer map FILL of {name} is not the layer properties' {name}.filler")
    return layers


def non_core_macros(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            macro_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if macro_class is not None and macro_class.group(1) != "CORE":
                names.add(name)
    return names


# step 2: fill patterns. A pattern is a cell whose footprint (the pitch box)
# tiles without overlap; each shape keeps half its layer's filler spacing
# from the footprint's edge, so that abutting footprints keep the full
# spacing. A variant is a list of patterns, filled in turn, each into what
# the one before left.
class Pattern:
    def __init__(self, name, pitch_x, pitch_y, shapes):
        self.name = name
        self.pitch_x = pitch_x
        self.pitch_y = pitch_y
        self.shapes = shapes  # (layer name, x1, y1, x2, y2) in um


def rectangle(name, layer, width, height, space):
    return Pattern(name, width + space, height + space,
                   [(layer, space / 2, space / 2, space / 2 + width, space / 2 + height)])


# Least width of Metal1 to Metal5 filler. The kit's rule table gives 2.0 um
# (MFil_a1); its decks check 1.0 um (M2Fil.a1 and its kin in the extra
# rules; the main rules check only the filler's space to metal and its
# widest extent). Centre-column windows of run 15 held Metal2 at 24 to 25%
# against the 25% minimum, where routing leaves few free strips 2 um wide;
# the free-form fill takes strips from 1.0 um on.
DECK_METAL_FILLER_WIDTH_UM = 1.0


class FreeFill:
    """Fill cut straight from the free region: a grid of gaps at the kit's
    least filler spacing cuts it into pieces no wider than the kit's widest
    filler; an opening by half the least filler width drops what is too
    narrow, and pieces under the least filler area go. Narrow free strips
    beside routing, which no fixed footprint fits, take fill this way."""

    def __init__(self, name, layer, most_width, least_width, least_area, space, grid):
        self.grid = grid
        self.name = name
        self.layer = layer
        self.most_width = most_width
        self.least_width = least_width
        self.least_area = least_area
        self.space = space


def variants(rules):
    result = {}

    # Activ and GatPoly share one pattern: the kit's Activ filler square at
    # the kit's Activ filler spacing, and above it a GatPoly filler bar of
    # the kit's GatPoly filler height, as long as the pitch leaves after the
    # GatPoly filler spacing. Activ and GatPoly filler keep 0.5 um apart, so
    # that no filler gate forms.
    activ = rules["AFil_size_x"]
    bar = rules["GFil_size_y"]
    pitch_x = activ + rules["AFil_space"]
    inset = rules["AFil_space"] / 2
    bar_y = inset + activ + 0.5
    pitch_y = bar_y + bar + rules["GFil_c"] / 2
    result["feol"] = [("kit", [Pattern("fde_fill_feol", pitch_x, pitch_y, [
        ("Activ.filler", inset, inset, inset + activ, inset + activ),
        ("GatPoly.filler", rules["GFil_c"] / 2, bar_y, pitch_x - rules["GFil_c"] / 2, bar_y + bar)])])]

    # Metal1 to Metal5: the kit's filler rectangle, upright on Metal1,
    # Metal3 and Metal5 and lying on Metal2 and Metal4, then a square of the
    # least filler width and area; at the kit's filler spacing, or denser at
    # the least filler spacing.
    square = max(rules["MFil_a1"], rules["MFil_a"] ** 0.5)
    least_space = max(rules["MFil_b"], 0.42)
    for number in range(1, 6):
        metal = f"Metal{number}"
        layer = f"{metal}.filler"
        width, height = rules["MFil_size_y"], rules["MFil_size_x"]
        if number % 2 == 0:
            width, height = height, width
        name = f"fde_fill_m{number}"
        result[metal] = [
            ("kit", [rectangle(f"{name}", layer, width, height, rules["MFil_space"]),
                     rectangle(f"{name}_square", layer, square, square, rules["MFil_space"])]),
            ("dense", [rectangle(f"{name}_dense", layer, width, height, least_space),
                       rectangle(f"{name}_dense_square", layer, square, square, least_space)]),
            ("free", FreeFill(f"{name}_free", layer, rules["MFil_a2"], DECK_METAL_FILLER_WIDTH_UM,
                              rules["MFil_a"], least_space, rules["grid"]))]

    # TopMetal1 and TopMetal2: the kit's filler rectangle, lying on
    # TopMetal1 and upright on TopMetal2, or the widest filler square; then
    # a square of the least filler width. Both at the kit's filler spacing.
    for number in (1, 2):
        metal = f"TopMetal{number}"
        layer = f"{metal}.filler"
        prefix = f"TM{number}Fil"
        width, height = rules[f"{prefix}_size_x"], rules[f"{prefix}_size_y"]
        if number == 1:
            width, height = height, width
        space = rules[f"{prefix}_space"]
        small = rules[f"{prefix}_a"]
        wide = rules[f"{prefix}_a1"]
        name = f"fde_fill_tm{number}"
        result[metal] = [
            ("kit", [rectangle(name, layer, width, height, space),
                     rectangle(f"{name}_square", layer, small, small, space)]),
            ("dense", [rectangle(f"{name}_dense", layer, wide, wide, space),
                       rectangle(f"{name}_dense_square", layer, small, small, space)])]
    return result


# Every pattern is held to the kit's filler width, area and spacing rules
# before it is used. Where the kit's table and its DRC deck's fixed values
# differ, the stricter holds, except the metal filler's least width (see
# DECK_METAL_FILLER_WIDTH_UM).
def check_patterns(group_variants, rules):
    limits = {
        "Activ.filler": (max(rules["AFil_a1"], 1.0), rules["AFil_a"], max(rules["AFil_b"], 0.42), 0.0),
        "GatPoly.filler": (rules["GFil_b"], rules["GFil_a"], rules["GFil_c"], 0.0),
        "TopMetal1.filler": (rules["TM1Fil_a"], rules["TM1Fil_a1"], rules["TM1Fil_b"], 0.0),
        "TopMetal2.filler": (rules["TM2Fil_a"], rules["TM2Fil_a1"], rules["TM2Fil_b"], 0.0),
    }
    for number in range(1, 6):
        limits[f"Metal{number}.filler"] = (DECK_METAL_FILLER_WIDTH_UM, rules["MFil_a2"],
                                           max(rules["MFil_b"], 0.42), rules["MFil_a"])
    faults = []
    for group, choices in group_variants.items():
        for _, pattern_list in choices:
            if isinstance(pattern_list, FreeFill):
                least_width, most_width, least_space, least_area = limits[pattern_list.layer]
                if pattern_list.least_width < least_width or pattern_list.most_width > most_width \
                        or pattern_list.space < least_space or pattern_list.least_area < least_area:
                    faults.append(f"{pattern_list.name} sizes outside the kit's filler rules")
                continue
            for pattern in pattern_list:
                for layer, x1, y1, x2, y2 in pattern.shapes:
                    least_width, most_width, least_space, least_area = limits[layer]
                    width, height = x2 - x1, y2 - y1
                    # the space to the same shape in the next footprint, and
                    # twice the space to the footprint's edge, which a
                    # neighbouring footprint of another pattern adds to
                    space = min(pattern.pitch_x - width, pattern.pitch_y - height,
                                2 * x1, 2 * y1, 2 * (pattern.pitch_x - x2), 2 * (pattern.pitch_y - y2))
                    if min(width, height) < least_width - 1e-9 or max(width, height) > most_width + 1e-9:
                        faults.append(f"{pattern.name} {layer} {width:.2f} x {height:.2f} um outside "
                                      f"{least_width}..{most_width} um")
                    if space < least_space - 1e-9:
                        faults.append(f"{pattern.name} {layer} space {space:.2f} um under {least_space} um")
                    if width * height < least_area - 1e-9:
                        faults.append(f"{pattern.name} {layer} area {width * height:.2f} um2 "
                                      f"under {least_area} um2")
    return faults


# The kit's global density range of each filled layer, as its density
# deck reads them.
def density_limits(rules):
    limits = {"Activ": (rules["AFil_g"], rules["AFil_g1"]), "GatPoly": (rules["GFil_g"], 1.0),
              "Metal1": (rules["M1_j"], rules["M1_k"]),
              "TopMetal1": (rules["TM1_c"], rules["TM1_d"]), "TopMetal2": (rules["TM2_c"], rules["TM2_d"])}
    for number in range(2, 6):
        limits[f"Metal{number}"] = (rules["Mn_j"], rules["Mn_k"])
    return limits


# step 3: the tiling run computes each tile's free region and the area of
# the layers already drawn, in parallel, and hands them here. The layout is
# only changed after the run, since the run reads it from other threads.
class FreeRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & pya.Region(tile)
        if not region.is_empty():
            self.regions.append(region)


class CellAreas(pya.TileOutputReceiver):
    """Area of each tile, by its column and row."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = self.areas.get((ix, iy), 0) + area


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


# Each free region takes a variant's patterns in turn, the next pattern
# taking what the previous one left. What is left is first cut down to
# the parts that can hold the next footprint: the filler finds the places
# in a region full of holes (the placed footprints) many times slower.
def place(target, fill_cells, regions):
    for region in regions:
        remaining = region
        for cell_index, footprint in fill_cells:
            half = min(footprint.width(), footprint.height()) // 2 - 1
            remaining = remaining.sized(-half).sized(half)
            if remaining.is_empty():
                break
            left = pya.Region()
            target.fill_region(remaining, cell_index, footprint, None, left, pya.Vector(), None)
            remaining = left
    # the filler places regular arrays where it can; count their elements
    counts = {cell_index: 0 for cell_index, _ in fill_cells}
    for instance in target.each_inst():
        counts[instance.cell_index] += instance.size()
    return [counts[cell_index] for cell_index, _ in fill_cells]


# Grid offsets of the free-form fill's passes, in parts of the grid pitch.
# A strip of free region that a gap line runs along is cut into two strips
# too narrow to keep; a later pass with a shifted grid takes what the
# earlier ones left. On run 15's routed die one grid kept half of the free
# region that is 2 um wide or more; four passes raised the centre column's
# Metal2 fill from 7.9% to 10.7%, and four more added nothing.
FREE_PASS_OFFSETS = ((0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5))


def free_pieces(region, pitch, gap, half, offset_x, offset_y):
    """Pieces of one region cut by a grid of gaps; pieces with a neck,
    a notch or a space under the gap are dropped whole."""
    box = region.bbox()
    gaps = pya.Region()
    # the grid's gaps are fixed to the origin, so that pieces of two tiles
    # meet only inside one grid square
    x = ((box.left - offset_x) // pitch) * pitch + offset_x - gap
    while x < box.right:
        gaps.insert(pya.Box(x, box.bottom - pitch, x + gap, box.top + pitch))
        x += pitch
    y = ((box.bottom - offset_y) // pitch) * pitch + offset_y - gap
    while y < box.top:
        gaps.insert(pya.Box(box.left - pitch, y, box.right + pitch, y + gap))
        y += pitch
    pieces = (region - gaps).sized(-half, -half, 2).sized(half, half, 2)
    pieces = pieces - gaps
    # the opening leaves necks where two squares meet corner to corner, and
    # notches inside a piece (the kit's deck flagged both on run 13)
    faults = pieces.width_check(2 * half).polygons()
    faults += pieces.notch_check(gap).polygons()
    faults += pieces.space_check(gap).polygons()
    return pieces.not_interacting(faults)


def place_free(layout, target, free_fill, regions, layer_index, units):
    """Pieces of the free regions in one cell; returns their count and area."""
    pitch = units(free_fill.most_width + free_fill.space)
    gap = units(free_fill.space)
    # every clearance is a whole number of grid steps, so that the pieces'
    # edges stay on the kit's drawing grid
    step = units(free_fill.grid)
    half = units(free_fill.least_width) // 2
    least_area = units(free_fill.least_area) * units(1.0)
    cell = layout.create_cell(free_fill.name)
    shapes = cell.shapes(layer_index(free_fill.layer))
    count = 0
    area = 0
    tile = units(TILE_UM)
    for region in regions:
        remaining = region
        # The tiling run's regions are cut at the tile's edges. Pieces of
        # the first pass on both sides of an edge lie in one grid square and
        # merge into one piece; a later pass's grid differs, so its pieces
        # keep the filler spacing from the tile's edges.
        centre = region.bbox().center()
        tile_x = (centre.x // tile) * tile
        tile_y = (centre.y // tile) * tile
        inner = pya.Region(pya.Box(tile_x, tile_y, tile_x + tile, tile_y + tile).enlarged(-(gap + step), -(gap + step)))
        for number, (offset_x, offset_y) in enumerate(FREE_PASS_OFFSETS):
            if number == 1:
                remaining = remaining & inner
            if remaining.is_empty():
                break
            pieces = free_pieces(remaining, pitch, gap, half,
                                 int(offset_x * pitch), int(offset_y * pitch))
            kept = pya.Region()
            for polygon in pieces.each():
                polygon_area = polygon.area()
                if polygon_area < least_area:
                    continue
                shapes.insert(polygon)
                kept.insert(polygon)
                count += 1
                area += polygon_area
            # a later pass keeps the filler spacing from these pieces
            remaining = remaining - kept.sized(gap + step, gap + step, 3)
    target.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    return count, area


# Layer area (drawn and one fill cell) in each 400 um cell of the chip.
def cell_areas(layout, top, fill_cell, drawn_layer, fill_layer, chip_box, threads):
    dbu = layout.dbu
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(WINDOW_STEP_UM, WINDOW_STEP_UM)
    processor.tile_origin(chip_box.left * dbu, chip_box.bottom * dbu)
    processor.frame = chip_box.to_dtype(dbu)
    processor.input("drawn", layout.begin_shapes(top, drawn_layer))
    processor.input("fill", layout.begin_shapes(fill_cell, fill_layer))
    receiver = CellAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, ((drawn + fill) & _tile).area)")
    processor.execute("fill windows")
    return receiver.areas


# Windows of WINDOW_UM stepped by WINDOW_STEP_UM over the chip, each as the
# 400 um cells it covers; a window at the chip's edge is cut to the chip.
def windows(chip_box, dbu):
    step = int(round(WINDOW_STEP_UM / dbu))
    span = int(round(WINDOW_UM / WINDOW_STEP_UM))
    columns = (chip_box.width() + step - 1) // step
    rows = (chip_box.height() + step - 1) // step
    result = []
    for wx in range(max(columns - span + 1, 1)):
        for wy in range(max(rows - span + 1, 1)):
            cells = [(cx, cy) for cx in range(wx, min(wx + span, columns))
                     for cy in range(wy, min(wy + span, rows))]
            box = pya.Box(chip_box.left + wx * step, chip_box.bottom + wy * step,
                          min(chip_box.left + (wx + span) * step, chip_box.right),
                          min(chip_box.bottom + (wy + span) * step, chip_box.top))
            result.append((cells, box.area()))
    return result


def lowest_window(areas, chip_windows):
    return min(sum(areas.get(cell, 0) for cell in cells) / area for cells, area in chip_windows)


# The chosen fill of a metal group is kept where every 800 um window meets
# WINDOW_TARGET; the cells of a window under it take the free-form fill in
# place of the patterns. Returns the fill cell that replaces the trial, its
# fill area, the lowest window before and after, and the cells changed.
def zone_free_fill(layout, top, trial, free_fill, regions, metal, layer_index, units, chip_box, threads):
    dbu = layout.dbu
    step = int(round(WINDOW_STEP_UM / dbu))
    drawn_layer = layer_index(f"{metal}.drawing")
    fill_layer = layer_index(f"{metal}.filler")
    chip_windows = windows(chip_box, dbu)
    areas = cell_areas(layout, top, trial, drawn_layer, fill_layer, chip_box, threads)
    before = lowest_window(areas, chip_windows)
    marked = set()
    for cells, area in chip_windows:
        if sum(areas.get(cell, 0) for cell in cells) / area < WINDOW_TARGET:
            marked.update(cells)
    if not marked:
        return trial, 0, before, before, 0

    def cell_of(box):
        centre = box.center()
        return ((centre.x - chip_box.left) // step, (centre.y - chip_box.bottom) // step)

    # the patterns outside the marked cells go to a new cell, which then
    # takes the free-form fill of the marked cells
    zoned = layout.create_cell(f"fde_fill_zoned_{metal}")
    for instance in trial.each_inst():
        if cell_of(instance.bbox()) not in marked:
            zoned.insert(instance.cell_inst)
    layout.delete_cell(trial.cell_index())
    zone_regions = [region for region in regions if cell_of(region.bbox()) in marked]
    place_free(layout, zoned, free_fill, zone_regions, layer_index, units)
    after_areas = cell_areas(layout, top, zoned, drawn_layer, fill_layer, chip_box, threads)
    after = lowest_window(after_areas, chip_windows)
    fill_area = pya.Region(zoned.begin_shapes_rec(fill_layer)).area()
    return zoned, fill_area, before, after, len(marked)


def fill_top(layout, top, lef_paths, kit_tech, threads, say):
    rules = kit_rules(kit_tech)
    layers = kit_layers(kit_tech)
    group_variants = variants(rules)
    faults = check_patterns(group_variants, rules)
    if faults:
        raise RuntimeError("fill pattern breaks a kit rule: " + "; ".join(faults))
    limits = density_limits(rules)
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    def layer_index(name):
        number, datatype = layers[name]
        return layout.layer(number, datatype)

    # step 4: where fill may go. Inside the seal ring's inner edge, kept
    # from the ring by the seal ring spacing, and off every non-core macro.
    # The density deck's chip area is the seal ring's EdgeSeal boundary.
    edge_seal = pya.Region(top.shapes(layer_index("EdgeSeal.drawing")))
    chip = pya.Region(top.shapes(layer_index("EdgeSeal.boundary")))
    if edge_seal.is_empty() or chip.is_empty():
        raise RuntimeError("no seal ring (EdgeSeal drawing and boundary) in the top cell")
    chip_area = chip.area()
    inside_seal = edge_seal.holes().sized(-units(rules["Seal_b"]))
    macro_names = non_core_macros(lef_paths)
    macro_boxes = pya.Region()
    cell_boxes = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        cell_boxes.insert(instance.bbox())
        if name in macro_names:
            macro_boxes.insert(instance.bbox())
    # left unmerged: the tiling run hands each tile only the boxes near it
    macro_cells = [layout.cell(name).cell_index() for name in macro_names if layout.cell(name) is not None]
    placed_cells = [cell.cell_index() for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]

    # The front-end keep-out is the outline of every cell, grown by the
    # widest Activ and GatPoly filler spacing: the cells hold all Activ,
    # GatPoly, Cont, NWell and implant shapes of the die.
    feol_space = max(rules[name] for name in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e",
                                              "GFil_d", "GFil_e", "GFil_f"))
    groups = [("feol", feol_space, [(name, []) for name in ("Activ.nofill", "GatPoly.nofill")],
               cell_boxes, ["Activ", "GatPoly"])]
    for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        prefix = {"TopMetal1": "TM1Fil", "TopMetal2": "TM2Fil"}.get(metal, "MFil")
        sources = [f"{metal}.drawing", f"{metal}.pin", f"{metal}.nofill", "NoMetFiller.drawing"]
        # Metal1 is the cells' own wiring: their outlines keep it out.
        blocked = cell_boxes if metal == "Metal1" else macro_boxes
        skipped = placed_cells if metal == "Metal1" else macro_cells
        groups.append((metal, rules[f"{prefix}_c"], [(source, skipped) for source in sources],
                       blocked, [metal]))
    say(f"fill: {len(macro_names)} non-core LEF macros kept free, seal ring spacing {rules['Seal_b']} um, "
        f"front-end keep-out {feol_space} um")

    # step 5: one tiling run per layer group, all before the first fill
    # cell enters the layout that the runs read
    free = {}
    drawn = {}
    region_seconds = {}
    for group, space, sources, blocked, measured in groups:
        started = time.time()
        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.threads = threads
        processor.tile_size(TILE_UM, TILE_UM)
        processor.tile_border(TILE_BORDER_UM, TILE_BORDER_UM)
        processor.tile_origin(0.0, 0.0)
        processor.frame = chip.bbox().to_dtype(dbu)
        processor.input("area", inside_seal)
        processor.input("blocked", blocked)
        keep_terms = ["blocked"]
        for number, (source, skipped) in enumerate(sources):
            iterator = layout.begin_shapes(top, layer_index(source))
            iterator.unselect_cells(skipped)
            processor.input(f"keep{number}", iterator)
            keep_terms.append(f"keep{number}")
        receiver = FreeRegions()
        processor.output("free", receiver)
        processor.var("space", units(space))
        processor.queue(f"var keep = ({' + '.join(keep_terms)}).sized(space); "
                        f"_output(free, (area & _tile) - keep, true)")
        sums = {}
        for number, layer in enumerate(measured):
            processor.input(f"drawn{number}", layout.begin_shapes(top, layer_index(f"{layer}.drawing")))
            sums[layer] = AreaSum()
            processor.output(f"sum{number}", sums[layer])
            processor.queue(f"_output(sum{number}, (drawn{number} & _tile).area)")
        processor.execute(f"fill {group}")
        free[group] = receiver.regions
        drawn[group] = {layer: area_sum.total for layer, area_sum in sums.items()}
        region_seconds[group] = time.time() - started

    # step 6: fill. The first variant that brings every layer of its group
    # the margin above the kit's minimum global density is kept, unless it
    # passes the kit's maximum less the margin where a sparser one did not.
    statistics = []
    densities = {}
    for group, regions in free.items():
        started = time.time()
        chosen = None
        for variant, patterns in group_variants[group]:
            trial = layout.create_cell(f"fde_fill_trial_{group}")
            if isinstance(patterns, FreeFill):
                count, area = place_free(layout, trial, patterns, regions, layer_index, units)
                counts = [count]
                added = {layer: 0.0 for layer in drawn[group]}
                added[patterns.layer.split(".")[0]] += area
                patterns = [patterns]
            else:
                counts = None
            fill_cells = []
            for pattern in (patterns if counts is None else []):
                cell = layout.cell(pattern.name) or layout.create_cell(pattern.name)
                if cell.is_empty():
                    for layer, x1, y1, x2, y2 in pattern.shapes:
                        cell.shapes(layer_index(layer)).insert(pya.Box(units(x1), units(y1), units(x2), units(y2)))
                fill_cells.append((cell.cell_index(), pya.Box(0, 0, units(pattern.pitch_x), units(pattern.pitch_y))))
            if counts is None:
                counts = place(trial, fill_cells, regions)
                added = {layer: 0.0 for layer in drawn[group]}
                for count, pattern in zip(counts, patterns):
                    for layer, x1, y1, x2, y2 in pattern.shapes:
                        added[layer.split(".")[0]] += count * units(x2 - x1) * units(y2 - y1)
            result = {layer: ((drawn[group][layer] + added[layer]) / chip_area, drawn[group][layer] / chip_area,
                              added[layer] / chip_area) for layer in drawn[group]}
            low_enough = all(total <= limits[layer][1] - DENSITY_MARGIN for layer, (total, _, _) in result.items())
            high_enough = all(total >= limits[layer][0] + DENSITY_MARGIN for layer, (total, _, _) in result.items())
            if chosen is not None and not low_enough:
                layout.delete_cell(trial.cell_index())
                break
            if chosen is not None:
                layout.delete_cell(chosen[0].cell_index())
            chosen = (trial, variant, counts, patterns, result)
            if high_enough:
                break
        trial, variant, counts, patterns, result = chosen
        zoning = ""
        if group in ZONED_GROUPS and variant != "free":
            free_fill = [found for name, found in group_variants[group] if name == "free"][0]
            trial, fill_area, before, after, marked = zone_free_fill(
                layout, top, trial, free_fill, regions, group, layer_index, units, chip.bbox(), threads)
            if marked:
                drawn_ratio = drawn[group][group] / chip_area
                result = {group: (drawn_ratio + fill_area / chip_area, drawn_ratio, fill_area / chip_area)}
                variant = f"{variant} with free-form fill in {marked} cells of 400 um"
            zoning = f"; lowest 800 um window {100 * before:.1f}% before zoning, {100 * after:.1f}% after"
        top.move_instances(trial)
        layout.delete_cell(trial.cell_index())
        placed = ", ".join(f"{count} x {pattern.name}" for count, pattern in zip(counts, patterns))
        statistics.append(f"fill {group}: {variant} patterns, {placed}; tiling {region_seconds[group]:.1f} s, "
                          f"placement {time.time() - started:.1f} s{zoning}")
        densities.update(result)
    statistics.extend(clean_free_fill(layout, top, layer_index, units, rules))
    # the patterns of variants not kept
    for cell in list(layout.each_cell()):
        if cell.name.startswith("fde_fill_") and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    return statistics, densities, limits


# step 7: the free-form pieces judged with all fill of their layer. Pieces
# are cut tile by tile, and pieces of two tiles that meet at a tile's edge
# can form a neck; pieces beside a pattern at a zone's edge can stand too
# close to it. Sign-off drc on run 17's GDS found one neck (M2Fil.a1), three
# spaces (M2Fil.b, M4Fil.b) and pieces off the 5 nm drawing grid on Metal2
# to Metal5. A piece with a vertex off the grid, or one that touches a
# width, space or notch fault of the merged fill, is taken out whole.
def clean_free_fill(layout, top, layer_index, units, rules):
    grid = units(rules["grid"])
    least_width = units(DECK_METAL_FILLER_WIDTH_UM)
    least_space = units(max(rules["MFil_b"], 0.42))
    lines = []
    for number in range(1, 6):
        fill_layer = layer_index(f"Metal{number}.filler")
        free_cells = [cell for cell in layout.each_cell()
                      if cell.name.startswith(f"fde_fill_m{number}_free") and cell.parent_cells() > 0]
        if not free_cells:
            continue
        merged = pya.Region(top.begin_shapes_rec(fill_layer))
        faults = pya.Region()
        faults += merged.width_check(least_width).polygons(1)
        faults += merged.space_check(least_space).polygons(1)
        faults += merged.notch_check(least_space).polygons(1)
        off_grid = 0
        faulty = 0
        kept = 0
        for cell in free_cells:
            shapes = cell.shapes(fill_layer)
            pieces = pya.Region(shapes)
            pieces.merged_semantics = False
            touching = pieces.interacting(faults)
            touching.merged_semantics = False
            bad = set(str(polygon) for polygon in touching.each())
            good = []
            for polygon in pieces.each():
                if any(point.x % grid or point.y % grid for point in polygon.each_point_hull()):
                    off_grid += 1
                    continue
                if str(polygon) in bad:
                    faulty += 1
                    continue
                good.append(polygon)
            shapes.clear()
            for polygon in good:
                shapes.insert(polygon)
            kept += len(good)
        lines.append(f"fill Metal{number}: free-form pieces checked with all its fill: {kept} kept, "
                     f"{off_grid} off the {rules['grid'] * 1000:.0f} nm grid and {faulty} at a width, "
                     f"space or notch fault taken out")
    return lines
