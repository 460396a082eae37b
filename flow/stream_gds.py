# GDS of a level: the routed DEF through the platform's KLayout technology,
# with the cells' layouts merged in and kept as instances
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# LEF paths in the technology count from the DEF's folder, so they are
# given here in full, or the signal vias would be lost.
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from their GDS, vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split(","):
    layout.read(name)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
empty = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.is_empty() and not empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

output.write(out_file)
print(f"stream: {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
