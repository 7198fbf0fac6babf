"""Plan of a metal-only change: what the new netlist changes against the base, and the spare gates for it.

Usage: eco_plan.py BASE.v NEW.v SPARE_CELLS.tsv PLAN.tsv

BASE.v is the netlist of the routed base (scan inserted), NEW.v the synthesis of the changed sources.
Both are simulated on the same random patterns (scripts/netlist_logic.py), with scan_en low (scan is
compared in functional mode, as the equivalence check does) and test_mode free.
A point is changed when its signature differs: an output port, or the next state (D) of a register of
the same name; a register that only NEW.v has is new. For each changed point the plan gives a small
circuit of the spare cells' types (the types and counts that SPARE_CELLS.tsv lists) whose inputs are
nets of the base with the right signature:
  - the fan-in of the point in NEW.v is walked back until it reaches nets whose signature, or its
    complement, some net of the base has; those nets (and, for a changed register, its present D net)
    are the candidate inputs;
  - a circuit of one spare gate is tried first, then of two, the first feeding the second; the one with
    the fewest cells (then the fewest inverters) is taken;
  - a new register takes a spare scan flop, whose only output is QN: the flop holds the register's value;
  - an output port whose new signature is the complement of a new register's state is driven from that
    flop's QN through the port's present buffer.
The plan is then applied to a copy of the base in memory and simulated again: every changed point must
then match NEW.v, and nothing else may change, or the script fails. It writes PLAN.tsv (read by the layout
stage flow/patch.tcl) and prints what it found.
"""
import itertools
import re
import sys

import netlist_logic as nl

MASK = nl.MASK
HELD = {"scan_en": 0}
# spare types that may form logic, by the kit's cell name up to the drive strength
LOGIC_TYPES = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "OAI22", "AO21", "AO22", "AO221", "XOR2"]
FLOP_TYPE = "SDFH"
MAX_POOL = 13


def fail(text):
    raise SystemExit(f"eco_plan: FAIL, {text}")


