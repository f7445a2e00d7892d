# ============================================================================
# netlist.py  Structural netlist reader and scan chain tracer
# ============================================================================

import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        position = match.end()
        if kind in ("space", "comment", "directive"):
            continue
        if kind == "escaped":
            # An escaped name of plain characters is the plain name
            body = value[1:]
            value = body if PLAIN_NAME.match(body) else value
            kind = "name"
        tokens.append((kind, value))
    return tokens


@dataclass
class Instance:
    master: str
    name: str
    pins: dict          # pin name -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)      # declared name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)     # (lhs bits, rhs bits)

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' "
                               f"near token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{self.path}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        declared = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind != "wire" or name not in module.ranges:
                module.ranges[name] = declared
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {master} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        word = self.take()
        if re.match(r"\d*'", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def constant_bits(word):
    width, _, value = word.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# ============================================================================
# Pin directions of leaf cells
# ============================================================================

def read_directions(paths):
    """Pin directions of every module in plain Verilog or SystemVerilog files."""
    directions = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in header.finditer(text):
            end = text.find("endmodule", match.end())
            pins = {}
            for statement in text[match.end():end].split(";"):
                statement = re.sub(r"\[[^\]]*\]|#\s*\(.*?\)\s*(?=\()", " ", statement, flags=re.S)
                direction = None
                for item in re.split(r"[,()]", statement):
                    words = item.split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if direction and words and PLAIN_NAME.match(words[-1]):
                        pins[words[-1]] = direction
            directions[match.group(1)] = pins
    return directions


# ============================================================================
# Connectivity
# ============================================================================

class Connectivity:
    """Drivers of the nets of one module, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)

        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no pin directions for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    if pins[pin] == "output":
                        self.drivers.setdefault(net, []).append((instance, pin, len(bits) - 1 - position))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, len(bits) - 1 - position))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # A constant stays the root, so that a tied net reads as one
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def driver(self, net):
        net = self.find(net)
        if net.startswith("1'b"):
            return ("constant", net, None)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None if not found else ("several", net, found)
        return found[0]


def written(name):
    """A net or instance name as a netlist writes it."""
    return name + " " if name.startswith("\\") else name


def reconnect(text, instance, pin, net):
    """Netlist text with one pin of one instance moved to another net."""
    start = re.search(r"\b%s\s+%s\s*\(" % (re.escape(instance.master), re.escape(written(instance.name))),
                      text)
    if not start:
        raise NetlistError(f"cannot find {instance.name} in the netlist text")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({written(net)})", text[start.start():end])
    if count != 1:
        raise NetlistError(f"cannot find pin {pin} of {instance.name}")
    return text[:start.start()] + body + text[end:]


def display(name):
    return name[1:] if name.startswith("\\") else name


def pin_net(instance, pin, bit=0):
    bits = instance.pins.get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - bit]


# ============================================================================
# Chain tracing
# ============================================================================

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF\w*|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV\w*|CKINVDC\w*)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    length: int = 0
    inversions: int = 0
    flops: list = field(default_factory=list)        # own scan flops, scan_out end first
    lockups: list = field(default_factory=list)
    parts: list = field(default_factory=list)        # (instance, sub-chain index)
    clocks: set = field(default_factory=set)
    error: str = ""

    @property
    def inverting(self):
        return self.inversions % 2 == 1


def clock_source(connectivity, net, depth=0):
    """Port that clocks a net, through buffers, inverters and clock gates."""
    while depth < 64:
        driver = connectivity.driver(net)
        if driver is None or driver[0] in ("constant", "several"):
            return "?"
        if driver[0] == "port":
            return driver[1]
        instance, pin, _ = driver
        master = instance.master
        if BUFFER.match(master) or INVERTER.match(master):
            net = pin_net(instance, "A")
        elif CLOCK_GATE.match(master):
            net = pin_net(instance, "CLK")
        else:
            return "?"
        depth += 1
    return "?"


def trace_chain(connectivity, index, scan_in, scan_out, sub_chains, hierarchy):
    """Follows scan_out back to scan_in through scan flops, buffers and blocks.

    sub_chains maps a block master to its own traced chains, and hierarchy
    maps (master, pin) of a block's scan ports to chain numbers.
    """
    chain = Chain(index, scan_in, scan_out)
    module = connectivity.module
    net = scan_out
    sink = scan_out
    seen = set()
    while True:
        root = connectivity.find(net)
        if root in seen:
            chain.error = f"loop at net {display(net)}"
            return chain
        seen.add(root)
        driver = connectivity.driver(net)
        if driver is None:
            chain.error = f"{sink} is undriven (net {display(net)})"
            return chain
        if driver[0] == "constant":
            chain.error = f"{sink} is tied to {driver[1]}"
            return chain
        if driver[0] == "several":
            chain.error = f"net {display(net)} has {len(driver[2])} drivers"
            return chain
        if driver[0] == "port":
            if driver[1] != scan_in:
                chain.error = f"starts at port {driver[1]}, not {scan_in}"
            return chain

        instance, pin, bit = driver
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "QN":
            chain.length += 1
            chain.inversions += 1
            chain.flops.append(instance.name)
            chain.clocks.add(clock_source(connectivity, pin_net(instance, "CLK")))
            net = pin_net(instance, "SI")
            sink = f"SI of {display(instance.name)}"
        elif LOCKUP.match(master) and pin == "Q":
            chain.lockups.append(instance.name)
            net = pin_net(instance, "D")
            sink = f"D of {display(instance.name)}"
        elif BUFFER.match(master):
            net = pin_net(instance, "A")
        elif INVERTER.match(master):
            chain.inversions += 1
            net = pin_net(instance, "A")
        elif master in sub_chains and (master, pin) in hierarchy:
            scan_in_pin, scan_out_pin = hierarchy[(master, pin)]
            inner = sub_chains[master][bit]
            if inner.error:
                chain.error = f"{display(instance.name)} chain {bit} is broken"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.parts.append((instance.name, bit))
            chain.clocks.add(clock_source(connectivity, pin_net(instance, "clk")))
            net = pin_net(instance, scan_in_pin, bit)
            sink = f"{scan_in_pin}[{bit}] of {display(instance.name)}"
        else:
            chain.error = f"{sink} is driven by {master} {display(instance.name)} pin {pin}"
            return chain
        if net is None:
            chain.error = f"{display(instance.name)} has an open scan input"
            return chain
