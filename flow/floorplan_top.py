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

print(f"top outline {width:.3f} x {height:.3f} um, slices {slice_width:.3f} x {slice_height:.3f} um")
design.writeDb(os.path.join(os.environ["OUT_DIR"], "2_floorplan.odb"))
design.writeDef(os.path.join(os.environ["OUT_DIR"], "2_floorplan.def"))
