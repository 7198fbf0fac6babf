#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tomllib

CLOCK_ROOTS = {"u_clock_mux_core.u_mux": "clk", "u_clock_mux_lite.u_mux": "lite_clk"}

# stages whose hold repair runs in a known mode
HOLD_STAGES = {
    "cts_func": "after the tree, functional",
    "cts": "shift-mode session",
    "global_route": "global route, functional",
    "eco_func": "ECO, functional",
    "eco": "ECO, shift",
}

# Timing-driven global placement and the placement's design repair both buffer with rebuffer names, while
# repair_timing uses the same prefix for setup, so the stage that added the cell decides.
DESIGN_REPAIR_STAGES = {"global_place", "place_repair_design"}

PHYSICAL = {"tap cells": "TAPCELL", "fill": "FILLER", "decaps": "DECAP"}

POWER_GROUPS = [
    ("macros", ["memory macros"]),
    ("clock tree", ["clock tree buffers", "clock gates", "clock muxes"]),
    ("registers", ["scan flops", "synchronizer flops", "latches"]),
    ("combinational logic", ["logic from synthesis", "setup repair, restructured logic"]),
    ("repair buffers", ["hold repair", "setup repair", "design repair"]),
    ("port buffers", ["port buffers"]),
    ("spare, tie and physical", ["spare cells", "spare tie cells", "tie cells", "tap cells", "fill", "decaps"]),
]


def fail(message):
    print(f"census: {message}", file=sys.stderr)
    sys.exit(1)


def read_components(path):
    cells = {}
    expected = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        if expected is None:
            fail(f"{path} has no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    if len(cells) != expected:
        fail(f"{path} declares {expected} components, {len(cells)} were read")
    return cells


def read_nets(path):
    pins_of_net = {}
    net_of_pin = {}
    expected = None
    name = None
    collecting = False
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                expected = int(line.split()[1])
                break
        if expected is None:
            fail(f"{path} has no NETS section")
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                pins_of_net[name] = []
                collecting = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if not collecting:
                continue
            cut = re.search(r"(^|\s)\+\s|;", text)
            if cut:
                text = text[:cut.start()]
                collecting = False
            for instance, pin in pin_pattern.findall(text):
                instance = instance.replace("\\", "")
                pins_of_net[name].append((instance, pin))
                if instance != "PIN":
                    net_of_pin[(instance, pin)] = name
    if len(pins_of_net) != expected:
        fail(f"{path} declares {expected} nets, {len(pins_of_net)} were read")
    return pins_of_net, net_of_pin


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|INV)", cell) is not None


def classify(name, cell, stage, first_stage):
    """Class and subclass of a final instance, or None when no rule matches."""
    for label, prefix in PHYSICAL.items():
        if cell.startswith(prefix):
            return label, ""
    if cell.startswith("fake"):
        return "memory macros", ""
    if re.fullmatch(r"spare_\d+_\d+", name):
        return ("spare tie cells", "") if cell.startswith("TIE") else ("spare cells", "")
    if name.startswith("u_clock_mux_"):
        return "clock muxes", ""
    if cell.startswith("ICG"):
        return "clock gates", ""
    if re.fullmatch(r"(clkbuf_\S+|clkload\d+|lite_delay\d+|memory_clock\d+|memory_clock_delay\d+|scan_clock\d*)", name):
        return "clock tree buffers", ""
    if re.fullmatch(r"(hold|delay_load)\d+", name):
        return "hold repair", HOLD_STAGES.get(stage, stage)
    if re.fullmatch(r"(input|output|output_buffer|output_register_buffer)\d+", name):
        return "port buffers", ""
    if re.fullmatch(r"(load_slew|max_cap|fanout|wire|max_length)\d+", name):
        return "design repair", ""
    if re.fullmatch(r"rebuffer\d+", name):
        return ("design repair" if stage in DESIGN_REPAIR_STAGES else "setup repair"), ""
    if re.fullmatch(r"(split|clone|gate_clone|sizeup|buffer)\d+", name):
        return "setup repair", ""
    if re.fullmatch(r"remap\d+", name):
        return "setup repair, restructured logic", ""
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells", ""
    if name == "scan_lockup" and cell.startswith("DLL"):
        return "latches", ""
    if stage != first_stage:
        return None
    if cell.startswith("SDF"):
        return "scan flops", ""
    if cell.startswith("DFF"):
        return "synchronizer flops", ""
    if cell.startswith(("DHL", "DLL")):
        return "latches", ""
    if re.fullmatch(r"_\d+_|\S+\.u_\w+|\S+\$_\w+", name):
        return "logic from synthesis", ""
    return None


