#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# every valid, ready, credit and interrupt output of csp_top
CONTROL_OUTPUTS = [
    "host_h2d_req_crd", "host_h2d_data_crd", "host_h2d_rsp_crd",
    "host_d2h_req_valid", "host_d2h_rsp_valid", "host_d2h_data_valid",
    "eng_req_ready", "eng_rsp_valid",
    "mem_awvalid", "mem_wvalid", "mem_bready",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq",
]
CONTROL_PATTERN = r"(valid|ready|crd|irq)$"
TEST_INPUTS = {"scan_en": "0", "scan_mode": "0"}
CLOCK_INPUTS = {"clk", "clk_div_phase", "rst_n", "cfg_rst_n"}
CLOCK_PERIOD = 1.176
RESET_CYCLES = 16
RUN_CYCLES = 200
TIME_LIMIT = 600


def ports(top_file):
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)",
                                             top_file.read_text(), flags=re.MULTILINE):
        found.append((name, direction, width))
    return found


# the named register loses its reset branch assignment in a copy of its file
def drop_reset(text, register):
    lines = []
    in_reset = False
    dropped = 0
    for line in text.splitlines(keepends=True):
        if re.search(r"if\s*\(\s*!\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        if in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            dropped += 1
            continue
        lines.append(line)
    if not dropped:
        raise RuntimeError(f"no reset of {register} to remove")
    return "".join(lines)


def testbench(top_ports):
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    connections = []
    for name, direction, width in top_ports:
        if direction == "input":
            value = TEST_INPUTS.get(name, "0" if re.search(CONTROL_PATTERN, name) else "'x")
            start = "0" if name in CLOCK_INPUTS else value
            lines.append(f"  logic {width + ' ' if width else ''}{name} = {start};")
        else:
            lines.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f".{name}({name})")
    half = CLOCK_PERIOD / 2
    lines += ["  integer cycle;",
              "  integer samples;",
              f"  csp_top dut ({', '.join(connections)});",
              "",
              f"  always #{half:.3f} clk = ~clk;",
              "",
              "  initial begin",
              '    samples = $fopen("samples.txt", "w");',
              f"    for (cycle = 0; cycle < {RESET_CYCLES + RUN_CYCLES}; cycle = cycle + 1) begin",
              "      @(negedge clk);",
              f'      $fdisplay(samples, "%0d{" %b" * len(CONTROL_OUTPUTS)}", cycle, {", ".join(CONTROL_OUTPUTS)});',
              "      clk_div_phase = cycle % 2 == 1;",
              f"      if (cycle == {RESET_CYCLES - 1}) begin",
              "        rst_n = 1;",
              "        cfg_rst_n = 1;",
              "      end",
              "    end",
              "    $fclose(samples);",
              "    $finish;",
              "  end",
              "endmodule"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", help="a register whose reset is removed in a copy of the RTL")
    parser.add_argument("--work", default=str(ROOT / "build" / "four_state"))
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # sources, or their copy with one reset removed
    design = json.loads((ROOT / "design.json").read_text())
    source_root = ROOT
    case = None
    if options.case:
        case = json.loads(Path(options.case).read_text())
        source_root = Path(tempfile.mkdtemp(prefix="rtl_", dir=work))
        for name in design["files"]:
            (source_root / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, source_root / name)
        edited = source_root / case["file"]
        edited.write_text(drop_reset(edited.read_text(), case["register"]))
    files = [str(source_root / name) for name in design["files"]]

    # outputs covered
    top_ports = ports(source_root / "rtl" / "csp_top.sv")
    outputs = {name for name, direction, _ in top_ports if direction == "output"}
    faults = []
    missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
    if missing:
        raise RuntimeError(f"csp_top has no output {', '.join(missing)}")
    unlisted = sorted(name for name in outputs if re.search(CONTROL_PATTERN, name) and name not in CONTROL_OUTPUTS)
    if unlisted:
        faults.append(f"control outputs not checked: {', '.join(unlisted)}")

    # simulation
    (work / "four_state_tb.sv").write_text("\n".join(testbench(top_ports)) + "\n")
    if not KIT_CELLS.is_file():
        raise RuntimeError(f"no cell models at {KIT_CELLS}")
    iverilog = shutil.which("iverilog")
    if iverilog is None:
        raise RuntimeError("no iverilog on the path")
    commands = [[iverilog, "-g2012", "-o", "four_state.vvp", "-s", "four_state_tb", "four_state_tb.sv"]
                + files + [str(KIT_CELLS)],
                [str(Path(iverilog).with_name("vvp")), "-n", "four_state.vvp"]]
    (work / "samples.txt").unlink(missing_ok=True)
    for command in commands:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
        log = work / f"{Path(command[0]).name}.log"
        log.write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line]
            for line in sorted(set(errors))[:12]:
                print(f"  {line.replace(str(source_root) + '/', '')}")
            raise RuntimeError(f"{Path(command[0]).name} exited {run.returncode}, see {log}")

    # unknown outputs from reset release on
    samples = [line.split() for line in (work / "samples.txt").read_text().splitlines() if line.strip()]
    if len(samples) != RESET_CYCLES + RUN_CYCLES:
        raise RuntimeError(f"samples.txt holds {len(samples)} of {RESET_CYCLES + RUN_CYCLES} cycles")
    first_known = None
    unknown = {}
    for fields in samples:
        cycle = int(fields[0])
        values = dict(zip(CONTROL_OUTPUTS, fields[1:]))
        bad = [name for name, value in values.items() if re.search("[xz]", value)]
        if not bad and first_known is None:
            first_known = cycle
        if cycle >= RESET_CYCLES:
            for name in bad:
                unknown.setdefault(name, []).append(cycle - RESET_CYCLES)
    for name, cycles in unknown.items():
        faults.append(f"{name} unknown in {len(cycles)} cycles after reset release, first in cycle {cycles[0]}")
    if first_known is not None:
        print(f"every control output known from cycle {first_known} of {RESET_CYCLES} in reset")

    for fault in faults:
        print(f"FAIL {fault}")
    source = f"RTL with no reset on {case['register']}" if case else "RTL"
    print(f"csp_top four-state: {'FAIL' if faults else 'PASS'}, {len(CONTROL_OUTPUTS)} control outputs over "
          f"{RUN_CYCLES} cycles after {RESET_CYCLES} cycles of reset, {len(faults)} faults ({source})")
    return 1 if faults else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL {error}")
    print("csp_top four-state: FAIL, the check could not run")
    status = 1
sys.exit(status)
