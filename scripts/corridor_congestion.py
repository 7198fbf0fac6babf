"""Prints a map of global-route demand on M4, M5 and M6 around the monitor keep-out and its corridor.

Each net's route guide takes one track of its layer in every global-route cell that it covers. Each map
character is the mean share of the layer's tracks taken in a square of 4 x 4 cells: '.' below 10%, then
the tens digit ('1' for 10% to 19% and so on), '#' at 100% or more. The corridor's columns are marked
with '|' above the map. Usage: corridor_congestion.py GUIDE_FILE SETTINGS_TCL
"""
import re
import sys

TRACK_PITCH = {"M4": 48, "M5": 48, "M6": 64}          # nm, as flow/floorplan.tcl makes the tracks
BIN = 4                                               # global-route cells in a map square

def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"set (\w+) (\S+)\s*$", line)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                pass
    width, height = values["die_width"], values["die_height"]
    return {"die_width": width, "die_height": height, "keepout_size": values["keepout_size"],
            "keepout_x": width / 3.0, "keepout_y": height / 2.0, "corridor_width": values["corridor_width"]}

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
                raise SystemExit(f"corridor_congestion: unparsed line: {line}")

def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    plan = settings(sys.argv[2])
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
        raise SystemExit("corridor_congestion: no guides read")
    half = plan["keepout_size"] / 2
    x_lo, x_hi = plan["keepout_x"] - half - 12, plan["keepout_x"] + half + 12
    y_lo, y_hi = plan["keepout_y"] - half - 6, plan["die_height"]
    c_lo, c_hi = plan["keepout_x"] - plan["corridor_width"] / 2, plan["keepout_x"] + plan["corridor_width"] / 2
    step = cell * BIN
    columns = range(int(x_lo * 1000) // step, int(x_hi * 1000) // step + 1)
    rows = range(int(y_hi * 1000) // step, int(y_lo * 1000) // step - 1, -1)
    print(f"{nets} nets; global-route cell {cell / 1000:.2f} um; map square {step / 1000:.2f} um; "
          f"x {columns[0] * step / 1000:.1f} to {(columns[-1] + 1) * step / 1000:.1f} um")
    for layer, pitch in TRACK_PITCH.items():
        tracks = cell / pitch
        marks = "".join("|" if (c + 1) * step > c_lo * 1000 and c * step < c_hi * 1000 else " " for c in columns)
        print(f"\n{layer}, {tracks:.1f} tracks a cell")
        print(f"{'':>7} {marks}")
        peak = 0.0
        for r in rows:
            line = ""
            for c in columns:
                total = sum(use[layer].get((c * BIN + i, r * BIN + j), 0) for i in range(BIN) for j in range(BIN))
                share = total / (BIN * BIN * tracks)
                peak = max(peak, share)
                line += "#" if share >= 1 else "." if share < 0.1 else str(int(share * 10))
            print(f"{r * step / 1000:7.1f} {line}")
        print(f"peak {100 * peak:.0f}% of the tracks in a map square")

main()
