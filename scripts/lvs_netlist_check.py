#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<bad>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
# the kit's tap, decap and filler cells
PHYSICAL = r"(TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+b?|FILLER|FILLERxp5)_ASAP7_75t_(R|L|SL)"


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}
        self.duplicates = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                raise ParseError(f"{path}:{self.line(match.start())}: unexpected {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: ends early, {expected or kind} expected")
        token_kind, value, offset = self.tokens[self.position]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            raise ParseError(f"{self.path}:{self.line(offset)}: {value!r} where {expected or kind} was expected")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(kind="name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.take(kind="name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take(kind="name")
            if word in DIRECTIONS or word == "wire":
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def declaration(self, module, word):
        if self.peek() == "wire":
            self.take("wire")
        span = self.range()
        while True:
            name = self.take(kind="name")
            if word in DIRECTIONS:
                if name in module.ports:
                    raise ParseError(f"{self.path}: port {name} declared twice")
                module.ports[name] = (word, span)
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ParseError(f"{self.path}: parameters on {cell} are not read")
        name = self.take(kind="name")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else ()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            module.duplicates.append(name)
        module.instances[name] = (cell, pins)

    # an expression is kept as its bits, most significant first, resolved later
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return tuple(parts)
        if self.position < len(self.tokens) and self.tokens[self.position][0] == "number":
            value = self.tokens[self.position][1]
            self.take()
            return constant_bits(value, self.path)
        name = self.take(kind="name")
        if self.peek() != "[":
            return ((None, name),)
        self.take("[")
        high = int(self.take(kind="number"))
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take(kind="number"))
        self.take("]")
        step = -1 if high >= low else 1
        return tuple((name, index) for index in range(high, low + step, step))


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise ParseError(f"{path}: unsized constant {text} in a connection")
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base.lower()]
        value = "".join(digit * per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(per_digit)
                        for digit in digits)
    width = int(width) if width else len(value)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz?" else "0")
    return tuple(("'", bit) for bit in value)


# whole-bus references take the declared range
def resolve(module, bits):
    resolved = []
    for net, index in bits:
        if net is None:
            span = module.ranges.get(index)
            if span is None:
                resolved.append((index, None))
            else:
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                resolved.extend((index, bit) for bit in range(msb, lsb + step, step))
        else:
            resolved.append((net, index))
    return tuple(resolved)


def bits_text(bits):
    if not bits:
        return "open"
    names = ["1'b" + index if net == "'" else net if index is None else f"{net}[{index}]"
             for net, index in bits]
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


def difference(final_bits, lvs_bits):
    if len(final_bits) == 1 or len(final_bits) != len(lvs_bits):
        return f"on {bits_text(final_bits)} in the final netlist, {bits_text(lvs_bits)} in the LVS netlist"
    width = len(final_bits)
    bits = [(width - 1 - position, ours, theirs)
            for position, (ours, theirs) in enumerate(zip(final_bits, lvs_bits)) if ours != theirs]
    text = ", ".join(f"bit {bit} on {bits_text((ours,))} in the final netlist and {bits_text((theirs,))} "
                     f"in the LVS netlist" for bit, ours, theirs in bits[:3])
    return text + (f" and {len(bits) - 3} bits more" if len(bits) > 3 else "")


def read(path):
    modules = Parser(path).modules()
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, one expected")
    module = modules[0]
    if sorted(module.port_order) != sorted(module.ports):
        raise ParseError(f"{path}: the port list and the port declarations differ")
    module.assigns = [(resolve(module, left), resolve(module, right)) for left, right in module.assigns]
    for name, (cell, pins) in module.instances.items():
        for pin in pins:
            pins[pin] = resolve(module, pins[pin])
    return module


