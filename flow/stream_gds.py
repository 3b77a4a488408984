import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells take their own layout from the kit's GDS, macros without one stay
# empty and are black boxes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# DEF pins come in on datatype 251 only, which the DRC deck does not read,
# so the pin shapes are copied to the drawn metal
metals = {info.layer for info in (layout.get_info(index) for index in layout.layer_indexes())
          if info.name and re.fullmatch(r"M\d(\.PIN)?", info.name)}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251 and info.layer in metals:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# the top cell and its tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not re.match(allow_empty, name)]
if unexpected:
    raise SystemExit(f"cells without layout: {' '.join(sorted(unexpected)[:10])}")
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise SystemExit(f"orphan cells: {' '.join(orphans[:10])}")
output.write(gds_file)
print(f"wrote {gds_file}, {len(empty)} empty cells kept as black boxes: {' '.join(sorted(set(empty)))}")
