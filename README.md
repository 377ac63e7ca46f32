# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

![tracker routed, run csp_tracker-route-3](runs/csp_tracker-route-3.png)

The design is **not signed off**, and RTL freeze is not declared. The first full pass has taken the
tracker to GDS twice, with a full sign-off run on the first and one stopped before its end on the second, the bank through its clock tree into detailed routing,
now with placement regions that keep each half of the line beside its own macros, and the top to
placement and global route trials; the top's timing still calls for RTL changes (below). Open items
stand in `signoff/pending`.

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
| `csp_tracker` routed setup WNS, 1.176 ns | 0 | -26.4 ps, TNS -0.06 ns, 7 endpoints (sign-off's slack); -92.2 ps after the ECO, which is no longer run on the tracker | csp_tracker-route-3 |
| `csp_tracker` hold | 0 | met at FF (sign-off's slack); 6 misses after the ECO | csp_tracker-route-3 |
| `csp_tracker` DRC, global route overflow | 0 | 0, 0 (detailed route) | csp_tracker-route-3 |
| `csp_tracker` slew and capacitance | within Liberty's limits | 1,170 pins over at SS, worst 478 ps against 320 on the engine fill data inputs; 0 capacitance (sign-off's electrical) | csp_tracker-route-3 |
| `csp_tracker` clock pin slew and port skew | 60 ps at TT, 58.8 ps (sign-off's clocks) | 106.7 ps (275 of 4,726 pins), 90.0 ps (97 of 4,065 port registers); 155.6 and 111.9 ps with gates of 24 registers | csp_tracker-route-3, csp_tracker-route-2 |
| `csp_tracker` full sign-off run | SIGNOFF PASS | cut off by the session's end after 18 checks: 15 pass (equiv and lvs among them), slack, electrical and clocks open; bench, gatesim, mutants, drc, ir, power, routing and record not reached. The full run on csp_tracker-route-2 ended FAIL with 22 checks passing | csp_tracker-route-3, csp_tracker-route-2 |
| `csp_tracker` utilisation | at most 54% | 42.2% (`scripts/check_layout.py`) | csp_tracker-route-3 |
| `csp_tracker` clock insertion and skew, own level | 250 ps, skew within 100 ps | 309.6 ps, 142.2 ps (`scripts/flat_sta.py clock`) | csp_tracker-route-3 |
| `csp_tracker` scan shift | every chain shifts | 8 chains of 590 to 591 flops, 0 faults (`scripts/scan_shift.py`) | csp_tracker-route-3 |
| SLVT share | at most 35% of cells | tracker 4.1% | csp_tracker-route-3 |
| `csp_bank` global route overflow | 0 | 926 before the clock tree with placement regions (4,891 without); 4,144 after the clock tree | csp_bank-grt-8, csp_bank-grt-4, csp_bank-route-2 |
| `csp_bank` detailed route | 0 violations | 1,114 after 15 iterations when stopped, no longer converging | csp_bank-route-2 |
| `csp_top` placed setup WNS | 0 | -535.9 ps, TNS -523 ns | csp_top-grt-3 |
| `csp_top` global route overflow | 0 | 499,889 (two congestion iterations) | csp_top-grt-3 |
| `csp_top` own cells | at most 36,000 (1.5 x 24,000 locked), buffers and ties aside | 36,144 (sign-off's size check) | commit f7de6e1 |
| channels between partitions | at most 12 um | 10.75 to 10.85 um | csp_top-grt-3 floorplan |
| top outline | about 5:3 | 587.1 x 352.1 um core in the latest floorplan | commit a0c0662 |
| IR drop, DRC and LVS | as the statement of work | tracker: sign-off's lvs passes on csp_tracker-route-3; ir and drc passed on csp_tracker-route-2; bank and top not run | csp_tracker-route-3, csp_tracker-route-2 |
| flat timing, hold at the top | as the statement of work | not run: no routed top | |

The tracker met timing after its clock tree and lost it in routing in its first runs, since the
global-route estimates read about 130 ps better than the extraction. With 100 ps of repair margin at
the clock tree and global route, and clock gates of at most 12 registers, it now routes to -26.4 ps
with hold met (csp_tracker-route-3). The ECO stage's full reroute cost it 66 ps and six hold misses, so
`make final-csp_tracker` no longer runs it; the routed layout keeps 1,170 slew misses at the slow
corner, on long nets from the engine fill data inputs, and its clock pin slew and port skew are
lower but still over the limits. The bank's
global route overflowed over its data macros, where no layer runs east to west, because the placer
spread each half of the line into the control column and the control into the channels. Placement
regions now keep every cell in the channel and band of the half, or the control area, that it feeds
(flow/csp_bank/regions.tcl), and the channels are wider: overflow before the clock tree fell from 4,891
to 926 and wirelength by a quarter (csp_bank-grt-8). After the clock tree and its hold repair the
overflow rose again to 4,144, and detailed routing stalled at 1,114 violations beside the fourth data
macro (csp_bank-route-2); the bank has no routed database yet. The top misses timing on the memory
write port, the bank request lines and the engine response port, all wire-bound across the die, and
its global route overflows around the tracker.

The upgrade throughput misses the statement of work: an entry spends about 21 local cycles beside the
host's 64 against the plan's 8, and more under load. Freeing an entry at its install's grant, rather
than when the install's result returns, would be the next change; it touches refused owned installs
and engine write completion. The top's own cell count is 144 over sign-off's size bar: the line
storage that the design needs is in flops with only inverted outputs.

Mutants and coverage are measured at the top level in CI. In the CI dry run of commit d451bbc
(`signoff run --only mutants`, 2,253 s) the bench caught 28 of 30 mutants (26 required) and 19 of 20
in control logic (14 required). The tracker install unit's direct pick, which had survived earlier
draws, is now caught: the tool had mutated one of its 24 comparators, and the old check used only two
entry ids, so the check now sweeps every entry. Three survivors stand as weaknesses of the bench: the
response route's round-robin reset value (arbitration order between lines, which the specification
leaves free), the SEC-DED decoder of word 3, which changes only the data of a read reported
uncorrectable and so no legal test sees it, and the bank's line-busy stall term (stall cycles only).

The tracker's own mutants, drawn by its sign-off run and tested through the top, were caught 19 of 30
on csp_tracker-route-2 (85% required). Of its 11 survivors and four in control logic, ten now fail
checks on hand-made copies (entry sweeps for the prefetch drop, snoops against GO-E and GO-error entries, GO and fill for
every idle id, STATUS clean after the hazards and coherence tests, a forward behind a stream of fills);
three are equivalent by construction (an entry waiting for its data with its GO is always PENDING, a
line register loaded while a hold is pending is overwritten before use, and the lookup result is the
only response in LOOKUP), one (an illegal fill on an own-without-data entry between its GO and its
write) is not reached, and a control-logic survivor in the response hold term was not examined. In an
optimised Verilator build outside sign-off the resets test fails on the unchanged bench as well
(first credit 131 cycles after both resets, expected two apart), while the `-O0` build and sign-off's
bench pass; the cause is not found and stands as a weakness.

Coverage in the same CI dry run was 99.77% of lines and 99.65% of branches, missing only the
unreachable defaults of two full case statements.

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
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`), with the ECO for the levels in `ECO_LEVELS` (bank and top) |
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
