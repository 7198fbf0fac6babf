import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--feeds", required=True)
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"fault: {text}")


def microns(box):
    return " ".join(f"{value / dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))


def statements(text):
    return [part.split() for part in text.split(";")]


# floorplan settings
names = ["die_width", "die_height", "keepout_size", "keepout_center_x", "keepout_center_y", "corridor_layer",
         "corridor_width", "max_layer"]
script = f"source {{{args.settings}}}\nputs [list " + " ".join(f"${name}" for name in names) + "]\n"
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
settings = dict(zip(names, result.stdout.split()))

# technology: routing and cut layers in stack order, with each routing layer's spacing table
with open(args.tech) as handle:
    tech_text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", handle.read()))
dbu = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", tech_text).group(1))
stack = []
spacing = {}
for name, body in re.findall(r"\bLAYER\s+(\S+)(.*?)\bEND\s+\1\b", tech_text, re.S):
    kind = re.search(r"\bTYPE\s+(\S+)", body)
    if not kind or kind.group(1) not in ("ROUTING", "CUT"):
        continue
    stack.append((name, kind.group(1)))
    if kind.group(1) != "ROUTING":
        continue
    rows = [(0, [0], [round(float(re.search(r"\bSPACING\s+([\d.]+)", body).group(1)) * dbu)])]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        lengths = [round(float(value) * dbu) for value in table.group(1).split()]
        rows = []
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            values = [round(float(value) * dbu) for value in row.split()]
            rows.append((values[0], lengths, values[1:]))
    spacing[name] = rows


def space(layer, width, length):
    found = 0
    for row_width, lengths, values in spacing[layer]:
        if width >= row_width:
            found = max(value for run, value in zip(lengths, values) if length >= run)
    return found


routing = [name for name, kind in stack if kind == "ROUTING"]
metals = routing[: routing.index(settings["max_layer"]) + 1]
if not metals:
    sys.exit(f"no routing layers found in {args.tech}")
cut_above = {}
for index, (name, kind) in enumerate(stack[:-1]):
    if kind == "ROUTING" and stack[index + 1][1] == "CUT" and name in metals[:-1]:
        cut_above[name] = stack[index + 1][0]

# keep-out and corridor, as the floorplan makes them
value = {name: float(settings[name]) for name in names if name not in ("corridor_layer", "max_layer")}
die = db.Box(0, 0, round(value["die_width"] * dbu), round(value["die_height"] * dbu))
half = value["keepout_size"] / 2
keepout = db.Box(round((value["keepout_center_x"] - half) * dbu), round((value["keepout_center_y"] - half) * dbu),
                 round((value["keepout_center_x"] + half) * dbu), round((value["keepout_center_y"] + half) * dbu))
corridor = db.Box(round((value["keepout_center_x"] - value["corridor_width"] / 2) * dbu), keepout.bottom,
                  round((value["keepout_center_x"] + value["corridor_width"] / 2) * dbu), die.top)
corridor_index = metals.index(settings["corridor_layer"])
left_open = {}
for index, layer in enumerate(metals):
    left_open[layer] = db.Region(keepout if index < corridor_index else corridor) if index <= corridor_index else db.Region()
    if layer in cut_above:
        left_open[cut_above[layer]] = left_open[layer]
print(f"keep-out {microns(keepout)} open on {', '.join(metals[:corridor_index])}; "
      f"corridor {microns(corridor)} open on {metals[corridor_index]}")

# abstract
with open(args.lef) as handle:
    lef_text = re.sub(r"#[^\n]*", "", handle.read())
macro = re.search(r"\bMACRO\s+(\S+)(.*)\bEND\s+\1\b", lef_text, re.S)
if not macro:
    sys.exit(f"{args.lef}: no MACRO")
body = macro.group(2)
size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
if not size or db.Box(0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)) != die:
    fault(f"abstract size {size.group(1) if size else '?'} x {size.group(2) if size else '?'} against the die {microns(die)}")
