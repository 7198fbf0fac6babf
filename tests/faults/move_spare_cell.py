# deliberate test bug: the first spare cell of the list moves by one site in a DEF, as a placer that
# legalised the spare cells with the rest would leave it
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: move_spare_cell.py DESIGN.def")
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

pattern = re.compile(r"(- spare_00_00 \S+\s*(?:\+ [^;]*?)?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)( -?\d+ \))", re.S)
text, count = pattern.subn(lambda match: f"{match[1]}{int(match[2]) + 54}{match[3]}", text, count=1)
if count != 1:
    sys.exit(f"{path}: spare_00_00 is not placed")

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.write(text)
os.replace(planted, path)
print(f"{path}: spare_00_00 moved by one site")
