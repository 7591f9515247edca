"""Supply electromigration: the DC current of each strap and via of the
supply grid against the technology LEF's limit, from the segment currents
that analyze_power_grid writes with -enable_em and the net's geometry that
flow/supply_geometry.tcl writes.

usage: python3 flow/checks/supply_em.py [--scale FACTOR] TECH.lef EM.csv GEOMETRY.csv [EM.csv GEOMETRY.csv ...]

Each EM file comes with the geometry file of the same net. --scale
multiplies every current: the static solver is linear in its sources, so
the currents at 1.25 times a window's power are 1.25 times its currents.

The limit of a layer is its DCCURRENTDENSITY AVERAGE: mA per um of width on
a routing layer, mA per cut on a cut layer. A wire or a via may carry 70%
of its limit.

A segment between two nodes on one layer is a wire. Its width is the
extent, across the segment, of the widest shape of that layer that holds
the whole segment. A segment that runs through several shapes takes, at
each point, the widest shape there, and the narrowest of these along its
length. Its direction is the axis of its longer extent, as the solver takes
it.

A segment between two layers is a share of a via. The solver gives a via
one node at its centre, or a node at each cut when the via spans a node
pitch, and merges the nodes of a layer that lie within half its node pitch:
10 routing pitches, at most 10 um. A via segment therefore belongs to each
via of its cut layer that lies within that reach of both of its nodes. A
via's current is the sum of its segments' currents, and its limit is its
cut count times the cut layer's limit.

Fails on a missing file, an empty file, a line that does not parse, a layer
without a limit, a segment that no shape or via holds, and a wire or via
above 70% of its limit.
"""
import math
import os
import sys

ALLOWED_PCT = 70.0
EM_COLUMNS = [
    "Node0 Layer",
    "Node0 X location",
    "Node0 Y location",
    "Node1 Layer",
    "Node1 X location",
    "Node1 Y location",
    "Current",
]
GEOMETRY_COLUMNS = ["Kind", "Layer0", "Layer1", "X0", "Y0", "X1", "Y1", "Cuts"]
SHAPE_KINDS = ("wire", "enclosure", "pin")
# the solver's node pitch on a routing layer
NODE_PITCH_PITCHES = 10
NODE_PITCH_MAX_UM = 10.0
# coordinates are held in units of 0.1 nm, the EM file's last decimal
UNITS_PER_UM = 10000
# side of the squares that index the shapes
BIN_UM = 5.0
BIN = int(BIN_UM * UNITS_PER_UM)


def fail(message):
    print(f"SUPPLY_EM FAIL: {message}")
    sys.exit(1)


def finite(text):
    value = float(text)
    # float() takes nan and inf, which would pass every comparison
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def units(text):
    return round(finite(text) * UNITS_PER_UM)


