#!/usr/bin/env python3
"""Share of flops behind a clock gate, read from a flat gate-level netlist.

    python3 scripts/clock_gating_share.py NETLIST.v [--top vse] [--min-pct 90]
"""
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w*$")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
    for match in pattern.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            # \clk and clk are the same identifier
            yield ("id", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ("sym", ";"):
            yield statement
            statement = []
    if statement and statement != [("id", "endmodule")]:
        raise NetlistError("netlist ends inside a statement: %s" % " ".join(t[1] for t in statement[:12]))


def constant_width(number):
    if "'" in number:
        size = number.split("'")[0]
        return int(size) if size else 32
    return 32


class Module:
    def __init__(self):
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expr):
        """Bits of an expression, most significant first; constants as None."""
        result = []
        position = 0

        def primary(index):
            kind, value = expr[index]
            if kind == "num":
                return [None] * constant_width(value), index + 1
            if kind != "id":
                raise NetlistError("unexpected '%s' in expression" % value)
            index += 1
            if index < len(expr) and expr[index] == ("sym", "["):
                high = int(expr[index + 1][1])
                if expr[index + 2] == ("sym", ":"):
                    low = int(expr[index + 3][1])
                    index += 5
                else:
                    low = high
                    index += 3
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)], index
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)], index
            return [value], index

        if expr and expr[0] == ("sym", "{"):
            position = 1
            while position < len(expr) and expr[position] != ("sym", "}"):
                if expr[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = primary(position)
                result.extend(part)
            if position != len(expr) - 1:
                raise NetlistError("cannot read concatenation %s" % " ".join(t[1] for t in expr))
            return result
        part, position = primary(0)
        if position != len(expr):
            raise NetlistError("cannot read expression %s" % " ".join(t[1] for t in expr))
        return part


def read_module(path, top):
    with open(path) as handle:
        text = handle.read()
    module = None
    found = False
    for statement in statements(text):
        head = statement[0][1]
        if head == "endmodule":
            statement = statement[1:]
            if module is not None and found:
                break
            module = None
            if not statement:
                continue
            head = statement[0][1]
        if head == "module":
            module = Module()
            found = statement[1][1] == top
            continue
        if module is None or not found:
            continue
        if head in ("wire", "input", "output", "inout", "reg", "supply0", "supply1", "tri"):
            rest = statement[1:-1]
            if rest and rest[0] == ("sym", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                for kind, value in rest[5:]:
                    if kind == "id":
                        module.ranges[value] = (high, low)
            continue
        if head == "assign":
            body = statement[1:-1]
            equal = body.index(("sym", "="))
            module.assigns.append((body[:equal], body[equal + 1:]))
            continue
        if head in ("timeunit", "timeprecision", "parameter", "localparam"):
            continue
        # instance: TYPE [#(...)] NAME ( .PIN(expr), ... ) ;
        index = 1
        if statement[index] == ("sym", "#"):
            depth = 0
            while True:
                index += 1
                if statement[index] == ("sym", "("):
                    depth += 1
                elif statement[index] == ("sym", ")"):
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = statement[index][1]
        if statement[index + 1] != ("sym", "("):
            raise NetlistError("cannot read statement: %s" % " ".join(t[1] for t in statement[:12]))
        pins = {}
        index += 2
        while statement[index] != ("sym", ")"):
            if statement[index] == ("sym", ","):
                index += 1
                continue
            if statement[index] != ("sym", "."):
                raise NetlistError("instance %s connects by order" % name)
            pin = statement[index + 1][1]
            index += 3
            depth = 1
            expr = []
            while True:
                token = statement[index]
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                expr.append(token)
                index += 1
            index += 1
            pins[pin] = expr
        module.instances.append((head, name, pins))
    if module is None or not found:
        raise NetlistError("module %s not found in %s" % (top, path))
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vse")
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    try:
        module = read_module(args.netlist, args.top)
        # nets joined by assign statements
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of %d bits to %d" % (len(right_bits), len(left_bits)))
            for a, b in zip(left_bits, right_bits):
                if a is not None and b is not None and root(a) != root(b):
                    alias[root(a)] = root(b)

        # driver of every net
        drivers = {}
        flops = []
        for cell, name, pins in module.instances:
            for pin, expr in pins.items():
                if pin in OUTPUT_PINS and expr:
                    for bit in module.bits(expr):
                        if bit is not None:
                            drivers[root(bit)] = (cell, name, pins)
            if FLOP_CELLS.match(cell):
                flops.append((cell, name, pins))
    except (NetlistError, IndexError, ValueError) as error:
        print("clock_gating_share: cannot read %s: %s" % (args.netlist, error))
        return 2

    if not flops:
        print("clock_gating_share: no flops in %s" % args.netlist)
        return 2

    gated = 0
    stops = {}
    for cell, name, pins in flops:
        if "CLK" not in pins or not pins["CLK"]:
            stops.setdefault("unconnected clock pin", []).append(name)
            continue
        net = root(module.bits(pins["CLK"])[0])
        seen = set()
        while True:
            if net in seen:
                stops.setdefault("clock loop", []).append(name)
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                stops.setdefault("clock from %s" % net, []).append(name)
                break
            driver_cell, driver_name, driver_pins = driver
            if driver_cell == GATE_CELL:
                gated += 1
                break
            if PASS_CELLS.match(driver_cell):
                net = root(module.bits(driver_pins["A"])[0])
                continue
            stops.setdefault("clock from %s %s" % (driver_cell, driver_name), []).append(name)
            break

    gates = sum(1 for cell, _, _ in module.instances if cell == GATE_CELL)
    share = 100.0 * gated / len(flops)
    print("netlist %s" % args.netlist)
    print("FIGURE flops %d" % len(flops))
    print("FIGURE clock_gates %d" % gates)
    print("FIGURE gated_flops %d" % gated)
    print("FIGURE gated_share_pct %.1f" % share)
    groups = sorted(stops.items(), key=lambda item: -len(item[1]))
    for reason, names in groups[:10]:
        print("  ungated: %d flops, %s (%s%s)" % (len(names), reason, ", ".join(names[:3]),
                                                ", ..." if len(names) > 3 else ""))
    if len(groups) > 10:
        print("  ungated: %d flops in %d more groups" % (sum(len(names) for _, names in groups[10:]),
                                                        len(groups) - 10))
    if share < args.min_pct:
        print("FAIL clock-gating share %.1f%% is below %.0f%%" % (share, args.min_pct))
        return 1
    print("PASS clock-gating share %.1f%%, at least %.0f%%" % (share, args.min_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
