import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = list(lefdef.lef_files) + macro_lefs.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name} with {top.child_instances()} placed cells")

# The cells come from the DEF as abstracts. Their contents are cleared and taken from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != merged_top.cell_index()]
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = sorted(set(empty) - set(allowed))
if allowed:
    print(f"gds: no layout for {', '.join(sorted(allowed))}, kept as empty cells")
if missing:
    print(f"gds: no layout for {', '.join(missing)}")
    sys.exit(1)

merged.write(gds)
print(f"gds: wrote {gds}, {os.path.getsize(gds)} bytes")
