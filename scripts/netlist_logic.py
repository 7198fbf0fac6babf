"""Logic of a flat gate-level netlist, simulated on many random patterns at once.

A netlist is read from structural Verilog (one module, cells of the kit and the memories); each
combinational cell's function comes from the kit's Liberty. Every net gets a signature: a Python integer
whose bit k is the net's value in pattern k. The leaves of the logic are the input ports, the registers'
states, the memories' outputs and the tie cells; a leaf's value in each pattern is drawn from a seeded
generator keyed by its name, so two netlists with the same ports and register names see the same values
and their signatures can be compared net by net. Registers are the kit's flops (SDFH, DFFHQN and the
like); a register's name is its instance name without synthesis's suffix ($_DFF_P_ and the like). The
state is the value that the register holds, so an inverting output (QN) reads its complement.

Used by scripts/eco_plan.py. Anything it can't read fails.
"""
import glob
import gzip
import hashlib
import os
import random
import re

COUNTED = 4096
WIDTH = 8192 + COUNTED
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")
MASK = (1 << WIDTH) - 1


def fail(text):
    raise SystemExit(f"netlist_logic: {text}")


# ---------------------------------------------------------------- Liberty

def _liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    files += [os.path.join(platform, f"{macro}.lib") for macro in MACROS]
    if not files:
        fail(f"no Liberty files of the TT corner under {platform}")
    return files


def _to_python(function):
    """A Liberty function ('(A1 * A2) + !B', 'A B', 'A^B') as a Python expression over pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token) is not None
        if operand_start and previous is not None and (re.match(r"[A-Za-z0-9_]", previous) or previous in (")", "'")):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token == "'":
            fail(f"postfix complement in Liberty function {function!r} is not handled")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "-1")
        elif re.match(r"[A-Za-z_]", token):
            if token in ("0", "1"):
                out.append(token)
            else:
                out.append(f"p[{token!r}]")
        else:
            fail(f"token {token!r} in Liberty function {function!r}")
        previous = token
    return " ".join(out)


class Library:
    """Pins, directions and functions of the kit's cells."""

    def __init__(self):
        self.cells = {}
        for path in _liberty_files():
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                brace = text.find("{", index), text.find("}", index)
                if brace[1] < 0:
                    fail(f"unbalanced braces in the Liberty group of {name}")
                if 0 <= brace[0] < brace[1]:
                    depth += 1
                    index = brace[0] + 1
                else:
                    depth -= 1
                    index = brace[1] + 1
            body = text[start:index]
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            self.cells[name] = {"sequential": sequential, "pins": pins}

    def outputs(self, cell):
        return [pin for pin, (direction, _) in self.cell(cell)["pins"].items() if direction == "output"]

    def cell(self, cell):
        if cell not in self.cells and cell.startswith("fake"):
            self.cells[cell] = {"sequential": True, "pins": {}}
        if cell not in self.cells:
            fail(f"cell {cell} is not in the kit's Liberty")
        return self.cells[cell]

    def evaluator(self, cell, pin):
        direction, function = self.cell(cell)["pins"][pin]
        if function is None:
            fail(f"output {cell}/{pin} has no function")
        return compile(_to_python(function), f"{cell}/{pin}", "eval")


# ---------------------------------------------------------------- Verilog

def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