lef_pins = {}
for pin_name, pin_body in re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", body, re.S):
    shapes = []
    for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin_body, re.S):
        layer = None
        for words in statements(port):
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[1:])
                shapes.append((layer, (x0, y0, x1, y1)))
            else:
                sys.exit(f"{args.lef}: pin {pin_name}: can't read '{' '.join(words)}'")
    lef_pins[pin_name] = shapes
obstruction = {}
block = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
layer = None
for words in statements(block.group(1) if block else ""):
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2:
        layer = words[1]
        obstruction.setdefault(layer, db.Region())
    elif words[0] == "RECT" and len(words) == 5 and layer:
        obstruction[layer].insert(db.Box(*(round(float(word) * dbu) for word in words[1:])))
    else:
        sys.exit(f"{args.lef}: obstruction: can't read '{' '.join(words)}'")

# signal pins of the routed design
with open(args.def_file) as handle:
    def_text = handle.read()
def_dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
if def_dbu != dbu:
    sys.exit(f"{args.def_file}: {def_dbu} units a micron, the technology has {dbu}")
orient = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
def_pins = {}
supply_pins = {}
pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", def_text, re.S | re.M)
for statement in statements(pins_section.group(1)):
    if not statement:
        continue
    if statement[0] != "-":
        sys.exit(f"{args.def_file}: can't read pin '{' '.join(statement[:6])}'")
    name = statement[1]
    ports = [[[], None]]
    special = False
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "+":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            index += 2
        elif word == "SPECIAL":
            special = True
            index += 1
        elif word == "PORT":
            if ports[-1][0]:
                ports.append([[], None])
            index += 1
        elif word == "LAYER":
            corners = statement[index + 2: index + 10]
            if [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                sys.exit(f"{args.def_file}: pin {name}: can't read '{' '.join(statement[index: index + 10])}'")
            ports[-1][0].append((statement[index + 1], [int(corners[i]) for i in (1, 2, 5, 6)]))
            index += 10
        elif word in ("FIXED", "PLACED", "COVER"):
            ports[-1][1] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            index += 6
        else:
            sys.exit(f"{args.def_file}: pin {name}: can't read '{word}'")
    shapes = []
    for layers, place in ports:
        if not place:
            sys.exit(f"{args.def_file}: pin {name} is not placed")
        for layer, (x0, y0, x1, y1) in layers:
            corners = [orient[place[2]](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(x + place[0] for x, y in corners)
            ys = sorted(y + place[1] for x, y in corners)
            shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    (supply_pins if special else def_pins)[name] = shapes

# the routed design read with the cells' own abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# KLayout finds a relative LEF path from the DEF's folder, so every path is made absolute
lefdef.lef_files = [os.path.abspath(path) for path in [args.tech] + args.cells]
# a LEF that is not found, and so a via that is not defined, is left out with a warning only
for path in lefdef.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such LEF")
# the cells are drawn from their LEF pins and obstructions, not left empty for a GDS
lefdef.macro_resolution_mode = 1
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
lefdef.instance_property_name = "instance"
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    sys.exit(f"{args.def_file}: no abstract for {', '.join(empty)}")
routed = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    base, _, purpose = name.partition(".")
    if purpose in ("", "PIN"):
        routed.setdefault(base, []).append(index)

# pins: names, layers and rectangles
for name in sorted(set(def_pins) | (set(lef_pins) - {"VDD", "VSS"})):
    if name not in lef_pins:
        fault(f"pin {name} of the routed design is not in the abstract")
    elif name not in def_pins:
        fault(f"pin {name} of the abstract is not in the routed design")
    elif sorted(lef_pins[name]) != sorted((layer, tuple(rect)) for layer, rect in def_pins[name]):
        shapes = [", ".join(f"{layer} {microns(db.Box(*rect))}" for layer, rect in sorted(found))
                  for found in (lef_pins[name], def_pins[name])]
        fault(f"pin {name}: {shapes[0]} in the abstract, {shapes[1]} in the routed design")


def supply_region(net, layer, clip):
    region = db.Region()
    for index in routed.get(layer, []):
        for shape in top.shapes(index).each():
            if not shape.is_text() and shape.property("net") == net:
                region.insert(shape.polygon)
    region.merge()
    return region & db.Region(clip) if clip else region


for net in ("VDD", "VSS"):
    shapes = lef_pins.get(net, [])
    if not shapes:
        fault(f"no {net} pin in the abstract")
    for layer, clip in ((metals[-1], None),):
        port = db.Region([db.Box(*rect) for shape_layer, rect in shapes if shape_layer == layer])
        expected = supply_region(net, layer, clip)
        if expected.is_empty():
            fault(f"{net}: no straps on {layer} in the routed design")
        for polygon in (port ^ expected).merged().each():
            where = "the abstract only" if (db.Region(polygon) & port).area() else "the routed design only"
            fault(f"{net} on {layer}: {microns(polygon.bbox())} in {where}")
    for layer, rect in supply_pins.get(net, []):
        if not (db.Region(db.Box(*rect)) - db.Region([db.Box(*r) for l, r in shapes if l == layer])).is_empty():
            fault(f"{net}: pin shape {microns(db.Box(*rect))} on {layer} of the routed design lies outside the abstract's pin")

# feed points on the abstract's supply pins
with open(args.feeds) as handle:
    feeds = re.findall(r"sources\.(\w+)\s*=\s*\[(.*)\]", handle.read())
if not feeds:
    fault(f"{args.feeds}: no feed points")
count = 0
for net, points in feeds:
    for layer, x, y in re.findall(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]', points):
        count += 1
        point = db.Point(round(float(x) * dbu), round(float(y) * dbu))
        if not any(shape_layer == layer and db.Box(*rect).contains(point) for shape_layer, rect in lef_pins.get(net, [])):
            fault(f"feed point {net} {layer} ({x} {y}) is on no {net} pin of the abstract")

# open areas of the abstract: the left-open area, and the clearance of each pin
for layer in metals + list(cut_above.values()):
    blocked = obstruction.get(layer, db.Region()).merged()
    if blocked.is_empty():
        fault(f"{layer}: no obstruction")
    clearance = db.Region()
    for name, shapes in lef_pins.items():
        for shape_layer, (x0, y0, x1, y1) in shapes:
            if shape_layer != layer:
                continue
            box = db.Box(x0, y0, x1, y1)
            gap = space(layer, min(box.width(), box.height()), max(box.width(), box.height()))
            clear = (db.Region(box.enlarged(gap, gap)) & db.Region(die))
            for polygon in (clear & blocked).each():
                fault(f"pin {name} on {layer}: obstruction {microns(polygon.bbox())} within {gap / dbu:.3f} of it")
            clearance += clear
    for polygon in (left_open[layer] & blocked).merged().each():
        fault(f"{layer}: obstruction {microns(polygon.bbox())} over the area left to the chip")
    for polygon in (db.Region(die) - blocked - left_open[layer] - clearance).merged().each():
        fault(f"{layer}: open {microns(polygon.bbox())} outside the area left to the chip and the pin clearances")

# nothing of the block in the areas left to the chip
for layer, area in left_open.items():
    if area.is_empty():
        continue
    for index in routed.get(layer, []):
        iterator = top.begin_shapes_rec_overlapping(index, area.bbox())
        while not iterator.at_end():
            shape = iterator.shape()
            polygon = None if shape.is_text() else shape.polygon.transformed(iterator.trans())
            if polygon and not (db.Region(polygon) & area).is_empty():
                owner = shape.property("net")
                path = iterator.path()
                if owner is None and path:
                    instance = path[0].inst()
                    owner = instance.property("net") or instance.property("instance")
                    owner = f"{layout.cell(instance.cell_index).name} {owner or ''}".strip()
                fault(f"{layer}: {owner} at {microns(polygon.bbox())} in the area left to the chip")
            iterator.next()

print(f"{args.lef}: {len(def_pins)} signal pins, {count} feed points, {len(metals)} metal and {len(cut_above)} cut layers compared "
      f"with {args.def_file}")
if faults:
    print(f"{args.lef}: {len(faults)} faults")
    sys.exit(1)
print(f"{args.lef}: pins, supply ports and open areas agree with the routed design")
