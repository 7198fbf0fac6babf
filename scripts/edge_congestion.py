"""Prints maps of global-route demand on M2 to M6 in strips along the west and east die edges.

Each net's route guide takes one track of its layer in every global-route cell that it covers. Each map
character is the mean share of the layer's tracks taken in a square of 4 x 4 cells: '.' below 10%, then
the tens digit ('1' for 10% to 19% and so on), '#' at 100% or more. Rows run from the north edge down;
each layer shows the strip's columns from the die edge inwards. Usage:
edge_congestion.py GUIDE_FILE SETTINGS_TCL [STRIP_UM]
"""
import re
import sys

TRACK_PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64}   # nm, as flow/floorplan.tcl makes the tracks
BIN = 4                                                              # global-route cells in a map square

def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"set (\w+) (\S+)\s*$", line)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                pass
    for key in ("die_width", "die_height"):
        if key not in values:
            raise SystemExit(f"edge_congestion: no {key} in {path}")
    return values

def guides(path):
    net, boxes = None, []
    for line in open(path):
        line = line.strip()
        if line == "(":
            boxes = []
        elif line == ")":
            yield net, boxes
        elif line:
            fields = line.split()
            if len(fields) == 5:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            elif len(fields) == 1:
                net = fields[0]
            else:
                raise SystemExit(f"edge_congestion: unparsed line: {line}")

def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    plan = settings(sys.argv[2])
    strip = float(sys.argv[3]) if len(sys.argv) == 4 else 12.0
    cell = None
    use = {layer: {} for layer in TRACK_PITCH}
    nets = 0
    for net, boxes in guides(sys.argv[1]):
        nets += 1
        seen = {layer: set() for layer in TRACK_PITCH}
        for x0, y0, x1, y1, layer in boxes:
            if cell is None and x1 - x0 == y1 - y0:
                cell = x1 - x0
            if layer not in TRACK_PITCH:
                continue
            size = cell or (x1 - x0)
            for gx in range(x0 // size, (x1 - 1) // size + 1):
                for gy in range(y0 // size, (y1 - 1) // size + 1):
                    seen[layer].add((gx, gy))
        for layer, cells in seen.items():
            for key in cells:
                use[layer][key] = use[layer].get(key, 0) + 1
    if not nets or cell is None:
        raise SystemExit("edge_congestion: no guides read")
    step = cell * BIN
    width = int(plan["die_width"] * 1000)
    squares = max(1, int(strip * 1000) // step)
    last = (width - 1) // step
    edges = {"west": [c for c in range(squares)], "east": [last - c for c in range(squares)]}
    rows = range(int(plan["die_height"] * 1000 - 1) // step, -1, -1)
    print(f"{nets} nets; global-route cell {cell / 1000:.2f} um; map square {step / 1000:.2f} um; "
          f"strips of {squares} squares ({squares * step / 1000:.1f} um) from each edge")

    def share(layer, column, row):
        tracks = cell / TRACK_PITCH[layer]
        total = sum(use[layer].get((column * BIN + i, row * BIN + j), 0) for i in range(BIN) for j in range(BIN))
        return total / (BIN * BIN * tracks)

    for edge, columns in edges.items():
        print(f"\n{edge} edge: {'  '.join(f'{layer:<{squares}}' for layer in TRACK_PITCH)}")
        peaks = {layer: 0.0 for layer in TRACK_PITCH}
        sums = {layer: 0.0 for layer in TRACK_PITCH}
        for row in rows:
            parts = []
            for layer in TRACK_PITCH:
                line = ""
                for column in columns:
                    value = share(layer, column, row)
                    peaks[layer] = max(peaks[layer], value)
                    sums[layer] += value
                    line += "#" if value >= 1 else "." if value < 0.1 else str(int(value * 10))
                parts.append(line)
            print(f"{row * step / 1000:7.1f}     {'  '.join(f'{part:<{squares}}' for part in parts)}")
        count = len(rows) * len(columns)
        print(f"{edge} strip: " + "; ".join(f"{layer} mean {100 * sums[layer] / count:.0f}%, peak "
                                           f"{100 * peaks[layer]:.0f}%" for layer in TRACK_PITCH))

main()
