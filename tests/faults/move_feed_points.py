import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: move_feed_points.py FEED_POINTS.toml")
path = sys.argv[1]

# every VDD point one M7 track east, as the grid's list reads after its straps have moved
track = 0.064
with open(path) as handle:
    lines = handle.read().splitlines(keepends=True)
moved = 0
for index, line in enumerate(lines):
    if re.match(r"\s*sources\.VDD\s*=", line):
        lines[index], count = re.subn(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]',
                                      lambda match: f'["{match[1]}", {float(match[2]) + track:.3f}, {match[3]}]', line)
        moved += count
if not moved:
    sys.exit(f"{path}: no VDD feed points")

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.writelines(lines)
os.replace(planted, path)
print(f"{path}: {moved} VDD feed points moved by {track} um")
