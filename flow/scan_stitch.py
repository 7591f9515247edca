import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_replace import ScanError, connect, disconnect, fail, pad_of_port, read_liberty_cells, \
    remove_unloaded_ties

CHAINS = 4
LOCKUP_MASTER = "sg13g2_dllrq_1"
LOCKUP_PREFIX = "scan_lockup"


def clock_source(pin, cells):
    """Root of the clock at a pin and its inversions, through buffers, inverters and clock gates."""
    inversions = 0
    net = pin.getNet()
    while net is not None:
        if net.getBTerms():
            return f"port {net.getBTerms()[0].getName()}", inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"net {net.getName()}", inversions
        inst = drivers[0].getInst()
        cell = cells.get(inst.getMaster().getName())
        if cell is None:
            return inst.getName(), inversions
        through = None
        if cell["clock_gate"]:
            through = "CLK"
        else:
            inputs = [name for name, pin_attributes in cell["pins"].items()
                      if pin_attributes.get("direction") == "input"]
            function = cell["pins"][drivers[0].getMTerm().getName()].get("function", "").replace(" ", "")
            if len(inputs) == 1 and function == inputs[0]:
                through = inputs[0]
            elif len(inputs) == 1 and function == f"!{inputs[0]}":
                through = inputs[0]
                inversions += 1
        if through is None:
            return inst.getName(), inversions
        net = inst.findITerm(through).getNet()
    return "unconnected", inversions


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_synchronizer(inst):
    output = inst.findITerm("Q").getNet()
    names = [inst.getName(), output.getName() if output is not None else ""]
    return any("_sync" in name for name in names)


def end_off_synchronizer(order):
    """The order with its last non-synchronizer flop moved to the end."""
    if not is_synchronizer(order[-1]):
        return order
    candidates = [index for index, inst in enumerate(order) if not is_synchronizer(inst)]
    if not candidates:
        fail(f"a scan piece of {len(order)} flops holds only synchronizers, so it must end on one")
    order = list(order)
    order.append(order.pop(candidates[-1]))
    return order


