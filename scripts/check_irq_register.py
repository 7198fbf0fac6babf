"""Check in a flat structural Verilog netlist that an output port comes straight from a register.

The port's net must have exactly one driver. That driver is either a flip-flop output, or the last of
a chain of buffers and inverters, at most CHAIN_LIMIT long, in which every net has exactly one driver and
the first cell's input is a flip-flop output. Cells are told apart by their ASAP7 names only: a buffer or
inverter is a cell whose name starts with BUF, INV or HB (the hold buffers), and a flip-flop is one whose
name starts with SDFH or DFF, seen at its pin Q or QN. Output pins of ASAP7
cells are taken to be Y, Q, QN, CON, SN, GCLK, H and L. An assign joins its two sides into one net.

With --clock, that input port must also be among the ports in the fan-in cone of the flip-flop's CLK
pin, which is followed through every input of a gate but only the CLK pin of a clock gate (ICG). A
clock multiplexer therefore shows both its clocks and its select, and the check does not tell which
clock the functional mode selects.

A net that reaches a pin of a cell other than ASAP7's (a memory) can't be read unless a LEF file given
with --lef names that cell as a MACRO with the pin's DIRECTION: an OUTPUT pin then drives the net, an
INPUT pin does not, and any other direction or a missing pin can't be checked.

Usage: check_irq_register.py [--clock PORT] [--lef FILE]... NETLIST [PORT]  (PORT defaults to irq)
Exit status: 0 pass, 1 fail, 2 when the netlist or the arguments can't be read.
"""
import re
import sys
import traceback

