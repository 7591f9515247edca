import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_replace import read_liberty_cells

CHAINS = 4
FIRST_STAGE = re.compile(r"_sync\b.*\bmeta\b")

problems = []


def problem(message):
    problems.append(message)
    print(f"SCAN_CHECK problem: {message}")


def one_input_function(cell, output_pin):
    """The input of a buffer or an inverter and whether it inverts, or None for any other cell."""
    inputs = [name for name, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
    function = cell["pins"].get(output_pin, {}).get("function", "").replace(" ", "")
    if len(inputs) != 1:
        return None
    if function == inputs[0]:
        return inputs[0], 0
    if function == f"!{inputs[0]}":
        return inputs[0], 1
    return None


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def clock_group(pin, cells):
    """The clock's root (a pad, a port or a logic cell) and the parity of the inverters before it."""
    parity = 0
    net = pin.getNet()
    for _ in range(1000):
        if net is None:
            return "unconnected", parity
        if net.getBTerms():
            return f"port {net.getBTerms()[0].getName()}", parity
        driver = driver_of(net)
        if driver is None:
            return f"net {net.getName()}", parity
        inst = driver.getInst()
        cell = cells.get(inst.getMaster().getName())
        if cell is None:
            return inst.getName(), parity
        if cell["clock_gate"]:
            net = inst.findITerm("CLK").getNet()
            continue
        passing = one_input_function(cell, driver.getMTerm().getName())
        if passing is None:
            return inst.getName(), parity
        parity ^= passing[1]
        net = inst.findITerm(passing[0]).getNet()
    return "loop", parity


def scan_sinks(net, cells, scan_out_pads):
    """Scan data pins, latch data pins and scan_out pads that a net reaches through buffers and inverters."""
    sinks = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, parity = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            cell = cells.get(inst.getMaster().getName())
            if cell is None:
                if pin == "c2p" and inst.getName() in scan_out_pads:
                    sinks.append((iterm, parity))
                continue
            if cell["ff"] is not None and pin == "SCD":
                sinks.append((iterm, parity))
            elif cell["latch"] is not None and pin == "D":
                sinks.append((iterm, parity))
            elif cell["ff"] is None and cell["latch"] is None and not cell["clock_gate"]:
                for output_pin, attributes in cell["pins"].items():
                    if attributes.get("direction") != "output":
                        continue
                    passing = one_input_function(cell, output_pin)
                    if passing is not None and passing[0] == pin:
                        waiting.append((inst.findITerm(output_pin).getNet(), parity ^ passing[1]))
    return sinks


def reaches(net, target, cells):
    """Whether a net is driven from the target net through buffers only."""
    for _ in range(1000):
        if net is None:
            return False
        if net.getName() == target.getName():
            return True
        driver = driver_of(net)
        if driver is None:
            return False
        cell = cells.get(driver.getInst().getMaster().getName())
        if cell is None:
            return False
        passing = one_input_function(cell, driver.getMTerm().getName())
        if passing is None or passing[1]:
            return False
        net = driver.getInst().findITerm(passing[0]).getNet()
    return False


def pad_pin(block, port, pin_name):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        core_pin = iterm.getInst().findITerm(pin_name)
        if iterm.getMTerm().getName() == "pad" and core_pin is not None:
            return core_pin
    return None


def name_of(inst):
    output = inst.findITerm("Q").getNet()
    name = f"{inst.getName()} ({output.getName() if output is not None else 'open'})"
    return name.replace("\\", "")


def is_first_stage(inst):
    output = inst.findITerm("Q").getNet()
    names = [inst.getName(), output.getName() if output is not None else ""]
    return any(FIRST_STAGE.search(name) for name in names)


def trace_chain(index, block, cells, scan_out_pads):
    """Flops and lockup latches from scan_in[index] to the pad that the chain ends on."""
    start = pad_pin(block, f"scan_in[{index}]", "p2c")
    end = pad_pin(block, f"scan_out[{index}]", "c2p")
    if start is None or end is None:
        problem(f"chain {index}: no pad on scan_in[{index}] or scan_out[{index}]")
        return None
    elements = []
    parity = 0
    net = start.getNet()
    visited = set()
    while True:
        sinks = scan_sinks(net, cells, scan_out_pads)
        after = elements[-1][0].getName() if elements else f"scan_in[{index}]"
        if len(sinks) != 1:
            problem(f"chain {index}: {len(sinks)} scan paths after {after}")
            return None
        sink, hop_parity = sinks[0]
        parity ^= hop_parity
        inst = sink.getInst()
        if sink.getMTerm().getName() == "c2p":
            if sink.getInst().getName() != end.getInst().getName():
                problem(f"chain {index}: ends on pad {inst.getName()}, not on scan_out[{index}]")
            if parity:
                problem(f"chain {index}: inverts its data")
            return elements
        if inst.getName() in visited:
            problem(f"chain {index}: loops back to {inst.getName()}")
            return None
        visited.add(inst.getName())
        kind = "flop" if cells[inst.getMaster().getName()]["ff"] is not None else "latch"
        elements.append((inst, kind))
        net = inst.findITerm("Q").getNet()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit flow/checks/scan_check.py DESIGN.odb")
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl")
    cells = read_liberty_cells(design.evalTclString("lindex $slow_libs 0"))
    design.readDb(sys.argv[1])
    block = design.getBlock()

    # every flop a scan flop on the scan enable
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in cells and cells[inst.getMaster().getName()]["ff"] is not None]
    plain = [inst for inst in flops if "SCE" not in cells[inst.getMaster().getName()]["pins"]]
    if not flops:
        problem("the database holds no flop")
    for inst in plain[:10]:
        problem(f"flop {inst.getName()} is a {inst.getMaster().getName()}, no scan flop")
    if len(plain) > 10:
        problem(f"{len(plain) - 10} more flops are no scan flops")
    plain_names = {inst.getName() for inst in plain}
    scan_flops = [inst for inst in flops if inst.getName() not in plain_names]
    scan_en = pad_pin(block, "scan_en", "p2c")
    if scan_en is None or scan_en.getNet() is None:
        problem("scan_en has no pad or no core-side net")
    else:
        off_enable = [inst for inst in scan_flops if not reaches(inst.findITerm("SCE").getNet(), scan_en.getNet(), cells)]
        for inst in off_enable[:10]:
            problem(f"flop {inst.getName()} has its scan enable off the scan_en net")

    # the chains, pad to pad
    scan_out_pads = set()
    for index in range(CHAINS):
        pin = pad_pin(block, f"scan_out[{index}]", "c2p")
        if pin is not None:
            scan_out_pads.add(pin.getInst().getName())
    chains = [trace_chain(index, block, cells, scan_out_pads) for index in range(CHAINS)]
    lengths = []
    on_chains = set()
    lockups = 0
    for index, elements in enumerate(chains):
        if elements is None:
            continue
        chain_flops = [inst for inst, kind in elements if kind == "flop"]
        lengths.append(len(chain_flops))
        for inst in chain_flops:
            if inst.getName() in on_chains:
                problem(f"flop {inst.getName()} is on two chains")
            on_chains.add(inst.getName())
        if chain_flops and is_first_stage(chain_flops[-1]):
            problem(f"chain {index} ends on a synchronizer's first stage {name_of(chain_flops[-1])}")

        # a lockup latch wherever the chain leaves a clock group, clocked as the group it leaves
        previous = None
        between = []
        for inst, kind in elements:
            if kind == "latch":
                # the latch's D is a data pin: a first stage ahead of it feeds two cells
                if previous is not None and not between and is_first_stage(previous):
                    problem(f"chain {index}: a segment ends on a synchronizer's first stage "
                            f"{name_of(previous)} ahead of lockup {inst.getName()}")
                between.append(inst)
                lockups += 1
                reset = inst.findITerm("RESET_B").getNet()
                driver = driver_of(reset) if reset is not None else None
                if driver is None or cells.get(driver.getInst().getMaster().getName(), {}).get("pins", {}) \
                        .get(driver.getMTerm().getName(), {}).get("function") != "1":
                    problem(f"chain {index}: lockup {inst.getName()} has RESET_B not tied high")
                continue
            group = clock_group(inst.findITerm("CLK"), cells)
            if previous is not None:
                left = clock_group(previous.findITerm("CLK"), cells)
                latch_groups = [clock_group(latch.findITerm("GATE_N"), cells) for latch in between]
                if group != left and left not in latch_groups:
                    problem(f"chain {index}: no lockup where it leaves the clock of {left[0]} "
                            f"after {name_of(previous)}")
            previous = inst
            between = []
        print(f"SCAN_CHECK chain {index}: {len(chain_flops)} flops, "
              f"{sum(1 for _, kind in elements if kind == 'latch')} lockups, "
              f"from {name_of(chain_flops[0]) if chain_flops else '-'} to {name_of(chain_flops[-1]) if chain_flops else '-'}")

    # balance and coverage
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
        problem(f"chain lengths {lengths} differ by more than one flop")
    missing = [inst for inst in scan_flops if inst.getName() not in on_chains]
    if all(chain is not None for chain in chains):
        for inst in missing[:10]:
            problem(f"scan flop {name_of(inst)} is on no chain")
        if len(missing) > 10:
            problem(f"{len(missing) - 10} more scan flops are on no chain")
    first_stages = sum(1 for inst in flops if is_first_stage(inst))

    print(f"SCAN_CHECK flops {len(flops)}, scan flops {len(scan_flops)}, chains {len(lengths)} "
          f"of {lengths}, lockups {lockups}, synchronizer first stages {first_stages}")
    if first_stages == 0:
        problem("no synchronizer first stage found by name, so the chain-end rule tests nothing")
    if problems:
        print(f"SCAN_CHECK FAIL: {len(problems)} problems")
        sys.exit(1)
    print("SCAN_CHECK PASS")


if __name__ == "__main__":
    main()
