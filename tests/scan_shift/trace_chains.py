#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trace_chains.py  Scan chain lengths traced through a flat netlist
# ------------------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "L_HI", "L_LO", "GCLK"}
STEP_LIMIT = 100000


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = BASES[value[0].lower()]
    digits = value[1:].strip().replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    number = int(digits, base)
    return ["1" if (number >> bit) & 1 else "0" for bit in reversed(range(width))]


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"no module {top} in {path}")
        self.tokens = TOKEN.findall(match.group(1))
        self.position = 0
        self.ranges = {}
        self.parent = {}
        self.instances = []
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SystemExit("netlist: unexpected end of module")
        token = self.peek()
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Declarations give vector ranges, which whole-vector connections need
    def declaration(self):
        self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = name_of(self.take())
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if self.take() == ";":
                break

    # One expression as a list of bit names, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def assignment(self):
        self.take()
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        for target, source in zip(reversed(left), reversed(right)):
            self.join(target, source)

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def parse(self):
        while self.position < len(self.tokens):
            token = self.peek()
            if token in ("input", "output", "inout", "wire", "reg", "logic"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token == "(" and self.position == 0:
                self.skip_statement()
            elif token in ("supply0", "supply1", "tri", "parameter", "localparam"):
                self.skip_statement()
            else:
                self.instance()

    # Nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second in ("0", "1", "x"):
            first, second = second, first
        self.parent[second] = first


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def single(bits):
    return bits[0] if len(bits) == 1 else None


def trace(netlist, chain_count):
    drivers = {}
    flops = {}
    for cell, name, pins in netlist.instances:
        if "SCD" in pins:
            flops[name] = pins
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                drivers[netlist.find(bits[0])] = (cell, name, pin, pins)

    ports = {netlist.find(f"scan_in[{index}]"): index for index in range(chain_count)}
    chained = set()
    results = []
    for index in range(chain_count):
        label = f"scan_out[{index}]"
        net = netlist.find(label)
        length = 0
        inverted = 0
        fault = None
        for _ in range(STEP_LIMIT):
            if ports.get(net) == index:
                break
            if net in ("0", "1", "x"):
                fault = f"{label} is tied to {net}"
                break
            if net in ports:
                fault = f"{label} comes from scan_in[{ports[net]}]"
                break
            if net not in drivers:
                fault = f"{label} has no driver"
                break
            cell, name, pin, pins = drivers[net]
            if name in flops and pin in ("Q", "Q_N"):
                if name in chained:
                    fault = f"reaches {name} a second time"
                    break
                chained.add(name)
                length += 1
                inverted ^= pin == "Q_N"
                source = single(pins["SCD"])
                label = f"{name}/SCD"
            elif re.match(r"sg13g2_(buf|dlygate|inv)", cell) and "A" in pins:
                inverted ^= cell.startswith("sg13g2_inv")
                source = single(pins["A"])
                label = f"{name}/A"
            else:
                fault = f"{label} is driven by {cell} {name}"
                break
            if source is None:
                fault = f"{label} is open"
                break
            net = netlist.find(source)
        else:
            fault = "no end within the step limit"
        if fault is None and length == 0:
            fault = "holds no flop"
        results.append((index, length if fault is None else 0, inverted, fault))
    unchained = sorted(set(flops) - chained)
    return results, len(flops), unchained


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: trace_chains.py NETLIST CHAIN_FILE")
    netlist = Netlist(sys.argv[1], "edp_unpacker")
    if "scan_in" not in netlist.ranges:
        raise SystemExit("no scan_in port")
    msb, lsb = netlist.ranges["scan_in"]
    chain_count = abs(msb - lsb) + 1

    results, flop_count, unchained = trace(netlist, chain_count)

    # The testbench reads one line per chain: index, length (0 when not traced)
    # and 1 when the chain inverts its data
    with open(sys.argv[2], "w") as chain_file:
        for index, length, inverted, fault in results:
            chain_file.write(f"{index} {length} {int(inverted)}\n")

    for index, length, inverted, fault in results:
        if fault:
            print(f"chain {index:2d} not traced: {fault}")
    if flop_count == 0:
        print("no scan flop (a cell with an SCD pin) in the netlist, so scan is not inserted")
    print(f"scan flops: {flop_count}, on no chain: {len(unchained)}")
    for name in unchained[:5]:
        print(f"  on no chain: {name}")
    return 1 if unchained or any(fault for *_, fault in results) else 0


if __name__ == "__main__":
    sys.exit(main())
