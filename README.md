# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

![tracker routed, run csp_tracker-route-5](runs/csp_tracker-route-5.png)

The design is **not signed off**. RTL freeze is declared at commit fa09fd5 (below). The tracker
passes its full sign-off run after an ECO of flavour swaps on its routed layout (csp_tracker-eco-2),
the first level to do so. The bank after its ECO (csp_bank-eco-2) has had its full sign-off run: 22
checks pass, drc and hold among them, and mutants, routing (80 violations), lvs, slack (-255.8 ps)
and electrical stand open in the pending list. The top on the frozen RTL is routed to GDS
(csp_top-route-2) and has had its full sign-off run: 21 checks pass, among them the bench, coverage,
mutants, gatesim, equiv and rtl; routing (2,681 violations after seven detailed route iterations),
drc, lvs, ir, slack, clocks and electrical are open, and levels failed for want of a run on the
bank's ECO'd GDS, which is open now that it has one. Its supply grid and a line select fence were
reworked since and are measured through global route (csp_top-grt-13, -14) and 13 of 20 detailed
route iterations, which left 1,798 violations and no database (csp_top-route-3). Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it; run records are in `runs/`, with their layout or overflow
pictures, and the bench figures come from the testbench runs named. Timing is read at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty: after placement with
placement parasitics, after routing from the flow's final report with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| stash rate, uniform addresses | at least 1000 lines per kcycle | 1000 | bench `workload`, CI dry run of commit fa09fd5 |
| stash accept or decline latency | at most 8 cycles | accept 7, decline 8 | bench `latency` in the CI dry run of commit fa09fd5 (worst 8), the accept from a trace of the same test |
| snoop response header latency | at most 9 cycles | 8 | bench `latency` in the CI dry run of commit fa09fd5 |
| upgrade throughput | entries over the host round trip (24 / 72, 333 per kcycle) | 227 per kcycle (234 before the response path change) | bench `upgrades`, sign-off's bench on commit 02ad1df |
| `csp_tracker` routed setup, 1.176 ns | 0 | +26.3 ps at SS, +118.4 ps at TT, +155.7 ps at FF (sign-off's slack); -45.9 ps on 18 endpoints before the ECO's flavour swaps (csp_tracker-route-5) | csp_tracker-eco-2 |
| `csp_tracker` hold | 0 | +6.8 ps at FF, met at every corner (sign-off's slack) | csp_tracker-eco-2 |
| `csp_tracker` DRC, global route overflow | 0 | 0 (sign-off's drc on 36 of 160 windows), 0 | csp_tracker-eco-2 |
| `csp_tracker` slew and capacitance | within Liberty's limits | 0 pins at every corner (sign-off's electrical) | csp_tracker-eco-2 |
| `csp_tracker` clock pin slew and port skew | 60 ps at TT, 58.8 ps (sign-off's clocks) | pass | csp_tracker-eco-2 |
| `csp_tracker` mutants | 85% and 70% (sign-off's mutants) | 27 of 30 (90%), 19 of 20 in control (95%) | csp_tracker-eco-2 |
| `csp_tracker` full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks (power 26.7 mW, IR drop 0.52%, drc on 36 of 160 windows); route-5 failed only on slack | csp_tracker-eco-2 |
| `csp_tracker` utilisation | at most 54% | 46.2% (`scripts/check_layout.py`) | csp_tracker-route-5 |
| `csp_tracker` clock insertion and skew, own level | 250 ps, skew within 100 ps | 209.1 ps, 50.3 ps (`scripts/flat_sta.py clock`) | csp_tracker-route-5 |
| `csp_tracker` scan shift | every chain shifts | 8 chains of 590 to 591 flops, 0 faults (`scripts/scan_shift.py`) | csp_tracker-route-5 |
| SLVT share | at most 35% of cells | tracker 7.5% (csp_tracker-eco-2), bank 0.9% (csp_bank-route-5), top 4.4% and 2.9% of the flat design (csp_top-route-2) (`scripts/check_layout.py`) | as named |
| `csp_bank` global route overflow | 0 | 116 after the clock tree (475 in csp_bank-route-4) | csp_bank-route-5 |
| `csp_bank` detailed route | 0 violations | 70 after the ECO reroute's 20 iterations, 80 in sign-off's routing check (M4 shorts of five nets across data macros 2 and 3); 16 before the ECO (csp_bank-route-5) | csp_bank-eco-2 |
| `csp_bank` routed setup and hold | 0 | setup -255.8 ps at SS, 344 endpoints (an input through the SEC-DED encoder into the check macro); hold and output setup met at every corner (sign-off's slack, --only); -365.7 ps and hold -73.4 ps before the ECO (csp_bank-route-5) | csp_bank-eco-2 |
| `csp_bank` utilisation | at most 52% | 44.4% (`scripts/check_layout.py`) | csp_bank-route-5 |
| `csp_bank` clock insertion and skew, own level | 250 ps, skew within 100 ps | 265.7 ps, 119.8 ps (`scripts/flat_sta.py clock`) | csp_bank-route-5 |
| `csp_bank` scan shift | every chain shifts | 8 chains of 789 to 790 flops, 0 faults (`scripts/scan_shift.py`) | csp_bank-route-5 |
| `csp_bank` full sign-off run | SIGNOFF PASS | OPEN, 22 checks passing (drc on 37 of 182 windows, power 42.9 mW, IR drop 0.71%, bench, coverage, gatesim, equiv, rtl, clocks among them); open: mutants 22 of 30, routing 80, lvs 1 short, slack -255.8 ps, electrical 370 slew pins, every one in signoff/pending (csp_bank-eco-2). Before the ECO: FAIL, 17 passing, drc 4 markers, hold -73.4 ps (csp_bank-route-5) | csp_bank-eco-2, csp_bank-route-5 |
| `csp_top` setup after the clock tree's repair | 0 | -269.0 ps over 260 endpoints with the line select fence and the new supply grid (placement parasitics); -293.9 ps over 1,961 on the frozen RTL before them | csp_top-grt-14, csp_top-grt-11 |
| `csp_top` global route overflow | 0 | 786 with the new supply grid, 565 with the line select fence, 278 on the frozen RTL before them (most of each on M6 about the tracker) | csp_top-grt-14, csp_top-grt-13, csp_top-grt-11 |
| `csp_top` setup at global route | 0 | -541.4 ps, 3,855 endpoints, -288.1 ns (new supply grid); -499.1 ps, 3,337, -369.9 ns (line select fence); -581.1 ps, 4,533, -437.6 ns (frozen RTL) | csp_top-grt-14, csp_top-grt-13, csp_top-grt-11 |
| `csp_top` routed setup, hold, detailed route | 0 | frozen RTL: setup -626.9 ps at SS, 5,677 endpoints, -1,096 ns (sign-off's slack in the full run); hold -236.6 ps at SS and -232.1 ps at FF, 1,401 and 2,778 endpoints; 2,627 router violations after the seven iterations allowed | csp_top-route-2 |
| `csp_top` clock trunk | 300 ps to the partition pins, 590 ps and skew within 100 ps across the levels | 393.2 to 474.5 ps to the bank pins and 452.8 ps to the tracker's (`scripts/flat_sta.py clock`) | csp_top-route-2 with the ECO'd partitions |
| `csp_top` full sign-off run | SIGNOFF PASS | FAIL on the frozen RTL, 21 checks passing (bench 12 of 12, coverage, mutants, gatesim, equiv, rtl, crossings, structure, placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions among them); open: routing (2,681 violations), ir (16.7% and 28.5%), drc (197 markers on 588 of 2,940 windows, and the partitions' pre-ECO layouts in the GDS), lvs (167 shorts once the GDS was merged again), slack (setup -626.9 ps, hold -236.6 ps), clocks (port skew 222.9 ps), electrical (5,323 slew pins); failed: levels (no bank run on its ECO'd GDS yet). Record in runs/csp_top-route-2.rst | csp_top-route-2 |
| `csp_top` scan shift | every chain shifts | the top's 8 chains of 1,663 to 1,664 flops shift, 0 faults; the partitions' 40 chains checked as connections through their instances (`scripts/scan_shift.py`) | csp_top-route-2 |
| `csp_top` own cells | at most 36,000 (1.5 x 24,000 locked), buffers and ties aside | 35,032 (sign-off's size check) | commit 98f5a5a |
| channels between partitions | at most 12 um | 10.848 um (`scripts/check_layout.py`) | csp_top-route-2 |
| top outline | about 5:3 | 695.1 x 416.9 um core (west column 261.4 um, more than its logic needs) | csp_top-route-1 |
| IR drop, DRC and LVS | 3% per rail, shared between the levels; no DRC or LVS error | tracker: IR drop 0.52%, drc and lvs pass (csp_tracker-eco-2); bank: IR drop 0.71%, drc passes, lvs 1 short (full run on csp_bank-eco-2; drc 4 markers on csp_bank-route-5); top: sign-off's ir 16.7% on VDD and 28.5% on VSS with the tracker at its run's 26.75 mW and the banks at none (full run on csp_top-route-2; 49.8% and 28.3% on csp_top-route-1), both on rails without M5 vias; the new grid reads 1.80% and 1.61% over the top's cells and up to 4.81% at the bank pin nodes in the project's own analysis (csp_top-ir-1), not yet routed; drc 197 markers on 588 of 2,940 windows and lvs 167 shorts (csp_top-route-2) | as named |
| flat timing, hold at the top | as the statement of work | func: setup -697.2 ps slow (a scan input into bank 2's chain) and -379.9 ps fast, hold -236.6 ps slow and -232.1 ps fast; shift: setup met, hold -223.8 ps; 2,035 drivers without parasitics (`scripts/flat_sta.py timing`) | csp_top-route-2 with csp_bank-eco-2 and csp_tracker-eco-2 |
| clock insertion and skew across the levels | 590 ps (700 ps for `cfg_clk`), skew within 100 ps; trunk 300 ps | clk 845.0 ps, skew 383.5 ps; cfg_clk 509.9 ps and 13.9 ps (pass); trunk to the bank pins 393.2 to 474.5 ps, to the tracker 452.8 ps; banks' own 259.1 to 259.8 ps, tracker's 204.7 ps (`scripts/flat_sta.py clock`) | csp_top-route-2 with csp_bank-eco-2 and csp_tracker-eco-2 |

The tracker met timing after its clock tree and lost it in routing in its first runs, since the
global-route estimates read about 130 ps better than the extraction. With 100 ps of repair margin at
the clock tree and global route, clock gates split by count (12) and by span (20 um), its port
registers left ungated and a slew repair after global route, it routed with internal setup met
(+7.7 ps in the flow's final report, csp_tracker-route-4) but with 1,169 slew pins, on nets of about
24 fF driven by INVx1 that the global-route estimates under-read. With every slew repair aimed 35%
under the limit, two slew passes after global route, SLVT tree buffers and gates above the leaves, its
sign-off run on csp_tracker-route-5 passes every check but slack, which misses by 45.9 ps on 18
endpoints into a buffer macro's enable.

The bank's global route overflowed over its data macros, where no layer runs east to west: the nets
from each channel to the check macro and the control column at the east end cross the fourth data
macro low in the core, and the band along the north edge was their only way round. Placement regions
keep every cell in the channel, band or control area that it feeds (flow/csp_bank/regions.tcl), and a
second band of 40 rows along the south edge, left to routing, took the overflow after the clock tree
from 4,141 (120-row band) and 1,479 (160 rows) to 475 (csp_bank-grt-11, -12, csp_bank-route-4). A
taller north band alone made it worse (8,210 at 200 rows, csp_bank-grt-13). Setup repair after the
tree had put buffers on clock nets (csp_bank-grt-14); clock nets are now held from it. The routed
bank misses setup by 570 ps on its line selects, fanned out to both halves through chains of small
buffers, since the bank is repaired against routed parasitics only by its ECO stage, which the
sign-off run did not include.

The top's global router saw no M7 over the tracker, whose top obstruction is M6, so every wire across
it counted as overflow (csp_top-grt-6: 396,096, three quarters over the tracker). The tracker is now read
for routing without that obstruction, which the top's block carries instead, and stands on the north
row's bottom edge: overflow 86,637 in the same two-iteration trial (csp_top-grt-7), and 42,422 on the
routed partitions' views in a larger outline (csp_top-grt-8). With ten congestion iterations in place of
two, the router found room for the north row's crossings over the banks, and the first routed top
overflowed by 1,261 (csp_top-route-1), 449 of it on M6 over the tracker, whose obstruction holds that
layer; its detailed route was stopped after four iterations with 11,909 violations. The memory port's
ready is registered beside the router and the host header's class and bank are decoded ahead of the
input registers (commit 0a28afd). The worst group was then the banks' response type, which the
router's grant waited for from across the die before it selected the 512-bit shared bus and returned
`rsp_ready`, all in one cycle (-1,559.5 ps into `rsp_ready` and -1,394 ps into the bus at global route
on the top's own trunk, csp_top-grt-9). A bank's `rsp_type` leaves its pin 424 ps after the clock and
its `rsp_ready` must arrive 431 ps before the next edge, which leaves 245 ps for wire across the top
and the round robin, so no placement could close it. Since commits 02ad1df and fa09fd5 a bank is
released a cycle after its grant, from a register, and still shows the granted line then, when the
line is selected from its pins by that register; stash accepts are taken at once into a two-entry
queue per bank. A bank now sends at most one response every second cycle over the shared bus. Accept
latency rose from 6 to 7 cycles (limit 8), declines and snoops stay at 8, and the workload run still
takes 1,000 stashes per kcycle. A review of the change found an accept at 9 cycles beside a waiting
forwarded snoop answer (design review T1), fixed in fa09fd5 with a latency check that fails on
02ad1df. Through global route (csp_top-grt-10) the overflow fell to 171 and the response groups are
gone; what remains is physical (scan ports on the far edge, lines from unbuffered bank pins through a
select in the middle of the die, the ingress and arbiters into the bank request registers). The stock
clock tree clocked the top's registers 580 to 875 ps after the clock pin even at the fast corner; the
top now builds its own trunk (flow/csp_top/clock.tcl, trunk.tcl), which csp_top-route-1 predates.

The partitions' areas after routing, for the outlines that RTL freeze will fix (standard cells without
taps and fill, by `scripts/check_layout.py`; the outline area is the cells over the utilisation target
plus the macros, before halos):

| partition | standard cells after routing | macros | core now | core at the target | run |
|---|---|---|---|---|---|
| `csp_bank` | 5,000 um2 | 6,682 um2 | 128.5 x 138.2 um (17,767 um2, 44.4%) | 16,297 um2 at 52% | csp_bank-route-5 |
| `csp_tracker` | 5,326 um2 | 3,113 um2 | 151.8 x 95.9 um (14,555 um2, 46.2%) | 12,976 um2 at 54% | csp_tracker-route-5 |

## RTL freeze

RTL freeze is declared at commit fa09fd5. The last changes were the top's response path (commits
02ad1df and fa09fd5, from csp_top-grt-9's -1,559.5 ps into the banks' `rsp_ready` and -1,394 ps into
the shared bus, and the review finding T1), and what the top's global route on it still misses is
physical (csp_top-grt-10). The bank's and the tracker's RTL did not change in these commits, so the
areas above stand: the bank's outline at 52% is 16,297 um2 and the tracker's at 54% is 12,976 um2.
Held at today's widths (128.5 and 151.8 um), they are 126.8 and 85.5 um tall, and the top's
floorplan rule (strips as today, the west column widened to 5:3) then gives a core of about 656.7 x
394.0 um, against 695.1 x 416.9 um today. Later RTL changes need a reason from a report, a review or a
failing test.

The upgrade throughput misses the statement of work: an entry spends about 21 local cycles beside the
host's 64 against the plan's 8, and more under load. Freeing an entry at its install's grant, rather
than when the install's result returns, would be the next change; it touches refused owned installs
and engine write completion. The top's own cells are 35,032 against sign-off's bar of 36,000 since its
registered boundaries (commit 98f5a5a).

Mutants and coverage are measured at the top level in CI. In the CI dry run of commit fa09fd5
(`signoff run --only mutants`, 2,328 s) the bench caught 28 of 30 mutants (26 required) and 19 of 20
in control logic (14 required), as in those of commits 29b9054, ddf85de and d451bbc. The tracker install unit's direct pick, which had survived earlier
draws, is now caught: the tool had mutated one of its 24 comparators, and the old check used only two
entry ids, so the check now sweeps every entry. Three survivors stand as weaknesses of the bench: the
response route's round-robin reset value (arbitration order between lines, which the specification
leaves free), the SEC-DED decoder of word 3, which changes only the data of a read reported
uncorrectable and so no legal test sees it, and the bank's line-busy stall term (stall cycles only).

The tracker's own mutants, drawn by its sign-off run and tested through the top, are now caught 27 of
30 and 19 of 20 in control logic (csp_tracker-route-4); its survivors (the write term of `hold_open`, bit 5
of `write_origin` in `fill_install_ok`, an entry's `pending` term in `wait_class`, and the engine write
compare of `lookup_done`) are not yet examined. The bank's were caught 19 of 30 (csp_bank-route-4); with error tests through the `INJECT`
register on every write path, tag parity on each way, and a core reset behind a stalled response, a
mutant run on commit b8fa96d's bench catches 22 of 30 and 19 of 20 in control logic. The eight
survivors are syndrome terms of the SEC-DED decoder for bits that `INJECT` cannot reach (it flips bits 0
and 1 of word 0 only), and sign-off's design check refuses a bench that reaches into the SRAM models,
so no test can reach them; the bank's mutant bar stays open. On csp_tracker-route-2 the tracker's were caught 19
of 30 (85% required). Of its 11 survivors and four in control logic, ten now fail
checks on hand-made copies (entry sweeps for the prefetch drop, snoops against GO-E and GO-error entries, GO and fill for
every idle id, STATUS clean after the hazards and coherence tests, a forward behind a stream of fills);
three are equivalent by construction (an entry waiting for its data with its GO is always PENDING, a
line register loaded while a hold is pending is overwritten before use, and the lookup result is the
only response in LOOKUP), one (an illegal fill on an own-without-data entry between its GO and its
write) is not reached, and a control-logic survivor in the response hold term was not examined. In an
optimised Verilator build outside sign-off the resets test fails on the unchanged bench as well
(first credit 131 cycles after both resets, expected two apart), while the `-O0` build and sign-off's
bench pass; the cause is not found and stands as a weakness.

Coverage in the CI dry run of commit fa09fd5 was 99.78% of lines and 99.66% of branches, missing only the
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
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`), with the ECO for the levels in `ECO_LEVELS` (tracker and bank) |
| `make views` | LEF and one Liberty view per corner for each partition, a corner a session |
| `make rename-scan-buffers-LEVEL` | the scan input buffers of a routed partition stitched before commit f3aff2f renamed without brackets (names only) |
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
installs what is missing). `build/` holds every generated file and is not committed. At the top,
detailed routing holds about 21 GB and the full sign-off run up to about 30 GB at once (its own process
12 GB, lvs 18 GB, the ir solve 7 GB, each routing tile 4 GB), so on a 47 GB machine the two don't run
side by side: three detailed routes beside them were ended by the out-of-memory killer on 2026-12-26.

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
| `runs/` | the run table, `signoff.csv` (the figures that `signoff run --record` writes) and a record of each run that decided something |