def serpentine(flops, start, row_height):
    """Order flops in bands from north to south, each band run against the one before."""
    if not flops:
        return []
    points = [(centre(inst), inst) for inst in flops]
    xs = [point[0][0] for point in points]
    ys = [point[0][1] for point in points]
    width = max(max(xs) - min(xs), row_height)
    height = max(max(ys) - min(ys), row_height)

    # band height that balances runs along the bands against the turns between them
    band = max(math.sqrt(3.0 * width * height / len(points)), row_height)
    top = max(ys)
    bands = {}
    for (x, y), inst in points:
        bands.setdefault(int((top - y) // band), []).append((x, inst))

    eastward = abs(start[0] - min(xs)) <= abs(start[0] - max(xs))
    order = []
    for index in sorted(bands):
        row = sorted(bands[index], key=lambda entry: entry[0], reverse=not eastward)
        order.extend(inst for _, inst in row)
        eastward = not eastward
    return order


def untangle(order, start, end, window=120):
    """Segment reversals (windowed 2-opt) that shorten the path from start through order to end."""
    points = [start] + [centre(inst) for inst in order] + ([end] if end is not None else [])
    items = [None] + list(order) + ([None] if end is not None else [])
    last = len(points) - 1 if end is not None else len(points)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    improved = True
    while improved:
        improved = False
        for i in range(0, len(order)):
            for j in range(i + 2, min(i + window, last)):
                before = distance(points[i], points[i + 1])
                after = distance(points[i], points[j])
                if j + 1 < len(points):
                    before += distance(points[j], points[j + 1])
                    after += distance(points[i + 1], points[j + 1])
                if after < before:
                    points[i + 1:j + 1] = points[i + 1:j + 1][::-1]
                    items[i + 1:j + 1] = items[i + 1:j + 1][::-1]
                    improved = True
    return [item for item in items if item is not None]


def wire_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def remove_old_lockups(block):
    """A database that was stitched before loses its lockup latches, their ties and nets."""
    removed = 0
    nets = set()
    for inst in list(block.getInsts()):
        if not inst.getName().startswith(LOCKUP_PREFIX):
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName().startswith(LOCKUP_PREFIX):
                nets.add(iterm.getNet().getName())
        odb.dbInst_destroy(inst)
        removed += 1
    for name in nets:
        odb.dbNet_destroy(block.findNet(name))
    return removed


def add_lockup(block, db, tie_high, name, data_net, clock_net, reference):
    """A latch that is open while the clock it follows is low, so the next flop sees the old bit."""
    latch = odb.dbInst_create(block, db.findMaster(LOCKUP_MASTER), name)
    tie = odb.dbInst_create(block, db.findMaster(tie_high), f"{name}_tie")
    x, y = reference.getLocation()
    for inst in (latch, tie):
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        for iterm in reference.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() in ("POWER", "GROUND"):
                supply = inst.findITerm(iterm.getMTerm().getName())
                if supply is not None:
                    supply.connect(iterm.getNet())
    tie_net = odb.dbNet_create(block, f"{name}_high")
    output_net = odb.dbNet_create(block, f"{name}_q")
    tie.findITerm("L_HI").connect(tie_net)
    latch.findITerm("RESET_B").connect(tie_net)
    connect(latch.findITerm("D"), data_net)
    connect(latch.findITerm("GATE_N"), clock_net)
    latch.findITerm("Q").connect(output_net)
    return latch, output_net


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb CHAINS.rpt")
    input_odb, output_odb, report_path = sys.argv[1:4]

    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    liberty = design.evalTclString("lindex $slow_libs 0")
    tie_high = design.evalTclString("lindex $tie_high 0")
    tie_low = design.evalTclString("lindex $tie_low 0")
    if not liberty.endswith(".lib"):
        fail(f"no Liberty from flow/settings.tcl: {liberty}")
    cells = read_liberty_cells(liberty)
    design.readDb(input_odb)
    block = design.getBlock()
    db = tech.getDB()
    row_height = block.getRows()[0].getSite().getHeight()

    # scan ports, ordered west to east by their pads
    chains = []
    for index in range(CHAINS):
        in_pad, in_pin = pad_of_port(block, f"scan_in[{index}]", "p2c")
        out_pad, out_pin = pad_of_port(block, f"scan_out[{index}]", "c2p")
        if in_pin.getNet() is None:
            in_pin.connect(odb.dbNet_create(block, f"scan_in_core[{index}]"))
        chains.append({"index": index, "in_pad": in_pad, "in_pin": in_pin, "out_pad": out_pad,
                       "out_pin": out_pin, "segments": [], "flops": [], "lockups": []})
    chains.sort(key=lambda chain: centre(chain["in_pad"])[0] + centre(chain["out_pad"])[0])

    # scan flops by the clock that reaches them
    groups = {}
    for inst in block.getInsts():
        cell = cells.get(inst.getMaster().getName())
        if cell is None or cell["ff"] is None:
            continue
        if "SCE" not in cell["pins"]:
            fail(f"flop {inst.getName()} ({inst.getMaster().getName()}) is no scan flop: run scan_replace first")
        groups.setdefault(clock_source(inst.findITerm("CLK"), cells), []).append(inst)
    main_group = max(groups, key=lambda key: len(groups[key]))
    for key, flops in sorted(groups.items()):
        print(f"SCAN_STITCH clock {key[0]}, inversions {key[1]}: {len(flops)} flops")
        if key[1] % 2:
            fail(f"{len(flops)} flops clocked through an odd number of inversions from {key[0]}: "
                 "a falling-edge group needs its own place in the chains")

    # balanced lengths; chain strips split the main group by x
    total = sum(len(flops) for flops in groups.values())
    for position, chain in enumerate(chains):
        chain["size"] = total // CHAINS + (1 if position < total % CHAINS else 0)
    main_flops = sorted(groups[main_group], key=lambda inst: centre(inst)[0])
    bounds = []
    start = 0
    for chain in chains[:-1]:
        start += chain["size"]
        bounds.append(centre(main_flops[min(start, len(main_flops) - 1)])[0])

    # every other clock group is a segment at the head of the chain whose strip holds it
    for key, flops in sorted(groups.items()):
        if key == main_group:
            continue
        centroid = sum(centre(inst)[0] for inst in flops) / len(flops)
        position = sum(1 for bound in bounds if centroid > bound)
        chains[position]["segments"].append((key, flops))
    start = 0
    for chain in chains:
        count = chain["size"] - sum(len(flops) for _, flops in chain["segments"])
        if count < 1:
            fail(f"chain {chain['index']} holds more segment flops than its length {chain['size']}")
        chain["flops"] = main_flops[start:start + count]
        start += count

    # order by placement; no piece ends on a synchronizer, since a piece's last
    # flop drives a lockup latch's D or the scan_out pad, and a first stage
    # must feed its second stage alone
    for chain in chains:
        point = centre(chain["in_pad"])
        pieces = []
        for key, flops in chain["segments"]:
            piece = untangle(serpentine(flops, point, row_height), point, None)
            pieces.append((key, end_off_synchronizer(piece)))
            point = centre(piece[-1])
        order = serpentine(chain["flops"], point, row_height)
        order = untangle(order, point, centre(chain["out_pad"]))
        pieces.append((main_group, end_off_synchronizer(order)))
        chain["pieces"] = pieces

    # stitch: scan_in pad, segments each closed by a lockup latch, main flops, scan_out pad
    removed_lockups = remove_old_lockups(block)
    old_nets = []
    for chain in chains:
        net = chain["in_pin"].getNet()
        points = [centre(chain["in_pad"])]
        for key, piece in chain["pieces"]:
            for inst in piece:
                old_nets.append(disconnect(inst.findITerm("SCD")))
                connect(inst.findITerm("SCD"), net)
                net = inst.findITerm("Q").getNet()
                if net is None:
                    net = odb.dbNet_create(block, f"{inst.getName()}_q")
                    inst.findITerm("Q").connect(net)
                points.append(centre(inst))
            if key != main_group:
                name = f"{LOCKUP_PREFIX}_{chain['index']}_{len(chain['lockups'])}"
                latch, net = add_lockup(block, db, tie_high, name, net,
                                        piece[-1].findITerm("CLK").getNet(), piece[-1])
                chain["lockups"].append((latch, key, piece[-1]))
        old_nets.append(disconnect(chain["out_pin"]))
        connect(chain["out_pin"], net)
        points.append(centre(chain["out_pad"]))
        chain["wire_um"] = wire_length(points) / block.getDbUnitsPerMicron()
    removed_ties = remove_unloaded_ties(block, old_nets, {tie_high, tie_low})

    # chain report
    def flop_name(inst):
        output = inst.findITerm("Q").getNet()
        return f"{inst.getName()} ({output.getName()})".replace("\\", "")

    lines = [f"{'chain':<6} {'scan_in':<12} {'scan_out':<12} {'flops':>6} {'lockups':>8} {'wire_um':>10}"]
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        flops = sum(len(piece) for _, piece in chain["pieces"])
        lines.append(f"{index:<6} {f'scan_in[{index}]':<12} {f'scan_out[{index}]':<12} {flops:>6} "
                     f"{len(chain['lockups']):>8} {chain['wire_um']:>10.0f}")
    lines.append("")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        first = chain["pieces"][0][1][0]
        last = chain["pieces"][-1][1][-1]
        lines.append(f"chain {chain['index']} first flop {flop_name(first)}")
        lines.append(f"chain {chain['index']} last flop {flop_name(last)}")
        for latch, key, after in chain["lockups"]:
            lines.append(f"chain {chain['index']} lockup {latch.getName()} after {flop_name(after)}, "
                         f"leaving the clock from {key[0]}")
    lines.append("")
    lines.append(f"scan flops {total}, chains {CHAINS}, lengths "
                 f"{min(chain['size'] for chain in chains)} to {max(chain['size'] for chain in chains)}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"SCAN_STITCH {line}")
    print(f"SCAN_STITCH lockup cells removed from an earlier stitch {removed_lockups}, tie cells removed {removed_ties}")

    design.writeDb(output_odb)
    print(f"SCAN_STITCH wrote {output_odb} and {report_path}")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        sys.exit(f"SCAN_STITCH error: {error}")
