import math
import os

from flowdb import instance_index, open_design, pins_by_prefix, place_edge, setting, setting_float, setting_list

design = open_design("1_synth.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


# outline from synthesized area
scan_twins = setting_list(design, "scan_twins")
twin_of = dict(zip(scan_twins[0::2], scan_twins[1::2]))
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        continue
    stem, _, vt = master.getName().partition("_ASAP7_75t_")
    if stem in twin_of:
        twin = db.findMaster(f"{twin_of[stem]}_ASAP7_75t_{vt}")
        area = twin.getWidth() * twin.getHeight() / dbu / dbu
    cell_area += area

utilization = setting_float(design, "utilization")
side = math.sqrt((cell_area + macro_area) / utilization)

banks = [i for i in block.getInsts() if i.getMaster().getName() == setting(design, "bank_master")]
chain = [i for i in block.getInsts() if i.getMaster().getName() == setting(design, "chain_master")]
banks.sort(key=lambda i: (instance_index(i.getName(), "bank") or 0, i.getName()))
chain.sort(key=lambda i: (0 if "low" in i.getName() else 1, i.getName()))

bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
chain_height = chain[0].getMaster().getHeight() / dbu
channel = setting_float(design, "pair_channel")
halo = setting_float(design, "macro_halo")
pair_width = 2 * bank_width + channel

# rows and M4 tracks line up every 2.16 um, the macro pins then sit on track
y_grid = 2.16
x_grid = 0.432
# the margin keeps the outer rails and their vias inside the die
margin = setting_float(design, "core_margin")
height = math.ceil(max(side, 2 * bank_height + 2 * halo + 2 * margin) / y_grid) * y_grid
width = math.ceil(max(side, 3 * pair_width + 2 * halo + 2 * margin) / x_grid) * x_grid

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width} {height}}}"
    f" -core_area {{{margin} {margin} {width - margin} {height - margin}}} -site $site")
design.evalTclString("source $track_file")


def place_pair(left, right, x, y):
    left.setOrient("MY")
    left.setLocation(um(x), um(y))
    right.setOrient("R0")
    right.setLocation(um(x + bank_width + channel), um(y))
    for inst in (left, right):
        inst.setPlacementStatus("FIRM")


# banks: two pairs down the west edge, two along the north edge
top_y = snap(height - margin - bank_height, y_grid)
lower_y = snap(top_y - bank_height, y_grid)
pair_origins = [(margin, lower_y), (margin, top_y), (margin + pair_width, top_y), (margin + 2 * pair_width, top_y)]
for pair, (x, y) in enumerate(pair_origins):
    place_pair(banks[2 * pair], banks[2 * pair + 1], x, y)

# chain store under the first north pair, toward the logic
chain_y = snap(top_y - chain_height - channel, y_grid)
place_pair(chain[0], chain[1], margin + pair_width + channel, chain_y)

# pins
offset = setting_float(design, "pin_corner_offset")


# both groups start at the inner (south-east) corner and run away from it
data_pins = pins_by_prefix(block, setting_list(design, "data_pin_prefixes"))
control_pins = pins_by_prefix(block, setting_list(design, "control_pin_prefixes"))
place_edge(design, data_pins, setting(design, "data_pin_edge"), setting(design, "pin_layer_horizontal_edge"),
           width - offset, -setting_float(design, "data_pin_pitch"))
place_edge(design, control_pins, setting(design, "control_pin_edge"), setting(design, "pin_layer_vertical_edge"),
           offset, setting_float(design, "control_pin_pitch"))

unplaced = [b.getName() for b in block.getBTerms() if b not in data_pins and b not in control_pins]
if unplaced:
    raise SystemExit(f"ports without a pin group: {' '.join(unplaced)}")

print(f"slice outline {width:.3f} x {height:.3f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
design.writeDb(os.path.join(os.environ["OUT_DIR"], "2_floorplan.odb"))
design.writeDef(os.path.join(os.environ["OUT_DIR"], "2_floorplan.def"))
