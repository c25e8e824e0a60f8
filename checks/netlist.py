# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================

import re

# Kit output pin names; every other cell pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.DOTALL)
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(ch in "xXzZ" for ch in digits):
        text = digits
    else:
        text = bin(int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"'{ch}" for ch in text]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # An expression as a list of bits, MSB first
    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    def statement(self, netlist):
        head = self.take()
        if head in KEYWORDS:
            span = self.range() if self.peek() == "[" else None
            while True:
                name = plain(self.take())
                if span:
                    netlist.widths[name] = span
                if head in ("input", "output", "inout"):
                    netlist.ports[name] = head
                if self.take() == ";":
                    return
        if head == "assign":
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            self.take(";")
            netlist.assigns.append((left, right))
            return
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {head} is not a flat netlist")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances.append((head, name, pins))


def read(path, top=None):
    with open(path) as source:
        parser = Parser(source.read())
    found = None
    while parser.peek() is not None:
        parser.take("module")
        netlist = Netlist()
        netlist.name = plain(parser.take())
        if parser.peek() == "(":
            while parser.take() != ")":
                pass
        parser.take(";")
        while parser.peek() != "endmodule":
            parser.statement(netlist)
        parser.take("endmodule")
        if top is None or netlist.name == top:
            found = netlist
    if found is None:
        raise ValueError(f"{path}: no module {top}")
    return found


def pin_bits(pins, pin):
    bits = pins[pin]
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def drivers(netlist):
    found = {}
    for cell, name, pins in netlist.instances:
        for pin in pins:
            if pin in OUTPUT_PINS:
                for pin_bit, net in pin_bits(pins, pin).items():
                    found[net] = (cell, name, pin_bit)
    return found