class Netlist:
    """Instances (name -> cell, {pin: net}), ports and assigns of one flat module."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules; one flat module is read")
        self.path = path
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.assigns = []
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = self._statements(body)
        for statement in statements[1:]:
            self._statement(statement)

    @staticmethod
    def _statements(body):
        out, current, index = [], [], 0
        # split on ';' outside escaped names (escaped names end at white space)
        tokens = re.findall(r"\\\S+|[^\\;]+|;", body)
        for token in tokens:
            if token == ";":
                out.append("".join(current).strip())
                current = []
            else:
                current.append(token + (" " if token.startswith("\\") else ""))
        if "".join(current).strip():
            out.append("".join(current).strip())
        return out

    @staticmethod
    def _bits(declaration):
        match = re.match(r"(?:input|output|wire|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", declaration, re.S)
        msb, lsb, names = match.groups()
        result = []
        for name in re.split(r"\s*,\s*", names.strip()):
            name = _name(name)
            if msb is None:
                result.append(name)
            else:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    result.append(f"{name}[{bit}]")
        return result

    def _statement(self, statement):
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "input":
            self.inputs += self._bits(statement)
        elif keyword == "output":
            self.outputs += self._bits(statement)
        elif keyword in ("wire", "inout"):
            pass
        elif keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=\s]+(?:\s*\[\d+\])?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{self.path}: assign not read: {statement[:80]}")
            self.assigns.append((self._net(match.group(1)), self._net(match.group(2))))
        elif keyword == "":
            pass
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{self.path}: statement not read: {statement[:80]}")
            cell, name, pins = match.group(1), _name(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    members = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                    for index, member in enumerate(members):
                        connections[f"{pin.group(1)}[{len(members) - 1 - index}]"] = self._net(member)
                elif net:
                    connections[pin.group(1)] = self._net(net)
            self.instances[name] = (cell, connections)

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            name = text.split()[0][1:]
            rest = text[len(text.split()[0]):].strip()
            return name + rest.replace(" ", "")
        if re.match(r"^\d+'b[01]$", text):
            return "1'b" + text[-1]
        return text.replace(" ", "")


# ---------------------------------------------------------------- simulation

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def leaf_value(key, seed=1):
    """A leaf's values: of the first 8,192 patterns, a quarter with ones at a probability of 1/2, a quarter
    at 1/32, a quarter at 31/32 and a quarter at 1/2 again, so that wide decodes and their neighbours are
    met too; then 4,096 patterns that count through the low twelve bits of every input bus."""
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = random.Random(digest)
    quarter = (WIDTH - COUNTED) // 4
    words = [generator.getrandbits(quarter) for _ in range(11)]
    sparse = words[1] & words[2] & words[3] & words[4] & words[5]
    dense = words[6] | words[7] | words[8] | words[9] | words[10]
    value = 0
    for index, part in enumerate((words[0], sparse, dense, generator.getrandbits(quarter))):
        value |= part << (index * quarter)
    # a last block counts through every value of each input bus's low twelve bits at once, so that every
    # address of a decode is met, with the other leaves at random
    found = re.match(r"port:.*\[(\d+)\]$", key)
    if found and int(found.group(1)) < 12:
        bit = int(found.group(1))
        part = sum(1 << k for k in range(COUNTED) if (k >> bit) & 1)
    else:
        part = generator.getrandbits(COUNTED)
    return value | (part << WIDTH - COUNTED)


class Logic:
    """Signatures of every net of a netlist. held: {port: 0 or 1}."""

    def __init__(self, netlist, library, held=None, seed=1):
        self.netlist, self.library = netlist, library
        self.held = held or {}
        self.seed = seed
        self.driver = {}       # net -> (instance, pin) or ('port', name) or ('assign', net)
        self.loads = {}        # net -> [(instance, pin)]
        self.registers = {}    # register name -> instance
        self.sig = {}
        for name, (cell, pins) in netlist.instances.items():
            info = library.cell(cell)
            for pin, net in pins.items():
                if cell.startswith("fake"):
                    direction = "output" if pin.startswith("rd_out") else "input"
                else:
                    direction = info["pins"].get(pin, (None, None))[0]
                if direction is None:
                    fail(f"{netlist.path}: pin {pin} of {cell} has no direction")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if info["sequential"] and not cell.startswith(("ICG", "fake")):
                self.registers[register_name(name)] = name
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        self.sequential = {name for name, (cell, _) in netlist.instances.items()
                           if cell.startswith("fake") or library.cells[cell]["sequential"]}

    def state_key(self, instance):
        cell = self.netlist.instances[instance][0]
        if cell.startswith("fake"):
            return f"macro:{instance}"
        if cell.startswith("ICG"):
            return f"gate:{instance}"
        return f"reg:{register_name(instance)}"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sig:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.sig[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.sig[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                port = source[1]
                if port in self.held:
                    self.sig[current] = MASK if self.held[port] else 0
                else:
                    self.sig[current] = leaf_value(f"port:{port}", self.seed)
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1] in self.sig:
                    self.sig[current] = self.sig[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            instance, pin = source
            cell, pins = self.netlist.instances[instance]
            if instance in self.sequential:
                state = leaf_value(self.state_key(instance), self.seed)
                if cell.startswith("fake"):
                    state = leaf_value(f"macro:{instance}/{pin}", self.seed)
                elif pin == "QN":
                    state = ~state & MASK
                self.sig[current] = state
                stack.pop()
                continue
            missing = [n for p, n in pins.items() if p != pin and self.library.cell(cell)["pins"].get(p, ("", ""))[0] == "input"
                       and n not in self.sig]
            if missing:
                stack.extend(missing)
                continue
            function = self.library.cell(cell)["pins"][pin][1]
            if function is None:
                fail(f"{instance} ({cell}) pin {pin} has no function")
            inputs = {p: self.sig[n] for p, n in pins.items()
                      if self.library.cell(cell)["pins"].get(p, ("", ""))[0] == "input"}
            for p, (direction, _) in self.library.cell(cell)["pins"].items():
                if direction == "input" and p not in inputs:
                    inputs[p] = 0
            self.sig[current] = eval(self.library.evaluator(cell, pin), {}, {"p": inputs}) & MASK
            stack.pop()
        return self.sig[net]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def cone(self, net, stop=None):
        """Nets of the combinational fan-in of a net, the net first, leaves included."""
        seen, order, stack = set(), [], [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            order.append(current)
            if stop and current in stop:
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            instance, _ = source
            if instance in self.sequential:
                continue
            cell, pins = self.netlist.instances[instance]
            for p, n in pins.items():
                if self.library.cell(cell)["pins"].get(p, ("", ""))[0] == "input":
                    stack.append(n)
        return order