def trace_clocks(cells, pins_of_net, net_of_pin):
    """Clock that reaches each cell from its port through buffers, inverters, its clock mux and clock gates."""
    port_net = {instance_pin[1]: net for net, pins in pins_of_net.items() for instance_pin in pins if instance_pin[0] == "PIN"}
    reached = collections.defaultdict(set)
    for root, clock in CLOCK_ROOTS.items():
        if root not in cells:
            fail(f"clock mux {root} is not in the final layout")
        if clock not in port_net:
            fail(f"the final layout has no port {clock}")
        pending = [port_net[clock]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in pins_of_net[net]:
                if instance == "PIN":
                    continue
                cell = cells[instance]
                output = None
                if instance == root and pin != "Y":
                    output = "Y"
                elif is_buffer(cell) and pin == "A":
                    output = "Y"
                elif cell.startswith("ICG") and pin == "CLK":
                    output = "GCLK"
                elif pin in ("Y", "GCLK"):
                    continue
                reached[instance].add(clock)
                if output and (instance, output) in net_of_pin:
                    pending.append(net_of_pin[(instance, output)])
        if root not in reached:
            fail(f"the port {clock} does not reach its clock mux {root}")
    return {instance: "+".join(sorted(clocks)) for instance, clocks in reached.items()}


def hold_loads(start, cells, pins_of_net, net_of_pin):
    """Kinds of the load pins that a hold cell feeds, through further buffers."""
    kinds = collections.Counter()
    pending = [(net_of_pin.get((start, "Y")), start)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in pins_of_net[net]:
            if instance == driver:
                continue
            if instance == "PIN":
                kinds["output port"] += 1
                continue
            cell = cells[instance]
            if is_buffer(cell) and pin == "A":
                pending.append((net_of_pin.get((instance, "Y")), instance))
            elif cell.startswith("fake"):
                kinds["memory input"] += 1
            elif pin == "SI":
                kinds["SI"] += 1
            elif pin == "SE":
                kinds["SE"] += 1
            elif pin == "D" and cell.startswith(("SDF", "DFF", "DHL", "DLL")):
                kinds["D"] += 1
            else:
                kinds["logic input"] += 1
    return kinds


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


GATED_BANKS = {"entries": ("g_entry", "entry"), "literal_slot": ("g_literal_slot", "slot"),
               "pair_slot": ("g_pair_slot", "slot")}


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\]\.u_\w+|u_\w+)\.", name)
    return match.group(1) if match else "top level"


def bank_of(name):
    """Register of a flop, by its name without bit indices and the suffix that synthesis adds."""
    unit = unit_of(name)
    rest = name[len(unit) + 1:] if unit != "top level" else name
    rest = re.sub(r"\$.*$", "", rest)
    return unit, re.sub(r"(\[\d+\])+$", "", re.sub(r"(\[\d+\])+\.?$", "", rest)) or rest


