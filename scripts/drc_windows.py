"""Which of the die's DRC windows the sign-off command's drc check ran, over one or more of its runs.

The check runs the deck on a sample of the die's windows of about 10 um and writes each sample as
drc/windowN.gds in its out folder, holding the shapes that touch the window; its report.json notes how
many of the die's windows it ran. The window grid is taken as the die cut into ceil(width / 10) columns
and ceil(height / 10) rows, which must give the number of windows that the note states; each sample
GDS is placed on the window that overlaps most with the boxes of its layers (layers of 20 shapes or
more, the die outline aside), which must beat the next window and hold at least three of those boxes
within 2 um of it. Anything that does not fit fails. It also prints each run's drc verdict and its
markers outside and inside the stock classes. With --def, it also counts how much of the windows
run and not run the macros of that DEF cover. Usage: drc_windows.py [--def DESIGN.def] OUT_FOLDER...
(each holding report.json)
"""
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)          # the die outline layer, which every sample holds whole
MIN_SHAPES = 20              # layers with fewer shapes in a sample are not used to place it
HALO = 2.0                   # um around a window within which at least three of its sample's layers must lie

def fail(text):
    raise SystemExit(f"drc_windows: {text}")

def sample_boxes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY or top.shapes(index).size() < MIN_SHAPES:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    if len(boxes) < 3:
        fail(f"{path}: {len(boxes)} layers with {MIN_SHAPES} shapes or more")
    return boxes

def macro_boxes(def_path):
    """Boxes of the macros placed in a DEF, from the sizes in their LEFs under the platform."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    units, boxes, inside = None, [], False
    for line in open(def_path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) (fake\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                lef = os.path.join(lef_dir, found.group(2) + ".lef")
                if not os.path.exists(lef):
                    fail(f"no LEF {lef} for macro {found.group(1)}")
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
                if not size or units is None:
                    fail(f"no SIZE in {lef} or no UNITS in {def_path}")
                width, height = float(size.group(1)), float(size.group(2))
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        fail(f"no macro in {def_path}")
    return boxes

def run_windows(folder):
    """The drc check of one out folder, the die's grid (columns, rows, width, height) and the windows it ran."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"no {report_path}")
    report = json.load(open(report_path))
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path} has no drc check")
    ran = None
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            ran = (int(found.group(1)), int(found.group(2)))
    if ran is None:
        fail(f"{report_path}: no note of the windows that the deck ran on")
    gds = os.path.join(folder, "drc", "window0.gds")
    if not os.path.exists(gds):
        fail(f"no {gds}")
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cell().dbbox()
    columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
    if columns * rows != ran[1]:
        fail(f"{folder}: a grid of {columns} x {rows} does not give the {ran[1]} windows of the note")
    width, height = die.width() / columns, die.height() / rows
    samples = sorted(name for name in os.listdir(os.path.join(folder, "drc")) if re.fullmatch(r"window\d+\.gds", name))
    if len(samples) != ran[0]:
        fail(f"{folder}: {len(samples)} sample files, the note says {ran[0]}")
    seen = set()
    for name in samples:
        boxes = sample_boxes(os.path.join(folder, "drc", name))
        window = lambda c, r: db.DBox(c * width, r * height, (c + 1) * width, (r + 1) * height)
        score = lambda c, r: sum((box & window(c, r)).area() for box in boxes)
        ranked = sorted(((score(c, r), c, r) for c in range(columns) for r in range(rows)), reverse=True)
        if ranked[0][0] <= ranked[1][0]:
            fail(f"{folder}/drc/{name}: windows {ranked[0][1:]} and {ranked[1][1:]} hold its layers equally")
        column, row = ranked[0][1:]
        grown = window(column, row).enlarged(HALO, HALO)
        inside = sum(1 for box in boxes if grown.contains(box.p1) and grown.contains(box.p2))
        if inside < 3:
            fail(f"{folder}/drc/{name}: only {inside} of its layers lie within {HALO} um of window ({column}, {row})")
        if os.environ.get("DRC_WINDOWS_DEBUG"):
            print(f"  {name}: ({column}, {row}), {inside} of {len(boxes)} layers within {HALO} um, "
                  f"runner-up {ranked[1][1:]} at {ranked[1][0] / ranked[0][0]:.2f} of the share")
        seen.add((column, row))
    if len(seen) != ran[0]:
        fail(f"{folder}: {ran[0]} samples fall on {len(seen)} windows")
    return drc, (columns, rows, die.width(), die.height()), seen

def main():
    args = sys.argv[1:]
    def_path = None
    if len(args) >= 2 and args[0] == "--def":
        def_path, args = args[1], args[2:]
    if not args:
        raise SystemExit(__doc__)
    sys.argv = [sys.argv[0]] + args
    covered = {}
    grid = None
    for folder in sys.argv[1:]:
        drc, folder_grid, seen = run_windows(folder)
        if grid is not None and grid != folder_grid:
            fail(f"{folder}: another die than the first folder's")
        grid = folder_grid
        for key in seen:
            covered.setdefault(key, []).append(folder)
        figures = drc.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if markers is None or stock is None:
            fail(f"{report_path}: no drc_violations or drc_stock_markers figure")
        print(f"{folder}: drc {drc.get('status')}, {markers} markers outside the stock classes, {stock} stock markers")
        print(f"{folder}: {len(seen)} windows")
    columns, rows, die_width, die_height = grid
    total = columns * rows
    print(f"die {die_width:g} x {die_height:g} um, {columns} x {rows} windows of {die_width / columns:.3f} x "
          f"{die_height / rows:.3f} um; {len(covered)} of {total} windows run at least once "
          f"({100.0 * len(covered) / total:.1f}%) in {len(sys.argv) - 1} runs")
    print("map, north up, '#' run, '.' not run:")
    for row in range(rows - 1, -1, -1):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    if missing:
        print("not run (column, row from the south-west corner): " + " ".join(f"({c},{r})" for c, r in missing))
    if missing and def_path:
        macros = macro_boxes(def_path)
        width, height = die_width / columns, die_height / rows
        share = lambda c, r: sum((box & db.DBox(c * width, r * height, (c + 1) * width, (r + 1) * height)).area()
                                 for box in macros) / (width * height)
        for label, keys in (("run", sorted(covered)), ("not run", missing)):
            shares = [share(c, r) for c, r in keys]
            print(f"windows {label}: {len(keys)}, of them {sum(1 for v in shares if v >= 0.5)} at least half "
                  f"covered by macros, {sum(1 for v in shares if v == 0)} with no macro (macros from {def_path})")

if __name__ == "__main__":
    main()
