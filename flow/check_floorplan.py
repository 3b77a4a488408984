import math
import sys
import tomllib

import odb

from flowdb import open_design, setting, setting_float, setting_list

design = open_design()
layout = sys.argv[1]
if layout.endswith(".def"):
    db = design.getDb()
    odb.read_lef(db, setting(design, "tech_lef"))
    for lef in setting_list(design, "cell_lefs") + setting_list(design, "macro_lefs") + setting_list(design, "block_lefs"):
        if lef:
            odb.read_lef(db, lef)
    odb.read_def(db.getTech(), layout)
else:
    design.readDb(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = setting(design, "level")
with open(f"signoff/{level}.limits.toml", "rb") as stream:
    limits = tomllib.load(stream)

failures = []


def check(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


# outline and utilization
die = block.getDieArea()
core = block.getCoreArea()
aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
check("outline", aspect <= 1.10, f"{um(die.dx()):.1f} x {um(die.dy()):.1f} um, aspect {aspect:.3f} (at most 1.10)")

macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
utilization = used / (core.dx() * core.dy())
start = setting_float(design, "utilization")
check("utilization", start == 0.52 and 0.40 <= utilization <= 0.62,
      f"start {start:.2f} (0.52), now {100 * utilization:.1f} % with taps and macros (40 to 62 %)")

# macros: legal orientation, inside the core, apart, and cells outside their halos
halo = int(round(setting_float(design, "macro_halo") * dbu))
orientations = {m.getName(): m.getOrient() for m in macros}
bad_orient = [name for name, orient in orientations.items() if orient not in ("R0", "MY", "MX", "R180")]
check("macro orientation", not bad_orient, f"{len(macros)} macros, R0/MY/MX/R180 only" +
      (f", turned: {' '.join(bad_orient)}" if bad_orient else ""))

boxes = [(m.getName(), m.getBBox()) for m in macros]
outside = [n for n, b in boxes if b.xMin() < core.xMin() or b.yMin() < core.yMin() or b.xMax() > core.xMax() or b.yMax() > core.yMax()]
overlaps = [(a, b) for k, (a, box_a) in enumerate(boxes) for b, box_b in boxes[k + 1:]
            if box_a.xMin() < box_b.xMax() and box_b.xMin() < box_a.xMax() and box_a.yMin() < box_b.yMax() and box_b.yMin() < box_a.yMax()]
check("macro placement", not outside and not overlaps and all(m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for m in macros),
      f"{len(outside)} outside the core, {len(overlaps)} overlapping pairs, all fixed")

intruders = []
for cell in cells:
    box = cell.getBBox()
    for name, macro in boxes:
        if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
            intruders.append(cell.getName())
            break
check("keep-out", not intruders, f"{len(intruders)} cells inside a {um(halo)} um macro halo" +
      (f" ({' '.join(intruders[:5])})" if intruders else ""))

# bank pairs face a shared channel: an MY bank with an R0 bank one channel to its right
if level == "hme_slice":
    channel = int(round(setting_float(design, "pair_channel") * dbu))
    banks = [m for m in macros if m.getMaster().getName() == setting(design, "bank_master")]
    left = [m for m in banks if m.getOrient() == "MY"]
    right = {(m.getBBox().xMin(), m.getBBox().yMin()) for m in banks if m.getOrient() == "R0"}
    paired = [m for m in left if (m.getBBox().xMax() + channel, m.getBBox().yMin()) in right]
    check("bank pairs", len(paired) * 2 == len(banks) == 8,
          f"{len(paired)} of 4 pairs with pins facing across a {um(channel)} um channel")

# pins: side by port prefix, near the inner corner, on the edge's layer
edges = {}
for prefix in setting_list(design, "data_pin_prefixes"):
    edges[prefix] = setting(design, "data_pin_edge")
for prefix in setting_list(design, "control_pin_prefixes"):
    edges[prefix] = setting(design, "control_pin_edge")
layers = {"south": setting(design, "pin_layer_horizontal_edge"), "north": setting(design, "pin_layer_horizontal_edge"),
          "east": setting(design, "pin_layer_vertical_edge"), "west": setting(design, "pin_layer_vertical_edge")}
misplaced = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    edge = next((edges[p] for p in sorted(edges, key=len, reverse=True) if bterm.getName().startswith(p)), None)
    pins = bterm.getBPins()
    if edge is None or not pins:
        misplaced.append(bterm.getName())
        continue
    box = pins[0].getBoxes()[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    on_edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
               "east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin()}[edge]
    # the inner corner is the south-east one for the north-west copy
    near_corner = {"south": x > die.xMax() / 2, "east": y < die.yMax() / 2,
                   "north": True, "west": True}[edge]
    if not on_edge or not near_corner or box.getTechLayer().getName() != layers[edge]:
        misplaced.append(bterm.getName())
check("pin sides", not misplaced, f"{signal_pins - len(misplaced)} of {signal_pins} pins on their edge near the inner corner" +
      (f", misplaced: {' '.join(misplaced[:8])}" if misplaced else ""))

# routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
tech = block.getTech()
top_level = tech.findLayer(top_layer).getRoutingLevel()
flow_top = tech.findLayer(setting(design, "max_routing_layer")).getRoutingLevel()
high_pins = [b.getName() for b in block.getBTerms() for p in b.getBPins() for box in p.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top_level]
supply_pins = [box.getTechLayer().getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
               for p in b.getBPins() for box in p.getBoxes()]
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > top_level:
                high_wires += 1
check("routing layers", flow_top <= top_level and not high_pins and high_wires == 0
      and supply_pins and set(supply_pins) == {supply_layer},
      f"flow routes to {setting(design, 'max_routing_layer')} (limit {top_layer}), {len(high_pins)} pins and {high_wires} wires above it, "
      f"supply pins on {' '.join(sorted(set(supply_pins))) or 'nothing'} ({supply_layer})")

# scan chains, traced from each scan_in through buffers to scan_out
scan_cells = set(setting_list(design, "scan_twins")[1::2])
exclude = [p for p in setting_list(design, "scan_exclude") if p]


def is_scan(inst):
    return inst.getMaster().getName().partition("_ASAP7_75t_")[0] in scan_cells


def next_links(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    todo = [net]
    seen = set()
    while todo:
        current = todo.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found.extend(("port", b.getName()) for b in current.getBTerms() if b.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if is_scan(inst) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
                todo.extend(t.getNet() for t in outputs)
    return found


chains = int(setting(design, "scan_chains"))
balance = setting_float(design, "scan_balance")
lengths = []
stitched = set()
broken = []
for chain in range(chains):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    links = next_links(bterm.getNet() if bterm else None)
    length = 0
    while True:
        flops = [inst for kind, inst in links if kind == "flop"]
        ports = [name for kind, name in links if kind == "port" and name.startswith("scan_out")]
        if ports == [f"scan_out[{chain}]"] and not flops:
            break
        if len(flops) != 1 or ports or flops[0].getId() in stitched:
            broken.append(f"chain {chain} after {length}")
            break
        stitched.add(flops[0].getId())
        length += 1
        links = next_links(flops[0].findITerm("QN").getNet())
    lengths.append(length)
scan_flops = [i for i in cells if is_scan(i)]
plain_flops = [i.getName() for i in cells if i.getMaster().isSequential() and not is_scan(i)
               and not any(p in i.getName() for p in exclude)]
spread = max(lengths) / min(lengths) - 1 if lengths and min(lengths) else math.inf
check("scan chains", not broken and len(stitched) == len(scan_flops) and not plain_flops and spread <= balance,
      f"{chains} chains of {min(lengths)} to {max(lengths)} flops (spread {100 * spread:.1f} %, at most {100 * balance:.0f} %), "
      f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(plain_flops)} flops without scan" +
      (f", broken: {', '.join(broken)}" if broken else ""))

print(f"{level}: {'FAIL' if failures else 'pass'} ({len(failures)} of the checks failed)")
sys.exit(1 if failures else 0)
