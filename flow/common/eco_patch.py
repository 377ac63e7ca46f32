#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

import odb

# Nets are compared by their values over random patterns of the registers, ports and macro outputs.
# A match between the new netlist and the database is taken as the same function, and sign-off's
# equivalence check proves the patched database afterwards.
PATTERNS = 14336
MASK = (1 << PATTERNS) - 1
SEED = 1
# the check draws its own patterns, so that a patch fitted to the first set is tried on others
CHECK_SEED = 2
VALIDATION_SEED = 3

# held at 0 in functional mode
TEST_PORTS = {"scan_en", "scan_mode"}
UNCOMPARED_PORTS = ("scan_out",)

FLOP = re.compile(r"^(SDFH|DFFHQN)x(\d+)_ASAP7_75t_(L|R|SL)$")
INVERTER = "INVx2_ASAP7_75t_R"
TIE = {"TIEHIx1_ASAP7_75t_R": MASK, "TIELOx1_ASAP7_75t_R": 0}

# buffers and inverters that repair may have put on a database net beyond the new netlist's gates
DEPTH_MARGIN = 2

# one gate between a pin's own net (A) and a net of the new netlist (B)
GLUES = {
    None: (None, lambda x, y: y),
    "and": ("AND2x2_ASAP7_75t_R", lambda x, y: x & y),
    "or": ("OR2x2_ASAP7_75t_R", lambda x, y: x | y),
    "xor": ("XOR2x2_ASAP7_75t_R", lambda x, y: x ^ y),
    "xnor": ("XNOR2x2_ASAP7_75t_R", lambda x, y: MASK ^ x ^ y),
    "nand": ("NAND2x1_ASAP7_75t_R", lambda x, y: MASK ^ (x & y)),
    "nor": ("NOR2x1_ASAP7_75t_R", lambda x, y: MASK ^ (x | y)),
}


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# register names carry the kind of flop that synthesis mapped (round_robin$_SDFFE_PN0P_), which an
# enable or reset added by the change may alter
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# liberty functions
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            left = f"({left} ^ {product()})"
        return left

    def product():
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    source = either()
    names = sorted(set(re.findall(r"pins\['([^']+)'\]", source)))
    return names, eval(f"lambda pins: {source}", {"MASK": MASK})


