import os
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: late_model_arc.py MODEL.lib PIN [SHIFT_PS]")
path, pin = sys.argv[1:3]

# every delay of the pin's arcs 20 ps later by default, twice the model check's bound for a pessimistic
# model; a negative shift makes the model optimistic, where the bound is 5 ps
shift = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
with open(path) as handle:
    lines = handle.readlines()
depth = 0
in_pin = False
in_delay = False
changed = 0
for index, line in enumerate(lines):
    if not in_pin and re.match(rf'\s*pin\("?{re.escape(pin)}"?\)\s*\{{', line):
        in_pin = True
        depth = 0
    if not in_pin:
        continue
    if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
        in_delay = True
    elif in_delay and ("values" in line or line.lstrip().startswith('"')):
        lines[index] = re.sub(r'"[^"]*"', lambda text: '"' + ",".join(
            f"{float(value) + shift:g}" for value in text[0].strip('"').split(",")) + '"', line)
        changed += 1
    depth += line.count("{") - line.count("}")
    if in_delay and "}" in line:
        in_delay = False
    if depth == 0:
        break
if not changed:
    sys.exit(f"{path}: no delay table of pin {pin}")

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.writelines(lines)
os.replace(planted, path)
print(f"{path}: {changed} delay rows of {pin} {shift:g} ps later")
