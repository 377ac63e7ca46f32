#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import openroad

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CHAINS = 8
FIRST_CHAIN = {"csp_bank": 0, "csp_tracker": 0, "csp_top": 40}
MARGIN = 160
PERIOD = 10.0
CORE_PERIOD = 1.176
TIME_LIMIT = 1500


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_buffer(inst):
    directions = [mterm.getIoType() for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"]
    return not inst.getMaster().isBlock() and sorted(directions) == ["INPUT", "OUTPUT"]


def is_partition(inst):
    return inst.getMaster().isBlock() and inst.findITerm("scan_in[0]") is not None


# scan inputs, partition scan pins and output ports that a net reaches through buffers and inverters
def next_links(net):
    links = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                links.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and is_scan_flop(inst):
                links.append(("flop", iterm, inverted))
            elif pin.startswith("scan_in[") and is_partition(inst):
                links.append(("partition", iterm, inverted))
            elif is_buffer(inst):
                output = next(o for o in inst.getITerms() if o.isOutputSignal())
                if output.getNet() is not None:
                    pending.append((output.getNet(), inverted ^ ("INV" in inst.getMaster().getName())))
    return links


# each chain from its scan input to the output it reaches, with its flops and inversion
def trace_chains(block, first, partitions, faults):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    chained = {}
    chains = {}
    for index in range(first + CHAINS) if partitions else range(first, first + CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm is not None else None
        length = 0
        inverted = 0
        through = None
        while True:
            links = next_links(net) if net is not None else []
            if len(links) != 1:
                state = "forks" if links else "ends"
                faults.append(f"chain {index} {state} after {length} flops")
                break
            kind, pin, polarity = links[0]
            inverted ^= polarity
            if kind == "port":
                if pin.getName() != f"scan_out[{index}]":
                    faults.append(f"chain {index} reaches {pin.getName()}")
                    break
                chains[index] = {"length": length, "inverted": inverted, "through": through}
                break
            inst = pin.getInst()
            if kind == "partition":
                wanted = partitions[index // CHAINS] if index < first else None
                name = pin.getMTerm().getName()
                if inst.getName() != wanted or name != f"scan_in[{index % CHAINS}]" or through is not None:
                    faults.append(f"chain {index} enters {inst.getName()} at {name}")
                    break
                through = f"{inst.getName()}/{name}"
                net = inst.findITerm(f"scan_out[{index % CHAINS}]").getNet()
                continue
            if inst.getName() in chained:
                faults.append(f"chain {index} meets chain {chained[inst.getName()]} at {inst.getName()}")
                break
            chained[inst.getName()] = index
            length += 1
            inverted ^= 1
            net = inst.findITerm("QN").getNet()
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains, len(flops)


# a test case cuts a chain or swaps two scan outputs in memory
def apply_case(block, case):
    edits = json.loads(Path(case).read_text())
    for port, flops in edits.get("cut_chain", {}).items():
        net = block.findBTerm(port).getNet()
        for _ in range(flops):
            net = next_links(net)[0][1].getInst().findITerm("QN").getNet()
        next_links(net)[0][1].disconnect()
    for first, second in edits.get("swap_outputs", []):
        nets = [block.findBTerm(first).getNet(), block.findBTerm(second).getNet()]
        drivers = [next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()) for net in nets]
        for driver, net in zip(drivers, reversed(nets)):
            driver.disconnect()
            driver.connect(net)
    return Path(case).stem


# setup multiple of the scan controls in the level's flow constraints, one cycle where there is none
def control_cycles(level):
    sdc = ROOT / "flow" / "sdc" / f"{level}.sdc"
    match = re.search(r"set_multicycle_path -setup (?:-end )?(\d+) -from \[get_ports \{scan_en scan_mode\}\]",
                      sdc.read_text())
    return int(match.group(1)) if match else 1


def bus_ports(terms):
    buses = {}
    for name, direction in terms:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        width, _ = buses.get(base, (0, direction))
        buses[base] = (max(width, bit + 1 if bit is not None else 0), direction)
    return buses


def declaration(kind, width, name, value=""):
    return f"{kind} {f'[{width - 1}:0] ' if width else ''}{name}{value};"


# macros stand empty, and a partition passes each scan input straight to its scan output
def stub_models(block):
    lines = []
    for master in sorted({inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()
                          if inst.getMaster().isBlock()}.values(), key=lambda master: master.getName()):
        terms = [(mterm.getName(), mterm.getIoType().lower()) for mterm in master.getMTerms()
                 if mterm.getSigType() in ("SIGNAL", "CLOCK")]
        buses = bus_ports(terms)
        lines.append(f"module {master.getName()} ({', '.join(buses)});")
        for name, (width, direction) in buses.items():
            lines.append("  " + declaration(direction, width, name))
        for name, (width, direction) in buses.items():
            if direction == "output":
                source = "scan_in" if name == "scan_out" and "scan_in" in buses else "'0"
                lines.append(f"  assign {name} = {source};")
        lines.append("endmodule")
    return lines


# scan flops behind a delay
# Each flop's output is held back 20 ps because the netlist has no delays, and a flop deeper in the clock
# tree would otherwise take its neighbour's new value at the same edge.
def flop_wrappers(cells):
    lines = []
    for cell in sorted(cells):
        drive = re.match(r"SDFH(x\d+)", cell).group(1)
        lines += [f"module {cell}_shift (QN, D, SE, SI, CLK);",
                  "  output QN;",
                  "  input D, SE, SI, CLK;",
                  "  wire flop_qn;",
                  f"  SDFH{drive}_ASAP7_75t_R flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
                  "  assign #0.02 QN = flop_qn;",
                  "endmodule"]
    return lines


def testbench(block, level, cycles, width, lead, dead_periods):
    terms = [(bterm.getName(), bterm.getIoType().lower()) for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    buses = bus_ports(terms)
    lines = ["module scan_shift_tb;"]
    for name, (bus_width, direction) in buses.items():
        if direction == "input":
            lines.append("  " + declaration("reg", bus_width, name, " = 0"))
        else:
            lines.append("  " + declaration("wire", bus_width, name))
    pulse = [f"#{PERIOD / 2} clk = 1;", f"#{PERIOD / 2} clk = 0;"]
    pause = [f"#{PERIOD * dead_periods};"] if dead_periods else []
    lines += [f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer samples;",
              "  integer early;",
              "  realtime control_change = 0;",
              f"  {level} dut ({', '.join(f'.{name}({name})' for name in buses)});",
              "",
              "  // scan controls against their multicycle",
              "  always @(scan_en or scan_mode) control_change = $realtime;",
              "",
              "  always @(posedge clk) begin",
              f"    if ($realtime - control_change < {lead:.3f})",
              '      $fdisplay(early, "%0.3f %0.3f", $realtime - control_change, $realtime);',
              "  end",
              "",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    samples = $fopen("samples.txt", "w");',
              '    early = $fopen("early_edges.txt", "w");',
              "    scan_mode = 1;",
              "    scan_en = 1;",
              f"    #{PERIOD};",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              f"      #{PERIOD / 4};",
              '      $fdisplay(samples, "%b", scan_out);',
              f"      #{PERIOD / 4} clk = 1;",
              f"      #{PERIOD / 2} clk = 0;",
              "    end",
              "",
              "    // capture, shift again, and leave scan",
              "    scan_en = 0;"]
    lines += ["    " + line for line in pause + pulse]
    lines += ["    scan_en = 1;"]
    lines += ["    " + line for line in pause + pulse + pulse]
    lines += ["    scan_en = 0;", "    scan_mode = 0;"]
    lines += ["    " + line for line in pause + pulse + pulse]
    lines += ["    $fclose(samples);",
              "    $fclose(early);",
              "    $finish;",
              "  end",
              "endmodule"]
    return lines


# the kit's models exist in RVT only, and every threshold flavour shares the function
def netlist_for_models(text):
    flops = set()

    def rename(match):
        cell = match.group(2)
        if cell.startswith("SDFH"):
            flops.add(f"{cell}_{match.group(3)}")
            return f"{match.group(1)}{cell}_{match.group(3)}_shift "
        return f"{match.group(1)}{cell}_ASAP7_75t_R "

    text = re.sub(r"^( +)(\w+?)_ASAP7_75t_(R|L|SL) ", rename, text, flags=re.MULTILINE)

    # The flow names each scan enable buffer after the net it drives, which Verilog refuses in one scope.
    wires = set(re.findall(r"^ +wire (?:\[\d+:\d+\] )?(\S+);", text, flags=re.MULTILINE))
    text = re.sub(r"^( +\w+ )(\S+)( \()", lambda match: match.group(1) + match.group(2)
                  + ("_cell" if match.group(2) in wires else "") + match.group(3), text, flags=re.MULTILINE)
    return text, flops


# latency and polarity at which an output repeats a chain's pattern
def measure(samples, patterns, column):
    trace = "".join(line[column] for line in samples)
    inverses = {chain: pattern.translate(str.maketrans("01", "10")) for chain, pattern in patterns.items()}
    found = []
    for delay in range(len(trace) - MARGIN // 2):
        tail = trace[delay:]
        if "x" in tail or "z" in tail:
            continue
        for chain, pattern in patterns.items():
            if tail == pattern[:len(tail)]:
                found.append((chain, delay, 0))
            elif tail == inverses[chain][:len(tail)]:
                found.append((chain, delay, 1))
    return found


def simulate(block, level, work, expected_cycles, lead, dead_periods):
    netlist = work / f"{level}.v"
    text, flops = netlist_for_models(netlist.read_text())
    (work / "netlist.v").write_text(text)
    (work / "models.v").write_text("\n".join(["`timescale 1ns/1ps"] + flop_wrappers(flops) + stub_models(block)) + "\n")
    width = max(int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)) for bterm in block.getBTerms()
                if bterm.getName().startswith("scan_in[")) + 1
    bench = testbench(block, level, expected_cycles, width, lead, dead_periods)
    (work / "testbench.v").write_text("\n".join(["`timescale 1ns/1ps"] + bench) + "\n")

    generator = random.Random(7)
    patterns = {index: "".join(generator.choice("01") for _ in range(expected_cycles)) for index in range(width)}
    rows = ["".join(patterns[index][cycle] for index in reversed(range(width))) for cycle in range(expected_cycles)]
    (work / "pattern.txt").write_text("\n".join(rows) + "\n")

    kit = [str(FLOW_HOME / "platforms/asap7/verilog/stdcell" / name) for name in CELL_MODELS]
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                       "testbench.v", "models.v", "netlist.v"] + kit
    (work / "samples.txt").unlink(missing_ok=True)
    (work / "early_edges.txt").unlink(missing_ok=True)
    for command in (compile_command, ["vvp", "-n", "scan_shift.vvp"]):
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
        (work / f"{command[0]}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise RuntimeError(f"{command[0]} exited {run.returncode}, see {work / (command[0] + '.log')}")

    (work / "scan_shift.vvp").unlink()
    samples = [line.strip() for line in (work / "samples.txt").read_text().splitlines() if line.strip()]
    if len(samples) != expected_cycles or any(len(line) != width for line in samples):
        raise RuntimeError(f"samples.txt holds {len(samples)} samples for {expected_cycles} cycles")
    results = {}
    for index in range(width):
        results[index] = measure(samples, patterns, width - 1 - index)
    early = [tuple(float(value) for value in line.split()) for line in (work / "early_edges.txt").read_text().splitlines()
             if line.strip()]
    return results, early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(FIRST_CHAIN))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--case", help="edits applied in memory before the netlist is written")
    parser.add_argument("--work", help="simulation directory, build/LEVEL/scan_shift by default")
    options = parser.parse_args()
    level = options.level
    work = Path(options.work or ROOT / "build" / level / "scan_shift")
    work.mkdir(parents=True, exist_ok=True)
    if not Path(options.odb).is_file():
        raise RuntimeError(f"no database {options.odb}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    if block.getName() != level:
        raise RuntimeError(f"{options.odb} holds {block.getName()}, not {level}")
    case = apply_case(block, options.case) if options.case else None
    design.evalTclString(f"write_verilog {work / (level + '.v')}")

    # expected chains
    faults = []
    first = FIRST_CHAIN[level]
    partitions = sorted(inst.getName() for inst in block.getInsts() if is_partition(inst))
    if first and len(partitions) * CHAINS != first:
        faults.append(f"{len(partitions)} partition instances for chains 0 to {first - 1}")
    chains, flop_count = trace_chains(block, first, partitions if first else [], faults)
    lengths = [chain["length"] for index, chain in chains.items() if index >= first]
    longest = max(lengths + [flop_count // CHAINS + 1])
    cycles = longest + MARGIN

    # shift, then capture and leave scan
    # The controls change a shift period ahead of the next edge, which covers the setup multiple that the
    # flow gives them. A case may take away the idle periods between a control change and its edge.
    multiple = control_cycles(level)
    lead = multiple * CORE_PERIOD
    dead_periods = json.loads(Path(options.case).read_text()).get("dead_periods", 1) if options.case else 1
    results, early = simulate(block, level, work, cycles, lead, dead_periods)
    for gap, time in early:
        faults.append(f"scan controls changed {gap:.3f} ns before the clock edge at {time:.3f} ns, "
                      f"under their {multiple} core cycles ({lead:.3f} ns)")
    for index in range(first + CHAINS) if first else range(CHAINS):
        found = results.get(index, [])
        own = [(delay, inverted) for chain, delay, inverted in found if chain == index]
        others = sorted({chain for chain, _, _ in found if chain != index})
        if others:
            faults.append(f"scan_out[{index}] shows the pattern of scan_in{others}")
        if len(own) != 1:
            if not others:
                faults.append(f"scan_out[{index}] shows no shifted pattern")
            continue
        delay, inverted = own[0]
        print(f"chain {index}: shifts in {delay} cycles, {'inverted' if inverted else 'true'}"
              + (f", through {chains[index]['through']}" if chains.get(index, {}).get("through") else ""))
        if index in chains and (delay, inverted) != (chains[index]["length"], chains[index]["inverted"]):
            faults.append(f"chain {index} shifts in {delay} cycles {'inverted' if inverted else 'true'} "
                          f"against {chains[index]['length']} flops {'inverting' if chains[index]['inverted'] else 'true'}")

    for fault in faults:
        print(f"FAIL {fault}")
    scope = f"{CHAINS} chains over {flop_count} flops, scan controls held {multiple} core cycles before an edge"
    if lengths:
        scope += f", {min(lengths)} to {max(lengths)} flops a chain"
    if first:
        scope = (f"chains {first} to {first + CHAINS - 1} shifted, {scope}, chains 0 to {first - 1} checked only as "
                 f"connections through the {len(partitions)} partition instances, which are black boxes here")
    source = f"{Path(options.odb).name}{f', case {case}' if case else ''}"
    print(f"{level} scan shift: {'FAIL' if faults else 'PASS'}, {scope}, {len(faults)} faults ({source})")
    return 1 if faults else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL {error}")
    print(f"scan shift: FAIL, the check could not run")
    status = 1
sys.exit(status)
