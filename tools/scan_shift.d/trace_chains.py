import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["reg_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_dfr")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = "sg13g2_slgcp_1"
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:])
  | (?P<other>.)
""", re.S | re.X)


class ParseError(Exception):
    pass


# MODEL PORT DIRECTIONS
def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", module.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[module.group(1)] = names
    return outputs


# NETLIST TOKENS
class Tokens:
    def __init__(self, text):
        self.text = text
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            text = match.group()
            if text.startswith("\\") and SIMPLE_NAME.fullmatch(text[1:]):
                text = text[1:]
            self.items.append((kind, text, match.start()))
        self.index = 0

    def fail(self, position, message):
        raise ParseError(f"line {bisect.bisect_left(self.lines, position) + 1}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            return ("end", "", len(self.text))
        return self.items[self.index]

    def take(self, expected=None, kind=None):
        item = self.peek()
        if item[0] == "end":
            self.fail(item[2], "unexpected end of file")
        if (expected is not None and item[1] != expected) or (kind is not None and item[0] != kind):
            self.fail(item[2], f"expected {expected or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def accept(self, text):
        if self.peek()[1] == text:
            self.index += 1
            return True
        return False


# EXPRESSIONS
def parse_expression(tokens):
    if tokens.accept("{"):
        parts = [parse_expression(tokens)]
        while tokens.accept(","):
            parts.append(parse_expression(tokens))
        tokens.take("}")
        return ("concat", parts)
    kind, text, position = tokens.peek()
    if kind == "number":
        tokens.take()
        return ("const", text)
    name = tokens.take(kind="name")
    if tokens.accept("["):
        high = int(tokens.take(kind="number"))
        low = high
        if tokens.accept(":"):
            low = int(tokens.take(kind="number"))
        tokens.take("]")
        return ("select", name, high, low)
    return ("net", name)


def expand(expression, ranges):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(part, ranges)]
    if kind == "const":
        size = expression[1].split("'")[0] if "'" in expression[1] else ""
        return ["const"] * (int(size) if size else 1)
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# MODULE
def parse_netlist(text):
    tokens = Tokens(text)
    tokens.take("module")
    module = tokens.take(kind="name")
    if module != "chdec":
        tokens.fail(tokens.items[1][2], f"top module is {module}, expected chdec")
    tokens.take("(")
    while not tokens.accept(")"):
        tokens.take(kind="name")
        tokens.accept(",")
    tokens.take(";")

    ranges = {}
    inputs = []
    outputs = []
    instances = []
    assigns = []
    while True:
        kind, word, position = tokens.peek()
        if word == "endmodule":
            tokens.take()
            break
        if word in ("input", "output", "inout", "wire"):
            tokens.take()
            bits = None
            if tokens.accept("["):
                high = int(tokens.take(kind="number"))
                tokens.take(":")
                low = int(tokens.take(kind="number"))
                tokens.take("]")
                bits = (high, low)
            names = [tokens.take(kind="name")]
            while tokens.accept(","):
                names.append(tokens.take(kind="name"))
            tokens.take(";")
            for name in names:
                if bits:
                    ranges[name] = bits
                if word == "input":
                    inputs.append(name)
                elif word in ("output", "inout"):
                    outputs.append(name)
            continue
        if word == "assign":
            tokens.take()
            target = parse_expression(tokens)
            tokens.take("=")
            source = parse_expression(tokens)
            tokens.take(";")
            assigns.append((target, source, position))
            continue
        if kind != "name":
            tokens.fail(position, f"unexpected {word!r}")
        master = tokens.take()
        name = tokens.take(kind="name")
        tokens.take("(")
        pins = {}
        while tokens.accept("."):
            pin = tokens.take(kind="name")
            tokens.take("(")
            pins[pin] = None if tokens.peek()[1] == ")" else parse_expression(tokens)
            tokens.take(")")
            if not tokens.accept(","):
                break
        tokens.take(")")
        tokens.take(";")
        instances.append((master, name, pins, position))
    if tokens.peek()[0] != "end":
        tokens.fail(tokens.peek()[2], "only the single module chdec is handled")

    def bits_of(expression):
        return expand(expression, ranges) if expression else []

    inputs = [bit for name in inputs for bit in bits_of(("net", name))]
    outputs = [bit for name in outputs for bit in bits_of(("net", name))]
    cells = []
    for master, name, pins, position in instances:
        cells.append((master, name, {pin: bits_of(value) for pin, value in pins.items()}))
    aliases = []
    for target, source, position in assigns:
        target_bits, source_bits = bits_of(target), bits_of(source)
        if len(target_bits) != len(source_bits):
            tokens.fail(position, "assign with unequal widths")
        aliases.extend(zip(target_bits, source_bits))
    return inputs, outputs, cells, aliases


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CONNECTIVITY
class Design:
    def __init__(self, inputs, outputs, cells, aliases, model_outputs):
        self.inputs = set(inputs)
        self.outputs = outputs
        self.cells = {}
        self.drivers = defaultdict(list)
        self.problems = []
        for bit in inputs:
            self.drivers[bit].append(("port", bit, None))
        for master, name, pins in cells:
            if master not in model_outputs:
                self.problems.append(f"no model for cell {master} ({plain(name)})")
                continue
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                if pin in model_outputs[master]:
                    for bit in bits:
                        self.drivers[bit].append(("cell", name, pin))
        for target, source in aliases:
            self.drivers[target].append(("assign", source, None))

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None

    # Walks back from a net through repeaters to whatever drives it.
    def source(self, net, through=()):
        inversions = 0
        seen = set()
        while True:
            if net is None:
                return ("unconnected", None, inversions)
            if net in seen:
                return ("loop", net, inversions)
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiply driven", net, inversions)
            kind, name, pin = drivers[0]
            if kind == "port":
                return ("port", name, inversions)
            if kind == "assign":
                net = name
                continue
            master = self.cells[name][0]
            if REPEATER.match(master) and pin == "X":
                net = self.pin_net(name, "A")
            elif INVERTER.match(master) and pin == "Y" and "inverter" in through:
                inversions += 1
                net = self.pin_net(name, "A")
            elif master == CLOCK_GATE and pin == "GCLK" and "clock gate" in through:
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", (name, pin), inversions)


def describe(design, found):
    kind, what, _ = found
    if kind == "cell":
        name, pin = what
        return f"{design.cells[name][0]} {plain(name)} pin {pin}"
    if kind == "port":
        return f"port {what}"
    return f"{kind} net {plain(what)}"


def scan_flop(design, found):
    kind, what, inversions = found
    if kind != "cell" or inversions:
        return None
    name, pin = what
    if SCAN_FLOP.match(design.cells[name][0]) and pin == "Q":
        return name
    return None


# CHAINS
def trace(design):
    problems = list(design.problems)
    flops = sorted(name for name, (master, _) in design.cells.items() if SCAN_FLOP.match(master))
    plain_flops = [name for name, (master, _) in design.cells.items() if PLAIN_FLOP.match(master)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flip-flops without scan, first {plain(plain_flops[0])}")

    successors = defaultdict(list)
    predecessors = {}
    for flop in flops:
        found = design.source(design.pin_net(flop, "SCD"))
        previous = scan_flop(design, found)
        if previous is None and found[0] == "port" and found[1].startswith("scan_in["):
            previous = found[1]
        if previous is None:
            problems.append(f"scan data of {plain(flop)} comes from {describe(design, found)}")
            continue
        successors[previous].append(flop)
        predecessors[flop] = previous

    clocks = {}
    for flop in flops:
        found = design.source(design.pin_net(flop, "CLK"), ("inverter", "clock gate"))
        if found[0] == "port" and found[2] % 2 == 0:
            clocks[flop] = found[1]
        else:
            clocks[flop] = None
            problems.append(f"clock of {plain(flop)} comes from {describe(design, found)}"
                            + (" inverted" if found[2] % 2 else ""))

    chains = []
    placed = set()
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        clock = CHAIN_CLOCKS[index]
        length = 0
        result = ""
        if start not in design.inputs or end not in design.outputs:
            chains.append((index, clock, 0, f"no port {start if start not in design.inputs else end}"))
            continue
        found = design.source(end)
        tail = scan_flop(design, found)
        if tail is None:
            result = f"{end} is driven from {describe(design, found)}"
        current = start
        while True:
            following = successors.get(current, [])
            if len(following) > 1:
                names = ", ".join(plain(name) for name in following[:3])
                result = result or f"splits after {plain(current)} into {names}"
                break
            if not following:
                if tail and current != tail:
                    result = result or f"ends at {plain(current)}, which does not reach {end}"
                break
            if current == tail:
                result = result or f"continues past {end} into {plain(following[0])}"
                break
            current = following[0]
            placed.add(current)
            length += 1
            if clocks[current] not in (clock, None):
                result = result or f"{plain(current)} is on {clocks[current]}"
        chains.append((index, clock, length, result or "ok"))

    unplaced = [flop for flop in flops if flop not in placed]
    if unplaced:
        problems.append(f"{len(unplaced)} scan flip-flops on no chain, first {plain(unplaced[0])}")

    # LOOPS
    # Each flop has a single predecessor, so a loop never meets a scan input and its
    # flops are left over above.
    checked = set()
    for flop in unplaced:
        walk = []
        while flop in predecessors and flop not in checked:
            checked.add(flop)
            walk.append(flop)
            flop = predecessors[flop]
        if flop in walk:
            problems.append(f"scan loop of {len(walk) - walk.index(flop)} flip-flops through {plain(flop)}")
    return flops, chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    try:
        inputs, outputs, cells, aliases = parse_netlist(Path(arguments.netlist).read_text())
    except ParseError as error:
        print(f"netlist not parsed, {error}")
        return 1
    design = Design(inputs, outputs, cells, aliases, read_outputs(arguments.models))
    flops, chains, problems = trace(design)

    Path(arguments.table).write_text("".join(f"{index} {clock} {length} {result}\n"
                                             for index, clock, length, result in chains))
    print(f"{len(cells)} cells, {len(flops)} scan flip-flops, "
          f"{sum(length for _, _, length, _ in chains)} on chains")
    for problem in problems:
        print(problem)
    return 1 if problems or any(result != "ok" for *_, result in chains) else 0


if __name__ == "__main__":
    sys.exit(main())
