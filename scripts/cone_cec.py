#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

FLOPS = {"DFFHQN": ("D",), "SDFH": ("D", "SE", "SI")}
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")
CONFLICTS = 100000
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")


class ConeError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# cells of the standard cell Liberty without state
def combinational_cells(libraries):
    combinational, sequential = set(), set()
    for library in libraries:
        name = None
        with open_text(library) as text:
            for line in text:
                found = CELL_GROUP.match(line)
                if found:
                    name = found.group(1)
                    combinational.add(name)
                elif name and SEQUENTIAL_GROUP.search(line):
                    sequential.add(name)
    return combinational - sequential


def netlist_json(netlist, top, libraries, macros, folder, label):
    script = folder / f"{label}_read.ys"
    result = folder / f"{label}.json"
    lines = [f"read_liberty -lib {library}" for library in libraries + macros]
    lines += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", f"write_json {result}"]
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / f"{label}_read.log"), str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not result.is_file():
        raise ConeError(f"yosys could not read {netlist}: {run.stderr.strip()[-400:]}")
    return json.loads(result.read_text())["modules"][top]


class Netlist:
    def __init__(self, label, module, combinational, hold):
        self.label = label
        self.cells = module["cells"]
        self.driver = {}
        self.port_bit = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    if port["direction"] == "input":
                        self.port_bit[bit] = key
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.combinational = combinational
        self.hold = hold
        missing = set(hold) - set(self.port_bit.values())
        if missing:
            raise ConeError(f"{label}: no input port {', '.join(sorted(missing))} to hold")
        self.cone = {}

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise ConeError(f"{self.label}: {cell}/{pin} is not a single connected bit")
        return bits[0]

    def register(self, name):
        found = [cell for cell in self.cells
                 if (cell == name or cell.startswith(name + "$")) and self.flop_kind(cell)]
        if len(found) != 1:
            raise ConeError(f"{self.label}: register {name} matches {len(found)} flops")
        return found[0]

    def flop_kind(self, cell):
        kind = self.cells[cell]["type"]
        return next((prefix for prefix in FLOPS if kind.startswith(prefix)), None)

    # clock gates between the register and the clock port, through buffers and inverter pairs
    def clock_gates(self, register, clock):
        gates, inversions = [], 0
        bit = self.pin(register, "CLK")
        for _ in range(200):
            if self.port_bit.get(bit) == clock:
                if inversions % 2:
                    raise ConeError(f"{self.label}: {register} is clocked on the falling edge")
                return gates
            if bit not in self.driver:
                raise ConeError(f"{self.label}: the clock of {register} has no driver")
            cell, _ = self.driver[bit]
            kind = self.cells[cell]["type"]
            if CLOCK_GATE.match(kind):
                gates.append(cell)
            elif CLOCK_INVERTER.match(kind):
                inversions += 1
            elif not CLOCK_BUFFER.match(kind):
                raise ConeError(f"{self.label}: clock path of {register} passes {cell} ({kind})")
            bit = self.pin(cell, "CLK" if CLOCK_GATE.match(kind) else "A")
        raise ConeError(f"{self.label}: clock path of {register} does not reach {clock}")

    # a bit of the cone: a constant, a cut point named alike in both netlists, or a gate's output
    def source(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if not isinstance(bit, int):
            raise ConeError(f"{self.label}: undefined bit {bit} in a cone")
        if bit in self.port_bit:
            port = self.port_bit[bit]
            if port in self.hold:
                return ("const", self.hold[port])
            return ("cut", port)
        if bit not in self.driver:
            raise ConeError(f"{self.label}: a net in a cone has no driver")
        cell, pin = self.driver[bit]
        kind = self.cells[cell]["type"]
        if kind in self.combinational:
            return ("gate", cell)
        return ("cut", f"{register_key(cell)}/{pin}")

    def collect(self, bit):
        stack = [bit]
        while stack:
            kind, name = self.source(stack.pop())
            if kind != "gate" or name in self.cone:
                continue
            cell = self.cells[name]
            self.cone[name] = cell
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(bits)

    # cut points read by the cone's gates and by the registers' and clock gates' own pins
    def cuts(self, plans):
        bits = []
        for cell in self.cone.values():
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    bits.extend(pin_bits)
        for _, cell, kind, gates in plans:
            bits.extend(self.pin(cell, pin) for pin in FLOPS[kind])
            bits.extend(self.pin(gate, pin) for gate in gates for pin in ("ENA", "SE"))
        return {name for kind, name in map(self.source, bits) if kind == "cut"}


def verilog_name(text):
    return "\\" + text + " "


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# each register's flop, its next-state pins and the clock gates ahead of it, with their cones
def gather(netlist, registers, clock):
    plans = []
    for register in registers:
        cell = netlist.register(register)
        kind = netlist.flop_kind(cell)
        gates = netlist.clock_gates(cell, clock)
        for pin in FLOPS[kind]:
            netlist.collect(netlist.pin(cell, pin))
        for gate in gates:
            for pin in ("ENA", "SE"):
                netlist.collect(netlist.pin(gate, pin))
        plans.append((register, cell, kind, gates))
    return plans


# one module a netlist: the cone's gates, cut points as inputs, each register's next state as an output
def write_cone(netlist, module, plans, inputs, folder):
    wires = set()

    def signal(bit):
        kind, name = netlist.source(bit)
        if kind == "const":
            return f"1'b{name}"
        if kind == "cut":
            return verilog_name("in:" + name)
        wires.add(bit)
        return f"w{bit}"

    outputs = []
    for index, (register, cell, kind, gates) in enumerate(plans):
        data = signal(netlist.pin(cell, "D"))
        if kind == "SDFH":
            data = f"({signal(netlist.pin(cell, 'SE'))} ? {signal(netlist.pin(cell, 'SI'))} : {data})"
        enables = [f"({signal(netlist.pin(gate, 'ENA'))} | {signal(netlist.pin(gate, 'SE'))})" for gate in gates]
        enable = " & ".join(enables) if enables else "1'b1"
        state = f"~{verilog_name('in:' + register + '/QN')}"
        outputs.append(f"  assign next[{index}] = ({enable}) ? {data} : {state};")
    gates = []
    for name in sorted(netlist.cone):
        cell = netlist.cone[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            direction = cell["port_directions"].get(pin)
            if direction == "input":
                pins.append(f".{pin}({signal(bits[0])})")
            elif direction == "output" and isinstance(bits[0], int):
                wires.add(bits[0])
                pins.append(f".{pin}(w{bits[0]})")
        gates.append(f"  {cell['type']} {verilog_name('g:' + name)}({', '.join(pins)});")

    text = [f"module {module}("]
    text += [f"  input {verilog_name('in:' + name)}," for name in inputs]
    text += [f"  output [{len(plans) - 1}:0] next", ");"]
    text += [f"  wire w{bit};" for bit in sorted(wires)]
    text += gates + outputs + ["endmodule", ""]
    path = folder / f"{module}.v"
    path.write_text("\n".join(text))
    return path


def write_miter(registers, inputs, folder):
    ports = ", ".join(f".{verilog_name('in:' + name)}({verilog_name('in:' + name)})" for name in inputs)
    text = ["module miter("]
    text += [f"  input {verilog_name('in:' + name)}," for name in inputs]
    text += [f"  output [{len(registers) - 1}:0] differ", ");"]
    text += [f"  wire [{len(registers) - 1}:0] reference_next, netlist_next;"]
    text += [f"  reference_cone reference_cone({ports}, .next(reference_next));"]
    text += [f"  netlist_cone netlist_cone({ports}, .next(netlist_next));"]
    text += ["  assign differ = reference_next ^ netlist_next;", "endmodule", ""]
    path = folder / "miter.v"
    path.write_text("\n".join(text))
    return path


def miter_aiger(libraries, sources, folder, count):
    script = folder / "miter.ys"
    aiger = folder / "miter.aig"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines += [f"read_verilog {source}" for source in sources]
    lines += ["hierarchy -check -top miter", "flatten -noscopeinfo", "proc", "techmap", "opt_clean", "aigmap",
              "select -assert-none t:* t:$_AND_ t:$_NOT_ %u %d", f"write_aiger -map {folder / 'miter.map'} {aiger}"]
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "miter.log"), str(script)], capture_output=True, text=True)
    if run.returncode != 0:
        raise ConeError(f"yosys could not build the miter: {run.stderr.strip()[-400:]}")
    implicit = [line for line in (folder / "miter.log").read_text().splitlines() if "implicitly declared" in line]
    if implicit:
        raise ConeError(f"the miter has undeclared signals: {implicit[0]}")

    # output index of each bit of differ in the AIGER file
    outputs = {}
    for line in (folder / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields[0] == "output" and fields[3] == "differ":
            outputs[int(fields[2])] = int(fields[1])
    if sorted(outputs) != list(range(count)):
        raise ConeError("the miter's outputs were not all written")
    return aiger, outputs


# ABC's combinational equivalence check on one output of the miter; anything but a proof fails
def prove(aiger, index, folder):
    commands = f"read_aiger {aiger}; cone -O {index}; &get; &cec -m -C {CONFLICTS}"
    run = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=1800)
    (folder / f"abc_{index}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return "ERROR", "ABC stopped"
    if re.search(r"Networks are equivalent", run.stdout):
        return "PASS", "proved"
    if re.search(r"Networks are NOT EQUIVALENT", run.stdout):
        return "FAIL", "differs"
    return "ERROR", "undecided"


def apply_case(netlist, case):
    edits = json.loads(Path(case).read_text())
    for name, kind in edits.get("retype", {}).items():
        if name not in netlist.cells:
            raise ConeError(f"{case} names {name}, which the netlist lacks")
        netlist.cells[name]["type"] = kind


def main():
    parser = argparse.ArgumentParser(description="next-state functions of chosen registers, reference against netlist, by ABC's cec")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", help="database that the netlist was written from, which must not be newer")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="edits applied to the netlist in memory before the check")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.reference, args.netlist] + args.liberty + args.macros:
            if not Path(path).is_file():
                raise ConeError(f"no file {path}")
        if args.odb and Path(args.odb).stat().st_mtime > Path(args.netlist).stat().st_mtime:
            raise ConeError(f"{args.netlist} is older than {args.odb}")
        hold = dict(item.split("=", 1) for item in args.hold)
        combinational = combinational_cells(args.liberty)
        designs = {}
        for label, path in (("reference", args.reference), ("netlist", args.netlist)):
            module = netlist_json(path, args.top, args.liberty, args.macros, folder, label)
            designs[label] = Netlist(label, module, combinational, hold)
        if args.case:
            apply_case(designs["netlist"], args.case)

        plans = {label: gather(design, args.registers, args.clock) for label, design in designs.items()}
        inputs = sorted(designs["reference"].cuts(plans["reference"]) | designs["netlist"].cuts(plans["netlist"])
                        | {register + "/QN" for register in args.registers})
        sources = [write_cone(design, f"{label}_cone", plans[label], inputs, folder)
                   for label, design in designs.items()]
        sources.append(write_miter(args.registers, inputs, folder))
        aiger, outputs = miter_aiger(args.liberty, sources, folder, len(args.registers))
    except (ConeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"cone check: {error}: ERROR")
        sys.exit(1)

    print(f"cone check: {len(args.registers)} registers, {len(designs['reference'].cone)} reference gates and "
          f"{len(designs['netlist'].cone)} netlist gates in their cones, {len(inputs)} cut points")
    verdicts = []
    for index, register in enumerate(args.registers):
        try:
            verdict, reason = prove(aiger, outputs[index], folder)
        except subprocess.TimeoutExpired:
            verdict, reason = "ERROR", "time-out"
        verdicts.append(verdict)
        print(f"cone check: {register}: {reason}: {verdict}")
    passed = all(verdict == "PASS" for verdict in verdicts)
    print(f"cone check: {verdicts.count('PASS')} of {len(verdicts)} registers proved: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