# the new netlist, as Yosys writes it: one flat module of cells with bit-level connections
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]", text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    vectors = {}
    directions = {}
    cells = []
    for words in statements:
        if not words or words[0] in ("module", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            low, high, rest = 0, None, words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                name = plain(name)
                if high is not None:
                    vectors[name] = (high, low)
                if words[0] != "wire":
                    directions[name] = words[0]
            continue
        if words[0] == "assign":
            raise PatchError("the netlist has assign statements, which this reader does not take")
        master, name, rest = words[0], plain(words[1]), words[2:]
        connections = {}
        index = 1
        while index < len(rest) - 1:
            if rest[index] == ".":
                pin = rest[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if rest[end] in ("(", "{"):
                        depth += 1
                    elif rest[end] in (")", "}"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = expression_bits(rest[start:end], vectors)
                index = end + 1
            else:
                index += 1
        cells.append((name, master, connections))

    ports = {}
    for name, direction in directions.items():
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, cells


def expression_bits(words, vectors):
    words = [word for word in words if word not in ("{", "}")]
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        constant = re.match(r"(\d+)'([bhBH])([0-9a-fA-F_]+)", word)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) in "bB" else 16)
            bits += [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        name = plain(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            bits.append(f"{name}[{words[index + 2]}]")
            index += 4
            continue
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


# pin directions and widths come from the database's masters
def master_pins(db, master_name):
    master = db.findMaster(master_name)
    if master is None:
        raise PatchError(f"no master {master_name} in the database's libraries")
    return {term.getName(): term.getIoType() for term in master.getMTerms()
            if term.getSigType() not in ("POWER", "GROUND")}


def bus_pins(pins, pin, width):
    if width == 1 and pin in pins:
        return [pin]
    return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


# Uniform patterns almost never make two wide words equal, so a tag compare would read as a constant.
# The patterns come in seven groups. In five, each bit is drawn at 1/2, 1/32, 31/32, 1/256 or 255/256, so
# that words are often all zeros or all ones together. In the other two, each word (a name without its
# last index) goes its own way on each pattern: it takes a value shared by bit position, or it is nearly
# all zeros or all ones, and otherwise it is drawn at 1/2. Two words are then often equal while the rest
# of the design varies (a tag hit beside an engine read queued for the lookup's set, say).
BIASES = ((1, "and"), (5, "and"), (5, "or"), (8, "and"), (8, "or"))
GROUPS = len(BIASES) + 2


class Variables:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.aliases = {}
        self.shared = {}
        self.modes = {}

    def __getitem__(self, name):
        name = self.aliases.get(name, name)
        if name not in self.values:
            self.values[name] = self.draw(name)
        return self.values[name]

    def biased(self, size, words, kind):
        bits = self.random.getrandbits(size)
        for _ in range(words - 1):
            other = self.random.getrandbits(size)
            bits = bits & other if kind == "and" else bits | other
        return bits

    def draw(self, name):
        width = PATTERNS // GROUPS
        full = (1 << width) - 1
        value = 0
        for index, (words, kind) in enumerate(BIASES):
            value |= self.biased(width, words, kind) << (width * index)

        match = re.match(r"^(.*)\[(\d+)\]$", name)
        word, position = (match.group(1), int(match.group(2))) if match else (name, 0)
        if position not in self.shared:
            self.shared[position] = self.random.getrandbits(width)
        if word not in self.modes:
            first = self.random.getrandbits(width)
            second = self.random.getrandbits(width)
            third = self.random.getrandbits(width)
            self.modes[word] = (first, second & ~first & full, third & ~first & ~second & full)
        shared, zeros, ones = self.modes[word]
        own = self.random.getrandbits(width)
        value |= ((shared & self.shared[position]) | (~shared & own & full)) << (width * len(BIASES))
        drawn = ((ones & self.biased(width, 8, "or")) | (zeros & self.biased(width, 8, "and")) |
                 (~zeros & ~ones & own & full))
        return value | (drawn << (width * (len(BIASES) + 1)))


# A netlist as nodes: each driven signal has a kind and its inputs, and is evaluated once.
class Graph:
    def __init__(self, variables, functions):
        self.variables = variables
        self.functions = functions
        self.driver = {}
        self.cache = {}

    def value(self, signal):
        stack = [signal]
        while stack:
            top = stack[-1]
            if top in self.cache:
                stack.pop()
                continue
            kind = self.driver.get(top)
            if kind is None or kind[0] != "cell":
                self.cache[top] = self.source(top, kind)
                stack.pop()
                continue
            _, inst, master, pin, inputs = kind
            missing = [net for net in inputs.values() if net not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            names, function = self.functions[master][pin]
            self.cache[top] = function({name: self.cache[inputs[name]] for name in names})
            stack.pop()
        return self.cache[signal]

    def source(self, signal, kind):
        if kind is None:
            return 0
        if kind[0] == "const":
            return kind[1]
        if kind[0] == "var":
            return self.variables[kind[1]]
        if kind[0] == "inverted":
            return MASK ^ self.variables[kind[1]]
        if kind[0] == "clock":
            return self.variables[kind[1]]
        raise PatchError(f"{signal} has a driver of kind {kind[0]}")


def combinational_kind(functions, master, inst_name, pin, inputs):
    if master not in functions or pin not in functions[master]:
        raise PatchError(f"{inst_name} ({master}) has no function for {pin} in the Liberty files")
    return ("cell", inst_name, master, pin, inputs)


# database
class Database:
    def __init__(self, block, variables, functions):
        self.block = block
        self.graph = Graph(variables, functions)
        self.functions = functions
        self.loads = {}
        self.nets = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            self.nets[net.getName()] = net
            self.loads[net.getName()] = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
                sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    name = bterm.getName()
                    self.graph.driver[net.getName()] = ("const", 0) if name in TEST_PORTS else ("var", f"port:{name}")
        self.insts = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            pins = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
            self.insts[name] = (master.getName(), pins)
            outputs = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                       if iterm.isOutputSignal() and iterm.getNet() is not None]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            for pin in outputs:
                self.graph.driver[pins[pin]] = driver_kind(master.getName(), master.isBlock(), name, pin,
                                                           inputs, self.functions)

    def clock_enable(self, net):
        return clock_enable(self.graph, lambda inst: self.insts[inst][1], net)

    def points(self):
        points = {}
        for name, (master, pins) in self.insts.items():
            flop = FLOP.match(master)
            if flop:
                points[f"reg:{register_key(name)}"] = ("reg", name, pins.get("D"), pins.get("CLK"))
            elif self.block.findInst(name).getMaster().isBlock():
                for pin, net in pins.items():
                    iterm = self.block.findInst(name).findITerm(pin)
                    if iterm.isInputSignal() and pin != "clk":
                        points[f"macro:{plain(name)}/{pin}"] = ("signal", name, pin, net)
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith(UNCOMPARED_PORTS):
                points[f"out:{bterm.getName()}"] = ("signal", None, bterm.getName(), bterm.getNet().getName())
        return points


# the product of the clock gates' enables on the way from a register's clock pin to the clock port
def clock_enable(graph, pins_of, signal):
    enable = MASK
    seen = set()
    while signal not in seen:
        seen.add(signal)
        kind = graph.driver.get(signal)
        if kind is None:
            break
        if kind[0] == "clock":
            pins = pins_of(kind[1].split(":", 1)[1])
            enable &= graph.value(pins["ENA"]) | graph.value(pins["SE"])
            signal = pins["CLK"]
        elif kind[0] == "cell" and len(kind[4]) == 1:
            signal = next(iter(kind[4].values()))
        else:
            break
    return enable


def driver_kind(master, is_block, inst, pin, inputs, functions):
    if is_block:
        return ("var", f"macro:{plain(inst)}/{pin}")
    if FLOP.match(master):
        return ("inverted", f"reg:{register_key(inst)}")
    if master.startswith("ICG"):
        return ("clock", f"clock:{inst}")
    if master in TIE:
        return ("const", TIE[master])
    return combinational_kind(functions, master, inst, pin, inputs)


# cells on the longest path from a register, port or macro output to a net
def logic_depth(graph):
    depths = {}

    def depth(signal):
        stack = [signal]
        while stack:
            top = stack[-1]
            if top in depths:
                stack.pop()
                continue
            kind = graph.driver.get(top)
            if kind is None or kind[0] != "cell":
                depths[top] = 0
                stack.pop()
                continue
            missing = [net for net in kind[4].values() if net not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[top] = 1 + max((depths[net] for net in kind[4].values()), default=0)
            stack.pop()
        return depths[signal]
    return depth


# new netlist
class Netlist:
    def __init__(self, db, path, variables, functions):
        ports, cells = read_netlist(path)
        self.graph = Graph(variables, functions)
        self.ports = ports
        self.cells = {}
        self.blocks = {}
        self.graph.cache["0"] = 0
        self.graph.cache["1"] = MASK
        for name, direction in ports.items():
            if direction == "input":
                self.graph.driver[name] = ("const", 0) if name in TEST_PORTS else ("var", f"port:{name}")
        for name, master, connections in cells:
            directions = master_pins(db, master)
            block = db.findMaster(master).isBlock()
            pins = {}
            for pin, bits in connections.items():
                for bus_pin, bit in zip(bus_pins(directions, pin, len(bits)), bits):
                    pins[bus_pin] = bit
            outputs = [pin for pin in pins if directions.get(pin) == "OUTPUT"]
            inputs = {pin: bit for pin, bit in pins.items() if pin not in outputs}
            self.cells[name] = (master, pins, outputs)
            self.blocks[name] = block
            for pin in outputs:
                self.graph.driver[pins[pin]] = driver_kind(master, block, name, pin, inputs, functions)

    def clock_enable(self, bit):
        return clock_enable(self.graph, lambda inst: self.cells[inst][1], bit)

    def next_state(self, key, point):
        enable = self.clock_enable(point[3])
        return (enable & self.graph.value(point[2])) | (~enable & self.graph.variables[key] & MASK)

    def points(self):
        points = {}
        for name, (master, pins, outputs) in self.cells.items():
            if FLOP.match(master):
                points[f"reg:{register_key(name)}"] = ("reg", name, pins.get("D"), pins.get("CLK"))
            elif self.blocks[name]:
                for pin, bit in pins.items():
                    if pin not in outputs and pin != "clk":
                        points[f"macro:{plain(name)}/{pin}"] = ("signal", name, pin, bit)
        for name, direction in self.ports.items():
            if direction == "output" and not name.startswith(UNCOMPARED_PORTS):
                points[f"out:{name}"] = ("signal", None, name, name)
        return points


# the patch, built in the new netlist's terms and written as commands on the database
class Patch:
    def __init__(self, database, netlist, prefix, anchor):
        self.database = database
        self.netlist = netlist
        self.prefix = prefix
        self.anchor = anchor
        self.realized = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.flops = {}
        self.count = 0
        self.reused = 0
        self.excluded = set()
        self.database_depth = logic_depth(database.graph)
        self.netlist_depth = logic_depth(netlist.graph)
        self.index = {}
        for name, net in database.nets.items():
            if net.getSigType() == "CLOCK" or name not in database.graph.driver:
                continue
            kind = database.graph.driver[name]
            if kind[0] == "clock":
                continue
            self.index.setdefault(database.graph.value(name), []).append(name)

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def distance(self, net_name):
        net = self.database.nets[net_name]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                x, y = iterm.getInst().getLocation()
                return abs(x - self.anchor[0]) + abs(y - self.anchor[1])
        return 0

    # the shallowest net of a value, then the nearest
    def nearest(self, names):
        return min(names, key=lambda name: (self.database_depth(name), self.distance(name), name))

    # Database nets of the value that the patch may read in place of a net of the new netlist, where the
    # value is not a constant. A net deeper than the new netlist's by more than DEPTH_MARGIN cells is not
    # read: on csp_bank-route-8 the patch took the end of the issue pointer's buffer tree (9 cells deep, at
    # 1,005 ps) for a net one gate from the registers, and missed setup by 293 ps at the tag macro.
    def equal(self, value, excluded=None, bit=None):
        if value in (0, MASK):
            return []
        excluded = self.excluded if excluded is None else excluded
        limit = None if bit is None else self.netlist_depth(bit) + DEPTH_MARGIN
        return [name for name in self.index.get(value, [])
                if name not in excluded and (limit is None or self.database_depth(name) <= limit)]

    def complement(self, bit):
        value = MASK ^ self.netlist.graph.value(bit)
        if self.equal(value, bit=bit):
            self.reused += 1
            return ("db", self.nearest(self.equal(value, bit=bit)))
        return self.add_cell(INVERTER, {"A": self.realize(bit)}, "Y")

    def form(self, form, own_net):
        bit, inverted, glue = form
        net = self.complement(bit) if inverted else self.realize(bit)
        if glue is None:
            return net
        return self.add_cell(GLUES[glue][0], {"A": ("db", own_net), "B": net}, "Y")

    # cells that realize() would add, without adding them
    def cost(self, bit, excluded, seen):
        if bit in self.realized or bit in seen:
            return 0
        seen.add(bit)
        graph = self.netlist.graph
        value = graph.value(bit)
        kind = graph.driver.get(bit)
        if bit in ("0", "1") or (kind and kind[0] == "const"):
            return 1
        if self.equal(value, excluded, bit):
            return 0
        if self.equal(MASK ^ value, excluded, bit):
            return 1
        if kind is None or kind[0] != "cell":
            return 0
        return 1 + sum(self.cost(input_bit, excluded, seen) for input_bit in kind[4].values())

    def realize(self, bit):
        if bit in self.realized:
            return self.realized[bit]
        graph = self.netlist.graph
        value = graph.value(bit)
        kind = graph.driver.get(bit)
        if bit in ("0", "1") or (kind and kind[0] == "const"):
            net = self.tie(value)
        elif self.equal(value, bit=bit):
            net = ("db", self.nearest(self.equal(value, bit=bit)))
            self.reused += 1
        elif self.equal(MASK ^ value, bit=bit):
            source = ("db", self.nearest(self.equal(MASK ^ value, bit=bit)))
            self.reused += 1
            net = self.add_cell(INVERTER, {"A": source}, "Y")
        elif kind is None:
            raise PatchError(f"{bit} has no driver in the new netlist and no equal in the database")
        elif kind[0] == "inverted":
            net = self.flop_output(kind[1])
        elif kind[0] == "cell":
            _, inst, master, pin, inputs = kind
            net = self.copy_cell(inst, master, pin, inputs)
        else:
            raise PatchError(f"{bit} ({kind[0]} {kind[1]}) has no equal in the database")
        self.realized[bit] = net
        return net

    def tie(self, value):
        master = next(name for name, tied in TIE.items() if tied == value)
        return self.add_cell(master, {}, "H" if value else "L")

    def add_cell(self, master, inputs, output):
        name = self.new_name("cell")
        net = ("new", self.new_name("net"))
        self.nets.append(net[1])
        self.cells.append((name, master))
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        self.connections.append((name, output, net))
        return net

    def copy_cell(self, inst, master, pin, inputs):
        _, pins, outputs = self.netlist.cells[inst]
        name = self.new_name("cell")
        self.cells.append((name, master))
        result = None
        for output in outputs:
            net = ("new", self.new_name("net"))
            self.nets.append(net[1])
            self.connections.append((name, output, net))
            self.realized[pins[output]] = net
            if output == pin:
                result = net
        for input_pin, bit in inputs.items():
            self.connections.append((name, input_pin, self.realize(bit)))
        return result

    # a new register becomes a scan flop of the same drive, whose scan pins the flow joins to a chain
    def flop_output(self, key):
        if key not in self.flops:
            inst = self.netlist_register(key)
            master, pins, _ = self.netlist.cells[inst]
            drive, vt = FLOP.match(master).group(2, 3)
            twin = f"SDFHx{drive}_ASAP7_75t_{'L' if vt == 'SL' else vt}"
            output = ("new", self.new_name("net"))
            self.nets.append(output[1])
            self.flops[key] = (escaped(plain(inst)), twin, output, pins)
            self.connections.append((escaped(plain(inst)), "QN", output))
        return self.flops[key][2]

    def netlist_register(self, key):
        for name, (master, _, _) in self.netlist.cells.items():
            if FLOP.match(master) and f"reg:{register_key(name)}" == key:
                return name
        raise PatchError(f"no register {key} in the new netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the routed database")
    parser.add_argument("--netlist", help="the synthesised netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--anchor", default="u_lookup.round_robin*",
                        help="instances beside which the new cells are placed")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", help="the patch, as Tcl commands")
    parser.add_argument("--check", action="store_true",
                        help="only compare, and fail where the database differs from the netlist")
    parser.add_argument("--case", help="edits applied in memory to the database before the check")
    parser.add_argument("--named", metavar="NETLIST",
                        help="only write the new netlist with its registers under the database's names")
    parser.add_argument("--overlaps", metavar="BOXES",
                        help="only list the nets whose wires on the lower layers cross these boxes (x1 y1 x2 y2 a line)")
    options = parser.parse_args()
    if not options.out and not options.check and not options.overlaps and not options.named:
        parser.error("give --out, --check, --named or --overlaps")
    if not options.overlaps and not (options.netlist and options.liberty):
        parser.error("a patch or a check needs --netlist and --liberty")

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    if options.overlaps:
        for name in crossing_nets(block, options.overlaps):
            print(f"ECO crossing: {name}")
        return
    functions = liberty_functions(options.liberty)
    variables = Variables(CHECK_SEED if options.check else SEED)

    try:
        if options.case:
            apply_case(block, options.case)
        database = Database(block, variables, functions)
        netlist = Netlist(db, options.netlist, variables, functions)
        if options.check:
            check(database, netlist)
            return
        if options.named:
            write_named(database, netlist, options.netlist, options.named)
            return
        patch_text, summary = build_patch(db, block, database, netlist, options)
    except PatchError as error:
        print(f"ECO patch: FAIL, {error}")
        sys.exit(1)
    Path(options.out).write_text(patch_text)
    for line in summary:
        print(f"ECO patch: {line}")


# Wires that pass over the sites that new cells now take would meet their pins and blockages, so those
# nets are routed again with the patch.
CROSSED_LAYERS = ("M1", "V1", "M2")


def crossing_nets(block, path):
    boxes = [tuple(int(value) for value in line.split()) for line in Path(path).read_text().splitlines() if line.strip()]
    paths = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    names = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths.begin(wire)
        crossed = False
        while not crossed and paths.getNextPath(wire_path):
            while paths.getNextShape(shape):
                if shape.layer.getName() not in CROSSED_LAYERS:
                    continue
                box = shape.shape
                if any(box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()
                       for x1, y1, x2, y2 in boxes):
                    crossed = True
                    break
        if crossed:
            names.append(net.getName())
    return names


# Synthesis names a register after a wire that it drives, and a new port on that wire renames it
# (u_queue.entry_op[7][0] became queued_op[0] in the stand-in for revision B). The equivalence check
# then paired some of the eight symmetric queue entries wrongly, so the netlist that it is given takes
# the database's names, paired by next state and enable as for the patch.
def write_named(database, netlist, source, path):
    base_points = database.points()
    new_points = netlist.points()
    renamed = match_renamed(database, netlist, base_points, new_points)
    text = Path(source).read_text()
    for key, base_key in sorted(renamed.items()):
        old = "\\" + plain(new_points[key][1]) + " "
        new = "\\" + plain(base_points[base_key][1]) + " "
        if text.count(old) != 1:
            raise PatchError(f"{plain(new_points[key][1])} is not named once in {source}")
        text = text.replace(old, new)
    Path(path).write_text(text)
    print(f"ECO names: {len(renamed)} registers of {source} take the database's names in {path}")


# a test case puts pins on the nets of other pins (INSTANCE/PIN to INSTANCE/PIN)
def apply_case(block, case):
    edits = json.loads(Path(case).read_text())
    for pin, other in edits.get("reconnect", {}).items():
        iterms = []
        for name in (pin, other):
            inst_name, _, term_name = name.rpartition("/")
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(term_name) if inst else None
            if iterm is None or iterm.getNet() is None:
                raise PatchError(f"{case} names {name}, which {block.getName()} lacks")
            iterms.append(iterm)
        net = iterms[1].getNet()
        iterms[0].disconnect()
        iterms[0].connect(net)


# after the ECO, every point of the database must equal the new netlist's over the same patterns
def check(database, netlist):
    base_points = database.points()
    new_points = netlist.points()
    renamed = match_renamed(database, netlist, base_points, new_points)
    new_points = {renamed.get(key, key): point for key, point in new_points.items()}
    changes, new_registers = compare(database, netlist, base_points, new_points)
    missing = sorted(set(base_points) ^ set(new_points))
    print(f"ECO check: {len(base_points)} points in the database, {len(new_points)} in the netlist, "
          f"{len(renamed)} registers renamed")
    for key in missing[:10]:
        print(f"ECO check: {key} is in one of them only")
    for key, *_ in changes[:10]:
        print(f"ECO check: {key} differs")
    passed = not changes and not missing
    print(f"ECO check: {len(changes)} points differ, {len(missing)} unpaired: {'PASS' if passed else 'FAIL'}")
    if not passed:
        sys.exit(1)


def anchor_location(block, pattern):
    import fnmatch
    places = [inst.getLocation() for inst in block.getInsts() if fnmatch.fnmatchcase(plain(inst.getName()), pattern)]
    if not places:
        raise PatchError(f"no instance matches {pattern}")
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def build_patch(db, block, database, netlist, options):
    anchor = anchor_location(block, options.anchor)
    base_points = database.points()
    new_points = netlist.points()
    summary = [f"{len(base_points)} points in the database, {len(new_points)} in the new netlist"]

    renamed = match_renamed(database, netlist, base_points, new_points)
    new_points = {renamed.get(key, key): point for key, point in new_points.items()}
    if renamed:
        summary.append(f"{len(renamed)} registers renamed, such as {min(renamed)} for {renamed[min(renamed)]}")
    removed = sorted(key for key in base_points if key not in new_points)
    if removed:
        raise PatchError(f"{len(removed)} points of the database are gone from the new netlist, such as {removed[0]}")

    changes, new_registers = compare(database, netlist, base_points, new_points)
    summary.append(f"{len(changes)} changed points: {', '.join(key for key, *_ in changes[:12]) or 'none'}"
                   f"{' and more' if len(changes) > 12 else ''}")
    summary.append(f"{len(new_registers)} new registers: {', '.join(new_registers) or 'none'}")

    patch = Patch(database, netlist, options.prefix, anchor)
    for key in new_registers:
        patch.flop_output(key)
    rectifier = Rectifier(database, netlist, base_points, patch)
    substitutions, direct = rectifier.search(changes, validator(block, options, database.functions, changes))
    rewires = []
    for (target, name, net), form, fixed in substitutions:
        if name is None:
            point = base_points[target]
            inst, pin = (point[1], "D") if point[0] == "reg" else (point[1], point[2])
        else:
            inst, pin = driver_instance(database, target), name
        rewires.append((inst, pin, patch.form(form, net)))
        bit, inverted, glue = form
        summary.append(f"{inst}/{pin} takes {'the complement of ' if inverted else ''}{bit}"
                       f"{' through ' + glue.upper() + ' with its net' if glue else ''}, for {len(fixed)} points")
    if direct:
        raise PatchError(f"{len(direct)} points found no patch, such as {direct[0][0]}")
    joined = set()
    while len(joined) < len(patch.flops):
        for key in [key for key in patch.flops if key not in joined]:
            joined.add(key)
            inst, _, _, pins = patch.flops[key]
            patch.connections.append((inst, "D", patch.realize(pins["D"])))

    dead = sweep(database, rewires, patch)
    leaves = clock_leaves(database, netlist, patch)

    text = tcl_patch(database, patch, rewires, dead, leaves)
    summary.append(f"{len(patch.cells)} cells and {len(patch.flops)} flops added, {patch.reused} database nets reused, "
                   f"{len(dead)} cells left without loads removed")
    return text, summary


def compare(database, netlist, base_points, new_points):
    changes = []
    new_registers = []
    for key in sorted(new_points):
        kind = new_points[key][0]
        if key not in base_points:
            if kind != "reg":
                raise PatchError(f"{key} is new, and only registers may be")
            new_registers.append(key)
            continue
        if kind == "reg":
            _, inst, bit, clock = new_points[key]
            _, base_inst, base_net, base_clock = base_points[key]
            state = database.graph.variables[key]
            new_enable = netlist.clock_enable(clock)
            base_enable = database.clock_enable(base_clock)
            new_next = (new_enable & netlist.graph.value(bit)) | (~new_enable & state & MASK)
            base_next = (base_enable & database.graph.value(base_net)) | (~base_enable & state & MASK)
            if new_next == base_next:
                continue
            if new_enable != base_enable:
                raise PatchError(f"{key} is clocked behind another enable in the new netlist")
            changes.append((key, base_inst, "D", bit, new_next))
        else:
            _, inst, pin, bit = new_points[key]
            _, base_inst, base_pin, base_net = base_points[key]
            if netlist.graph.value(bit) == database.graph.value(base_net):
                continue
            if base_inst is None:
                raise PatchError(f"output {pin} changes, and only a register or macro input may")
            changes.append((key, base_inst, base_pin, bit, netlist.graph.value(bit)))
    return changes, new_registers


# Rectification points: a net of the database whose loads, moved to one net of the new netlist, put every
# changed point right and leave the others as they were. The new net is looked for among those with no
# equal in the database, beside the database nets that differ from it on the fewest patterns, so that a
# changed select (the victim way, say) is patched once where it is made rather than at each of its loads.
class Rectifier:
    def __init__(self, database, netlist, base_points, patch):
        self.database = database
        self.netlist = netlist
        self.patch = patch
        self.graph = database.graph
        self.points = base_points
        self.fanout = {}
        self.readers = {}
        self.order = {}
        for net, kind in self.graph.driver.items():
            if kind[0] == "cell":
                for input_net in kind[4].values():
                    self.fanout.setdefault(input_net, []).append(net)
        self.enables = {}
        for key, point in base_points.items():
            if point[0] == "reg":
                self.readers.setdefault(point[2], []).append(key)
                self.enables[key] = database.clock_enable(point[3])
            else:
                self.readers.setdefault(point[3], []).append(key)
        for index, net in enumerate(self.topological()):
            self.order[net] = index
        self.overrides = {}
        self.forced = {}
        self.fan_in_cache = {}

    def topological(self):
        order = []
        done = set()
        for start in self.graph.driver:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                kind = self.graph.driver.get(net)
                if expanded or kind is None or kind[0] != "cell":
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                stack += [(input_net, False) for input_net in kind[4].values() if input_net not in done]
        return order

    def cone(self, net):
        seen = {net}
        pending = [net]
        while pending:
            for output in self.fanout.get(pending.pop(), []):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
        return seen

    def value(self, net, overrides):
        if net in overrides:
            return overrides[net]
        return self.graph.value(net)

    # a pin that an earlier choice drives from the patch reads that, whatever its old net now carries
    def pin_value(self, target, pin, net, overrides):
        if (target, pin) in self.forced:
            own_net, glue, value = self.forced[(target, pin)]
            return GLUES[glue][1](self.value(own_net, overrides), value)
        return self.value(net, overrides)

    def point_value(self, key, overrides):
        point = self.points[key]
        if point[0] == "reg":
            enable = self.enables[key]
            state = self.graph.variables[key]
            return (enable & self.pin_value(key, None, point[2], overrides)) | (~enable & state & MASK)
        return self.pin_value(key, None, point[3], overrides)

    # the points in the net's cone, with their values once the net takes the given value
    def substitute(self, net, value):
        overrides = dict(self.overrides)
        overrides[net] = value
        cone = sorted(self.cone(net) - {net}, key=lambda name: self.order.get(name, 0))
        for output in cone:
            _, _, master, pin, inputs = self.graph.driver[output]
            names, function = self.graph.functions[master][pin]
            overrides[output] = function({name: self.pin_value(output, name, inputs[name], overrides) for name in names})
        keys = [key for name in [net, *cone] for key in self.readers.get(name, [])]
        return overrides, {key: self.point_value(key, overrides) for key in keys}

    # Each candidate is a pin in the changed cones, or a point's own pin, that can put every point
    # behind it right on its own. Flipping the pin on each pattern gives the value it needs where that
    # matters, and a net of the new netlist, its complement or either combined with the pin's own net by
    # one gate must meet it there. The cheapest candidate for each point fixed is taken first.
    def set_targets(self, changes):
        self.targets = {key: self.point_value(key, {}) for key in self.points}
        self.targets.update({key: target for key, _, _, _, target in changes})

    # A choice fitted to one set of patterns can be wrong on patterns that it never saw, so each one is
    # tried on a second set (the validator, a rectifier over other patterns) before it is taken.
    def search(self, changes, validator):
        self.set_targets(changes)
        remaining = {key for key, *_ in changes}
        bits = self.bits_behind([change[3] for change in changes])
        chosen = []
        tainted = set()
        rejected = set()
        while remaining:
            best = None
            for pin in self.candidate_pins(remaining):
                found = self.candidate(pin, bits, remaining, tainted, rejected)
                if found and (best is None or found[0] < best[0]):
                    best = found
            if best is None:
                break
            _, pin, form, fixed, overrides, cone = best
            if not validator.confirm(pin, form):
                rejected.add((pin, form))
                continue
            chosen.append((pin, form, fixed))
            bit, inverted, glue = form
            value = self.netlist.graph.value(bit)
            self.forced[(pin[0], pin[1])] = (pin[2], glue, MASK ^ value if inverted else value)
            self.overrides = overrides
            tainted |= cone
            self.patch.excluded = set(tainted)
            remaining -= fixed
        direct = [change for change in changes if change[0] in remaining]
        return chosen, direct

    # load pins in the fan-in of the remaining points, as (driven net or point key, pin, net read)
    def candidate_pins(self, remaining):
        pins = []
        nets = set()
        for key in sorted(remaining):
            point = self.points[key]
            net = point[2] if point[0] == "reg" else point[3]
            pins.append((key, None, net))
            nets |= self.fan_in(net)
        for output in sorted(nets):
            kind = self.graph.driver[output]
            for pin, net in sorted(kind[4].items()):
                pins.append((output, pin, net))
        return [pin for pin in pins if (pin[0], pin[1]) not in self.forced]

    def force(self, pin, value):
        target, name, net = pin
        if name is None:
            overrides = dict(self.overrides)
            point = self.points[target]
            if point[0] == "reg":
                enable = self.enables[target]
                state = self.graph.variables[target]
                result = (enable & value) | (~enable & state & MASK)
            else:
                result = value
            return overrides, {target: result}, set()
        _, _, master, output_pin, inputs = self.graph.driver[target]
        names, function = self.graph.functions[master][output_pin]
        output = function({input_pin: value if input_pin == name else
                           self.pin_value(target, input_pin, inputs[input_pin], self.overrides) for input_pin in names})
        overrides, values = self.substitute(target, output)
        return overrides, values, self.cone(target)

    def confirm(self, pin, form):
        bit, inverted, glue = form
        value = self.netlist.graph.value(bit)
        y = MASK ^ value if inverted else value
        result = GLUES[glue][1](self.value(pin[2], self.overrides), y)
        overrides, values, _ = self.force(pin, result)
        if any(values[key] != self.targets[key] for key in values):
            return False
        self.forced[(pin[0], pin[1])] = (pin[2], glue, y)
        self.overrides = overrides
        return True

    def candidate(self, pin, bits, remaining, tainted, rejected):
        x = self.value(pin[2], self.overrides)
        _, kept, _ = self.force(pin, x)
        _, flipped, _ = self.force(pin, MASK ^ x)
        fixed = {key for key in kept if key in remaining}
        if not fixed:
            return None
        good_kept = MASK
        good_flipped = MASK
        for key in kept:
            good_kept &= MASK ^ (kept[key] ^ self.targets[key])
            good_flipped &= MASK ^ (flipped[key] ^ self.targets[key])
        if good_kept | good_flipped != MASK:
            return None
        need_one = (good_kept & ~good_flipped & x) | (good_flipped & ~good_kept & ~x & MASK)
        need_zero = (good_kept & ~good_flipped & ~x & MASK) | (good_flipped & ~good_kept & x)
        cone = set() if pin[1] is None else self.cone(pin[0])
        excluded = tainted | cone
        best = None
        for bit in bits:
            value = self.netlist.graph.value(bit)
            for inverted in (False, True):
                y = MASK ^ value if inverted else value
                for glue, (_, function) in GLUES.items():
                    if (pin, (bit, inverted, glue)) in rejected:
                        continue
                    result = function(x, y)
                    if result & need_zero or ~result & need_one & MASK:
                        continue
                    cost = self.patch.cost(bit, excluded, set()) + (glue is not None) + \
                        (inverted and not self.patch.equal(MASK ^ value, excluded, bit))
                    if best is None or cost < best[0]:
                        best = (cost, (bit, inverted, glue), result)
        if best is None:
            return None
        cost, form, result = best
        overrides, _, cone = self.force(pin, result)
        return ((cost + 0.5) / len(fixed), -len(fixed)), pin, form, fixed, overrides, cone

    # every net of the new netlist behind the given bits
    def bits_behind(self, bits):
        graph = self.netlist.graph
        seen = set()
        pending = list(bits)
        while pending:
            bit = pending.pop()
            if bit in seen or bit in ("0", "1"):
                continue
            seen.add(bit)
            kind = graph.driver.get(bit)
            if kind and kind[0] == "cell":
                pending += list(kind[4].values())
        return sorted(seen)

    def fan_in(self, net):
        if net not in self.fan_in_cache:
            seen = set()
            pending = [net]
            while pending:
                current = pending.pop()
                kind = self.graph.driver.get(current)
                if current in seen or kind is None or kind[0] != "cell":
                    continue
                if self.database.nets[current].getBTerms():
                    continue
                seen.add(current)
                pending += list(kind[4].values())
            self.fan_in_cache[net] = seen
        return self.fan_in_cache[net]


# the same comparison over patterns of another seed, with the points that either set finds changed
def validator(block, options, functions, changes):
    variables = Variables(VALIDATION_SEED)
    database = Database(block, variables, functions)
    netlist = Netlist(block.getDb(), options.netlist, variables, functions)
    base_points = database.points()
    new_points = netlist.points()
    renamed = match_renamed(database, netlist, base_points, new_points)
    new_points = {renamed.get(key, key): point for key, point in new_points.items()}
    seen, _ = compare(database, netlist, base_points, new_points)
    keys = {key for key, *_ in changes} | {key for key, *_ in seen}
    targets = {key: change for key, *_, change in seen}
    for key in keys - set(targets):
        point = new_points[key]
        if point[0] == "reg":
            targets[key] = netlist.next_state(key, point)
        else:
            targets[key] = netlist.graph.value(point[3])
    checker = Rectifier(database, netlist, base_points, None)
    checker.set_targets([(key, None, None, None, target) for key, target in targets.items()])
    return checker


# Registers that synthesis named after another wire of the new RTL are paired with the database's by
# their next state and enable, over a few rounds, since one pairing can reveal the next.
def match_renamed(database, netlist, base_points, new_points):
    renamed = {}
    while True:
        unmatched = {}
        for key in base_points:
            if key not in new_points and key not in renamed.values() and base_points[key][0] == "reg":
                _, _, net, clock = base_points[key]
                signature = (database.graph.value(net), database.clock_enable(clock))
                unmatched.setdefault(signature, []).append(key)
        found = {}
        for key in sorted(new_points):
            if key in base_points or key in renamed or new_points[key][0] != "reg":
                continue
            _, _, bit, clock = new_points[key]
            signature = (netlist.graph.value(bit), netlist.clock_enable(clock))
            if unmatched.get(signature):
                found[key] = unmatched[signature].pop(0)
        if not found:
            return renamed
        renamed.update(found)
        for key, base_key in found.items():
            netlist.graph.variables.aliases[key] = base_key
        netlist.graph.cache = {"0": 0, "1": MASK}


# gates of the old logic that drive nothing once the changed points are rewired
def sweep(database, rewires, patch):
    loads = dict(database.loads)
    for inst, pin, _ in rewires:
        loads[database.insts[inst][1][pin]] -= 1
    for _, _, source in patch.connections:
        if source[0] == "db":
            loads[source[1]] += 1
    dead = []
    pending = [database.insts[inst][1][pin] for inst, pin, _ in rewires]
    while pending:
        net = pending.pop()
        if loads.get(net, 1) > 0:
            continue
        kind = database.graph.driver.get(net)
        if kind is None or kind[0] not in ("cell", "const") or database.nets[net].getSigType() == "CLOCK":
            continue
        inst = driver_instance(database, net)
        if inst is None or inst in dead:
            continue
        master, pins = database.insts[inst]
        outputs = [pin for pin in pins if database.block.findInst(inst).findITerm(pin).isOutputSignal()]
        if any(loads.get(pins[pin], 0) > 0 for pin in outputs):
            continue
        dead.append(inst)
        for pin, input_net in pins.items():
            if pin not in outputs:
                loads[input_net] -= 1
                pending.append(input_net)
    return dead


def driver_instance(database, net):
    for iterm in database.nets[net].getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getName()
    return None


# leaf nets of the clock tree whose registers see the same enable as the new register
def clock_leaves(database, netlist, patch):
    leaves = {}
    by_enable = {}
    for name, net in database.nets.items():
        if net.getSigType() != "CLOCK":
            continue
        if not any(FLOP.match(iterm.getInst().getMaster().getName()) and iterm.getMTerm().getName() == "CLK"
                   for iterm in net.getITerms()):
            continue
        by_enable.setdefault(database.clock_enable(name), []).append(name)
    for key, (inst, _, _, pins) in patch.flops.items():
        enable = netlist.clock_enable(pins["CLK"])
        if enable not in by_enable:
            raise PatchError(f"no clock leaf of the database has the enable of {key}")
        leaves[inst] = sorted(by_enable[enable])
    return leaves


def tcl_name(name):
    return "{" + name + "}"


def tcl_patch(database, patch, rewires, dead, leaves):
    block = database.block
    lines = []
    new_cells = dict(patch.cells)
    new_cells.update({inst: master for inst, master, _, _ in patch.flops.values()})
    positions = place(database, patch, new_cells, rewires)
    for name in patch.nets:
        lines.append(f"eco_net {tcl_name(name)}")
    for name, master in new_cells.items():
        x, y = positions[name]
        lines.append(f"eco_cell {tcl_name(name)} {master} {x} {y}")
    for inst, pin, source in patch.connections:
        lines.append(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(source[1])}")
    for inst, pin, source in rewires:
        lines.append(f"eco_connect {tcl_name(inst)} {pin} {tcl_name(source[1])}")
    for inst in dead:
        lines.append(f"eco_remove {tcl_name(inst)}")
    for inst, nets in leaves.items():
        lines.append(f"eco_clock {tcl_name(inst)} {{{' '.join(nets)}}}")
    return "\n".join(lines) + "\n"


# Each new cell starts at the mean of the pins and new cells that it connects to, relaxed over the new
# cells' own connections, and the legaliser then finds it a free site. The anchor counts as one more
# point, which holds together cells that connect only to each other. Pulled halfway to the anchor
# instead, the patch left long wires on the registers and gates that it reads.
def place(database, patch, new_cells, rewires):
    links = {name: [] for name in new_cells}
    by_net = {}
    for inst, pin, source in patch.connections:
        by_net.setdefault(source, []).append(inst)
    for inst, pin, source in patch.connections:
        if source[0] == "db":
            links[inst].append(pin_location(database, driver_pin(database, source[1])))
        for other in by_net[source]:
            if other != inst:
                links[inst].append(other)
    for inst, pin, source in rewires:
        for driver in by_net.get(source, []):
            if driver in links:
                links[driver].append(pin_location(database, database.block.findInst(inst).findITerm(pin)))
    positions = {name: patch.anchor for name in new_cells}
    for _ in range(20):
        for name in new_cells:
            points = [positions[link] if isinstance(link, str) else link for link in links[name] if link]
            points.append(patch.anchor)
            positions[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    return positions


def driver_pin(database, net):
    net = database.nets[net]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        return bterm
    return None


def pin_location(database, pin):
    if pin is None:
        return None
    if isinstance(pin, odb.dbBTerm):
        box = pin.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if pin.getInst().getMaster().isBlock():
        found, x, y = pin.getAvgXY()
        if found:
            return (x, y)
    return tuple(pin.getInst().getLocation())


main()
