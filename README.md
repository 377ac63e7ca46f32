# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

![top placement, run csp_top-place-1](runs/csp_top-place-1.png)

The design is **not signed off**. The trial netlist is complete at full size and every level is
placed; routing, the clock trees and sign-off runs are the next pass. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it; run records are in `runs/` and the bench figures come from
the testbench runs named (`signoff run --only lock,design,bench`). Placed timing is read after
repair_design and detailed placement at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, 5% derates and 35 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| stash rate, uniform addresses | at least 1000 lines per kcycle | 1000 | bench `workload`, commit bdcb36c |
| stash accept or decline latency | at most 8 cycles | 7 | bench `latency`, commit bdcb36c |
| snoop response header latency | at most 9 cycles | 7 | bench `latency`, commit bdcb36c |
| upgrade throughput | entries over the host round trip (24 / 72, 333 per kcycle) | 240 per kcycle | bench `upgrades`, commit bdcb36c |
| `csp_bank` placed setup WNS, 1.176 ns | within 5% of the period for the trial netlist (-59 ps) | -56.7 ps | csp_bank-pl-1 |
| `csp_tracker` placed setup WNS | -59 ps | +19.1 ps | csp_tracker-gp-2 |
| `csp_top` placed setup WNS | -59 ps | -638 ps | csp_top-place-4 |
| `csp_bank` cells | 20,000 planned (40,000 locked) | 23,115 synthesised, 24,678 placed with scan | csp_bank-gp-2, csp_bank-pl-1 |
| `csp_tracker` cells at `TRK_ENTRIES` 24 | 20,000 planned (40,000 locked) | 27,647 placed with scan | csp_tracker-gp-2 |
| `csp_top` own cells | 12,000 planned (24,000 locked) | 38,090 synthesised | csp_top-place-4 |
| bank utilisation | 52% | 53.4% at floorplan | csp_bank-pl-1 |
| tracker utilisation | 54% | 54% at floorplan | csp_tracker-gp-2 |
| channels between partitions | at most 12 um | 10.75 to 10.85 um | csp_top-place-1 |
| top outline | about 5:3 | 414.1 x 248.4 um core | csp_top-place-1 |
| tracker global route overflow | 0 | 0 on every layer (trial, no clock tree) | csp_tracker-gp-2 |
| top global route overflow | 0 | 598,089 (one-pass trial) | csp_top-grt-1 |
| clock insertion and skew, IR drop, SLVT share, hold, DRC, LVS | as the statement of work | not run yet | |

The top's cell count is over the planned 12,000 because of the line storage that the design needs
(six ingress lines, four engine return lines, two memory write lines and the port registers, in
flops with only inverted outputs). Sign-off's size check, which allows 1.5 times the locked 24,000
without buffers and ties, has not been run on this netlist. The tracker's upgrade
throughput misses the plan's local-cycle budget of 4 + 4 cycles: an entry spends about 19 local
cycles (bench `upgrades`, figure `engine_write_to_upgrade_cycles` 18 and
`go_to_engine_response_cycles` 19). The top misses placed timing on the shared response bus
(csp_top-place-4 gives the paths and the planned register stage).

Mutants were drawn at the top level on commit bdcb36c (`signoff run --only mutants`, 1,419 s): 27 of
30 caught (26 required) and 18 of 20 in control logic (14 required). The five survivors are listed
as weaknesses of the bench: the response route's round-robin reset value (arbitration order, which
the specification leaves free), the SEC-DED decoder of word 3 (the injection control reaches only
word 0), the reset synchroniser's asynchronous reset pin held inactive, the bank's line-busy stall
term and the snoop unit's waiting flag (each changes only stall cycles). Coverage was measured on an
earlier state of the RTL and bench, before the bank request registers: 99.75% of lines and 99.64%
of branches.

## Using the repository

The test command is `make ci`. It runs the reference model's tests, the testbench on the RTL of every
level through `signoff run --only lock,design,bench`, the bank through global placement with its
floorplan and scan check, and `signoff run --early` on every level.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis with clock gates (`csp_bank`, `csp_tracker`, `csp_top`) |
| `make place-LEVEL` | floorplan, power grid and placement, one database per stage under `build/LEVEL/` |
| `make views` | LEF and one Liberty view per corner for each partition |
| `make model` | the protocol models under rumur (not part of CI) |
| `make ci` | the checks above |
| `make signoff` | every level to GDS and a full `signoff run` (hours) |

The project needs these installed tools: `signoff` (the sign-off command, configured in `signoff/`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for `make model` (`.ci/run`
installs what is missing). `build/` holds every generated file and is not committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model and its tests |
| `protocol/` | the Murphi models of the messages and of the bank pipeline |
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `flow/` | synthesis, floorplan, power, clock and ECO scripts per level, and the SDC per level |
| `scripts/` | database scripts and the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
