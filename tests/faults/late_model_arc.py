import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: late_model_arc.py MODEL.lib PIN")
path, pin = sys.argv[1:]

# every delay of the pin's arcs 20 ps later, four times the bound of the model check
shift = 20.0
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
