import os
import re
import subprocess
import sys

if len(sys.argv) != 2:
    sys.exit("usage: corridor_strap.py LAYOUT.def")
path = sys.argv[1]

# corridor centre line and strap width from the floorplan settings
script = "source flow/settings.tcl\nputs [list $keepout_center_x $keepout_center_y $keepout_size $die_height $m5_width]\n"
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
center_x, center_y, keepout_size, die_height, width = (float(value) for value in result.stdout.split())

# A VDD strap on M5 along the corridor, from the keep-out's south edge to the die's north edge, is added to the
# special wiring of the DEF.
planted = path + ".planted"
units = None
added = False
in_vdd = False
with open(path) as source, open(planted, "w") as target:
    for line in source:
        target.write(line)
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            continue
        if added:
            continue
        if re.match(r"\s*-\s+VDD\s", line):
            in_vdd = True
        if in_vdd and "+ ROUTED " in line:
            x = round(center_x * units)
            bottom = round((center_y - keepout_size / 2) * units)
            top = round(die_height * units)
            target.write(f"      NEW M5 {round(width * units)} + SHAPE STRIPE ( {x} {bottom} ) ( {x} {top} )\n")
            added = True
if not added:
    os.remove(planted)
    sys.exit(f"{path}: no routed VDD special net")
os.replace(planted, path)
print(f"{path}: VDD strap on M5 at x {center_x:.3f} from y {center_y - keepout_size / 2:.3f} to {die_height:.3f} um")
