import collections
import math
import os

import odb

from flowdb import instance_index, open_design, pins_by_prefix, place_edge, setting, setting_float, setting_list

design = open_design("1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


slices = [i for i in block.getInsts() if i.getMaster().getName() == setting(design, "slice_master")]
slices.sort(key=lambda i: (instance_index(i.getName(), "slice") or 0, i.getName()))
buffers = [i for i in block.getInsts() if i.getMaster().getName() == setting(design, "regfile_master")]
buffers.sort(key=lambda i: i.getName())

slice_width = slices[0].getMaster().getWidth() / dbu
slice_height = slices[0].getMaster().getHeight() / dbu
margin = setting_float(design, "core_margin")
vertical_arm = setting_float(design, "vertical_arm")
horizontal_arm = setting_float(design, "horizontal_arm")

# die from the slices and the spine, on the 2.16 um row and track grid
grid = 2.16
width = math.ceil((2 * slice_width + vertical_arm + 2 * margin) / grid) * grid
height = math.ceil((2 * slice_height + horizontal_arm + 2 * margin) / grid) * grid
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width} {height}}}"
    f" -core_area {{{margin} {margin} {width - margin} {height - margin}}} -site $site")
design.evalTclString("source $track_file")

# slices around the cross, each copy turned so that its pins face the spine
east_x = width - margin - slice_width
north_y = height - margin - slice_height
arm_x = margin + slice_width
arm_y = margin + slice_height
corners = {"R0": (margin, north_y), "MY": (east_x, north_y), "MX": (margin, margin), "R180": (east_x, margin)}
for inst, orient in zip(slices, setting_list(design, "slice_orients")):
    x, y = corners[orient]
    # a mirrored copy moves by half a track, so its pins land on the 48 nm grid
    x = snap(x, 0.048) + (0.024 if orient in ("MY", "R180") else 0.0)
    y = snap(y, 0.048) + (0.024 if orient in ("MX", "R180") else 0.0)
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")

# line buffers in the vertical arm north of the crossing, pins facing a shared channel
buffer_width = buffers[0].getMaster().getWidth() / dbu
buffer_height = buffers[0].getMaster().getHeight() / dbu
north_arm = arm_y + horizontal_arm
for row in range(2):
    y = snap(north_arm + 4.32 + row * (buffer_height + 4.32), grid)
    left, right = buffers[2 * row], buffers[2 * row + 1]
    left.setOrient("MY")
    left.setLocation(um(snap(arm_x + 1.0, 0.054)), um(y))
    right.setOrient("R0")
    right.setLocation(um(snap(arm_x + vertical_arm - 1.0 - buffer_width, 0.054)), um(y))
    for inst in (left, right):
        inst.setPlacementStatus("FIRM")

# stream, query and candidate pins on the west edge at the horizontal arm,
# clock, reset, AXI4-Lite and test pins on the south edge at the vertical arm
data_pins = pins_by_prefix(block, setting_list(design, "data_pin_prefixes"))
control_pins = pins_by_prefix(block, setting_list(design, "control_pin_prefixes"))
data_pitch = setting_float(design, "data_pin_pitch")
control_pitch = setting_float(design, "control_pin_pitch")
place_edge(design, data_pins, setting(design, "data_pin_edge"), setting(design, "pin_layer_vertical_edge"),
           arm_y + horizontal_arm / 2 - data_pitch * len(data_pins) / 2, data_pitch)
place_edge(design, control_pins, setting(design, "control_pin_edge"), setting(design, "pin_layer_horizontal_edge"),
           arm_x + vertical_arm / 2 - control_pitch * len(control_pins) / 2, control_pitch)

unplaced = [b.getName() for b in block.getBTerms() if b not in data_pins and b not in control_pins]
if unplaced:
    raise SystemExit(f"ports without a pin group: {' '.join(unplaced)}")

