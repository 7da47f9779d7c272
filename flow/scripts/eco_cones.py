import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH_SEGMENTS = 256
SEGMENT_BITS = 64
WIDTH = WIDTH_SEGMENTS * SEGMENT_BITS
MASK = (1 << WIDTH) - 1
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_(\.Q)?$")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


def read_liberty(path, cells):
    stack = []
    current = None
    pin = None
    text = open(path).read()
    for line in text.splitlines():
        line = line.strip()
        header = re.match(r"^(\w+)\s*\((.*)\)\s*\{", line)
        if header:
            kind, name = header.group(1), header.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                current = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and current is not None and stack[-2][0] == "cell":
                pin = name
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and current is not None:
                current.sequential = True
            if line.endswith("}"):
                stack.pop()
            continue
        if current is not None and pin is not None and stack and stack[-1][0] in ("pin", "bus") and stack[-1][1] == pin:
            direction = re.match(r'^direction\s*:\s*"?(\w+)"?', line)
            if direction:
                current.directions[pin] = direction.group(1)
            function = re.match(r'^function\s*:\s*"([^"]*)"', line)
            if function:
                current.functions[pin] = function.group(1)
        if current is not None and re.match(r'^clock_gating_integrated_cell\b', line):
            current.sequential = True
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                kind, name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    current = None
                if kind in ("pin", "bus") and name == pin:
                    pin = None


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"value['{match.group(1)}']", python)
    if python.strip() in ("0", "1"):
        constant = MASK if python.strip() == "1" else 0
        return lambda value: constant
    code = compile(python.strip(), expression, "eval")
    return lambda value: eval(code, {}, {"value": value}) & MASK


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.S | re.X)


class Netlist:
    """A flat gate-level netlist. Net and instance names are kept in OpenDB's spelling:
    an escaped identifier's brackets are escaped, a bus bit is NAME[INDEX]."""

    def __init__(self, path):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(open(path).read())
                  if match.lastgroup != "space"]
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            raise SystemExit(f"eco_cones: expected {expected}, found {text}")
        self.position += 1
        return kind, text

    @staticmethod
    def odb_name(kind, text):
        if kind == "escaped":
            return text[1:].replace("[", "\\[").replace("]", "\\]")
        return text

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse_expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.parse_expression())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind, text = self.take()
        if kind == "number":
            value = text.split("'")[-1][1:]
            return [f"constant:{bit}" for bit in value]
        name = self.odb_name(kind, text)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def parse(self):
        while self.position < len(self.tokens):
            kind, text = self.take()
            if text == "module":
                self.take()
                while self.peek() != ";":
                    self.take()
                self.take(";")
            elif text in ("input", "output", "inout", "wire"):
                declared = text
                bus = self.parse_range() if self.peek() == "[" else None
                while True:
                    kind, text = self.take()
                    name = self.odb_name(kind, text)
                    if bus:
                        self.buses[name] = bus
                    if declared != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = declared
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif text == "endmodule":
                continue
            elif text == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                for index, bit in enumerate(left):
                    self.instances[f"assign:{bit}"] = ("assign", {"A": right[index], "X": bit})
            else:
                cell = text
                kind, instance = self.take()
                name = self.odb_name(kind, instance)
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.parse_expression()
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (cell, pins)


# PLACES
# Each base cell's origin, from the base's DEF.
def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return places


# SIGNATURES
# Every leaf (input port, register output, SRAM output) gets the same random vector in both
# netlists, keyed by its name. The bits of one register or bus share their bias in each
# segment, so that rare conditions on a whole word (a count at zero, a threshold below a
# penalty) occur in some segments.
BIASES = (1, 1, 5, -5, 2, -2, 3, -3)


def biased_word(generator, bias):
    word = generator.getrandbits(SEGMENT_BITS)
    for _ in range(abs(bias) - 1):
        if bias > 0:
            word &= generator.getrandbits(SEGMENT_BITS)
        else:
            word |= generator.getrandbits(SEGMENT_BITS)
    return word


leaf_values = {}
group_biases = {}