def main():
    parser = argparse.ArgumentParser(
        description="structural comparison of a block's LVS netlist with its final netlist")
    parser.add_argument("final")
    parser.add_argument("lvs")
    parser.add_argument("--supply", nargs="*", default=["VDD=VDD", "VSS=VSS"], metavar="PIN=NET",
                        help="supply pins and the net each must be on")
    parser.add_argument("--physical", default=PHYSICAL, help="cells that only the LVS netlist may add")
    args = parser.parse_args()

    supplies = {}
    for pair in args.supply:
        pin, _, net = pair.partition("=")
        if not pin or not net:
            print(f"lvs_netlist_check: bad --supply {pair}")
            sys.exit(2)
        supplies[pin] = net
    if not supplies:
        print("lvs_netlist_check: no supply pins given")
        sys.exit(2)
    physical = re.compile(args.physical)
    try:
        final = read(args.final)
        lvs = read(args.lvs)
    except (OSError, ParseError, RecursionError, ValueError) as error:
        print(f"lvs_netlist_check: {error}")
        sys.exit(2)
    if not final.instances:
        print(f"lvs_netlist_check: {args.final} has no instances")
        sys.exit(2)

    misses = []

    # ports
    if final.name != lvs.name:
        misses.append(f"module {lvs.name} against {final.name}")
    supply_nets = set(supplies.values())
    for net in sorted(supply_nets):
        if lvs.ports.get(net, (None,))[0] != "inout" or lvs.ranges.get(net) is not None:
            misses.append(f"supply port {net}: {lvs.ports.get(net, ('missing',))[0]} in the LVS netlist")
    for name in sorted(set(final.ports) | set(lvs.ports) - supply_nets):
        if name in supply_nets and name in final.ports:
            misses.append(f"supply port {name} in the final netlist")
        elif final.ports.get(name) != lvs.ports.get(name):
            misses.append(f"port {name}: {final.ports.get(name, 'missing')} in the final netlist, "
                          f"{lvs.ports.get(name, 'missing')} in the LVS netlist")

    if Counter(final.assigns) != Counter(lvs.assigns):
        lost = set(final.assigns) - set(lvs.assigns)
        added = set(lvs.assigns) - set(final.assigns)
        for left, right in sorted(lost, key=repr)[:2]:
            misses.append(f"assign {bits_text(left)} = {bits_text(right)} in the final netlist only")
        for left, right in sorted(added, key=repr)[:2]:
            misses.append(f"assign {bits_text(left)} = {bits_text(right)} in the LVS netlist only")
        if len(lost) + len(added) > 4 or len(lost) + len(added) == 0:
            misses.append(f"assignments differ, {len(lost)} only in the final netlist, {len(added)} only in the LVS one")

    for netlist, module in (("final", final), ("LVS", lvs)):
        for name in module.duplicates:
            misses.append(f"{name}: placed twice in the {netlist} netlist")

    # instances of both netlists
    compared = 0
    signal_pins = 0
    supply_pins = 0
    for name, (cell, pins) in final.instances.items():
        if name not in lvs.instances:
            misses.append(f"{name} ({cell}): not in the LVS netlist")
            continue
        lvs_cell, lvs_pins = lvs.instances[name]
        compared += 1
        if lvs_cell != cell:
            misses.append(f"{name}: {cell} in the final netlist, {lvs_cell} in the LVS netlist")
        for pin in sorted(set(pins) | set(lvs_pins)):
            if pin in supplies:
                if pin in pins:
                    misses.append(f"{name}.{pin}: supply pin in the final netlist")
                continue
            if pin not in lvs_pins:
                misses.append(f"{name}.{pin}: on {bits_text(pins[pin])} in the final netlist, not in the LVS netlist")
            elif pin not in pins:
                misses.append(f"{name}.{pin}: on {bits_text(lvs_pins[pin])} in the LVS netlist only")
            elif pins[pin] != lvs_pins[pin]:
                misses.append(f"{name}.{pin}: {difference(pins[pin], lvs_pins[pin])}")
            else:
                signal_pins += 1

    # taps, decaps and fillers, on the supplies alone
    added = Counter()
    for name, (cell, pins) in lvs.instances.items():
        if name in final.instances:
            continue
        added[cell] += 1
        if not physical.fullmatch(cell):
            misses.append(f"{name} ({cell}): not in the final netlist and not a physical-only cell")
        for pin in sorted(set(pins) - set(supplies)):
            misses.append(f"{name} ({cell}): signal pin {pin} on {bits_text(pins[pin])}")

    # supply pins of every instance
    for name, (cell, pins) in lvs.instances.items():
        for pin, net in supplies.items():
            if pin not in pins:
                misses.append(f"{name} ({cell}): supply pin {pin} missing")
            elif not pins[pin]:
                misses.append(f"{name} ({cell}): supply pin {pin} left open")
            elif pins[pin] != ((net, None),):
                misses.append(f"{name} ({cell}): supply pin {pin} on {bits_text(pins[pin])}, {net} expected")
            else:
                supply_pins += 1

    # supply nets on signal pins
    for name, (cell, pins) in lvs.instances.items():
        for pin, bits in pins.items():
            if pin not in supplies and any(net in supply_nets and index is None for net, index in bits):
                misses.append(f"{name}.{pin}: signal pin on a supply net")

    print(f"{args.lvs} against {args.final}: module {lvs.name}, "
          f"{len(final.ports)} ports and {len(lvs.ports) - len(final.ports)} more in the LVS netlist")
    print(f"  {compared} instances of {len(final.instances)} compared, {signal_pins} signal pins equal")
    print(f"  {sum(added.values())} added instances: "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(added.items())))
    print(f"  {supply_pins} supply pins on {', '.join(f'{pin}={net}' for pin, net in supplies.items())}, "
          f"{len(lvs.instances)} instances in the LVS netlist")
    for miss in misses[:40]:
        print("  MISS " + miss)
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    print(f"lvs netlist check: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


# a crash must not read as a finding
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"lvs_netlist_check: {type(error).__name__}: {error}")
        sys.exit(2)