# fences along the spine
# Every cell of the spine is fenced, because the placer cannot move a free
# cell out of the middle of a fenced arm. The west arm holds the port
# registers, query router and response merge from the pins inwards, then
# the boundary registers of the west slices. The east arm holds the boundary
# registers of the east slices, then the pair stage. The crossing and the
# top of the south arm hold the distributor and root clock gates, the south
# pins the register block and reset synchronizer, and the north arm the rest
# of the hash pipeline around the line buffers. The pixel row and the pair
# stage do not fit in the north arm, so the pixel row takes the south arm
# below the distributor. The rest of the south arm is left for repair.
halo = setting_float(design, "macro_halo")
site_width = setting_float(design, "site_width")
row_height = setting_float(design, "row_height")
placed = dict(zip(setting_list(design, "slice_orients"), [i.getBBox() for i in slices]))
arm_left = max(placed["R0"].xMax(), placed["MX"].xMax()) / dbu
arm_right = min(placed["MY"].xMin(), placed["R180"].xMin()) / dbu
arm_bottom = max(placed["MX"].yMax(), placed["R180"].yMax()) / dbu
arm_top = min(placed["R0"].yMin(), placed["MY"].yMin()) / dbu
arm_low = arm_bottom + halo
arm_high = arm_top - halo
west_end = margin + setting_float(design, "west_fence_length")
east_start = arm_right - halo + setting_float(design, "boundary_fence_length")
hub_bottom = arm_bottom - setting_float(design, "hub_fence_depth")
fence_boxes = {
    "west": (margin, arm_low, west_end, arm_high),
    "west_boundary": (west_end, arm_low, arm_left + halo, arm_high),
    "hub": (arm_left + halo, hub_bottom, arm_right - halo, arm_high),
    "east_boundary": (arm_right - halo, arm_low, east_start, arm_high),
    "east": (east_start, arm_low, width - margin, arm_high),
    "pixel": (arm_left + halo, hub_bottom - setting_float(design, "pixel_fence_height"), arm_right - halo, hub_bottom),
    "south": (arm_left + halo, margin, arm_right - halo, margin + setting_float(design, "south_fence_height")),
    "north": (arm_left + halo, arm_high, arm_right - halo, height - margin),
}


def inward(x0, y0, x1, y1):
    return (margin + math.ceil((x0 - margin) / site_width - 1e-6) * site_width,
            margin + math.ceil((y0 - margin) / row_height - 1e-6) * row_height,
            margin + math.floor((x1 - margin) / site_width + 1e-6) * site_width,
            margin + math.floor((y1 - margin) / row_height + 1e-6) * row_height)


# members by the longest matching name prefix, read without the escapes
# that the netlist puts before brackets
prefixes = [(p, name) for name in fence_boxes for p in setting_list(design, f"fence_{name}") if p]
prefixes.sort(key=lambda item: -len(item[0]))
cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
fence_of = {}
for inst in cells:
    for prefix, name in prefixes:
        if inst.getName().replace("\\", "").startswith(prefix):
            fence_of[inst.getName()] = name
            break

# Synthesis names the second stage of the reset synchronizer after a
# boundary net, so the stages are found on rst_n instead, all but the
# port copy.
for iterm in block.findBTerm("rst_n").getNet().getITerms():
    if iterm.getInst().getMaster().isSequential() and fence_of.get(iterm.getInst().getName()) != "west":
        fence_of[iterm.getInst().getName()] = "south"

# unnamed cells join the fence that most of their neighbours are in
fanout = int(setting(design, "fence_fanout"))
port_fence = {b.getName(): "west" for b in data_pins}
port_fence.update({b.getName(): "south" for b in control_pins})


def neighbour_fences(inst):
    count = collections.Counter()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > fanout:
            continue
        for other in net.getITerms():
            name = other.getInst().getName()
            if other.getInst() != inst and name in fence_of:
                count[fence_of[name]] += 1
        for bterm in net.getBTerms():
            count[port_fence[bterm.getName()]] += 1
    return count


while True:
    joined = {}
    for inst in cells:
        if inst.getName() in fence_of:
            continue
        count = neighbour_fences(inst)
        if count:
            joined[inst.getName()] = min(count, key=lambda name: (-count[name], name))
    if not joined:
        break
    fence_of.update(joined)

for name, box in fence_boxes.items():
    region = odb.dbRegion_create(block, name)
    design.evalTclString(f"[[ord::get_db_block] findRegion {name}] setRegionType EXCLUSIVE")
    group = odb.dbGroup_create(region, name)
    x0, y0, x1, y1 = inward(*box)
    odb.dbBox_create(region, um(x0), um(y0), um(x1), um(y1))
    room = (x1 - x0) * (y1 - y0)
    members = [i for i in cells if fence_of.get(i.getName()) == name]
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in members) / dbu / dbu
    # the placer sees only members as blockages inside a fence
    if name == "north":
        members += buffers
        room -= sum(b.getMaster().getWidth() * b.getMaster().getHeight() for b in buffers) / dbu / dbu
    for inst in members:
        group.addInst(inst)
    print(f"fence {name}: {len(members)} cells, {used:.0f} of {room:.0f} um2")
unfenced = [i.getName() for i in cells if i.getName() not in fence_of]
print(f"{len(unfenced)} cells without a fence")

print(f"top outline {width:.3f} x {height:.3f} um, slices {slice_width:.3f} x {slice_height:.3f} um")
design.writeDb(os.path.join(os.environ["OUT_DIR"], "2_floorplan.odb"))
design.writeDef(os.path.join(os.environ["OUT_DIR"], "2_floorplan.def"))
