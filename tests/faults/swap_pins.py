# deliberate test bug: two bits of s_axis_tdata trade places in a DEF, as a pin placer that orders the
# bits by wire length would leave them
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: swap_pins.py DESIGN.def")
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

placed = r"(\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) \w+)"
first = re.search(r"- s_axis_tdata\\?\[3\\?\] [^;]*?" + placed, text, re.S)
second = re.search(r"- s_axis_tdata\\?\[4\\?\] [^;]*?" + placed, text, re.S)
if not first or not second:
    sys.exit(f"{path}: s_axis_tdata[3] or [4] is not placed")
swapped = list(text)
for match, other in ((first, second), (second, first)):
    start, end = match.span(2)
    swapped[start:end] = [None] * (end - start)
    swapped[start] = other.group(2)
text = "".join(part for part in swapped if part is not None)

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.write(text)
os.replace(planted, path)
print(f"{path}: s_axis_tdata[3] and s_axis_tdata[4] swapped")