def read_layers(lef_path):
    """Layers of the LEF in file order, each with its type, pitch and limit."""
    if not os.path.isfile(lef_path):
        fail(f"{lef_path} does not exist")
    layers = []
    current = None
    body = []
    with open(lef_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if current is None:
                # a LAYER line without a semicolon opens a layer; inside a
                # VIA block the layer lines end with one
                if len(words) == 2 and words[0] == "LAYER":
                    current = words[1]
                    body = []
                continue
            if words == ["END", current]:
                layers.append(layer_from_statements(current, " ".join(body)))
                current = None
                continue
            body.extend(words)
    if current is not None:
        fail(f"{lef_path}: layer {current} has no END")
    if not layers:
        fail(f"{lef_path} has no layers")
    return layers


def layer_from_statements(name, text):
    layer = {"name": name, "type": None, "pitch_um": None, "limit_ma": None, "limit_error": None}
    densities = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "TYPE" and len(words) == 2:
            layer["type"] = words[1]
        elif keyword == "PITCH" and len(words) in (2, 3):
            # a pitch in x and y takes the smaller, whose node pitch is shorter
            try:
                layer["pitch_um"] = min(finite(word) for word in words[1:])
            except ValueError:
                fail(f"layer {name} has a PITCH that does not parse")
        elif keyword == "DCCURRENTDENSITY":
            densities += 1
            if len(words) != 3 or words[1] != "AVERAGE":
                layer["limit_error"] = f"layer {name} has a DCCURRENTDENSITY table, which the check does not read"
                continue
            try:
                layer["limit_ma"] = finite(words[2])
            except ValueError:
                layer["limit_error"] = f"layer {name} has a DCCURRENTDENSITY that does not parse"
    if densities > 1:
        layer["limit_error"] = f"layer {name} has {densities} DCCURRENTDENSITY statements"
    return layer


def layer_limit(layer):
    """DC limit of the layer: mA per um of width, or mA per cut."""
    if layer["limit_error"] is not None:
        fail(layer["limit_error"])
    if layer["limit_ma"] is None:
        fail(f"layer {layer['name']} has no DCCURRENTDENSITY in the LEF")
    if layer["limit_ma"] <= 0.0:
        fail(f"layer {layer['name']} has a DCCURRENTDENSITY of {layer['limit_ma']}")
    return layer["limit_ma"]


def node_reach(layer):
    """Farthest a merged node of the routing layer lies from its via, in units."""
    if layer["pitch_um"] is None or layer["pitch_um"] <= 0.0:
        fail(f"layer {layer['name']} has no PITCH in the LEF")
    node_pitch_um = min(NODE_PITCH_MAX_UM, NODE_PITCH_PITCHES * layer["pitch_um"])
    return round(node_pitch_um / 2.0 * UNITS_PER_UM)


def routing_layer(layers, index, where, name):
    if name not in index:
        fail(f"{where}: layer {name} is not in the LEF")
    layer = layers[index[name]]
    if layer["type"] != "ROUTING":
        fail(f"{where}: layer {name} is not a routing layer")
    return layer


def cut_between(layers, index, where, name0, name1):
    """The one cut layer between two routing layers."""
    routing_layer(layers, index, where, name0)
    routing_layer(layers, index, where, name1)
    low, high = sorted((index[name0], index[name1]))
    between = layers[low + 1:high]
    if len(between) != 1 or between[0]["type"] != "CUT":
        fail(f"{where}: no single cut layer between {name0} and {name1}")
    return between[0]


def bins(x0, y0, x1, y1):
    for column in range(x0 // BIN, x1 // BIN + 1):
        for row in range(y0 // BIN, y1 // BIN + 1):
            yield column, row


def read_lines(path, columns):
    """The data lines of a CSV file whose first line is the given header."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = [column.strip() for column in lines[0].split(",")]
    if header != columns:
        fail(f"{path} line 1 is not the header '{','.join(columns)}'")
    return lines[1:]


def read_geometry(path, layers, index):
    """Shapes by routing layer and vias by cut layer, each indexed by square."""
    shapes = {}
    vias = {}
    count = 0
    for number, line in enumerate(read_lines(path, GEOMETRY_COLUMNS), start=2):
        where = f"{path} line {number}"
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != len(GEOMETRY_COLUMNS):
            fail(f"{where} does not parse: '{line}'")
        kind, name0, name1, cuts_text = fields[0], fields[1], fields[2], fields[7]
        try:
            box = tuple(units(field) for field in fields[3:7])
        except ValueError:
            fail(f"{where} does not parse: '{line}'")
        if box[0] > box[2] or box[1] > box[3]:
            fail(f"{where} does not parse: its corners are not lower left and upper right")
        if kind in SHAPE_KINDS:
            if name0 != name1 or cuts_text != "":
                fail(f"{where} does not parse: a {kind} lies on one layer and has no cuts")
            routing_layer(layers, index, where, name0)
            for square in bins(*box):
                shapes.setdefault((name0, square), []).append(box)
        elif kind == "via":
            cut = cut_between(layers, index, where, name0, name1)
            try:
                cuts = int(cuts_text)
            except ValueError:
                fail(f"{where} does not parse: '{line}'")
            if cuts <= 0:
                fail(f"{where}: a via with {cuts} cuts")
            reach = max(node_reach(layers[index[name0]]), node_reach(layers[index[name1]]))
            via = {"box": box, "cuts": cuts, "current_ma": 0.0, "segments": 0, "first": None}
            reached = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            for square in bins(*reached):
                vias.setdefault((cut["name"], square), []).append(via)
        else:
            fail(f"{where} does not parse: kind '{kind}' is none of {', '.join(SHAPE_KINDS)}, via")
        count += 1
    if count == 0:
        fail(f"{path} has no shapes")
    return shapes, vias


def holds(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def clip(box, x0, y0, x1, y1):
    """Part of the segment inside the box, as parameters from 0 at node 0 to
    1 at node 1, or None."""
    low, high = 0.0, 1.0
    for start, delta, box_low, box_high in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if delta == 0:
            if start < box_low or start > box_high:
                return None
            continue
        enter = (box_low - start) / delta
        leave = (box_high - start) / delta
        low = max(low, min(enter, leave))
        high = min(high, max(enter, leave))
    if low > high:
        return None
    return low, high


def wire_width(shapes, name, x0, y0, x1, y1):
    """Width of the conductor under a wire segment, in units, or None."""
    horizontal = abs(x1 - x0) > abs(y1 - y0)

    def across(box):
        return box[3] - box[1] if horizontal else box[2] - box[0]

    # a shape that holds the whole segment holds its node 0
    here = shapes.get((name, (x0 // BIN, y0 // BIN)), [])
    holding = [box for box in here if holds(box, x0, y0) and holds(box, x1, y1)]
    if holding:
        return max(across(box) for box in holding)

    # the segment runs through several shapes
    nearby = {}
    for square in bins(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        for box in shapes.get((name, square), []):
            nearby[box] = True
    spans = []
    for box in nearby:
        span = clip(box, x0, y0, x1, y1)
        if span is not None:
            spans.append((span[0], span[1], across(box)))
    if not spans:
        return None
    breaks = {0.0, 1.0}
    for span in spans:
        breaks.add(span[0])
        breaks.add(span[1])
    breaks = sorted(breaks)
    width = None
    for start, end in zip(breaks, breaks[1:]):
        middle = (start + end) / 2.0
        widths = [span[2] for span in spans if span[0] <= middle <= span[1]]
        if not widths:
            return None
        if width is None or max(widths) < width:
            width = max(widths)
    return width


def distance(box, x, y):
    """Distance of a point from a box along the farther axis, in units."""
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return max(dx, dy)


def um(value):
    return value / UNITS_PER_UM


def record(worst_by_layer, layer_name, kind, figures):
    """Count a wire segment or a via of the layer and keep the worst."""
    entry = worst_by_layer.setdefault(layer_name, {"kind": kind, "items": 0, "worst": None})
    entry["items"] += 1
    if entry["worst"] is None or figures["share_pct"] > entry["worst"]["share_pct"]:
        entry["worst"] = figures


# Step 1: arguments and the LEF's layers
usage = "usage: supply_em.py [--scale FACTOR] TECH.lef EM.csv GEOMETRY.csv [EM.csv GEOMETRY.csv ...]"
arguments = sys.argv[1:]
scale = 1.0
if arguments and arguments[0] == "--scale":
    if len(arguments) < 2:
        fail(usage)
    try:
        scale = finite(arguments[1])
    except ValueError:
        fail(f"--scale {arguments[1]} is no number")
    if scale <= 0:
        fail(f"--scale {arguments[1]} is not positive")
    arguments = arguments[2:]
if len(arguments) < 3 or len(arguments) % 2 != 1:
    fail(usage)
lef_path = arguments[0]
pairs = list(zip(arguments[1::2], arguments[2::2]))
if scale != 1.0:
    print(f"Currents scaled by {scale:g}")
layers = read_layers(lef_path)
index = {layer["name"]: position for position, layer in enumerate(layers)}

# Step 2: each wire segment against its width, each via segment onto its vias
worst_by_layer = {}
shared_segments = 0
for em_path, geometry_path in pairs:
    shapes, vias = read_geometry(geometry_path, layers, index)
    lines = read_lines(em_path, EM_COLUMNS)
    em_name = os.path.basename(em_path)
    wires = 0
    via_segments = 0
    for number, line in enumerate(lines, start=2):
        where = f"{em_path} line {number}"
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != len(EM_COLUMNS):
            fail(f"{where} does not parse: '{line}'")
        name0, name1 = fields[0], fields[3]
        try:
            x0, y0 = units(fields[1]), units(fields[2])
            x1, y1 = units(fields[4]), units(fields[5])
            current_ma = abs(finite(fields[6])) * 1e3 * scale
        except ValueError:
            fail(f"{where} does not parse: '{line}'")
        if not name0 or not name1:
            fail(f"{where} does not parse: '{line}'")
        span = f"{name0} ({um(x0):.4f}, {um(y0):.4f}) to {name1} ({um(x1):.4f}, {um(y1):.4f})"
        if name0 == name1:
            layer = routing_layer(layers, index, where, name0)
            limit = layer_limit(layer)
            width = wire_width(shapes, name0, x0, y0, x1, y1)
            if width is None or width <= 0:
                fail(f"{where}: no shape of {name0} in {geometry_path} holds the segment {span}")
            limit_ma = limit * um(width)
            figures = {
                "share_pct": 100.0 * current_ma / limit_ma,
                "current_ma": current_ma,
                "limit_ma": limit_ma,
                "size": f"{um(width):.3f} um",
                "where": f"{em_name} line {number}, {span}",
            }
            record(worst_by_layer, name0, "wire", figures)
            wires += 1
            continue
        cut = cut_between(layers, index, where, name0, name1)
        reach0 = node_reach(layers[index[name0]])
        reach1 = node_reach(layers[index[name1]])
        owners = [
            via for via in vias.get((cut["name"], (x0 // BIN, y0 // BIN)), [])
            if distance(via["box"], x0, y0) <= reach0 and distance(via["box"], x1, y1) <= reach1
        ]
        if not owners:
            fail(f"{where}: no {cut['name']} via in {geometry_path} lies within reach of the segment {span}")
        if len(owners) > 1:
            shared_segments += 1
        for via in owners:
            via["current_ma"] += current_ma
            via["segments"] += 1
            if via["first"] is None:
                via["first"] = number
        via_segments += 1
    if wires + via_segments == 0:
        fail(f"{em_path} has no segments")

    # each via with its current, once per via
    judged = {}
    for (cut_name, square), square_vias in vias.items():
        for via in square_vias:
            if via["segments"] > 0:
                judged[id(via)] = (cut_name, via)
    for cut_name, via in judged.values():
        limit_ma = layer_limit(layers[index[cut_name]]) * via["cuts"]
        box = via["box"]
        figures = {
            "share_pct": 100.0 * via["current_ma"] / limit_ma,
            "current_ma": via["current_ma"],
            "limit_ma": limit_ma,
            "size": f"{via['cuts']} cuts",
            "where": (
                f"{em_name} line {via['first']} and {via['segments'] - 1} more,"
                f" via ({um(box[0]):.4f}, {um(box[1]):.4f}) to ({um(box[2]):.4f}, {um(box[3]):.4f})"
            ),
        }
        record(worst_by_layer, cut_name, "via", figures)
    print(f"{em_path}: {wires} wire segments, {via_segments} via segments on {len(judged)} vias")

# Step 3: the table, in the LEF's layer order
print()
print(f"{'Layer':<10} {'Kind':<5} {'Items':>8} {'Size':>11} {'Limit mA':>9} {'Worst mA':>9} {'Worst %':>8}  Where")
overall = None
for layer in layers:
    entry = worst_by_layer.get(layer["name"])
    if entry is None:
        continue
    worst = entry["worst"]
    print(
        f"{layer['name']:<10} {entry['kind']:<5} {entry['items']:>8} {worst['size']:>11}"
        f" {worst['limit_ma']:>9.3f} {worst['current_ma']:>9.4f} {worst['share_pct']:>8.2f}  {worst['where']}"
    )
    if overall is None or worst["share_pct"] > overall[1]["share_pct"]:
        overall = (layer["name"], worst)
print()
print("Items: wire segments, or vias. Limits: a wire at the width of its shape, a via at its cuts.")
if shared_segments:
    print(f"Via segments within reach of several vias, counted on each: {shared_segments}")

# Step 4: the worst wire or via and the verdict
layer_name, worst = overall
print(f"Worst: {layer_name}, {worst['current_ma']:.4f} mA of {worst['limit_ma']:.3f} mA at {worst['where']}")
if worst["share_pct"] > ALLOWED_PCT:
    fail(f"worst {worst['share_pct']:.2f}% of the DC limit exceeds {ALLOWED_PCT:.0f}%")
print(f"SUPPLY_EM PASS: worst {worst['share_pct']:.2f}% of the DC limit, allowed {ALLOWED_PCT:.0f}%")
