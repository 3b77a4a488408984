import math
import os
import sys

import odb

from flowdb import open_design, setting, setting_list

step = sys.argv[1]
stages = {"swap": ("4_pdn.odb", "5_scan_swap.odb"), "stitch": ("6_gplace.odb", "7_scan_stitch.odb")}
design = open_design(stages[step][0])
block = design.getBlock()
db = design.getDb()

twins = setting_list(design, "scan_twins")
twin_of = dict(zip(twins[0::2], twins[1::2]))
scan_cells = set(twins[1::2])
exclude = [pattern for pattern in setting_list(design, "scan_exclude") if pattern]
chains = int(setting(design, "scan_chains"))


def stem_and_vt(master):
    stem, _, vt = master.getName().partition("_ASAP7_75t_")
    return stem, vt


def excluded(inst):
    return any(pattern in inst.getName() for pattern in exclude)


def is_clock_gate(master):
    return master.findMTerm("GCLK") is not None


def synchronizer_flops():
    """The excluded flops and the later stages that they feed.

    Synthesis names a flop after one of the nets that it drives, so the
    last stage of the reset synchronizer can carry a name from elsewhere.
    Stages are followed through inverters and buffers.
    """
    held = {i for i in block.getInsts() if i.getMaster().isSequential() and excluded(i)}
    while True:
        later = set()
        nets = [it.getNet() for flop in held for it in flop.getITerms() if it.isOutputSignal() and it.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                inst = load.getInst()
                master = inst.getMaster()
                if master.isSequential():
                    scan = stem_and_vt(master)[0] in scan_cells
                    if load.getMTerm().getName() == "D" and not scan and inst not in held:
                        later.add(inst)
                elif len([it for it in inst.getITerms() if it.isInputSignal()]) == 1:
                    nets.extend(it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet())
        if not later:
            return held
        held |= later


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def swap_flops():
    scan_enable = port_net("scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        stem, vt = stem_and_vt(inst.getMaster())
        if stem not in twin_of or excluded(inst):
            continue
        twin = db.findMaster(f"{twin_of[stem]}_ASAP7_75t_{vt}")
        pins = {name: inst.findITerm(name).getNet() for name in ("CLK", "D", "QN")}
        name = inst.getName()
        location = inst.getLocation()
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, twin, name)
        flop.setLocation(*location)
        if group is not None:
            group.addInst(flop)
        for pin, net in pins.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    held = synchronizer_flops()
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().isSequential() and not i.getMaster().isBlock() and not is_clock_gate(i.getMaster())
             and stem_and_vt(i.getMaster())[0] not in scan_cells and i not in held]
    print(f"scan: {swapped} flops swapped, {len(plain)} left without scan")
    if plain:
        raise SystemExit("flops without a scan twin: " + " ".join(plain[:20]))


def drop_unloaded(net):
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if loads or net.getBTerms():
        return
    for driver in list(net.getITerms()):
        inst = driver.getInst()
        driver.disconnect()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def distance(a, b):
    ax, ay = a.getLocation()
    bx, by = b.getLocation()
    return abs(ax - bx) + abs(ay - by)


