# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

![tracker routed, run csp_tracker-route-1](runs/csp_tracker-route-1.png)

The design is **not signed off**, and RTL freeze is not declared: the first full pass has taken the
tracker to GDS, the bank to global route, and the top to placement and global route trials, and the
top's timing still calls for RTL changes (below). Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it; run records are in `runs/`, with their layout or overflow
pictures, and the bench figures come from the testbench runs named. Timing is read at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty: after placement with
placement parasitics, after routing from the flow's final report with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| stash rate, uniform addresses | at least 1000 lines per kcycle | 1000 | bench `workload`, commit e782e14 |
| stash accept or decline latency | at most 8 cycles | accept 7, decline 8 | bench `latency`, commit e782e14 |
| snoop response header latency | at most 9 cycles | 8 | bench `latency`, commit e782e14 |
| upgrade throughput | entries over the host round trip (24 / 72, 333 per kcycle) | 233 per kcycle | bench `upgrades`, commit e782e14 |
| `csp_tracker` routed setup WNS, 1.176 ns | 0 | -196.3 ps (register to register -109.9 ps), TNS -14.6 ns | csp_tracker-route-1 |
| `csp_tracker` hold, DRC, global route overflow | 0 | 0, 0, 0 | csp_tracker-route-1 |
| `csp_tracker` slew and capacitance | within Liberty's limits | 1,836 slew and 2 capacitance violations | csp_tracker-route-1 |
| `csp_tracker` utilisation | at most 54% | 42.7% (`scripts/check_layout.py`) | csp_tracker-route-1 |
| `csp_tracker` clock insertion and skew, own level | 250 ps, skew within 100 ps | 366.2 ps, 195.8 ps (`scripts/flat_sta.py clock`) | csp_tracker-route-1 |
| SLVT share | at most 35% of cells | tracker 1.1% | csp_tracker-route-1 |
| `csp_bank` global route overflow | 0 | 4,891 (band of 120 rows) | csp_bank-grt-4 |
| `csp_top` placed setup WNS | 0 | -535.9 ps, TNS -523 ns | csp_top-grt-3 |
| `csp_top` global route overflow | 0 | 499,889 (two congestion iterations) | csp_top-grt-3 |
| `csp_top` own cells | at most 36,000 (1.5 x 24,000 locked), buffers and ties aside | 36,144 (sign-off's size check) | commit f7de6e1 |
| channels between partitions | at most 12 um | 10.75 to 10.85 um | csp_top-grt-3 floorplan |
| top outline | about 5:3 | 587.1 x 352.1 um core in the latest floorplan | commit a0c0662 |
| IR drop, hold at the top, flat timing, DRC and LVS at every level | as the statement of work | not run on a routed top | |

The tracker is the first level through the flow to GDS; its misses are an unbuffered south copy of
the install line, slow pins after hold buffers, and a clock tree whose gated and memory branches
spread 196 ps. The bank's global route still overflows over its data macros, where no layer runs
east to west: three floorplans and a change of scan stitching took it from 38,647 to 4,891
(csp_bank-grt-1 to -4). The top misses timing on the memory write port, the bank request lines and the
engine response port, all wire-bound across the die, and its global route overflows around the
tracker; its floorplan now gives the host strip and the west column least widths for routing.

The upgrade throughput misses the statement of work: an entry spends about 21 local cycles beside the
host's 64 against the plan's 8, and more under load. Freeing an entry at its install's grant, rather
than when the install's result returns, would be the next change; it touches refused owned installs
and engine write completion. The top's own cell count is 144 over sign-off's size bar: the line
storage that the design needs is in flops with only inverted outputs.

Mutants and coverage are measured at the top level in CI. On commit a682704 (CI dry run, `signoff run
--only mutants`, 1,657 s) the bench caught 27 of 30 mutants (26 required) and 19 of 20 in control
logic (14 required). The bench now catches two survivors of the previous draw, the reset
synchroniser's asynchronous pin (by the depth of the reset pipeline) and the snoop unit's waiting
flag (by a snoop held behind a waiting one), each checked on a hand-made copy of the mutant. Four
survive and stand as weaknesses of the bench: the response route's round-robin reset value
(arbitration order between lines, which the specification leaves free), the SEC-DED decoder of word
3 (the injection control reaches only word 0), the bank's line-busy stall term (stall cycles only)
and, new in this draw, bit 1 of the tracker install unit's direct pick (which entry's block and want
flags a directly offered install is checked against). Coverage on the same commit (1,401 s) was
99.77% of lines and 99.65% of branches, missing only the unreachable defaults of two full case
statements.

## Using the repository

The test command is `make ci`. It runs the reference model's tests, the testbench on the RTL of every
level through `signoff run --only lock,design,bench`, coverage and mutants at the top, the bank
through global placement with its floorplan and scan check, the four-state run, the refusals of the
project's own checks on a bad design, and `signoff run --early` on every level.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis with clock gates (`csp_bank`, `csp_tracker`, `csp_top`) |
| `make place-LEVEL`, `make placed-LEVEL` | floorplan, power grid and placement, to global placement or through repair |
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`) |
| `make views` | LEF and one Liberty view per corner for each partition, a corner a session |
| `make picture-LEVEL` | a picture of the level's latest database |
| `make bumps` | the top's modelled bump positions for sign-off's IR drop, from its final database |
| `make model` | the protocol models under rumur (not part of CI) |
| `make ci` | the checks above |
| `make signoff` | every level to GDS, a full `signoff run` on each, then the project's own checks (hours) |

The project's own checks measure what the sign-off command does not. Each fails when it can't read
its input, and each has a case that it must refuse:

| target | what it measures | refused case |
|---|---|---|
| `check-utilisation-LEVEL`, `check-channels`, `check-slvt-LEVEL`, `check-clock-slew-LEVEL` | partition utilisation (52%, 54%), channels between partitions (12 um), SLVT share (35%), clock-pin slew where the SDC limits it (none does) | `check-layout-case`, `check-channels-case` |
| `scan-shift-LEVEL` | a shift simulation through every chain of the level's netlist | `scan-shift-case` |
| `four-state` | control outputs of `csp_top` known after reset, in Icarus | `four-state-case` |
| `flat-timing`, `flat-clock`, `flat-clock-LEVEL` | timing across the hierarchy, clock insertion and skew over every level | `flat-case`, `flat-clock-case-csp_bank` |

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
| `scripts/` | the project's own checks and database scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