def leaf_value(key):
    if key not in leaf_values:
        group = re.sub(r"\\?\[\d+\\?\]", "", key)
        if group not in group_biases:
            generator = random.Random("bias:" + group)
            group_biases[group] = [generator.choice(BIASES) for _ in range(WIDTH_SEGMENTS)]
        generator = random.Random("leaf:" + key)
        value = 0
        for segment, bias in enumerate(group_biases[group]):
            value |= biased_word(generator, bias) << (segment * SEGMENT_BITS)
        # The first segment is all zeros and the second all ones, as after a reset.
        value = (value & ~((1 << (2 * SEGMENT_BITS)) - 1)) | (((1 << SEGMENT_BITS) - 1) << SEGMENT_BITS)
        leaf_values[key] = value
    return leaf_values[key]


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if library is not None and library.sequential:
                self.registers[register_key(name)] = name
        self.signature = {}

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "X" else "input"
        library = self.cells.get(cell)
        if library is None:
            return "input"
        base = pin.split("[")[0]
        return library.directions.get(pin, library.directions.get(base, "input"))

    def leaf_key(self, net):
        if net.startswith("constant:"):
            return None
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        cell = self.netlist.instances[name][0]
        library = self.cells.get(cell)
        if library is not None and library.sequential:
            return f"register:{register_key(name)}:{pin}"
        if library is not None and pin not in library.functions:
            return f"macro:{name}:{pin}"
        return None

    def value(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current.startswith("constant:"):
                self.signature[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key.endswith(":Q_N"):
                    self.signature[current] = ~leaf_value(key[:-4] + ":Q") & MASK
                else:
                    self.signature[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if self.direction(cell, input_pin) != "output"}
            pending = [input_net for input_net in inputs.values() if input_net not in self.signature]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: self.signature[input_net] for input_pin, input_net in inputs.items()}
            if cell == "assign":
                self.signature[current] = values["A"]
            else:
                self.signature[current] = functions[(cell, pin)](values)
            stack.pop()
        return self.signature[net]

    def clock_source(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.netlist.instances[name]
            if REPEATER.match(cell) or cell == "assign":
                net = pins["A"]
                continue
            return "instance", name
        return "port", net


functions = {}


def compile_cells(cells):
    for cell in cells.values():
        if cell.sequential:
            continue
        for pin, expression in cell.functions.items():
            functions[(cell.name, pin)] = compile_function(expression)


# ENDPOINTS
# Register data and reset inputs, clock gate enables, SRAM inputs and output ports.
def endpoints(design):
    found = {}
    for name, (cell, pins) in design.netlist.instances.items():
        library = design.cells.get(cell)
        if library is None or cell == "assign":
            continue
        if library.sequential:
            for pin in ("D", "RESET_B", "SET_B", "GATE"):
                if pin in pins:
                    found[f"{register_key(name)}/{pin}"] = pins[pin]
        elif not library.functions:
            for pin, net in pins.items():
                if design.direction(cell, pin) != "output" and not pin.endswith("CLK"):
                    found[f"{name}/{pin}"] = net
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            found[f"port:{port}"] = port
    return found


# CONE COPY
class Patch:
    def __init__(self, base, new, twins, fanout, buffer, places):
        self.base = base
        self.places = places
        self.new = new
        self.twins = twins
        self.by_signature = defaultdict(list)
        for net in list(base.driver) + [port for port, direction in base.netlist.ports.items() if direction == "input"]:
            self.by_signature[base.value(net)].append(net)
        self.references = {}
        self.created = {}
        self.taps = defaultdict(int)
        self.buffers = {}
        self.buffer_taps = defaultdict(int)
        self.buffer = buffer
        self.fanout = fanout
        self.cells = []
        self.owners = []
        self.registers = []
        self.nets = []
        self.net_count = 0
        self.owner = None

    def new_net(self):
        name = f"eco_net_{self.net_count}"
        self.net_count += 1
        self.nets.append(name)
        return name

    def new_cell_name(self):
        return f"eco_cell_{len(self.cells)}"

    # Of several equal nets with room, the one driven nearest to the register being patched,
    # since a new gate starts beside the drivers of the base nets that it reads. A new
    # register has no place yet: then the net whose loads and driver share the longest
    # hierarchical prefix with it, and one driven by logic rather than a repeater.
    def choose(self, candidates):
        owner = self.owner.split(".")
        place = self.places.get(self.owner)

        def gap(net):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] not in self.places:
                return float("inf")
            x, y = self.places[driver[0]]
            return abs(x - place[0]) + abs(y - place[1])

        def score(net):
            names = [instance for instance, pin in self.base.loads.get(net, [])]
            if net in self.base.driver:
                names.append(self.base.driver[net][0])
            depth = 0
            for name in names:
                parts = name.split(".")
                common = 0
                while common < min(len(parts), len(owner)) - 1 and parts[common] == owner[common]:
                    common += 1
                depth = max(depth, common)
            source = 1
            if net in self.base.driver:
                cell = self.base.netlist.instances[self.base.driver[net][0]][0]
                source = 0 if REPEATER.match(cell) else 1
            loads = len(self.base.loads.get(net, [])) + self.taps[net]
            nearness = -gap(net) if place is not None else 0
            return (loads < self.fanout - 1, nearness, depth, source, -loads, net)

        return max(candidates, key=score)

    # A net at its fanout limit passes the load to an equal net with room, or else to a new
    # buffer on it, so that the repair never has to move the base's loads. One place on each
    # net is kept for that buffer, and on each buffer for the next one.
    def tap(self, reference):
        if reference[0] != "base":
            return reference
        net = reference[1]
        if len(self.base.loads.get(net, [])) + self.taps[net] >= self.fanout - 1:
            net = self.choose(self.by_signature[self.base.value(net)])
        if len(self.base.loads.get(net, [])) + self.taps[net] < self.fanout - 1:
            self.taps[net] += 1
            return ("base", net)
        if net not in self.buffers:
            source = ("base", net)
            self.taps[net] += 1
        elif self.buffer_taps[self.buffers[net]] >= self.fanout - 1:
            source = ("new", self.buffers[net])
            self.buffer_taps[self.buffers[net]] += 1
        else:
            source = None
        if source is not None:
            output = self.new_net()
            self.cells.append((self.new_cell_name(), self.buffer, {"A": source, "X": ("new", output)}))
            self.owners.append(self.owner)
            self.buffers[net] = output
        self.buffer_taps[self.buffers[net]] += 1
        return ("new", self.buffers[net])

    def reference(self, net):
        if net in self.references:
            return self.references[net]
        value = self.new.value(net)
        constant = value in (0, MASK)
        if not constant and value in self.by_signature:
            reference = ("base", self.choose(self.by_signature[value]))
        elif value in self.created:
            reference = self.created[value]
        elif not constant and (~value & MASK) in self.by_signature:
            output = self.new_net()
            name = self.new_cell_name()
            source = self.choose(self.by_signature[~value & MASK])
            self.cells.append((name, "sg13g2_inv_1", {"A": ("base", source), "Y": ("new", output)}))
            self.owners.append(self.owner)
            reference = ("new", output)
        else:
            instance, pin = self.new.driver[net]
            cell, pins = self.new.netlist.instances[instance]
            if self.new.cells[cell].sequential:
                reference = ("new", self.register(instance, pin))
            else:
                output = self.new_net()
                reference = ("new", output)
                self.references[net] = reference
                connections = {pin: reference}
                for input_pin, input_net in pins.items():
                    if input_pin != pin:
                        connections[input_pin] = self.reference(input_net)
                self.cells.append((self.new_cell_name(), cell, connections))
                self.owners.append(self.owner)
        self.references[net] = reference
        self.created.setdefault(value, reference)
        return reference

    def register(self, instance, pin):
        for name, master, connections, clock in self.registers:
            if name == instance:
                return connections[pin][1]
        cell, pins = self.new.netlist.instances[instance]
        if cell not in self.twins:
            raise SystemExit(f"eco_cones: {instance} is a {cell}, which has no scan twin")
        connections = {}
        for output in ("Q", "Q_N"):
            if output in pins:
                connections[output] = ("new", self.new_net())
        self.registers.append((instance, self.twins[cell], connections, self.new.clock_source(pins["CLK"])))
        previous = self.owner
        self.owner = instance
        for input_pin in ("D", "RESET_B", "SET_B"):
            if input_pin in pins:
                connections[input_pin] = self.reference(pins[input_pin])
        self.owner = previous
        return connections[pin][1]

    # REMAP
    # The copied gates are mapped again by ABC as one block, whose inputs are the tapped
    # nets and the new registers' outputs, and whose outputs are the patched register inputs.
    # Inverters between the copied cones and the tapped nets mostly disappear.
    def remap(self, script, work, rewires):
        driven = {}
        for index, (name, master, connections) in enumerate(self.cells):
            for pin, reference in connections.items():
                if self.new.direction(master, pin) == "output":
                    driven[reference] = index
        inputs = {}
        wires = set()
        for name, master, connections in self.cells:
            for pin, reference in connections.items():
                if self.new.direction(master, pin) != "output" and reference not in driven:
                    inputs.setdefault(reference, f"in_{len(inputs)}")
                else:
                    wires.add(reference)
        outputs = {}
        endpoints = [reference for instance, pin, reference in rewires]
        for name, master, connections, clock in self.registers:
            endpoints += [reference for pin, reference in connections.items() if pin not in ("Q", "Q_N")]
        for reference in endpoints:
            if reference in driven:
                outputs.setdefault(reference, f"out_{len(outputs)}")
        if not outputs:
            return

        local = {reference: f"w_{index}" for index, reference in enumerate(sorted(wires))}
        local.update(inputs)
        with open(f"{work}/eco_cones.v", "w") as channel:
            ports = list(inputs.values()) + list(outputs.values())
            channel.write(f"module eco_cones ({', '.join(ports)});\n")
            for port in inputs.values():
                channel.write(f"  input {port};\n")
            for port in outputs.values():
                channel.write(f"  output {port};\n")
            for wire in sorted(set(local.values()) - set(inputs.values())):
                channel.write(f"  wire {wire};\n")
            for name, master, connections in self.cells:
                pins = ", ".join(f".{pin}({local[reference]})" for pin, reference in sorted(connections.items()))
                channel.write(f"  {master} {name} ({pins});\n")
            for reference, port in outputs.items():
                channel.write(f"  assign {port} = {local[reference]};\n")
            channel.write("endmodule\n")
        environment = dict(os.environ, ECO_CONES_IN=f"{work}/eco_cones.v", ECO_CONES_OUT=f"{work}/eco_cones_mapped.v")
        subprocess.run(["yosys", "-q", "-c", script], check=True, env=environment,
                       stdout=open(f"{work}/eco_remap.log", "w"), stderr=subprocess.STDOUT)

        mapped = Netlist(f"{work}/eco_cones_mapped.v")
        by_port = {port: reference for reference, port in inputs.items()}
        alias = {}
        for name, (cell, pins) in mapped.instances.items():
            if cell == "assign":
                alias[pins["X"]] = pins["A"]

        def resolve(net):
            while net in alias:
                net = alias[net]
            return net

        names = {}
        cells = []
        for name, (cell, pins) in mapped.instances.items():
            if cell == "assign":
                continue
            connections = {}
            for pin, net in pins.items():
                net = resolve(net)
                if net.startswith("constant:"):
                    raise SystemExit(f"eco_cones: a constant reached {cell} {name} after remapping")
                if net in by_port:
                    connections[pin] = by_port[net]
                else:
                    if net not in names:
                        names[net] = ("new", self.new_net())
                    connections[pin] = names[net]
            cells.append([cell, connections])
        remapped = {}
        for reference, port in outputs.items():
            net = resolve(port)
            remapped[reference] = by_port[net] if net in by_port else names[net]

        self.cells = []
        self.owners = []
        for cell, connections in cells:
            self.cells.append((self.new_cell_name(), cell, connections))
            self.owners.append(None)
        for index, (instance, pin, reference) in enumerate(rewires):
            rewires[index] = (instance, pin, remapped.get(reference, reference))
        for name, master, connections, clock in self.registers:
            for pin, reference in connections.items():
                if pin not in ("Q", "Q_N"):
                    connections[pin] = remapped.get(reference, reference)

        # Owners for the report and for choosing among equal nets: the first patched input
        # whose cone holds the cell.
        drivers = {}
        for index, (name, master, connections) in enumerate(self.cells):
            for pin, reference in connections.items():
                if self.new.direction(master, pin) == "output":
                    drivers[reference] = index
        starts = [(instance, reference) for instance, pin, reference in rewires]
        for name, master, connections, clock in self.registers:
            starts += [(name, reference) for pin, reference in connections.items() if pin not in ("Q", "Q_N")]
        for owner, reference in starts:
            stack = [reference]
            while stack:
                current = stack.pop()
                index = drivers.get(current)
                if index is None or self.owners[index] is not None:
                    continue
                self.owners[index] = owner
                name, master, connections = self.cells[index]
                stack += [input_reference for pin, input_reference in connections.items()
                          if self.new.direction(master, pin) != "output"]
        used = {reference[1] for name, master, connections in self.cells for reference in connections.values()
                if reference[0] == "new"}
        for name, master, connections, clock in self.registers:
            used |= {reference[1] for reference in connections.values() if reference[0] == "new"}
        self.nets = [net for net in self.nets if net in used]

    # FANOUT
    # Every tap of a base net goes through tap(), in the order of the cells.
    def legalize(self, rewires):
        for index in range(len(self.cells)):
            name, master, connections = self.cells[index]
            self.owner = self.owners[index] or name
            for pin in sorted(connections):
                if self.new.direction(master, pin) != "output":
                    connections[pin] = self.tap(connections[pin])
        for name, master, connections, clock in self.registers:
            self.owner = name
            for pin in sorted(connections):
                if pin not in ("Q", "Q_N"):
                    connections[pin] = self.tap(connections[pin])
        for index, (instance, pin, reference) in enumerate(rewires):
            self.owner = instance
            rewires[index] = (instance, pin, self.tap(reference))


def tcl_reference(reference):
    return "{%s {%s}}" % reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--twins", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[])
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--remap")
    parser.add_argument("--placement", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    compile_cells(cells)
    twins = dict(pair.split(":") for pair in arguments.twins)

    base = Design(Netlist(arguments.base), cells)
    new = Design(Netlist(arguments.new), cells)
    unknown = sorted({cell for cell, pins in new.netlist.instances.values() if cell not in cells and cell != "assign"})
    if unknown:
        raise SystemExit(f"eco_cones: cells without a Liberty view in the new netlist: {unknown}")

    base_endpoints = endpoints(base)
    new_endpoints = endpoints(new)
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in base_endpoints:
            continue
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in arguments.inserted):
            continue
        if new.value(net) != base.value(base_endpoints[key]):
            changed.append(key)
    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    missing = sorted(key for key in new_endpoints if key not in base_endpoints
                     and key.split("/")[0] not in added)
    if removed or missing:
        raise SystemExit(f"eco_cones: registers removed {removed[:8]}, endpoints without a match {missing[:8]}")

    patch = Patch(base, new, twins, arguments.fanout, arguments.buffer, read_places(arguments.placement))
    rewires = []
    for key in changed:
        if key.startswith("port:"):
            raise SystemExit(f"eco_cones: output {key} changed, which the patch cannot rewire")
        register, pin = key.rsplit("/", 1)
        instance = base.registers.get(register, register)
        patch.owner = instance
        rewires.append((instance, pin, patch.reference(new_endpoints[key])))
    for register in added:
        instance = new.registers[register]
        patch.owner = instance
        cell, pins = new.netlist.instances[instance]
        patch.register(instance, "Q" if "Q" in pins else "Q_N")

    if arguments.remap:
        patch.remap(arguments.remap, os.path.dirname(os.path.abspath(arguments.patch)), rewires)
    patch.legalize(rewires)

    with open(arguments.patch, "w") as channel:
        channel.write(f"# Written by flow/scripts/eco_cones.py from {arguments.new} against {arguments.base}\n")
        channel.write("set eco_nets {%s}\n" % " ".join(patch.nets))
        channel.write("set eco_cells {\n")
        for name, master, connections in patch.cells:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(connections.items()))
            channel.write(f"  {{{name} {master} {{{pins}}}}}\n")
        channel.write("}\nset eco_registers {\n")
        for name, master, connections, clock in patch.registers:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(connections.items()))
            channel.write(f"  {{{{{name}}} {master} {{{pins}}} {{{clock[0]} {{{clock[1]}}}}}}}\n")
        channel.write("}\nset eco_rewires {\n")
        for instance, pin, reference in rewires:
            channel.write(f"  {{{{{instance}}} {pin} {tcl_reference(reference)}}}\n")
        channel.write("}\n")

    with open(arguments.report, "w") as channel:
        channel.write(f"endpoints compared: {len(new_endpoints)}\n")
        channel.write(f"endpoints changed: {len(changed)}\n")
        for key in changed:
            channel.write(f"  changed {key}\n")
        channel.write(f"registers added: {len(added)}\n")
        for register in added:
            channel.write(f"  added {new.registers[register]}\n")
        channel.write(f"cells copied: {len(patch.cells)}\n")
        counts = defaultdict(int)
        for name, master, connections in patch.cells:
            counts[master] += 1
        for master, count in sorted(counts.items()):
            channel.write(f"  {master} {count}\n")
        by_owner = defaultdict(int)
        for owner in patch.owners:
            by_owner[owner] += 1
        channel.write("cells copied by register\n")
        for owner, count in sorted(by_owner.items()):
            channel.write(f"  {owner} {count}\n")
        reused = set()
        for name, master, connections in patch.cells:
            reused |= {reference[1] for reference in connections.values() if reference[0] == "base"}
        for name, master, connections, clock in patch.registers:
            reused |= {reference[1] for reference in connections.values() if reference[0] == "base"}
        reused |= {reference[1] for instance, pin, reference in rewires if reference[0] == "base"}
        channel.write(f"existing nets tapped: {len(reused)}\n")
        for net in sorted(reused):
            channel.write(f"  {net}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