def spare_types(path):
    """Count and the smallest cell of each spare type in the spare-cell list."""
    counts, cells = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["group", "instance", "cell"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            cell = line.split("\t")[2]
            kind = cell.split("x")[0] if not cell.startswith("XOR") else "XOR2"
            kind = {"INV": "INV", "BUF": "BUF"}.get(kind, kind)
            counts[kind] = counts.get(kind, 0) + 1
            cells.setdefault(kind, set()).add(cell)
    smallest = {kind: sorted(names, key=lambda c: (len(c), c))[0] for kind, names in cells.items()}
    return counts, smallest


class Gate:
    """A spare type's function over signatures, from the kit's Liberty."""

    def __init__(self, library, cell):
        self.cell = cell
        info = library.cell(cell)
        self.inputs = sorted(p for p, (d, _) in info["pins"].items() if d == "input")
        outputs = [p for p, (d, _) in info["pins"].items() if d == "output"]
        if len(outputs) != 1:
            fail(f"{cell} has {len(outputs)} outputs")
        self.output = outputs[0]
        self.code = library.evaluator(cell, self.output)

    def __call__(self, values):
        return eval(self.code, {}, {"p": dict(zip(self.inputs, values))}) & MASK


class Literal:
    def __init__(self, sig, net, inverted):
        self.sig, self.net, self.inverted = sig, net, inverted

    def cost(self):
        return 1 if self.inverted else 0

    def text(self):
        return f"~{self.net}" if self.inverted else self.net


def candidate_literals(base, new, target_net, index, extra=(), boundary=None):
    """Base nets that match the frontier of the target's fan-in in NEW.v, in both polarities.

    With boundary (a set of base nets), the whole fan-in is walked and only matches among those nets
    count, and the walk stops at each: the registers' D nets and outputs and the input ports, for a new
    register, whose next state is most often a function of the others' next states.
    """
    frontier = {}
    stack, seen = [target_net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sig = new.value(net)
        if boundary is not None:
            matched = [value for value in (sig, ~sig & MASK)
                       if net != target_net and value in index and index[value] in boundary]
            for value in matched:
                frontier[value] = net
            if matched:
                continue
        elif net != target_net and (sig in index or (~sig & MASK) in index):
            frontier[sig] = net
            continue
        source = new.driver.get(net)
        if source is None or source[0] == "port":
            continue
        if source[0] == "assign":
            stack.append(source[1])
            continue
        instance, _ = source
        if instance in new.sequential:
            continue
        cell, pins = new.netlist.instances[instance]
        for pin, fanin in pins.items():
            if new.library.cell(cell)["pins"].get(pin, ("", ""))[0] == "input":
                stack.append(fanin)
    literals = {}
    if boundary is not None:
        index = {sig: net for sig, net in index.items() if net in boundary}
    for sig in list(frontier) + [base.value(net) for net in extra]:
        for value, inverted in ((sig, False), (~sig & MASK, True)):
            if value in index:
                literals.setdefault(value, Literal(value, index[value], False))
            elif (~value & MASK) in index and value not in literals:
                literals[value] = Literal(value, index[~value & MASK], True)
    return list(literals.values())


def bits(sig):
    return [(sig >> k) & 1 for k in range(nl.WIDTH)]


def depends_only_on(target, literals):
    """Whether the target is a function of the literals over the patterns."""
    columns = [bits(literal.sig) for literal in literals]
    seen = {}
    for k, value in enumerate(bits(target)):
        key = tuple(column[k] for column in columns)
        if seen.setdefault(key, value) != value:
            return False
    return True


def smallest_support(target, literals):
    """Drop signals (a signature and its complement together) while the target stays a function of the
    rest; every literal of the signals that stay is kept."""
    def signal(literal):
        return min(literal.sig, ~literal.sig & MASK)
    signals = sorted({signal(literal) for literal in literals})
    if not depends_only_on(target, literals):
        return None
    for value in signals:
        rest = [literal for literal in literals if signal(literal) != value]
        if depends_only_on(target, rest):
            literals = rest
    return literals


def next_state_literals(base, new, register, changed, index):
    """For a new register that drives changed output ports: the D nets of the base's registers that the
    logic of those ports reads, in both polarities, and the input ports that it reads."""
    state = nl.leaf_value(f"reg:{register}")
    ports = [name for kind, name in changed if kind == "port"
             and new.value(name) in (state, ~state & MASK)]
    if not ports:
        fail(f"new register {register} drives no changed output")
    literals = {}
    for port in ports:
        for net in base.cone(port):
            source = base.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                nets = [net]
            elif source[0] == "assign" or source[0] not in base.sequential:
                continue
            else:
                instance = source[0]
                if base.netlist.instances[instance][0].startswith(("fake", "ICG")):
                    continue
                nets = [base.pin_net(instance, "D")]
            for item in nets:
                sig = base.value(item)
                for value, inverted in ((sig, False), (~sig & MASK, True)):
                    if value in index:
                        literals.setdefault(value, Literal(value, index[value], False))
                    elif value not in literals:
                        literals[value] = Literal(value, item, inverted)
    return list(literals.values())


def sibling_literals(base, register, index):
    """Nets of the base in the fan-in of the D nets of the register's bus (the same name, any index)."""
    stem = re.sub(r"\[\d+\]$", "", register)
    nets = set()
    for name, instance in base.registers.items():
        if re.sub(r"\[\d+\]$", "", name) == stem:
            nets.update(base.cone(base.pin_net(instance, "D")))
    literals = []
    for net in sorted(nets):
        sig = base.value(net)
        literals.append(Literal(sig, net, False))
        if (~sig & MASK) in index:
            literals.append(Literal(~sig & MASK, index[~sig & MASK], False))
        else:
            literals.append(Literal(~sig & MASK, net, True))
    return literals


def search(target, literals, gates, counts, old=None, confirm=None):
    """Smallest circuit of one or two spare gates over the literals that gives the target signature.

    With the changed register's present D net (old): where the new function only adds ones to the old
    one, an AO21 that adds the product of two literals to it is tried first, the literals filtered by the
    patterns that must become one. Otherwise every circuit of one or two gates is tried over at most
    MAX_POOL literals.
    """
    for literal in literals:
        if literal.sig == target:
            return {"cells": literal.cost(), "root": ("literal", literal)}
    if old is not None and counts.get("AO21", 0) and (old.sig & ~target & MASK) == 0:
        added = target & ~old.sig & MASK
        wide = [literal for literal in literals if (literal.sig & added) == added and (literal.sig & ~target & MASK) != MASK]
        found = []
        for first, second in itertools.combinations_with_replacement(wide, 2):
            product = first.sig & second.sig
            if product & ~target & MASK:
                continue
            cost = 1 + first.cost() + (second.cost() if second is not first else 0)
            found.append((cost, first.text(), second.text(), first, second))
        # Random patterns meet a rare case (one address and a read at once) only a few times: each
        # circuit found is held to more pattern sets before it is taken, the cheapest first.
        for cost, _, _, first, second in sorted(found, key=lambda item: item[:3]):
            if confirm is None or confirm(["AO21", first, second, old]):
                return {"cells": cost, "root": ("gate", "AO21", [first, second, old])}
    best = None
    constants = [Literal(0, "0", False)]
    pool = literals + constants
    if len(pool) > MAX_POOL:
        fail(f"{len(literals)} candidate nets, more than the {MAX_POOL - 1} that the search takes")
    # one gate
    firsts = {}
    for kind, gate in gates.items():
        if kind in ("INV", "BUF") or counts.get(kind, 0) == 0:
            continue
        for combo in itertools.product(pool, repeat=len(gate.inputs)):
            value = gate([literal.sig for literal in combo])
            cost = 1 + sum(literal.cost() for literal in combo)
            if value not in firsts or firsts[value][0] > cost:
                firsts[value] = (cost, kind, combo)
    if target in firsts:
        cost, kind, combo = firsts[target]
        return {"cells": cost, "root": ("gate", kind, list(combo))}
    # two gates: the first one's output is one input of the second, which has three inputs at most
    for kind, gate in gates.items():
        if kind in ("INV", "BUF") or counts.get(kind, 0) == 0 or len(gate.inputs) > 3:
            continue
        for position in range(len(gate.inputs)):
            for rest in itertools.product(pool, repeat=len(gate.inputs) - 1):
                values = [literal.sig for literal in rest]
                low = gate(values[:position] + [0] + values[position:])
                high = gate(values[:position] + [MASK] + values[position:])
                care = low ^ high
                if (low & ~care & MASK) != (target & ~care & MASK):
                    continue
                wanted = ~(target ^ high) & care & MASK
                for value, (cost, kind1, combo1) in firsts.items():
                    if (value ^ wanted) & care:
                        continue
                    if kind1 == kind and counts.get(kind, 0) < 2:
                        continue
                    total = cost + 1 + sum(literal.cost() for literal in rest)
                    if best is None or total < best["cells"]:
                        inner = ("gate", kind1, list(combo1))
                        inputs = list(rest[:position]) + [inner] + list(rest[position:])
                        best = {"cells": total, "root": ("gate", kind, inputs)}
    if best is None:
        fail("no circuit of one or two spare gates gives the new function")
    return best


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, new_path, spare_path, plan_path = sys.argv[1:]
    library = nl.Library()
    counts, smallest = spare_types(spare_path)
    gates = {kind: Gate(library, cell) for kind, cell in smallest.items() if kind in LOGIC_TYPES}
    base = nl.Logic(nl.Netlist(base_path), library, HELD)
    new = nl.Logic(nl.Netlist(new_path), library, HELD)

    # changed points
    changed = []
    for port in new.netlist.outputs:
        if port not in base.netlist.outputs:
            fail(f"port {port} is new")
        if not port.startswith("scan_out") and base.value(port) != new.value(port):
            changed.append(("port", port))
    for name, instance in sorted(new.registers.items()):
        if name not in base.registers:
            changed.append(("new", name))
        elif base.value(base.pin_net(base.registers[name], "D")) != new.value(new.pin_net(instance, "D")):
            changed.append(("register", name))
    removed = [name for name in base.registers if name not in new.registers and not name.startswith("spare_")]
    if removed:
        fail(f"{len(removed)} registers of the base are gone, such as {removed[:3]}")
    print(f"eco_plan: {len(changed)} changed points: " + ", ".join(f"{kind} {name}" for kind, name in changed))

    # every net of the base, by signature
    index = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        if net.startswith("spare_"):
            continue
        index.setdefault(base.value(net), net)

    # the registers' D nets and outputs, and the input ports
    boundary = set(base.netlist.inputs)
    for name, instance in base.registers.items():
        if name.startswith("spare_"):
            continue
        pins = base.netlist.instances[instance][1]
        boundary.update(pins[pin] for pin in ("D", "Q", "QN") if pin in pins)

    plan, ids = [], itertools.count(1)
    new_flops = {}

    def emit(node, sink):
        """Plan lines for a circuit node; returns the name that stands for its output."""
        if node[0] == "literal":
            literal = node[1]
            if not literal.inverted:
                return literal.net
            name = f"g{next(ids)}"
            plan.append(["gate", name, smallest["INV"], f"A={literal.net}", sink])
            return name
        _, kind, inputs = node
        gate = gates[kind]
        names = [emit(item, "") if isinstance(item, tuple) else
                 (emit(("literal", item), "") if item.net != "0" else "0") for item in inputs]
        name = f"g{next(ids)}"
        plan.append(["gate", name, smallest[kind]] + [f"{pin}={value}" for pin, value in zip(gate.inputs, names)] + [sink])
        return name

    for kind, name in changed:
        if kind == "port":
            continue
        instance = new.registers[name]
        target = new.value(new.pin_net(instance, "D"))
        extra = [base.pin_net(base.registers[name], "D")] if kind == "register" else []
        if kind == "register":
            literals = candidate_literals(base, new, new.pin_net(instance, "D"), index, extra)
            literals += sibling_literals(base, name, index)
        else:
            literals = next_state_literals(base, new, name, changed, index)
            support = smallest_support(target, literals)
            if support is None:
                fail(f"{name}: its next state is no function of the next states that it replaces")
            literals = support
        present = [literal for literal in literals if extra and literal.sig == base.value(extra[0])]
        print(f"eco_plan: {kind} {name}: {len(literals)} candidate nets", flush=True)
        found = search(target, literals, gates, counts, present[0] if present else None,
                       lambda circuit: confirm(base, new, instance, circuit, gates))
        print(f"eco_plan: {kind} {name}: {found['cells']} cells over {len(literals)} candidate nets")
        if kind == "register":
            sink = f"{base.registers[name]}/D"
            root = emit(found["root"], sink)
            if root == plan[-1][1] if plan else False:
                pass
        else:
            flop = f"f{next(ids)}"
            root = emit(found["root"], f"{flop}/D")
            new_flops[name] = flop
            plan.append(["flop", flop, smallest[FLOP_TYPE], f"D={root}", f"register={name}"])
    for kind, name in changed:
        if kind != "port":
            continue
        target = new.value(name)
        match = [(register, flop) for register, flop in new_flops.items()
                 if (~nl.leaf_value(f"reg:{register}") & MASK) == target]
        if not match:
            fail(f"output {name}: its new function is not a new register's complement")
        register, flop = match[0]
        source = base.driver.get(name)
        if source is None or source[0] == "port" or source[0] == "assign":
            fail(f"output {name} has no driving cell in the base")
        buffer, _ = source
        cell, pins = base.netlist.instances[buffer]
        if not cell.startswith("BUF"):
            fail(f"output {name} is driven by {cell}, not a buffer")
        plan.append(["port", name, buffer, f"A={flop}/QN", f"register={register}"])

    verify(base, new, plan, changed, library)
    with open(plan_path, "w") as handle:
        handle.write("# written by scripts/eco_plan.py: kind, name, cell or instance, inputs, sink\n")
        for line in plan:
            handle.write("\t".join(line) + "\n")
    for line in plan:
        print("eco_plan: " + " ".join(item for item in line if item))
    print(f"eco_plan: {sum(1 for line in plan if line[0] in ('gate', 'flop'))} spare cells, plan in {plan_path}")


EXTRA_SEEDS = range(2, 26)


def confirm(base, new, instance, circuit, gates):
    """Whether an AO21 over base literals gives the new D function of a register on more pattern sets."""
    kind, first, second, old = circuit
    for seed in EXTRA_SEEDS:
        b = nl.Logic(base.netlist, base.library, HELD, seed)
        n = nl.Logic(new.netlist, new.library, HELD, seed)
        values = []
        for literal in (first, second, old):
            value = b.value(literal.net)
            values.append(~value & MASK if literal.inverted else value)
        if gates[kind](values) != n.value(n.pin_net(instance, "D")):
            print(f"eco_plan: AO21 of {first.text()} and {second.text()} fails on pattern set {seed}")
            return False
    return True


def verify(base, new, plan, changed, library):
    """Apply the plan to a copy of the base in memory and compare every output and register again."""
    netlist = base.netlist
    instances = dict(netlist.instances)
    rename = {}
    for line in plan:
        if line[0] in ("gate", "flop"):
            pins = dict(item.split("=", 1) for item in line[3:] if "=" in item and not item.startswith("register="))
            pins = {pin: (f"patch_{value}" if value.startswith(("g", "f")) and value[1:].isdigit() else value)
                    for pin, value in pins.items()}
            pins = {pin: ("1'b0" if value == "0" else value) for pin, value in pins.items()}
            output = "QN" if line[0] == "flop" else Gate(library, line[2]).output
            pins[output] = f"patch_{line[1]}"
            instances[f"patch_{line[1]}"] = (line[2], pins)
            if line[0] == "flop":
                rename[f"patch_{line[1]}"] = [item for item in line if item.startswith("register=")][0][9:]
            sink = line[-1]
            if sink and "/" in sink and not sink.startswith(("f", "g")):
                instance, pin = sink.rsplit("/", 1)
                cell, old = instances[instance]
                instances[instance] = (cell, dict(old, **{pin: f"patch_{line[1]}"}))
        elif line[0] == "port":
            buffer = line[2]
            cell, old = instances[buffer]
            instances[buffer] = (cell, dict(old, A=f"patch_{line[3].split('=')[1].split('/')[0]}"))
    patched = nl.Netlist.__new__(nl.Netlist)
    patched.path, patched.inputs, patched.outputs = "patched base", netlist.inputs, netlist.outputs
    patched.assigns, patched.instances = netlist.assigns, instances
    logic = nl.Logic(patched, library, HELD)
    # the new flops hold the new registers
    original = logic.state_key
    logic.state_key = lambda instance: f"reg:{rename[instance]}" if instance in rename else original(instance)
    bad = []
    for port in new.netlist.outputs:
        if not port.startswith("scan_out") and logic.value(port) != new.value(port):
            bad.append(port)
    for name, instance in new.registers.items():
        if name in logic.registers:
            net = logic.pin_net(logic.registers[name], "D")
        else:
            flop = [i for i, r in rename.items() if r == name]
            if not flop:
                bad.append(name)
                continue
            net = logic.pin_net(flop[0], "D")
        if logic.value(net) != new.value(new.pin_net(instance, "D")):
            bad.append(name)
    if bad:
        fail(f"the patched base differs from the new netlist at {len(bad)} points, such as {bad[:5]}")
    print(f"eco_plan: the patched base matches the new netlist at {len(new.netlist.outputs)} outputs and"
          f" {len(new.registers)} registers")


if __name__ == "__main__":
    main()
