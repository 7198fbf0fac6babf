#!/usr/bin/env python3
"""Hold cells of each repair session by the register whose D or SI pin they end at, through further buffers.

Reads the stage DEFs of a layout build folder (the names of scripts/census.py) and counts, for each hold
cell that a session added, the flip-flop pins that it feeds, by unit and register. Used for the layout
records of release 1.4.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402

STAGES = ["floorplan", "global_place", "place_repair_design", "place_repair_timing", "place", "cts_func_tree",
          "cts_func", "cts", "global_route", "route", "eco_func", "eco"]
SESSIONS = {"cts_func": "after the tree, functional", "cts": "shift-mode session",
            "global_route": "global route, functional", "eco_func": "ECO, functional", "eco": "ECO, shift mode"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pnr", help="folder of the stage DEFs")
    parser.add_argument("--top", type=int, default=10, help="registers listed per session")
    args = parser.parse_args()
    origin = {}
    for stage in STAGES:
        path = os.path.join(args.pnr, stage + ".def")
        if not os.path.isfile(path):
            census.fail(f"no stage DEF {path}")
        for name in census.read_components(path):
            origin.setdefault(name, stage)
    final = os.path.join(args.pnr, "eco.def")
    cells = census.read_components(final)
    pins_of_net, net_of_pin = census.read_nets(final)
    found = {stage: collections.Counter() for stage in SESSIONS}
    counted = collections.Counter()
    for name in cells:
        if not re.fullmatch(r"(hold|delay_load)\d+", name) or origin[name] not in SESSIONS:
            continue
        stage = origin[name]
        counted[stage] += 1
        pending = [(net_of_pin.get((name, "Y")), name)]
        seen = set()
        while pending:
            net, driver = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in pins_of_net[net]:
                if instance in (driver, "PIN"):
                    continue
                cell = cells[instance]
                if census.is_buffer(cell) and pin == "A":
                    pending.append((net_of_pin.get((instance, "Y")), instance))
                elif pin in ("D", "SI") and cell.startswith(("SDF", "DFF")):
                    unit, register = census.bank_of(instance)
                    found[stage][f"{unit}.{register} {pin}"] += 1
    for stage, title in SESSIONS.items():
        total = sum(found[stage].values())
        print(f"{title}: {counted[stage]} hold cells, {total} flip-flop pins reached")
        for register, count in found[stage].most_common(args.top):
            print(f"  {count:5d}  {register}")


if __name__ == "__main__":
    main()
