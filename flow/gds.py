# GDS merge
# Run as: klayout -zz -r flow/gds.py -rd design_def=DEF -rd out=GDS -rd top=NAME -rd tech=LYT -rd lefs="..."
#   -rd gds="..." -rd parts="..." (parts empty for a level without hardened parts)
import os
import re
import sys

import pya

empty_allowed = re.compile(r"fakeram_.*")

# Read the DEF with the platform's layer map
# The LEF files are named in full, since the technology file's own paths count from the DEF's folder and vias would
# be lost without a word.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(design_def, options)
print(f"read {design_def}")

# Empty the cells that the LEF views made, keeping the vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' layouts
cell_names = set()
for path in gds.split():
    layout.read(path)
    library = pya.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())
    print(f"merged {path}")

# Merge each hardened part into its emptied cell
# The part's own vias are renamed, since the top's vias may share their names, and its copies of the kit's cells are
# emptied, since the kit's layouts are merged already. The part goes through a file of its own, so that its instances
# find the top's cells by name.
for path in parts.split():
    part = pya.Layout()
    part.read(path)
    part_top = part.top_cell()
    if not layout.has_cell(part_top.name) or not layout.cell(part_top.name).is_empty():
        print(f"{path}: the design has no empty cell {part_top.name} to take it")
        sys.exit(1)
    for cell in part.each_cell():
        if cell.name.startswith("VIA_"):
            part.rename_cell(cell.cell_index(), f"{part_top.name}_{cell.name}")
        elif cell.name in cell_names:
            cell.clear_shapes()
    staged = f"{out}.{part_top.name}.gds"
    part.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"merged {path} into {part_top.name}")

# Copy the pins onto the drawn metal
# The DEF's pins arrive on the pin datatype alone, where wires that land on them find no metal.
top_cell = layout.cell(top)
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    for shape in top_cell.shapes(source).each():
        top_cell.shapes(target).insert(shape)
        copied += 1
print(f"pin shapes copied to drawn metal: {copied}")

# Keep the top's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

# Fail on cells without a layout, the banks aside
faults = []
for cell in final.each_cell():
    if cell.name != top and cell.is_empty() and not empty_allowed.match(cell.name):
        faults.append(cell.name)
if faults:
    print(f"cells without a layout: {' '.join(sorted(faults)[:10])}")
    sys.exit(1)

final.write(out)
print(f"wrote {out}")
