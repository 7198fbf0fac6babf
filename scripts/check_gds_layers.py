import os
import re
import sys

import klayout.db as db

REMOVED = {"M8", "M9", "V7", "V8"}

if len(sys.argv) != 2:
    sys.exit("usage: check_gds_layers.py LAYOUT.gds")

# layer numbers of the removed layers, from the kit's own map
technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
with open(technology) as handle:
    entries = re.findall(r"'(\S+) : (\d+)/(\d+)'", handle.read())
numbers = {int(layer) for name, layer, datatype in entries if name.split(".")[0] in REMOVED}
if not numbers:
    sys.exit(f"no layer of {sorted(REMOVED)} found in {technology}")

layout = db.Layout()
layout.read(sys.argv[1])
faults = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count = 0
    for cell in layout.each_cell():
        count += cell.shapes(index).size()
    if count:
        print(f"fault: {count} shapes on {info.layer}/{info.datatype}")
        faults += 1

if faults:
    print(f"{sys.argv[1]}: shapes on layers above M7")
    sys.exit(1)
print(f"{sys.argv[1]}: no shape on {', '.join(sorted(REMOVED))}")
