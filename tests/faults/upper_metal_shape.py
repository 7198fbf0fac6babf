import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: upper_metal_shape.py LAYOUT.gds")
path = sys.argv[1]

# M8's layer number from the kit's map
technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
with open(technology) as handle:
    match = re.search(r"'M8 : (\d+)/(\d+)'", handle.read())
if not match:
    sys.exit(f"no M8 in {technology}")

# one M8 strap across the block, as a merge with the kit's full stack would leave it
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
die = top.bbox()
width = round(0.64 / layout.dbu)
strap = db.Box(die.center().x - width // 2, die.bottom, die.center().x + width // 2, die.top)
top.shapes(layout.layer(int(match[1]), int(match[2]))).insert(strap)

planted = path + ".planted.gds"
layout.write(planted)
os.replace(planted, path)
print(f"{path}: M8 strap {strap} on {match[1]}/{match[2]} in {top.name}")
