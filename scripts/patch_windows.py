"""Which DRC windows hold the wires of a routing patch, and which sign-off runs ran them.

Each net named in NETS.txt (one a line) is looked up in the NETS section of the patched DEF, and the
boxes of its routed wires (segments, RECT patches and via points) are placed on the die's grid of
windows that scripts/drc_windows.py derives from each out folder. With --base, only the wires that
differ between the two DEFs count, those the patch added and those it removed. Wire widths are not
added to the boxes, and a box on a window's lower or left edge counts in that window only. A net
that is missing, has no routing or, with --base, has no changed wire fails the script.
Usage: patch_windows.py --def PATCHED.def --nets NETS.txt [--base BASE.def] OUT_FOLDER...
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import run_windows  # noqa: E402

SKIPPED = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}
NET_OPTIONS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
               "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(text):
    print(f"patch_windows: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_die(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or no rectangular DIEAREA before the components")
    return units, die


def read_nets(path, wanted):
    """The routing statement of every wanted net of the DEF's NETS section, as tokens."""
    statements, inside, current = {}, False, None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                found = re.match(r"\s*- (\S+)", line)
                if not found:
                    continue
                name = plain(found.group(1))
                if name not in wanted:
                    if not line.rstrip().endswith(";"):
                        current = False
                    continue
                current = []
                statements[name] = current
                line = line[found.end():]
            if current is not False:
                current.extend(line.split())
            if line.rstrip().endswith(";"):
                current = None
    if not inside:
        fail(f"{path}: no NETS section")
    return statements


def wires(tokens, net, path, required=True):
    """Segments, RECT patches and vias of one net's routing, as (kind, layer or via, x1, y1, x2, y2)."""
    found, index, layer, point = set(), 0, None, None

    def coordinate(text, previous):
        if text == "*":
            if previous is None:
                fail(f"{path}: net {net} repeats a coordinate with no point before it")
            return previous
        try:
            return int(text)
        except ValueError:
            fail(f"{path}: net {net}: can't read coordinate {text!r}")

    routed = option = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and (option or layer):
            routed = routed or token != "NEW"
            if index + 1 >= len(tokens):
                fail(f"{path}: net {net} ends after {token}")
            layer, point, option, index = tokens[index + 1], None, False, index + 2
        elif token == "+" or token == ";":
            layer, point, option, index = None, None, token == "+", index + 1
        elif option:
            if token not in NET_OPTIONS:
                fail(f"{path}: net {net}: can't read option + {token}")
            option, index = False, index + 1
        elif layer is None:
            if token == "NEW":
                fail(f"{path}: net {net}: NEW outside a routing statement")
            index += 1
        elif token == "(":
            if ")" not in tokens[index:index + 5]:
                fail(f"{path}: net {net}: a point is not closed")
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) not in (2, 3):
                fail(f"{path}: net {net}: can't read point {' '.join(values)}")
            x = coordinate(values[0], point and point[0])
            y = coordinate(values[1], point and point[1])
            if point is not None:
                found.add(("wire", layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point, index = (x, y), closing + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if point is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                fail(f"{path}: net {net}: can't read RECT after {layer}")
            left, bottom, right, top = (coordinate(value, None) for value in values[1:5])
            found.add(("rect", layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
        elif token == "VIRTUAL":
            values = tokens[index + 1:index + 5]
            if len(values) != 4 or values[0] != "(" or values[3] != ")":
                fail(f"{path}: net {net}: can't read VIRTUAL after {layer}")
            point = (coordinate(values[1], point and point[0]), coordinate(values[2], point and point[1]))
            index += 5
        elif token in SKIPPED:
            index += 1 + SKIPPED[token]
        elif token in ORIENTATIONS:
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\-\[\]]*", token):
            if point is None:
                fail(f"{path}: net {net}: via {token} with no point before it")
            found.add(("via", token, point[0], point[1], point[0], point[1]))
            index += 1
        else:
            fail(f"{path}: net {net}: can't read {token!r} in its routing")
    if required and (not routed or not found):
        fail(f"{path}: net {net} has no routing")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="patched", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--base")
    parser.add_argument("folders", nargs="+", metavar="OUT_FOLDER")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [plain(line.strip()) for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")

    units, die = read_die(args.patched)
    patched = read_nets(args.patched, set(names))
    missing = [name for name in names if name not in patched]
    if missing:
        fail(f"{args.patched}: no net {', '.join(missing)}")
    changed = {name: wires(patched[name], name, args.patched) for name in names}

    if args.base:
        if read_die(args.base) != (units, die):
            fail(f"{args.base}: another die or unit than {args.patched}")
        base = read_nets(args.base, set(names))
        for name in names:
            before = wires(base[name], name, args.base, required=False) if name in base else set()
            changed[name] ^= before
            if not changed[name]:
                fail(f"net {name} has no wire that differs from {args.base}")

    # window grid of the runs
    grid, run_by = None, {}
    for folder in args.folders:
        _, folder_grid, seen = run_windows(folder)
        if grid is not None and grid != folder_grid:
            fail(f"{folder}: another die than {args.folders[0]}")
        grid = folder_grid
        for key in seen:
            run_by.setdefault(key, []).append(folder)
    columns, rows, die_width, die_height = grid
    if abs(die_width - (die[2] - die[0]) / units) > 1e-3 or abs(die_height - (die[3] - die[1]) / units) > 1e-3:
        fail(f"{args.patched}: its die differs from the runs' {die_width:g} x {die_height:g} um")
    width, height = die_width / columns, die_height / rows

    def span(low, high, origin, size, count):
        first = math.floor((low - origin) / units / size)
        last = math.floor((high - origin) / units / size)
        return range(max(first, 0), min(last, count - 1) + 1)

    nets_in = {}
    for name in names:
        for _, _, left, bottom, right, top in changed[name]:
            for column in span(left, right, die[0], width, columns):
                for row in span(bottom, top, die[1], height, rows):
                    nets_in.setdefault((column, row), set()).add(name)

    print(f"die {die_width:g} x {die_height:g} um, {columns} x {rows} windows of {width:.3f} x {height:.3f} um; "
          f"{len(names)} nets, {sum(len(found) for found in changed.values())} "
          f"{'changed ' if args.base else ''}wire pieces (segments, RECT patches and vias)")
    table = [("window", "nets", "run by")]
    for key in sorted(nets_in, key=lambda key: (key[1], key[0])):
        folders = [os.path.basename(os.path.normpath(folder)) for folder in run_by.get(key, [])]
        table.append((f"({key[0]},{key[1]})", " ".join(sorted(nets_in[key])), " ".join(folders) or "none"))
    widths = [max(len(line[column]) for line in table) for column in range(2)]
    for line in table:
        print(f"{line[0]:<{widths[0]}}  {line[1]:<{widths[1]}}  {line[2]}")
    run = sum(1 for key in nets_in if key in run_by)
    print(f"{run} of {len(nets_in)} patch windows run in {len(args.folders)} runs")


if __name__ == "__main__":
    main()