def port_ends(flops):
    """Chain ends taken from the core clock's port registers.

    A chain's first flop is on the path from its scan input and its last on
    the path to its scan output, so sign-off counts both among the port
    registers whose clocks must arrive together. Stitched by location alone,
    r32's top began one chain at a distributor send register on the hash
    branch (86.7 ps after the port registers' mean at SS) and another at an
    AXI4-Lite register (scan_in[3], 58.1 ps short of hold at FF). So each
    chain starts at a register that an input port feeds directly and ends at
    one that reaches an output port through logic, both of the core clock's
    ports; those are port registers already. The candidates nearest the scan
    pins are taken, one pair a chain, and an end is a register with a single
    load where there are enough of them.
    """
    control = setting_list(design, "control_pin_prefixes")
    names = {i.getName() for i in flops}

    def functional(bterm):
        return not any(bterm.getName().startswith(prefix) for prefix in control)

    heads = []
    for inst in flops:
        net = inst.findITerm("D").getNet()
        if net is not None and any(b.getIoType() == "INPUT" and functional(b) for b in net.getBTerms()):
            heads.append(inst)
    tails = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or not functional(bterm) or bterm.getNet() is None:
            continue
        frontier = [bterm.getNet()]
        seen = set()
        for _ in range(6):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    if not iterm.isOutputSignal():
                        continue
                    inst = iterm.getInst()
                    if inst.getName() in seen:
                        continue
                    seen.add(inst.getName())
                    if inst.getName() in names:
                        tails[inst.getName()] = inst
                    elif not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                        following += [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
            frontier = following
    # data registers first: a handshake register's wide output net would
    # carry the chain's wire too
    tails = [i for name, i in sorted(tails.items()) if i not in heads]
    light = [i for i in tails if len([it for it in i.findITerm("QN").getNet().getITerms() if it.isInputSignal()]) <= 1]
    if len(light) >= chains:
        tails = light
    corner = block.findBTerm("scan_in[0]")
    _, cx, cy = corner.getFirstPinLocation()

    def from_pins(inst):
        x, y = inst.getLocation()
        return (abs(x - cx) + abs(y - cy), inst.getName())

    if len(heads) < chains or len(tails) < chains:
        raise SystemExit(f"scan: {len(heads)} input and {len(tails)} output port registers for {chains} chains")
    heads = sorted(heads, key=from_pins)[:chains]
    tails = sorted(tails, key=from_pins)[:chains]
    print(f"scan: chain ends from the port registers, heads {len(heads)}, tails {len(tails)}")
    return heads, tails


def stitch_chains():
    # chains fan out from the pin corner: flops are cut into equal wedges by
    # angle around the corner, and each chain runs out along one half of its
    # wedge and back along the other, so both ends sit near the scan pins
    corner_pin = block.findBTerm("scan_in[0]")
    _, cx, cy = corner_pin.getFirstPinLocation()
    flops = [i for i in block.getInsts()
             if stem_and_vt(i.getMaster())[0] in scan_cells and not excluded(i)]

    def polar(inst):
        box = inst.getBBox()
        dx = (box.xMin() + box.xMax()) / 2 - cx
        dy = (box.yMin() + box.yMax()) / 2 - cy
        return math.atan2(dy, dx), math.hypot(dx, dy)

    heads, tails = port_ends(flops) if int(design.evalTclString("expr {[info exists scan_port_ends] ? $scan_port_ends : 0}")) else ([], [])
    chosen = {i.getName() for i in heads + tails}
    flops = [i for i in flops if i.getName() not in chosen]
    flops.sort(key=lambda i: (polar(i)[0], i.getName()))
    lengths = [len(flops) // chains + (1 if k < len(flops) % chains else 0) for k in range(chains)]
    start = 0
    for chain, length in enumerate(lengths):
        wedge = flops[start:start + length]
        start += length
        half = len(wedge) // 2
        outward = sorted(wedge[:half], key=lambda i: polar(i)[1])
        inward = sorted(wedge[half:], key=lambda i: -polar(i)[1])
        if heads:
            head = min(heads, key=lambda i: distance(i, outward[0]))
            heads.remove(head)
            tail = min(tails, key=lambda i: distance(i, inward[-1]))
            tails.remove(tail)
            outward = [head] + outward
            inward = inward + [tail]
            print(f"scan: chain {chain} from {head.getName()} to {tail.getName()}")
        previous = port_net(f"scan_in[{chain}]")
        for flop in outward + inward:
            flop.findITerm("SI").connect(previous)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_chain{chain}_{flop.getName()}")
                output.connect(net)
            previous = output.getNet()
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        tied = scan_out.getNet()
        scan_out.disconnect()
        if tied is not None:
            drop_unloaded(tied)
        scan_out.connect(previous)
    print(f"scan: {len(flops)} flops in {chains} chains of {min(lengths)} to {max(lengths)}")
    if int(design.evalTclString("expr {[info exists scan_out_gate] ? 1 : 0}")):
        gate_scan_outputs(setting(design, "scan_out_gate"))


def gate_scan_outputs(cell):
    # An AND with test_mode at each scan output holds the port still outside
    # scan test, so the chain ends carry no functional path to the port.
    master = db.findMaster(cell)
    if master is None:
        raise SystemExit(f"no cell {cell}")
    test_mode = port_net("test_mode")
    gated = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out["):
            continue
        chain_end = bterm.getNet()
        if chain_end is None:
            raise SystemExit(f"{bterm.getName()} is not connected")
        gate = odb.dbInst_create(block, master, f"scan_out_gate_{gated}")
        _, x, y = bterm.getFirstPinLocation()
        core = block.getCoreArea()
        x = min(max(x, core.xMin()), core.xMax() - master.getWidth())
        y = min(max(y, core.yMin()), core.yMax() - master.getHeight())
        gate.setLocation(x, y)
        gate.setPlacementStatus("PLACED")
        # The gated net takes the port's name. A slice's chain end that kept
        # it would share the port's name in a written netlist, where the two
        # nets merge into a loop through the gate.
        bterm.disconnect()
        if chain_end.getName() == bterm.getName():
            chain_end.rename(f"scan_out_chain_{gated}")
        output = odb.dbNet_create(block, bterm.getName())
        gate.findITerm("A").connect(chain_end)
        gate.findITerm("B").connect(test_mode)
        gate.findITerm("Y").connect(output)
        bterm.connect(output)
        gated += 1
    design.evalTclString("global_connect")
    print(f"scan: {gated} scan outputs gated by test_mode")


if step == "swap":
    swap_flops()
else:
    stitch_chains()
design.writeDb(os.path.join(os.environ["OUT_DIR"], stages[step][1]))