ASAP7_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BUFFER_CELL = re.compile(r"(BUF|INV|HB)")
FLOP_CELL = re.compile(r"(SDFH|DFF)")
FLOP_PINS = {"Q", "QN"}
KINDS = {"name": "name", "escaped": "escaped name", "number": "number"}
CLOCK_CONE = 2000
CHAIN_LIMIT = 8

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`timescale[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)


class ParseError(Exception):
    pass


def tokenize(text):
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: can't read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value, match.start()))
    return tokens


def constant_bits(literal):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not found:
        return [f"'{int(literal)}"]
    width = int(found.group(1)) if found.group(1) else 32
    digits = found.group(3).replace("_", "").lower()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()]
    if re.search(r"[xz?]", digits):
        return [f"'{literal}"] * width
    value = int(digits, base)
    return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Netlist:
    """One flat module: nets as bit names joined by assigns, instances with their pin bits."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text)
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.expect("module")
            self.read_module()

    def where(self):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"line {self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index][1]

    def take(self, kind=None):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        token = self.tokens[self.index]
        if kind and token[0] not in kind:
            raise ParseError(f"{self.where()}: expected a {' or '.join(KINDS[part] for part in kind)}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def expect(self, value):
        if self.peek() != value or self.tokens[self.index][0] not in ("symbol", "name"):
            raise ParseError(f"{self.where()}: expected {value!r}, found {self.peek()!r}")
        self.index += 1

    def integer(self):
        return int(self.take(("number",)))

    def range(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    def read_module(self):
        module = {"ports": {}, "ranges": {}, "instances": [], "assigns": [], "constants": []}
        self.module = module
        name = self.take(("name", "escaped"))
        if name in self.modules:
            raise ParseError(f"module {name} is defined twice")
        self.modules[name] = module
        if self.peek() == "#":
            raise ParseError(f"{self.where()}: module parameters are not read")
        self.expect("(")
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                self.read_declaration(self.take(), ansi=True)
            else:
                self.take(("name", "escaped"))
                if self.peek() == ",":
                    self.expect(",")
        self.expect(")")
        self.expect(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout"):
                self.read_declaration(self.take())
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                bits = self.read_names()
                if word.startswith("supply"):
                    module["constants"].extend((bit, "'" + word[-1]) for bit in bits)
            elif word == "assign":
                self.take()
                self.read_assigns()
            else:
                self.read_instance()
        self.expect("endmodule")

    def read_declaration(self, direction, ansi=False):
        if self.peek() in ("wire", "reg"):
            self.take()
        width = self.range()
        while True:
            name = self.take(("name", "escaped"))
            self.module["ports"][name] = direction
            if width:
                self.module["ranges"][name] = width
            if ansi and self.peek() == ",":
                self.expect(",")
                if self.peek() in ("input", "output", "inout"):
                    return
                continue
            if ansi or self.peek() == ";":
                break
            self.expect(",")
        if not ansi:
            self.expect(";")

    def read_names(self):
        width = self.range()
        names = []
        while True:
            name = self.take(("name", "escaped"))
            if width:
                self.module["ranges"][name] = width
            names.extend(self.bits_of(name))
            if self.peek() == ";":
                break
            self.expect(",")
        self.expect(";")
        return names

    def bits_of(self, name, select=None):
        declared = self.module["ranges"].get(name)
        if select is None:
            if declared is None:
                return [name]
            select = declared
        elif declared is None:
            raise ParseError(f"{self.where()}: {name} is selected but not declared as a vector")
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self):
        kind, value, _ = self.tokens[self.index]
        if value == "{":
            self.expect("{")
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.read_expression_list("}")
                self.expect("}")
                return inner * count
            return self.read_expression_list("}")
        if kind == "number":
            self.index += 1
            bits = constant_bits(value)
            self.module["constants"].extend((f"{bit}#{self.index}", bit) for bit in bits)
            return [f"{bit}#{self.index}" for bit in bits]
        name = self.take(("name", "escaped"))
        if self.peek() != "[":
            return self.bits_of(name)
        self.expect("[")
        high = self.integer()
        low = high
        if self.peek() == ":":
            self.expect(":")
            low = self.integer()
        self.expect("]")
        return self.bits_of(name, (high, low))

    def read_expression_list(self, closing):
        bits = []
        while True:
            bits.extend(self.read_expression())
            if self.peek() == closing:
                break
            self.expect(",")
        self.expect(closing)
        return bits

    def read_assigns(self):
        while True:
            left = self.read_expression()
            self.expect("=")
            right = self.read_expression()
            if len(left) != len(right):
                raise ParseError(f"{self.where()}: assign of {len(right)} bits to {len(left)} bits")
            self.module["assigns"].extend(zip(left, right))
            if self.peek() == ";":
                break
            self.expect(",")
        self.expect(";")

    def read_instance(self):
        cell = self.take(("name", "escaped"))
        if self.peek() == "#":
            raise ParseError(f"{self.where()}: parameters of {cell} are not read")
        name = self.take(("name", "escaped"))
        self.expect("(")
        pins = []
        while self.peek() != ")":
            if self.peek() != ".":
                raise ParseError(f"{self.where()}: instance {name} connects a pin by position")
            self.expect(".")
            pin = self.take(("name", "escaped"))
            self.expect("(")
            bits = [] if self.peek() == ")" else self.read_expression()
            self.expect(")")
            for offset, bit in enumerate(bits):
                pins.append((pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]", bit))
            if self.peek() == ",":
                self.expect(",")
        self.expect(")")
        self.expect(";")
        self.module["instances"].append((name, cell, pins))


def read_lef_pins(path):
    """Pin directions of every MACRO in a LEF file, as {macro: {pin: direction}}."""
    with open(path) as handle:
        text = handle.read()
    macros, macro, pin = {}, None, None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
            macros.setdefault(macro, {})
        elif macro and words[0] == "PIN" and len(words) == 2 and pin is None:
            pin = words[1]
        elif macro and pin and words[:1] == ["DIRECTION"]:
            if len(words) < 2:
                raise ParseError(f"{path} line {number}: DIRECTION without a value")
            macros[macro][pin] = words[1].upper()
        elif words[0] == "END" and len(words) == 2:
            if pin and words[1] == pin:
                pin = None
            elif macro and words[1] == macro and pin is None:
                macro = None
    if macro or pin:
        raise ParseError(f"{path}: MACRO {macro} or PIN {pin} is not closed")
    return macros


class Design:
    def __init__(self, netlist, macro_pins=None):
        self.macro_pins = macro_pins or {}
        used = {cell for module in netlist.modules.values() for _, cell, _ in module["instances"]}
        tops = [name for name in netlist.modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"no single top module (candidates: {', '.join(tops) or 'none'})")
        self.top = tops[0]
        module = netlist.modules[self.top]
        for name, cell, _ in module["instances"]:
            if cell in netlist.modules:
                raise ParseError(f"instance {name} of module {cell}: the netlist is not flat")
        self.parent = {}
        for left, right in module["assigns"]:
            self.join(left, right)
        self.ports = {}
        for port, direction in module["ports"].items():
            for bit in self.bits(module, port):
                self.ports[bit] = direction
        self.on_net = {}
        for name, cell, pins in module["instances"]:
            for pin, bit in pins:
                self.on_net.setdefault(self.root(bit), []).append((name, cell, pin))
        self.constants = {}
        for bit, value in module["constants"]:
            self.constants.setdefault(self.root(bit), []).append(value)
        self.pins_of = {name: (cell, dict(pins)) for name, cell, pins in module["instances"]}
        if len(self.pins_of) != len(module["instances"]):
            raise ParseError("two instances share a name")

    @staticmethod
    def bits(module, port):
        width = module["ranges"].get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def drivers(self, bit):
        net = self.root(bit)
        found = [("port", port, "input") for port, direction in self.ports.items()
                 if direction != "output" and self.root(port) == net]
        found += [("constant", value, "") for value in self.constants.get(net, [])]
        for name, cell, pin in self.on_net.get(net, []):
            if cell in self.macro_pins:
                direction = self.macro_pins[cell].get(pin)
                if direction not in ("INPUT", "OUTPUT"):
                    state = f"direction {direction}" if direction else "no such pin in the LEF"
                    raise ParseError(f"net {bit} reaches pin {pin} of {name} ({cell}), {state}")
                if direction == "OUTPUT":
                    found.append((name, cell, pin))
                continue
            if not ASAP7_CELL.fullmatch(cell):
                raise ParseError(f"net {bit} reaches pin {pin} of {name} ({cell}), whose pin directions are not known")
            if pin in OUTPUT_PINS:
                found.append((name, cell, pin))
        return found

    def input_of(self, name):
        cell, pins = self.pins_of[name]
        inputs = [bit for pin, bit in pins.items() if pin not in OUTPUT_PINS]
        if len(inputs) != 1:
            raise ParseError(f"{name} ({cell}) has {len(inputs)} input pins connected, not one")
        return inputs[0]


def describe(step):
    name, cell, pin = step
    if name == "port":
        return f"port {cell}"
    if name == "constant":
        return f"constant {cell[1:]}"
    return f"{name} {cell} {pin}"


def trace_clock(design, flop):
    start = design.pins_of[flop][1].get("CLK")
    if start is None:
        return None, "has no CLK pin connected", 0
    sources, seen, pending = set(), set(), [start]
    while pending:
        bit = pending.pop()
        found = design.drivers(bit)
        if len(found) != 1:
            return None, f"clock net {bit} has {len(found)} drivers", len(seen)
        name, cell, pin = found[0]
        if name == "port":
            sources.add(cell)
            continue
        if name == "constant" or name in seen:
            continue
        if FLOP_CELL.match(cell) or pin not in ("Y", "GCLK"):
            return None, f"clock reaches {describe(found[0])}", len(seen)
        seen.add(name)
        if len(seen) > CLOCK_CONE:
            return None, f"clock cone larger than {CLOCK_CONE} cells", len(seen)
        pins = design.pins_of[name][1]
        if cell.startswith("ICG"):
            pending.append(pins["CLK"])
        else:
            pending.extend(bit for pin, bit in pins.items() if pin not in OUTPUT_PINS)
    return sorted(sources), None, len(seen)


def check(design, port, clock):
    if design.ports.get(port) != "output":
        raise ParseError(f"{port} is not a one-bit output port of {design.top}")
    chain, bit = [], port
    while True:
        found = design.drivers(bit)
        if len(found) != 1:
            listed = "; ".join(describe(step) for step in found)
            return chain, f"net {bit} has {len(found)} drivers" + (f" ({listed})" if listed else "")
        chain.append(found[0])
        name, cell, pin = found[0]
        if name in ("port", "constant"):
            return chain, f"{port} comes from {describe(found[0])}"
        if FLOP_CELL.match(cell) and pin in FLOP_PINS:
            break
        if not BUFFER_CELL.match(cell):
            return chain, f"{name} ({cell}) is neither a flip-flop nor a buffer or inverter"
        if len(chain) > CHAIN_LIMIT:
            return chain, f"more than {CHAIN_LIMIT} buffers or inverters, the last {name} ({cell})"
        bit = design.input_of(name)
    if clock:
        sources, problem, size = trace_clock(design, name)
        chain.append(("clock", sources, size))
        if problem:
            return chain, f"{name}: {problem}"
        if clock not in sources:
            return chain, f"the clock of {name} comes from {', '.join(sources) or 'no port'}, not {clock}"
    return chain, None


def main():
    args = sys.argv[1:]
    clock, lefs = None, []
    while args[:1] in (["--clock"], ["--lef"]) and len(args) >= 2:
        if args[0] == "--clock":
            clock = args[1]
        else:
            lefs.append(args[1])
        args = args[2:]
    if len(args) not in (1, 2) or args[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    path, port = args[0], (args[1] if len(args) == 2 else "irq")
    label = f"{port} register"
    try:
        macro_pins = {}
        for lef in lefs:
            macro_pins.update(read_lef_pins(lef))
        design = Design(Netlist(path), macro_pins)
        chain, problem = check(design, port, clock)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"{label}: can't check {path}: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"{label}: can't check {path}: the check crashed")
        sys.exit(2)

    steps = []
    for step in chain:
        if step[0] == "clock":
            steps.append(f"(clock cone of {step[2]} cells from {', '.join(step[1] or ['?'])})")
        else:
            steps.append("<- " + describe(step))
    print(f"{port} " + " ".join(steps))
    if problem:
        print(f"{label}: FAIL {problem}")
        sys.exit(1)
    print(f"{label}: pass")


main()
