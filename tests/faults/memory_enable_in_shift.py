import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: memory_enable_in_shift.py NETLIST.v")
path = sys.argv[1]

# the enable pin of the first single-port memory in the netlist tied high, past its wrapper's scan guard
with open(path) as handle:
    text = handle.read()
match = re.search(r"^\s*fake\w+\s+(\S+)\s*\((?:[^;]*?)\.ce_in\(([^)]*)\)", text, re.M)
if not match:
    sys.exit(f"{path}: no memory with a ce_in pin")
text = text[: match.start(2)] + "1'b1" + text[match.end(2):]

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.write(text)
os.replace(planted, path)
print(f"{path}: ce_in of {match[1]} tied high, was {match[2]}")