def read_activity(path):
    """Toggle rate and share of time high of every pin that the sign-off power check annotated."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line)
            if not match:
                # the values end where the script that applies them begins
                if line.startswith("foreach ") and activity:
                    break
                fail(f"{path} line {number} is not understood")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_duty(path):
    cycles = None
    shares = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "ENABLE":
                continue
            if fields[1] == "cycles":
                cycles = int(fields[2])
            elif fields[1] in ("memory", "bank") and len(fields) == 4:
                shares[fields[2]] = int(fields[3])
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    if not cycles or not shares:
        fail(f"{path} holds no ENABLE lines of a finished run")
    return {name: high / cycles for name, high in shares.items()}, cycles


def clock_sinks(start, cells, pins_of_net, net_of_pin):
    """Flops and macro clock pins behind a clock cell, through buffers, inverters and clock gates."""
    sinks = []
    output = "GCLK" if cells[start].startswith("ICG") else "Y"
    pending = [net_of_pin.get((start, output))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in pins_of_net[net]:
            if instance in ("PIN", start):
                continue
            cell = cells[instance]
            if cell.startswith("ICG") and pin == "CLK":
                pending.append(net_of_pin.get((instance, "GCLK")))
            elif is_buffer(cell) and pin == "A":
                pending.append(net_of_pin.get((instance, "Y")))
            elif cell.startswith("fake") or cell.startswith(("SDF", "DFF", "DHL", "DLL")):
                sinks.append(instance)
    return sinks


def unit_tables(cells, classes, power, internal, pins_of_net, net_of_pin, activity_path, duty_path):
    """Power of each memory, registers and clock tree of each unit, and the saving of candidate clock gates."""
    registers = {"scan flops", "synchronizer flops", "latches"}
    unit_registers = collections.Counter()
    unit_flops = collections.Counter()
    bank_power = collections.Counter()
    bank_flops = collections.Counter()
    for name, (label, _) in classes.items():
        if label in registers:
            unit_registers[unit_of(name)] += power[name]
            unit_flops[unit_of(name)] += 1
            bank = bank_of(name)
            bank_power[bank] += power[name]
            bank_flops[bank] += 1

    # Each clock buffer's power is shared among the units of the flops and memories behind it.
    unit_clock = collections.Counter()
    sink_clock = collections.Counter()
    gate_power = []
    for name, (label, _) in classes.items():
        if label not in ("clock tree buffers", "clock gates"):
            continue
        if label == "clock gates":
            gate_power.append(power[name])
        sinks = clock_sinks(name, cells, pins_of_net, net_of_pin)
        for sink in sinks:
            owner = sink if cells[sink].startswith("fake") else unit_of(sink)
            unit_clock[owner] += power[name] / len(sinks)
            sink_clock[sink] += power[name] / len(sinks)
    rows = []
    for unit in sorted(set(unit_registers) | set(unit_clock), key=lambda unit: -(unit_registers[unit] + unit_clock[unit])):
        rows.append([unit, unit_flops[unit], f"{unit_registers[unit] * 1e3:.3f}", f"{unit_clock[unit] * 1e3:.3f}",
                     f"{(unit_registers[unit] + unit_clock[unit]) * 1e3:.3f}"])
    print_table("registers and clock tree by unit (mW; a clock cell's power is shared among the flops and memories "
                "behind it)", ["unit", "flops", "registers", "clock tree", "both"], rows)

    rows = []
    for bank, watts in sorted(bank_power.items(), key=lambda item: -item[1])[:25]:
        rows.append([f"{bank[0]}.{bank[1]}", bank_flops[bank], f"{watts * 1e3:.3f}"])
    print_table("largest registers (mW)", ["register", "flops", "mW"], rows)

    if not activity_path:
        return
    activity = read_activity(activity_path)
    duty, cycles = read_duty(duty_path) if duty_path else ({}, 0)
    memory_rows = []
    estimate = 0.0
    for name, cell in sorted(cells.items()):
        if not cell.startswith("fake"):
            continue
        if cell.startswith("fakeregfile"):
            ports = [("rclk", "ren_in", f"{name.rsplit('.', 1)[0]}.read"), ("wclk", "wen_in", f"{name.rsplit('.', 1)[0]}.write")]
        else:
            ports = [("clk", "ce_in", name.rsplit(".", 1)[0])]
        for clock_pin, enable_pin, duty_name in ports:
            for pin in (clock_pin, enable_pin):
                if f"{name}.{pin}" not in activity:
                    fail(f"no activity of {name}.{pin}")
            if name not in internal:
                fail(f"no internal power of {name}")
            high = activity[f"{name}.{enable_pin}"][1]
            pin_watts = internal[name] / len(ports)
            saving = pin_watts * (1 - high)
            estimate += saving
            memory_rows.append([name, clock_pin, f"{pin_watts * 1e3:.3f}", f"{100 * high:.1f}",
                                f"{100 * duty[duty_name]:.1f}" if duty_name in duty else "-",
                                f"{saving * 1e3:.3f}"])
    print_table("memories: internal power of each clock pin as the view counts it (every edge, without the limits' estimate), share of time with the enable "
                "pin high in the sign-off workload run, share of cycles in the bench's workload run, and the saving of "
                "a gate that clocks the pin only then (mW, %)",
                ["memory", "clock", "mW", "enable high %", "cycles %", "saving mW"], memory_rows)
    print(f"\nmemory gates: estimated saving {estimate * 1e3:.3f} mW")

    if not duty:
        return
    # A gated register bank keeps its flops' power and the clock share of its leaves only in the cycles in
    # which it loads; the gate's own cost is taken as the mean power of the design's clock gates.
    gate_cost = sum(gate_power) / len(gate_power) if gate_power else 0.0
    bank_rows = []
    total = 0.0
    for bank_name, share in sorted(duty.items()):
        if "." not in bank_name or bank_name.split(".")[0] not in {unit_of(name) for name in cells} or \
                bank_name.split(".")[0].startswith(("u_input_buffer", "u_huffman_table", "u_literal_buffer",
                                                     "u_fse_table", "u_window_bank")):
            continue
        match = re.fullmatch(r"(\S+?)\.(\w+)(?:\[(\d+)\])?", bank_name)
        if not match:
            fail(f"bank {bank_name} is not understood")
        unit, register, index = match.groups()
        members = [name for name, (label, _) in classes.items() if label in registers and bank_of(name) == (unit, register)
                   and (index is None or re.match(rf"{re.escape(unit)}\.{register}\[{index}\]", name))]
        # from release 1.4 each gated entry or slot is a register of its own generate block
        if not members and register in GATED_BANKS and index is not None:
            block, own = GATED_BANKS[register]
            members = [name for name, (label, _) in classes.items() if label in registers
                       and re.match(rf"{re.escape(unit)}\.{block}\[{index}\]\.{own}(\[|\$|$)", name)]
        if not members:
            fail(f"no flops of {bank_name}")
        flop_watts = sum(power[name] for name in members)
        leaf_watts = sum(sink_clock[name] for name in members)
        saving = (flop_watts + leaf_watts) * (1 - share) - gate_cost
        total += saving
        bank_rows.append([bank_name, len(members), f"{flop_watts * 1e3:.3f}", f"{leaf_watts * 1e3:.3f}",
                          f"{100 * share:.2f}", f"{saving * 1e3:.3f}"])
    print_table(f"register banks: flops, their power and their clock share, share of the bench's workload cycles with "
                f"the load enable high ({cycles} cycles), and the saving of a gate less its own cost "
                f"({gate_cost * 1e6:.1f} uW) (mW)",
                ["bank", "flops", "registers", "clock", "load %", "saving"], bank_rows)
    print(f"\nregister bank gates: estimated saving {total * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Cells of the final layout by origin, and their power.")
    parser.add_argument("defs", nargs="+", help="stage DEFs in flow order, the final layout last")
    parser.add_argument("--power", help="instances.tsv of the sign-off power check")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] adds to each macro")
    parser.add_argument("--out-tsv", help="one row per final instance")
    parser.add_argument("--activity", help="activity.tcl of the sign-off power check, for the memory enables")
    parser.add_argument("--duty", help="log of the workload run with scripts/enable_duty.sv bound in")
    args = parser.parse_args()

    stages = [os.path.basename(path).removesuffix(".def") for path in args.defs]
    if len(set(stages)) != len(stages):
        fail("two stage DEFs have the same name")
    for path in args.defs:
        if not os.path.isfile(path):
            fail(f"no stage DEF {path}")

    # first stage of every name
    origin = {}
    for stage, path in zip(stages, args.defs):
        for name in read_components(path):
            origin.setdefault(name, stage)
    final_path = args.defs[-1]
    cells = read_components(final_path)
    pins_of_net, net_of_pin = read_nets(final_path)

    classes = {}
    unmatched = []
    for name, cell in cells.items():
        found = classify(name, cell, origin[name], stages[0])
        if found is None:
            unmatched.append(f"{name} ({cell}, added at {origin[name]})")
        classes[name] = found
    if unmatched:
        fail(f"no rule matches {len(unmatched)} of the final instances: {', '.join(unmatched[:10])}")

    clock_of = trace_clocks(cells, pins_of_net, net_of_pin)
    for name, (label, _) in classes.items():
        if label in ("clock tree buffers", "clock gates") and name not in clock_of:
            fail(f"{label}: {name} is on neither clock tree ({', '.join(CLOCK_ROOTS.values())})")
        if label == "clock tree buffers":
            classes[name] = (label, clock_of[name])

    # Spare cells that the patch took have an input off their group's tie net.
    for name, (label, _) in classes.items():
        if label == "spare cells":
            classes[name] = (label, "free")
    # Logic that the patch left without loads has its inputs on a tie net of the spare cells.
    for net, pins in pins_of_net.items():
        tie = re.fullmatch(r"spare_\d+_tie\d+", net)
        for instance, pin in pins:
            label = classes.get(instance, ("", ""))[0]
            if label == "spare cells" and not tie and pin not in ("Y", "QN"):
                classes[instance] = (label, "used")
            elif label == "logic from synthesis" and tie:
                classes[instance] = (label, "without loads after the patch")

    # census
    counts = collections.Counter()
    for name, (label, detail) in classes.items():
        counts[(label, detail, origin[name])] += 1
    physical = set(PHYSICAL)
    order = [member for _, members in POWER_GROUPS for member in members]
    rows = [[label, detail or "-", stage, count] for (label, detail, stage), count in
            sorted(counts.items(), key=lambda item: (order.index(item[0][0]), stages.index(item[0][2]), item[0][1]))]
    placed = sum(count for (label, _, _), count in counts.items() if label not in physical)
    rows.append(["placed cells without fill", "", "", placed])
    rows.append(["physical cells", "", "", sum(count for (label, _, _), count in counts.items() if label in physical)])
    rows.append(["all instances", "", "", len(cells)])
    print_table(f"cells of {final_path} by class and stage that added them", ["class", "detail", "stage", "cells"], rows)

    # hold cells, what they feed and their cell types
    hold_kinds = ["SI", "D", "memory input", "SE", "output port", "logic input"]
    hold_rows = []
    type_rows = []
    feeds = {}
    for name, (label, detail) in classes.items():
        if label == "hold repair":
            feeds[name] = hold_loads(name, cells, pins_of_net, net_of_pin)
    for detail in sorted({detail for label, detail in classes.values() if label == "hold repair"},
                         key=lambda text: min(stages.index(origin[name]) for name in feeds if classes[name][1] == text)):
        members = [name for name in feeds if classes[name][1] == detail]
        ends = collections.Counter()
        cell_types = collections.Counter(cell_kind(cells[name]) for name in members)
        for name in members:
            kinds = [kind for kind in hold_kinds if feeds[name][kind]]
            if not kinds:
                fail(f"hold cell {name} feeds no load")
            ends[kinds[0] if len(kinds) == 1 else "mixed"] += 1
        hold_rows.append([detail, len(members)] + [ends[kind] for kind in hold_kinds + ["mixed"]])
        type_rows.append([detail, ", ".join(f"{kind} {count}" for kind, count in cell_types.most_common())])
    print_table("hold cells by the load pins that they end at through further buffers (cells)",
                ["hold repair", "cells"] + hold_kinds + ["mixed"], hold_rows)
    print_table("hold cell types", ["hold repair", "types"], type_rows)

    # power
    if args.power:
        power = {}
        with open(args.power) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{args.power} has no instance, cell and total_w columns")
            column = header.index("total_w")
            internal_column = header.index("internal_w") if "internal_w" in header else None
            internal = {}
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    power[fields[0]] = float(fields[column])
                    if internal_column is not None:
                        internal[fields[0]] = float(fields[internal_column])
                except (IndexError, ValueError):
                    fail(f"{args.power} line {number} is not understood")
        missing = sorted(set(power) - set(cells))
        if missing:
            fail(f"{len(missing)} of the instances of {args.power} are not in the final layout: {', '.join(missing[:10])}")
        missing = sorted(name for name, (label, _) in classes.items() if label not in physical and name not in power)
        if missing:
            fail(f"{len(missing)} of the final cells have no power in {args.power}: {', '.join(missing[:10])}")
        liberty_total = sum(power.values())
        liberty_power = dict(power)

        estimates = {}
        if args.limits:
            with open(args.limits, "rb") as handle:
                estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
            if not estimates:
                fail(f"{args.limits} has no [power.macro_mw]")
        added = 0.0
        for name, cell in cells.items():
            if classes[name][0] == "memory macros" and cell in estimates:
                power[name] += estimates[cell] / 1e3
                added += estimates[cell] / 1e3
        total = sum(power.values())
        if total <= 0:
            fail(f"{args.power} sums to no power")

        by_class = collections.Counter()
        for name, (label, _) in classes.items():
            by_class[label] += power.get(name, 0.0)
        power_rows = []
        for group, members in POWER_GROUPS:
            watts = sum(by_class[member] for member in members)
            power_rows.append([group, f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"])
        power_rows.append(["total", f"{total * 1e3:.3f}", "100.0"])
        print_table(f"power by group, {args.power} (mW)", ["group", "mW", "%"], power_rows)
        print_table("power by class (mW)", ["class", "mW", "%"],
                    [[label, f"{by_class[label] * 1e3:.3f}", f"{100 * by_class[label] / total:.2f}"]
                     for label in order if label in by_class])
        print(f"\ninstances: {liberty_total * 1e3:.3f} mW, macro estimates added: {added * 1e3:.3f} mW, "
              f"total {total * 1e3:.3f} mW")

        hold_power = collections.Counter()
        for name, (label, detail) in classes.items():
            if label == "hold repair":
                hold_power[detail] += power[name]
        print_table("hold cell power by stage (mW)", ["hold repair", "mW", "%"],
                    [[detail, f"{watts * 1e3:.3f}", f"{100 * watts / total:.2f}"] for detail, watts in hold_power.items()])

    if args.power:
        unit_tables(cells, classes, liberty_power, internal, pins_of_net, net_of_pin, args.activity, args.duty)

    if args.out_tsv:
        with open(args.out_tsv, "w") as handle:
            handle.write("instance\tcell\tstage\tclass\tdetail\tclock\n")
            for name, cell in cells.items():
                label, detail = classes[name]
                handle.write(f"{name}\t{cell}\t{origin[name]}\t{label}\t{detail}\t{clock_of.get(name, '')}\n")


if __name__ == "__main__":
    main()
