import os
import re
import subprocess
import sys

if len(sys.argv) != 2:
    sys.exit("usage: corridor_obstruction.py ABSTRACT.lef")
path = sys.argv[1]

# corridor from the floorplan settings
script = "source flow/settings.tcl\nputs [list $keepout_center_x $keepout_center_y $keepout_size $die_height $corridor_layer $corridor_width]\n"
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
center_x, center_y, keepout_size, die_height, layer, width = result.stdout.split()
left = float(center_x) - float(width) / 2
right = float(center_x) + float(width) / 2
bottom = float(center_y) - float(keepout_size) / 2
rect = f"      RECT {left:.3f} {bottom:.3f} {right:.3f} {float(die_height):.3f} ;\n"

# the corridor obstructed in the abstract, under the corridor layer of its OBS section
with open(path) as handle:
    lines = handle.readlines()
in_obstruction = False
added = False
for index, line in enumerate(lines):
    if re.match(r"\s*OBS\b", line):
        in_obstruction = True
    elif in_obstruction and re.match(rf"\s*LAYER\s+{layer}\s*;", line):
        lines.insert(index + 1, rect)
        added = True
        break
if not added:
    sys.exit(f"{path}: no {layer} obstruction")

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.writelines(lines)
os.replace(planted, path)
print(f"{path}: {layer} obstruction over the corridor, {rect.strip()}")
