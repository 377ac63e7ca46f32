# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

<img src="runs/csp_top-route-2-layout.png" width="640" alt="the top's latest routed layout, csp_top-route-2">

The top's latest routed layout (csp_top-route-2, on the partitions and floorplan of the first pass).

The design is **not signed off**, and release 1.0 has not been made. In the second closure round
utilisation is counted over the core less the macros and their halos, and both partitions were
rebuilt within the specification's die areas. The bank (csp_bank-route-8, 18,146 um2) routes with
no global route overflow and no router violation, and passes sign-off's routing, drc and lvs, and
after its clock tree was rebuilt to its gate copies it meets setup and hold at every corner
(csp_bank-route-8); 90 slew pins and its utilisation (51.2%, under the band) stay open. The tracker
(csp_tracker-route-6, 13,850 um2) routes without overflow or router violation and passes every
sign-off check run on it but one output port's setup (50.0 ps), at 57.1% utilisation. The top's bus plan is
written and checked, and the floorplan drawn from it (191,439 um2) overflowed its global route in the
row channel and over the banks (csp_top-grt-17), so the top is not routed on it. Revision B stands as
a specification, a reference model switch, an RTL and bench patch with its tests, an ECO script and a
disturbance check, not yet applied to a signed-off base bank. Every miss stands in `signoff/pending`
with its figure and cause.

## Targets and results

Each figure names its run (records in `runs/`, figures of `signoff run --record` in
`runs/signoff.csv`) and the commit it ran on. Timing is read at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 35 ps of setup uncertainty, hold at each corner. Utilisation is standard-cell
area over the core less the macros and their keep-out halos (2.16 um beside a vertical macro edge,
1.08 um beside a horizontal one), which the project's `check-utilisation-LEVEL` measures.

