import re
import sys

import odb
from openroad import Design, Tech

SCAN_NEXT_STATE = "(SCE*SCD)+(!SCE*D)"


class ScanError(Exception):
    pass


def fail(message):
    raise ScanError(message)


def read_liberty_cells(path):
    """Pins, function and flop group of every cell in a Liberty file."""
    cells = {}
    groups = []
    cell = None
    group_pattern = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as liberty:
        for line in liberty:
            opened = group_pattern.match(line)
            if "{" in line and not opened:
                groups.append("other")
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                groups.append(kind)
                if kind == "cell" and len(groups) == 2:
                    cell = {"pins": {}, "ff": None, "latch": None, "test_cell": False,
                            "clock_gate": False}
                    cells[name] = cell
                elif cell is not None and len(groups) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                        cell["current_pin"] = name
                    elif kind in ("ff", "latch"):
                        cell[kind] = {}
                    elif kind == "test_cell":
                        cell["test_cell"] = True
            else:
                attribute = attribute_pattern.match(line)
                if attribute and cell is not None and len(groups) == 3:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if groups[2] == "pin":
                        cell["pins"][cell["current_pin"]][key] = value
                    elif groups[2] in ("ff", "latch"):
                        cell[groups[2]][key] = value
                elif attribute and cell is not None and len(groups) == 2:
                    if attribute.group(1) == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
            for _ in range(line.count("}")):
                kind = groups.pop()
                if kind == "cell" and len(groups) == 1:
                    cell.pop("current_pin", None)
                    cell = None
    return cells


def is_plain_flop(cell):
    return cell["ff"] is not None and "SCE" not in cell["pins"]


def is_scan_flop(cell):
    return cell["ff"] is not None and "SCE" in cell["pins"] and "SCD" in cell["pins"]


def scan_twin(name, cells):
    """The kit's mux-D twin of a plain flop, held to the same pins and flop group."""
    twin_name = re.sub(r"^sg13g2_d", "sg13g2_sd", name)
    plain = cells[name]
    twin = cells.get(twin_name)
    if twin is None:
        fail(f"{name} has no scan twin {twin_name} in the Liberty")
    if set(twin["pins"]) != set(plain["pins"]) | {"SCD", "SCE"}:
        fail(f"{twin_name} pins {sorted(twin['pins'])} are not those of {name} with SCD and SCE")
    if not twin["test_cell"] or twin["ff"] is None:
        fail(f"{twin_name} is no scan flop in the Liberty")
    if twin["ff"].get("next_state", "").replace(" ", "") != SCAN_NEXT_STATE:
        fail(f"{twin_name} next state {twin['ff'].get('next_state')} is not a mux-D scan flop")
    for key in ("clocked_on", "clear", "preset"):
        if twin["ff"].get(key) != plain["ff"].get(key):
            fail(f"{twin_name} {key} differs from {name}")
    return twin_name


def pad_of_port(block, port, pad_pin):
    """The pad instance whose pad pin carries a chip port, and its core-side pin."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {port}")
    # the bond pad on the same net has no core side
    for iterm in bterm.getNet().getITerms():
        core_pin = iterm.getInst().findITerm(pad_pin)
        if iterm.getMTerm().getName() == "pad" and core_pin is not None:
            return iterm.getInst(), core_pin
    fail(f"no pad with a pin {pad_pin} on port {port}")


def remove_unloaded_ties(block, nets, tie_masters):
    """Tie cells left driving nothing, and their nets, go."""
    removed = 0
    for net in nets:
        if net is None or net.getBTerms():
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1 or iterms[0].getInst().getMaster().getName() not in tie_masters:
            continue
        odb.dbInst_destroy(iterms[0].getInst())
        odb.dbNet_destroy(net)
        removed += 1
    return removed


def connect(pin, net):
    """Connect a pin, also to a dont_touch net, which keeps its mark."""
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    pin.connect(net)
    net.setDoNotTouch(held)


def disconnect(pin):
    net = pin.getNet()
    if net is None:
        return None
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    pin.disconnect()
    net.setDoNotTouch(held)
    return net


def replace_flop(block, inst, master):
    """A new instance of the scan master in the flop's place, with its name and nets."""
    name = inst.getName()
    location = inst.getLocation()
    orientation = inst.getOrient()
    status = inst.getPlacementStatus()
    group = inst.getGroup()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}

    # a dont_touch net refuses the disconnect, so it is lifted for the swap
    held = [net for net in connections.values() if net is not None and net.isDoNotTouch()]
    for net in held:
        net.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master, name)
    scan.setOrient(orientation)
    scan.setLocation(location[0], location[1])
    scan.setPlacementStatus(status)
    if group is not None:
        group.addInst(scan)
    for pin, net in connections.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    for net in held:
        net.setDoNotTouch(True)
    return scan


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit flow/scan_replace.py IN.odb OUT.odb")
    input_odb, output_odb = sys.argv[1], sys.argv[2]

    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    liberty = design.evalTclString("lindex $slow_libs 0")
    tie_masters = {design.evalTclString("lindex $tie_high 0"), design.evalTclString("lindex $tie_low 0")}
    if not liberty.endswith(".lib"):
        fail(f"no Liberty from flow/settings.tcl: {liberty}")
    cells = read_liberty_cells(liberty)
    design.readDb(input_odb)
    block = design.getBlock()
    db = tech.getDB()

    # scan enable from the core side of its input pad
    scan_en_pad, scan_en_pin = pad_of_port(block, "scan_en", "p2c")
    scan_en_net = scan_en_pin.getNet()
    if scan_en_net is None:
        scan_en_net = odb.dbNet_create(block, "scan_en_core")
        scan_en_pin.connect(scan_en_net)
    print(f"SCAN_REPLACE scan enable net {scan_en_net.getName()} from {scan_en_pad.getName()}/p2c")

    # every flop onto its scan twin
    swapped = {}
    scan_flops = 0
    tie_nets = []
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        cell = cells.get(name)
        if cell is None or cell["ff"] is None:
            continue
        if is_plain_flop(cell):
            twin_name = scan_twin(name, cells)
            inst = replace_flop(block, inst, db.findMaster(twin_name))
            swapped[name] = swapped.get(name, 0) + 1
        elif not is_scan_flop(cell):
            fail(f"flop {inst.getName()} ({name}) has a scan enable but no scan data pin")
        scan_flops += 1

        # shift enable, and scan data held on the flop's own output until stitching
        enable = inst.findITerm("SCE")
        scan_data = inst.findITerm("SCD")
        output = inst.findITerm("Q")
        for pin in (enable, scan_data):
            tie_nets.append(disconnect(pin))
        connect(enable, scan_en_net)
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"{inst.getName()}_q"))
        connect(scan_data, output.getNet())

    # the scan outputs' tie-offs from the rtl
    for index in range(4):
        pad, pin = pad_of_port(block, f"scan_out[{index}]", "c2p")
        tie_nets.append(disconnect(pin))
    removed = remove_unloaded_ties(block, tie_nets, tie_masters)

    flops = sum(swapped.values())
    for name, count in sorted(swapped.items()):
        print(f"SCAN_REPLACE {count} {name} -> {scan_twin(name, cells)}")
    print(f"SCAN_REPLACE flops replaced {flops}, scan enable loads {scan_flops}, tie cells removed {removed}")
    if scan_flops == 0:
        fail("the database holds no flop")

    design.writeDb(output_odb)
    print(f"SCAN_REPLACE wrote {output_odb}")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        sys.exit(f"SCAN_REPLACE error: {error}")
