import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: cut_scan_chain.py NETLIST.v")
path = sys.argv[1]

# the scan input of the first scan flop in the netlist tied low, which cuts its chain there
with open(path) as handle:
    text = handle.read()
match = re.search(r"^\s*SDF\w+\s+(\S+)\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text, re.M)
if not match:
    sys.exit(f"{path}: no scan flop")
text = text[: match.start(2)] + "1'b0" + text[match.end(2):]

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.write(text)
os.replace(planted, path)
print(f"{path}: SI of {match[1]} tied low, was {match[2]}")
