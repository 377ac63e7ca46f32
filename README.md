# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

![tracker routed, run csp_tracker-route-2](runs/csp_tracker-route-2.png)

The design is **not signed off**, and RTL freeze is not declared. The first full pass has taken the
tracker to GDS with a full sign-off run and an ECO, the bank into detailed routing with its global
route overflow kept, and the top to placement and global route trials; the top's timing still calls
for RTL changes (below). Open items stand in `signoff/pending`.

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
| `csp_tracker` routed setup WNS, 1.176 ns | 0 | -211.3 ps, TNS -11.1 ns after the ECO; -272.5 ps before it | csp_tracker-eco-1, csp_tracker-route-2 |
| `csp_tracker` hold | 0 | 6 endpoints, worst -23.5 ps, after the ECO; 0 before it | csp_tracker-eco-1, csp_tracker-route-2 |
| `csp_tracker` DRC, global route overflow | 0 | 0, 0 (detailed route and sign-off's drc) | csp_tracker-route-2, csp_tracker-eco-1 |
| `csp_tracker` slew and capacitance | within Liberty's limits | 319 slew and 1 capacitance violations after the ECO; 1,551 and 2 before it | csp_tracker-eco-1, csp_tracker-route-2 |
| `csp_tracker` clock pin slew and port skew | 60 ps at TT, 58.8 ps (sign-off's clocks) | 155.6 ps, 111.9 ps | csp_tracker-route-2 |
| `csp_tracker` full sign-off run | SIGNOFF PASS | FAIL: 22 checks pass; mutants, clocks and record fail, slack and electrical open | csp_tracker-route-2 |
| `csp_tracker` utilisation | at most 54% | 42.2% (`scripts/check_layout.py`) | csp_tracker-route-2 |
| `csp_tracker` clock insertion and skew, own level | 250 ps, skew within 100 ps | 353.2 ps, 176.2 ps (`scripts/flat_sta.py clock`) | csp_tracker-route-2 |
| `csp_tracker` scan shift | every chain shifts | 8 chains of 590 to 591 flops, 0 faults (`scripts/scan_shift.py`) | csp_tracker-route-2 |
| SLVT share | at most 35% of cells | tracker 1.1% | csp_tracker-route-2 |
| `csp_bank` global route overflow | 0 | 4,034 after the clock tree (band of 120 rows); 6,014 with 160 rows | csp_bank-route-1, csp_bank-grt-5 |
| `csp_top` placed setup WNS | 0 | -535.9 ps, TNS -523 ns | csp_top-grt-3 |
| `csp_top` global route overflow | 0 | 499,889 (two congestion iterations) | csp_top-grt-3 |
| `csp_top` own cells | at most 36,000 (1.5 x 24,000 locked), buffers and ties aside | 36,144 (sign-off's size check) | commit f7de6e1 |
| channels between partitions | at most 12 um | 10.75 to 10.85 um | csp_top-grt-3 floorplan |
| top outline | about 5:3 | 587.1 x 352.1 um core in the latest floorplan | commit a0c0662 |
| IR drop, DRC and LVS | as the statement of work | tracker: sign-off's ir, drc and lvs pass; bank and top not run | csp_tracker-route-2 |
| flat timing, hold at the top | as the statement of work | not run: no routed top | |

The tracker met timing after its clock tree and lost it in routing: nets that the global-route
estimates left within limits came out slower and over the slew limit once extracted. The ECO stage
on the routed layout (`make eco-LEVEL`, part of `make final-LEVEL`) fixed the install line's south
copy and most slew misses, but its full reroute made the engine match path 100 ps slower; estimates
read about 130 ps better than the extraction, so repair needs margin at global route. The tracker's
full sign-off run passed 22 checks, among them equivalence, LVS, DRC, IR drop, routing and the bench
on its netlists, and failed clock pin slew behind the split clock gates, port skew and the tracker's
mutants (19 of 30 caught through the top-level bench). The bank's global route still overflows over
its data macros, where no layer runs east to west, and a taller band did not help (csp_bank-grt-5);
the bank is routed with the overflow kept for detailed routing. The top misses timing on the memory
write port, the bank request lines and the engine response port, all wire-bound across the die, and
its global route overflows around the tracker.

The upgrade throughput misses the statement of work: an entry spends about 21 local cycles beside the
host's 64 against the plan's 8, and more under load. Freeing an entry at its install's grant, rather
than when the install's result returns, would be the next change; it touches refused owned installs
and engine write completion. The top's own cell count is 144 over sign-off's size bar: the line
storage that the design needs is in flops with only inverted outputs.

Mutants and coverage are measured at the top level in CI. On commit a682704 (CI dry run, `signoff run
--only mutants`, 1,657 s) the bench caught 27 of 30 mutants (26 required) and 19 of 20 in control
logic (14 required). The bench now catches two survivors of the previous draw, the reset
synchroniser's asynchronous pin (by the depth of the reset pipeline) and the snoop unit's waiting
flag (by a snoop held behind a waiting one), each checked on a hand-made copy of the mutant. A
check of a snoop waiting for its entry's fill, on entries that differ in bit 1, fails hand-made
copies of the tracker install unit's direct pick with `direct_id[1]` stuck at 0 or at 1 in the
coherence test (fast Verilator build of the bench), yet sign-off's mutant run of the CI dry run on
commit 56eb0fe (1,715 s, PASS) still lists that mutant as a survivor; why the two differ is not
found. Four survivors therefore stand as weaknesses of the bench: that direct pick, the response
route's round-robin reset value (arbitration order between lines, which the specification leaves
free), the SEC-DED decoder of word 3, and the bank's line-busy stall term (stall cycles only). The
word-3 mutant changes only the data of a read that is reported uncorrectable, which the
specification does not define, so no legal test sees it. The tracker's own mutants, drawn by its
sign-off run over its RTL and tested through the top (csp_tracker-route-2), were caught 19 of 30,
against 85%.
Coverage on commit a682704 (1,401 s) was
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
| `make grt-LEVEL` | through global route; the bank by its own step, which keeps the overflow |
| `make eco-LEVEL` | ECO on the routed layout: repair against extracted parasitics, then route again |
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`), the ECO included |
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
