# deliberate test bug: irq comes from a logic gate in a netlist, as an ECO that skipped the output
# register would leave it
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: irq_from_gate.py NETLIST.v")
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

net = "irq"
alias = re.search(r"^\s*assign\s+irq\s*=\s*(\\\S+ |[\w$]+(?:\[\d+\])?)\s*;", text, re.M)
if alias:
    net = alias[1].strip()

instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\S+)\s*\(([^;]*)\)\s*;", re.M)
pin = lambda name, connected: re.compile(r"\.(" + name + r")\(\s*(" + connected + r")\s*\)")
driver = gate = None
for match in instance.finditer(text):
    if match[1] in ("module", "endmodule"):
        continue
    found = pin("Y|Q|QN", re.escape(net)).search(match[3])
    if found and driver is None:
        driver = (match, found)
    if gate is None and re.match(r"(NAND|NOR|AND|OR|AOI|OAI|AO|OA|XOR|XNOR|MAJ)\d", match[1]):
        output = pin("Y", r"[A-Za-z_][\w$]*").search(match[3])
        if output and output[2] != net:
            gate = (match, output)
    if driver and gate:
        break
if driver is None:
    sys.exit(f"{path}: no cell drives {net}")
if gate is None:
    sys.exit(f"{path}: no logic gate with a plain output net")

(cell, cell_pin), (gate_cell, gate_pin) = driver, gate
gate_net = gate_pin[2]
edits = []
if re.match(r"(BUF|INV)", cell[1]):
    # the buffer keeps its output and takes the gate's output net as its input
    source = pin("A", r"[^)]*?").search(cell[3])
    if not source:
        sys.exit(f"{path}: buffer {cell[2].strip()} has no A pin")
    edits.append((cell.start(3) + source.start(2), cell.start(3) + source.end(2), gate_net))
    change = f"input of {cell[2].strip()} ({cell[1]}) moved from {source[2]} to {gate_net}"
else:
    # no buffer in between: the gate and the driver trade output nets
    edits.append((cell.start(3) + cell_pin.start(2), cell.start(3) + cell_pin.end(2), gate_net))
    edits.append((gate_cell.start(3) + gate_pin.start(2), gate_cell.start(3) + gate_pin.end(2), net))
    change = f"{cell[2].strip()} ({cell[1]}) and {gate_cell[2].strip()} ({gate_cell[1]}) trade {net} and {gate_net}"
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

planted = path + ".planted"
with open(planted, "w") as handle:
    handle.write(text)
os.replace(planted, path)
print(f"{path}: {change}, so {gate_cell[2].strip()} ({gate_cell[1]}) drives irq")