| target | specification | base revision | revision B | run, commit |
|---|---|---|---|---|
| stash rate, uniform addresses | at least 1000 lines per kcycle | 1000 | bench runs pass on the patched RTL | bench `workload`, sign-off's bench on commit 9816dc3; revision B: `victim` and every run, commit fa86b18 |
| stash accept or decline latency | at most 8 cycles | 8 | accept 8; its own decline 9, which always meets a waiting engine read and so counts as contention (`victim`, five directed cases) | bench `latency`, sign-off's bench on commit 9816dc3; revision B commit fa86b18 |
| snoop response header latency | at most 9 cycles | 8 | as the base | bench `latency`, sign-off's bench on commit 9816dc3 |
| upgrade rate, `upgrades * 72 / entries` | at least 1000 (333 per kcycle at 24 entries) | 837 (279 per kcycle; 277 before `csp_host_tx`'s direct path, 271 before the router change, 227 before the tracker's early free) | as the base | bench `upgrades`, sign-off's bench on commit 61346af |
| `csp_bank` die | at most 18,300 um2 | 18,146 um2 (130.248 x 139.32 um) | as the base | csp_bank-route-8, sign-off goals, commit 5177797 |
| `csp_bank` utilisation | 52.0% to 53.5% | 51.2% (4,872 of 9,509 um2); 55.4% with the earlier tree's 622 um2 of hold buffers (csp_bank-route-7) | | `check-utilisation-csp_bank` on csp_bank-route-8 |
| `csp_bank` global route and router | no overflow, 0 violations | 0 overflow, 0 violations; sign-off's routing, drc and lvs pass | | csp_bank-route-8, sign-off --only, commit 5177797 |
| `csp_bank` timing | setup and hold met at every corner, slew and capacitance within limits | setup and hold met at every corner; 90 slew pins at SS (worst 424 ps against 320) | | csp_bank-route-8, sign-off --only |
| `csp_bank` own clock tree | 250 ps, skew within 100 ps | up to 304.5 ps routed (229.5 to 295.1 ps at the tree); skew and port register skew pass | | csp_bank-route-8, csp_bank-cts-3 |
| `csp_bank` IR drop | 1% | within 1% on both rails | | csp_bank-route-8, sign-off --only |
| `csp_tracker` die | at most 13,850 um2 | 13,850 um2 (142.884 x 96.93 um) | the same tracker | csp_tracker-route-6, commit 61374c9 |
| `csp_tracker` utilisation | 54.0% to 55.5% | 57.1% (5,823 of 10,198 um2), of it 855 um2 of hold and 760 um2 of repair buffers | | `check-utilisation-csp_tracker` on csp_tracker-route-6, commit 61374c9 |
| `csp_tracker` routed layout and timing | 0 router violations, setup and hold met | 0 global route overflow (67.2%), 0 router violations after the ECO rerouted the nets of the router's last 16; sign-off --only: 17 checks pass (routing, drc, lvs, electrical, clocks, ir, power among them), slack misses one output port by 50.0 ps (`ins_data[85]`); own clock 321.2 ps | the same tracker | csp_tracker-route-6, commit 61374c9 |
| `csp_top` die | at most 195,000 um2 | 191,439 um2 (564.516 x 339.12 um) from the floorplan of the bus plan, not routed; 292,175 um2 routed before | | csp_top-grt-17, commit fdf0bc3; csp_top-route-2 |
| `csp_top` bus plan | no cut above 70% | worst cut 57% (the channel east of the tracker), pin edges 22% and 41% | | `make bus-plan`, commit fdf0bc3 |
| `csp_top` global route | no overflow | 33,175 horizontal and 19,526 vertical after 5 of 10 congestion iterations (row channel at the banks' pin edges, M6 over the banks) | | csp_top-grt-17 |
| `csp_top` clock trunk | 300 ps to every partition pin | 248 ps to every bank pin (placement parasitics); 393 to 475 ps routed before | | csp_top-grt-17, csp_top-route-2 |
| `csp_top` routed setup, hold, router | 0 | setup -626.9 ps, hold -236.6 ps, 2,627 router violations (first pass's floorplan) | | csp_top-route-2 (full sign-off run) |
| IR drop | 3% per rail, 2% in the top and 1% in a partition | bank and tracker within 1%; top 16.7% and 28.5% (old grid, csp_top-route-2) | | csp_bank-route-8, csp_tracker-route-6, csp_top-route-2 |
| flat timing across the levels | met | func setup -638.0 ps, hold -208.6 ps at the slow corner (first pass's floorplan) | | csp_top-flat-1 |
| clock insertion and skew across the levels | 590 ps (700 for `cfg_clk`), skew within 100 ps | clk 845.0 ps, skew 383.5 ps (first pass's floorplan) | | csp_top-route-2 |
| SLVT share | at most 35% of cells, none among registers and clock cells | bank 2.8%, none among registers and clock cells; tracker 8.9%, none among registers and clock cells | | csp_bank-route-8, csp_tracker-route-6, commit 61374c9 |
| mutants | 85% of the draw, 70% in control | top 28 of 30 (93.3%) and 19 of 20 in control (95%); bank 22 of 30 | | CI dry run of commit be3e828; `--only mutants` on commit bdd9fde |
| revision B ECO disturbance | at most 200 cells added or moved, clock tree unchanged | | with a stand-in of revision B's shape: 98 cells added, 0 moved; the real patch, computed on csp_bank-route-6, is 163 cells and no flop, not yet placed or routed | `make eco-revb` on a copy of csp_bank-eco-2, commit 9311d88; `eco_patch.py`, commit 621b837 |
| full sign-off run | SIGNOFF PASS at every level | none on the rebuilt levels; bank `--only` layout, timing, decks, goals: 15 checks pass (routing, drc, lvs, slack, clocks, ir, power, goals among them), electrical open (90 slew pins); before: tracker PASS (csp_tracker-eco-2), top FAIL (csp_top-route-2) | variants `revb` configured, not run | as named |

## Closed and open

Closed in this round, each with its run or commit:

- Utilisation counted over the placeable core and held from the target to 1.5 points above it,
  refused below and above its band (`check-layout-case`); SLVT registers and clock cells refused.
- The bank's outline within 18,300 um2 (18,146 um2), its global route without overflow and its
  detailed route with no violation; sign-off's routing, drc, lvs, slack and ir pass
  (csp_bank-route-8). Its tree is built to its gate copies (csp_bank-cts-3), which removed the late
  registers behind them: hold went from -106.9 ps to met, and the hold buffers from 622 to 342 um2.
- The tracker's outline within 13,850 um2 (13,850 um2), routed with no global route overflow and no
  router violation (csp_tracker-route-6); the slew pass after global route bounded to failing pins.
- The top's bus plan, its check and refused cases (`bus-plan`, `bus-plan-case`), and the floorplan
  drawn from it within 195,000 um2.
- Readable layout and congestion pictures (`make picture-LEVEL`, `make congestion-LEVEL`).
- The testbench's `hazards +seed=9` miss: the test drew a line in a set of two dirty lines, where the
  RTL rightly refuses the install and answers the snoop I after the memory write; the test now draws
  a line alone in its set.

Open, with the figures and causes in `signoff/pending`:

- The bank: utilisation 51.2% under its band (the outline is now about 1 um too wide), 90 slew pins,
  own clock 304.5 ps routed against 250 (about 100 ps before the first branch), mutants 22 of 30,
  and no full sign-off run on its layout yet.
- The tracker: one output port 50.0 ps short of setup (`ins_data[85]`, whose register also drove
  the south copy; the north copy is gone from the RTL and the layout is redone),
  utilisation 57.1% above its band (hold and repair buffers), own clock 321.2 ps against 250, and
  no full sign-off run on the new RTL.
- The top: the floorplan of the bus plan overflowed its global route (csp_top-grt-17), so every
  top-level figure above the floorplan comes from csp_top-route-2.
- The upgrade rate: 279 against 333 per kcycle. An entry's loop is 85.8 cycles against 72, and
  its steps at their least already add up to 77 (13 local cycles, 9 of them in the tracker and the
  bank); the rest is waiting for the install register (2.1), the bank (1.3), the response bus (0.6)
  and a request to take the free entry (3.8). The plan, Upgrades, gives the loop and its budget.
- The bank's mutants, 22 of 30: the SEC-DED survivors need word and bit select fields in `INJECT`.
- Revision B: specified, patched and tested on both revisions, with its ECO script and disturbance
  check, but not applied to a routed base that passes sign-off, and its sign-off variants not run.
- Release 1.0: not made, since `make signoff` from a clean checkout has not run on a base that
  passes.

## RTL changes after freeze

RTL freeze was declared at commit fa09fd5 (the record of the first full pass in `runs/`). Each later
change names the report or figure that asked for it, and the review of the plan that covered it
where one was held (Design review):

| change | reason | commits | result |
|---|---|---|---|
| the bank's data and check-bit macros written a cycle after the lookup, from registers, with check bits encoded beside each half's line register | sign-off's setup on csp_bank-eco-2: -255.8 ps over 344 endpoints, the SEC-DED encoder and victim select in front of the check macro's write data | 5675bff, dcdcaa7 | the encoder path into `wd_in` goes from 398.5 to 91.3 ps at synthesis; response latency unchanged; review: no functional fault, one minor timing note (U1) |
| a tracker entry freed at its install's grant, with an install record per entry; `brsp_ready` falls only when a fill meets a held line | bench `upgrades`: 227 per kcycle against 333 | 82768e0, aaabe55, 2f84424 | 270 per kcycle (bench `upgrades`, commit 2f84424); both protocol models pass |
| the response router refuses the tracker in the cycle after a miss only when a fill arrives with it, from a fill flag that `csp_host_rx` decodes ahead of its input registers; `csp_host_tx` queues upgrades in two places, so it takes one in every cycle | bench `upgrades`: 271 per kcycle against 333, with 733 of the run's 3,000 cycles without a grant on the shared response bus and an upgrade taken by `csp_host_tx` every second cycle | 07fd707, dae7c77 | 277 per kcycle (bench `upgrades`, sign-off's bench on commit dae7c77), 333 with 32 entries; every top bench run passes; the rest is the entries' life in the tracker and the bank (the specification, section Upgrades); review: no functional fault, a minor timing note on the head's load after the in-flight compare (V12) and stale comments (V13), with three bench cases for the two-place queue |
| the tracker's north copy of the install line (`ins_data`) and its 512 pins removed; every bank takes its install line from `ins_data_south` | sign-off `--only` on csp_tracker-route-6: output setup -50.0 ps at `ins_data[85]`, from the register that drives both copies; with the four banks in one row south of the tracker (the plan, Floorplan) the north copy has no load | d5e3fd8 | every tracker bench run passes (sign-off's bench on commit d5e3fd8); the tracker's north edge carries 1,024 line pins in place of 1,536; no other tracker change; its layout is redone from this commit |
| the line select's last stage split in two: a pair stage beside banks 0 and 1 and one beside banks 2 and 3 (`csp_rsp_pair`, instances `u_rsp_route.u_pair_west` and `u_pair_east`, kept whole in synthesis), selected by the router's granted register, and an OR of the two pair lines in the centre; the same function and no added register | the row floorplan's design review of the top's cuts: the spine's west cut carries about 2,950 wires, 82% of a 73 um spine, and one response line per pair takes about 510 off each cut, leaving about 2,440 (68%) (the plan, Top bus plan) | b2ce5cb | every top and tracker bench run passes (sign-off's bench on commit b2ce5cb), `make four-state` passes; stash response 8 and snoop response header 8 cycles (bench `latency`), upgrades 277 per kcycle, as before; synthesis 37,723 cells against 37,117 |
| an upgrade that finds `csp_host_tx`'s queue empty goes straight to the d2h request register, checked against the memory writes in flight as it is taken | the upgrade loop record of bench `upgrades` on commit b2ce5cb: 86.5 cycles against 72, 2.0 of them from `csp_host_tx` taking the upgrade to the pins | 61346af | host_tx 1.0 cycle, loop 85.8 cycles, 279 per kcycle (sign-off's bench on commit 61346af); every top and tracker bench run passes; latency unchanged (stash 8, snoop header 8); `make model` passes; not reviewed |
| `csp_host_tx` holds an upgrade, at the head and on its direct path, while the bank of its line shows a decline at its response pins (`csp_rsp_route`'s `decline_shown`), whatever the declined line; no added register | bench case `upgrade_beside_decline`: a read's read-shared left one cycle before the declined dirty stash of its line, behind the read in the bank, entered the memory write table | 01920e4 | the case's rounds at offsets 0 and 1 pass; it still fails at offset 2, where the decline is in the bank's stage register as the upgrade is taken (listed in signoff/pending); every other bench run passes at the top, tracker and bank levels, stash 8 and snoop header 8 cycles, upgrades 279 per kcycle (sign-off's bench on commit 01920e4); not reviewed |

## Using the repository

The test command is `make ci`. It runs the reference model's tests, the testbench on the RTL of every
level through `signoff run --only lock,design,bench`, coverage and mutants at the top, the bank
through global placement with its floorplan and scan check, the four-state run, the refusals of the
project's own checks on a bad design, and `signoff run --early` on every level.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis with clock gates (`csp_bank`, `csp_tracker`, `csp_top`) |
| `make place-LEVEL`, `make placed-LEVEL` | floorplan, power grid and placement, to global placement or through repair |
| `make grt-LEVEL` | through global route; the top by its own step, which keeps the overflow |
| `make eco-LEVEL` | ECO on the routed layout against extracted parasitics: flavour swaps only (tracker and bank), or repair and a reroute of the touched nets |
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`), with the ECO for the levels in `ECO_LEVELS` (tracker and bank) |
| `make views` | LEF and one Liberty view per corner for each partition, a corner a session |
| `make rename-scan-buffers-LEVEL` | the scan input buffers of a routed partition stitched before commit f3aff2f renamed without brackets (names only) |
| `make picture-LEVEL` | the level's latest database (or `PICTURE_SOURCE`) drawn 1,400 px across into `build/LEVEL/reports/layout.png` (or `PICTURE`), macros and partitions named, titled with `RUN` when given |
| `make congestion-LEVEL` | global route overflow of `build/LEVEL/5_1_grt.odb` (or `CONGESTION_SOURCE`), a panel per routing layer with a colour scale, into `build/LEVEL/reports/congestion.png`, or horizontal and vertical layers from `CONGESTION_REPORT` |
| `make bumps` | the top's modelled bump positions for sign-off's IR drop, from its final database |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC by mode of every level and revision, into `build/handoff/REVISION/LEVEL` |
| `make pin-order` | each level's pins (name, side, layer, position) into `doc/pins/LEVEL.csv` |
| `make revb-sources`, `make bench-revb-LEVEL` | revision B's RTL and bench, the base with `eco/revb.patch` applied, in `build/revb`, and its testbench runs |
| `make model` | the protocol models under rumur (not part of CI) |
| `make ci` | the checks above |
| `make signoff` | every level to GDS, a full `signoff run` on each, then the project's own checks (hours) |

The project's own checks measure what the sign-off command does not. Each fails when it can't read
its input, and each has a case that it must refuse:

| target | what it measures | refused case |
|---|---|---|
| `check-utilisation-LEVEL`, `check-channels`, `check-slvt-LEVEL`, `check-clock-slew-LEVEL` | partition utilisation over the core less the macros and their halos (52.0% to 53.5% and 54.0% to 55.5%), SLVT registers or clock cells (none), channels between partitions (12 um), SLVT share (35%), clock-pin slew where the SDC limits it (none does) | `check-layout-case`, `check-channels-case` |
| `scan-shift-LEVEL` | a shift simulation through every chain of the level's netlist, with the scan controls at least 8 core cycles ahead of an edge | `scan-shift-case`, `scan-enable-case` |
| `four-state` | control outputs of `csp_top` known after reset, in Icarus | `four-state-case` |
| `picture-LEVEL`, `congestion-LEVEL` | no figure, only pictures, which fail on a missing database, a database without a global route or an unparsed line of a congestion report | `picture-case` |
| `bus-plan` | the top's bus plan (`flow/csp_top/bus_plan.toml`) against the buses of its synthesised netlist: every partition and top port bus planned, no cut line or partition pin edge above 70% of its tracks | `bus-plan-case` |
| `flat-timing`, `flat-clock`, `flat-clock-LEVEL` | timing across the hierarchy, clock insertion and skew over every level | `flat-case`, `flat-clock-case-csp_bank` |

The project needs these installed tools: `signoff` (the sign-off command, configured in `signoff/`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest (`.ci/run` installs what is missing), and
for `make model` rumur (Debian package `rumur`) with a C compiler that takes `-O2 -mcx16`. `build/` holds every generated file and is not committed. At the top,
detailed routing holds about 21 GB and the full sign-off run up to about 30 GB at once (its own process
12 GB, lvs 18 GB, the ir solve 7 GB, each routing tile 4 GB), so on a 47 GB machine the two don't run
side by side: three detailed routes beside them were ended by the out-of-memory killer on 2026-12-26.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the four SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model and its tests |
| `protocol/` | the Murphi models of the messages and of the bank pipeline |
| `doc/` | specification, interface, integration notes, protocol models, verification, design review, pin orders (`doc/pins/`, generated by `make pin-order`) |
| `flow/` | synthesis, floorplan, power, clock and ECO scripts per level, and the SDC per level |
| `eco/` | revision B as a patch to the RTL and bench, with the scripts that apply and rewrite it |
| `scripts/` | the project's own checks and database scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, `signoff.csv` (the figures that `signoff run --record` writes) and a record of each run that decided something |
