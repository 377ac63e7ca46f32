# Bradawl-CSP

Bradawl-CSP is one of the two coherent stash ports of a DPU. It takes stash, prefetch and snoop
requests from one host link over CXL.cache-style channels, keeps a 64 KB device cache of 64-byte
lines in four banks, tracks ownership upgrades in a tracker of `TRK_ENTRIES` entries (24), writes
declined lines to memory over a 512-bit AXI4 write port, and serves the packet engines' line reads
and writes over a 512-bit valid/ready port. Configuration and error status are on AXI4-Lite. The
target is ASAP7 at 850 MHz, in three levels: `csp_bank` (placed four times from one master),
`csp_tracker` and `csp_top`, with 26 SRAM macros.

<img src="runs/csp_top-route-2-layout.png" width="640" alt="the top's latest routed layout, csp_top-route-2">

The top's latest routed layout, csp_top-route-2, made from the RTL of commit fa09fd5 on the
partitions and floorplan of the first pass. It carries none of the mends below.

The design is **not signed off**, and release 1.0 has not been made. The RTL mends eight faults found
at the block's ports, each with a bench case or run that fails before its mend (RTL changes after
freeze, below): a snoop waiting for its fill stopped its bank and the host's data credits, a stash
newer than a pending install lost to it, one outbound credit per channel stopped the response
channel, a stream of stashes of other lines held a read-shared without bound, a second fill replaced
an entry's line, a prefetch and an engine write of one line both upgraded, the memory write path took
a declined line only every third cycle, and the shared response bus idled while declines waited. The
bench's workload run now reads 1000 stash lines per kcycle in each of its cases, declines counted;
over 20,000 cycles of new lines into sets full of M lines 999.7 to 999.8, since a run of stashes to
one bank can still fill its queue and hold the ingress.

The partitions are finished from this RTL at the specification's split, 300 ps inside each partition
and 841 ps outside every pin. The tracker (csp_tracker-eco-7, tracker sources of commit 964060d)
is signed off: its full sign-off run reads SIGNOFF PASS, 28 checks (commit 9df1ab1), and made again
from a clean checkout it reads SIGNOFF PASS, 29 checks, in `make signoff` (commits 53a87c9 and
014fe55). The bank (csp_bank-eco-8, made from a clean checkout on commit 805d1a7, bank sources of
commit 0c13c3b) meets setup (+2.0 ps) and hold (+2.9 ps) at every corner in sign-off, with its ECO
timing the ports against sign-off's own reference register at each corner; its full run in `make
signoff` on commit 014fe55 reads SIGNOFF OPEN on its mutants limit alone (22 of 30, SEC-DED terms
that the `INJECT` register cannot reach). The top has not been routed on this RTL. In `make signoff`
on commit 014fe55 (make-signoff-2) its global route of twelve iterations ended at a total overflow
of 4,486, in the column beside and over the tracker's west end (csp_top-route-4), and its detailed
route was at its ninth iteration with 24,632 violations when the session ended; after the tree's
repair its setup was -161.7 ps, `csp_host_tx`'s send decision. Over the tracker the top had no
horizontal layer, since the tracker's abstract obstructed all of M6, where the routed tracker holds
only its supply straps and 24.7% of the layer in all: with M6 open between the tracker's own shapes
(commit 54eebe5) a trial global route of one repaired placement ends at an overflow of 376, against
1,997 with the layer obstructed (csp_top-grt-55, csp_top-grt-57). No top has been laid out with that
change. On a new machine both partitions were made again from a clean checkout and reproduced
csp_bank-eco-8 and csp_tracker-eco-7 (partitions-rebuild-1); the session ended before the tracker's
and revision B's sign-off runs and the top's flow on those views finished. Revision B's bank (csp_bank-revb-6, on csp_bank-eco-8, in `make signoff`) is
OPEN on setup (-0.005 ps on one input path), its mutants and the prover's limit; its top has never
been laid out. Every timing figure here is an estimate, since
the SRAM view is typical only. The upgrade rate stands at 281 per kcycle against 333. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and results

Each figure names its run (records in `runs/`, figures of `signoff run --record` in
`runs/signoff.csv`) and the commit it ran on. Timing is read at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 35 ps of setup uncertainty, hold at each corner. The kit's SRAM macros have a
typical Liberty view only, which is read at every corner with a 10% derate, so every setup and hold
figure below is an estimate: the partitions', the top's, which reads the partitions' views, and flat
timing's. Utilisation is standard-cell area over the core less the macros and their keep-out halos
(2.16 um beside a vertical macro edge, 1.08 um beside a horizontal one), which the project's
`check-utilisation-LEVEL` measures.

| target | specification | base revision | revision B | run, commit |
|---|---|---|---|---|
| stash rate, uniform addresses | at least 1000 lines per kcycle | 1000 in each case of the workload run: clean stashes of two tags per set, and dirty stashes counting declines from a pool of 600 lines and into sets full of M lines (seeds 1 to 16; 999 before the router change); over 20,000 cycles 999.7 to 999.8 into full sets (`signoff/pending`) | bench runs pass on the patched RTL | sign-off's bench at the top and the full runs of the bank and tracker (commits 265d816, 9607384); 20,000 cycles: bench `workload` with `+dirty_window=20000`, seeds 1 to 4, commit 265d816 (Verilator -O0); revision B: `victim` and every run, commit fa86b18 |
| stash accept or decline latency | at most 8 cycles | 8 | accept 8; its own decline 9, which always meets a waiting engine read and so counts as contention (`victim`, five directed cases) | bench `latency`, the bank's full sign-off run on commit 74342fa; revision B commit fa86b18 |
| snoop response header latency | at most 9 cycles | 8 | as the base | bench `latency`, the bank's full sign-off run on commit 74342fa |
| upgrade rate, `upgrades * 72 / entries` | at least 1000 (333 per kcycle at 24 entries) | 837 (279 per kcycle; 280 on commit 2d42a7d; an entry's loop 85.8 cycles against 72) | as the base | bench `upgrades`, the bank's full sign-off run on commit 74342fa; `make -f tb/loop.mk loop-record` on seeds 1 to 3 |
| coherence bench | every run passes | every run passes at the top (sign-off's bench on commit 265d816, 14 of 14 items), and in the full sign-off runs of the bank and the tracker (commit 9607384), with the cases for the top's mutant survivors (`stash_after_fill_every_entry`, `declines_behind_held_write`) | the patch applies to the mended RTL and bench, and `victim` and `coherence` pass on it (Verilator -O0, commits 2574b0c and 0413d34); its full bench not run on them (every run passed on the sources of commit 08cda73) | sign-off's bench, commit 265d816; full sign-off runs of csp_bank-eco-7 and csp_tracker-eco-7, commit 9607384; revision B csp_bank-revb-bench-1 |
| `csp_bank` die | at most 18,300 um2 | 17,905 um2 (128.52 x 139.32 um) | the base's outline | csp_bank-eco-5, sign-off `--only` (commit 0c13c3b) |
| `csp_bank` utilisation | 52.0% to 53.5% | 53.4% (4,949 of 9,270 um2), with the ECO's 120 data delay cells | 53.6% (4,969 um2), above the band by the patch's 169 cells | `check-utilisation-csp_bank` on csp_bank-eco-8, `check-utilisation-csp_bank-revb` on csp_bank-revb-6 |
| `csp_bank` routing, drc, lvs | no overflow, 0 violations, clean decks | 0 overflow, 0 router violations; sign-off's routing, drc and lvs pass | 0 router violations; sign-off's routing, drc and lvs pass | csp_bank-eco-8 (full run in `make signoff`, commit 53a87c9), csp_bank-revb-5 |
| `csp_bank` timing | setup and hold met at every corner, slew and capacitance within limits | at 841 ps outside each pin, estimates on the typical-only SRAM view, sign-off: setup +2.0 ps at SS (`req_valid` into `req_room`), hold +2.9 ps at FF (`req_attr[1]`), slew and capacitance within limits (csp_bank-eco-8); hold -8.7 ps at FF on one endpoint (csp_bank-eco-7, without upstream hold cells in the first ECO pass); setup -3.7 ps and hold -23.4 ps on 83 input-to-register paths on csp_bank-eco-6; at 776 ps setup +5.9 ps and hold +2.6 ps (csp_bank-eco-3) | setup -0.005 ps at SS on one endpoint (`req_valid` into `req_room`, the ports' reference register 0.7 ps later with revision B's registers), hold +1.6 ps, slew within limits (csp_bank-revb-6); hold -8.0 ps on csp_bank-revb-5 | csp_bank-eco-8 (full run in `make signoff`, commit 53a87c9), csp_bank-eco-7 (full run, commit 9607384), csp_bank-revb-6 (full run in `make signoff`, commit 53a87c9) |
| `csp_bank` own clock tree | 250 ps, skew within 100 ps | up to 285.1 ps routed (185.7 to 273.0 ps nominal); skew and port register skew pass | | csp_bank-route-9, csp_bank-eco-3 |
| `csp_bank` IR drop, power | 1% | 0.48% (3.4 mV); 40.7 mW | | csp_bank-eco-8, full sign-off run |
| `csp_bank` mutants | 85% of the draw, 70% in control | 22 of 30 (73.3%), 18 of 20 in control: the SEC-DED terms that `INJECT` cannot reach, and two control mutants that change no required behaviour | | csp_bank-eco-8 and csp_bank-eco-7, full sign-off run |
| `csp_bank` full sign-off run | SIGNOFF PASS (or OPEN with the mutants row alone) | at 841 ps: SIGNOFF FAIL, 27 checks pass; failed slack on its pending row alone, under which nothing failed (row since removed, and slack passes in a run `--only slack` with the list as it stands), open mutants (csp_bank-eco-8, `make signoff` on commit 53a87c9); SIGNOFF OPEN on slack (hold -8.7 ps on one endpoint) and mutants (csp_bank-eco-7, commit 9607384); at 776 ps SIGNOFF OPEN with the mutants row alone (csp_bank-eco-3, commit 74342fa) | SIGNOFF OPEN, 27 checks pass, frozen among them; open are setup (-0.005 ps on one endpoint), mutants and equiv at the tool's limit (13 registers, all proved by `make revb-cone-check`) (csp_bank-revb-6, `make signoff` on commit 53a87c9) | csp_bank-eco-8, csp_bank-revb-6 (full runs in `make signoff`); csp_bank-eco-7; csp_bank-eco-3 |
| `csp_tracker` die | at most 13,850 um2 | 13,829 um2 (142.668 x 96.93 um) with the stash match | the same tracker | csp_tracker-eco-4, commit 9239f38 |
| `csp_tracker` utilisation | 54.0% to 55.5% | 55.4% (5,641 of 10,177 um2) | | `check-utilisation-csp_tracker` on csp_tracker-eco-7 |
| `csp_tracker` routed layout and timing | 0 router violations, setup and hold met | at 841 ps outside each pin, with the stash match: 0 overflow, 0 router violations; estimates on the typical-only SRAM view, sign-off: setup +2.5 ps at SS (`go_cqid[4]` into `g_entry[15]`'s `have_go`), hold +0.8 ps at FF (`fill_data[84]`), 0 slew and capacitance pins (csp_tracker-eco-7: 52 clock and 109 data delay cells, then a swap-only pass); -9.0 ps and +0.8 ps before the swap pass (csp_tracker-eco-6), -13.0 ps and -1.1 ps (csp_tracker-eco-5), -52.5 ps and -27.4 ps (csp_tracker-eco-4). Before the stash match at 776 ps: setup +21.4 ps and hold +1.1 ps in sign-off (csp_tracker-eco-3, commit be079b4) | the same tracker | csp_tracker-eco-7, sign-off `--only` (commit f225c2b) |
| `csp_tracker` own clock tree | 250 ps | up to 291.0 ps routed (321.2 ps on csp_tracker-route-6) | | csp_tracker-route-7 |
| `csp_tracker` full sign-off run | SIGNOFF PASS | at 841 ps with the stash match: SIGNOFF PASS, 28 checks, with coverage 99.6% of lines and 99.5% of branches, mutants 29 of 30 and 20 of 20 in control (the survivor changes no value), power 26.8 mW and IR 0.51% (csp_tracker-eco-7, commit 9df1ab1); before the stash match at 776 ps SIGNOFF PASS, 28 checks (csp_tracker-eco-3, commit 74342fa) | the same tracker | csp_tracker-eco-7 (full run, commit 9df1ab1); csp_tracker-eco-3 |
| `csp_top` die | at most 195,000 um2 | 194,735 um2 (569.70 x 341.82 um), the row floorplan, not routed; 292,175 um2 routed before | | csp_top-grt-44; csp_top-route-2 |
| `csp_top` bus plan | no cut above 70% | worst cut 61% (C, through the centre group), TW 59% and TE 43% at the final tracker's pin ends; the two-by-two plan of csp_top-grt-17 refused | | `make bus-plan`, `bus-plan-case`, commit a67e610 |
| `csp_top` global route | no overflow | on this RTL, total overflow 4,486 after twelve iterations from the tree (csp_top-route-4, in make-signoff-2, commit 014fe55), in the column beside and over the tracker's west end; on one repaired placement before the tree (trials), 1,997 with M6 over the tracker obstructed and 376 with it open between the tracker's own M6 shapes (csp_top-grt-55, csp_top-grt-57, commit 54eebe5). Before: on this round's RTL, with an inverter of its own at each tracker fill pin, total overflow 960 after thirty iterations (823 markers), in the column beside and under the tracker's west end (csp_top-grt-54, commit cf9794c); without them the congested global route of csp_top-cts-3's tree fell to about 3,300 congested gcells by its sixteenth iteration and rose again (5,481, overflow sum 9,592 at the twenty-first) and was stopped: the column under the tracker's west end, a new block at its north-east corner (`flit_data` and `u_host_tx.up_addr`) and a column between banks 1 and 2; before the round, 155 (router's total) after thirty iterations (csp_top-grt-52) | | csp_top-route-4, commit 014fe55; csp_top-grt-55 and csp_top-grt-57, commit 54eebe5; csp_top-grt-54, commit cf9794c; csp_top-grt-53, commit b41ea73; csp_top-grt-52, commit 3f33072 |
| `csp_top` clock trunk | 300 ps to every partition pin | LVT trunk: 295 to 304 ps to the bank pins, 311 ps to the tracker's, register taps 516 to 540 ps against 531, the divider's gate 391 ps against 406 (placement parasitics, this round's RTL and partitions); SLVT trunk before: 270 to 289 ps; 393 to 475 ps routed on the first floorplan | | csp_top-cts-3, csp_top-grt-44, csp_top-route-2 |
| `csp_top` setup after the tree | | estimates: -274.4 ps over 3,108 endpoints, hold met with 964 buffers (csp_top-grt-54's tree: `u_host_tx`'s send decision, a compare with the memory write table across the die in one cycle); -247.4 ps over 2,341 endpoints on this round's RTL (`u_host_tx`'s credit counters and stash compare), hold met with 3,171 buffers (placement parasitics); -132.9 ps before section 4's memory path (csp_top-cts-2); -55.3 ps over 706 endpoints before the round (csp_top-cts-1) | | csp_top-grt-54, csp_top-cts-3, csp_top-cts-2, csp_top-cts-1 |
| `csp_top` routed setup, hold, router | 0 | estimates: setup -626.9 ps, hold -236.6 ps; 2,627 router violations (first pass's floorplan) | | csp_top-route-2 (full sign-off run) |
| IR drop | 3% per rail, 2% in the top and 1% in a partition | bank and tracker within 1%; the top's row grid 0.68 to 1.16% at the bank pin nodes and 1.29% over its cells in the project's own analysis, not yet routed; sign-off read 16.7% and 28.5% on the old grid (csp_top-route-2) | | csp_bank-eco-3, csp_tracker-eco-3, csp_top-ir-2, csp_top-route-2 |
| flat timing across the levels | met | estimates: func setup -638.0 ps, hold -208.6 ps at the slow corner (first pass's floorplan) | | csp_top-flat-1 |
| clock insertion and skew across the levels | 590 ps (700 for `cfg_clk`), skew within 100 ps | clk 845.0 ps, skew 383.5 ps (first pass's floorplan) | | csp_top-route-2 |
| SLVT share | at most 35% of cells, none among registers and clock cells | bank 3.0% (csp_bank-eco-8), tracker 9.3% (csp_tracker-eco-7), none among registers and clock cells | | `check-slvt-LEVEL` on csp_bank-eco-8 and csp_tracker-eco-7 |
| top mutants and coverage | 85% of the draw, 70% in control; 90% of lines and branches | 27 of 30 (90%), 18 of 20 in control (90%); coverage 99.8% of lines and 99.7% of branches; two of the five survivors now have bench cases, three change no required behaviour (Verification, Mutants without a test) | | sign-off `--only mutants` and `--only coverage` at the top, commit 265d816 |
| revision B ECO disturbance | at most 200 cells added or moved, clock tree unchanged | | 177 cells added or moved by `eco-disturbance`, clock tree unchanged, all in the bank | csp_bank-revb-6 |
| full sign-off run | SIGNOFF PASS at every level | at 841 ps: tracker SIGNOFF PASS (`make signoff`, commits 53a87c9 and 014fe55); bank SIGNOFF OPEN, 28 passed, on its mutants alone (`make signoff` on commit 014fe55, and `make signoff-csp_bank` on commit ad04057 after a rebuild on a new machine, partitions-rebuild-1); top not run on this RTL (FAIL on csp_top-route-2) | bank SIGNOFF OPEN on its listed misses (csp_bank-revb-6 on csp_bank-eco-8); `csp_top-revb` not run in full (its bench 13 of 13 and coverage pass on commit 6e48dbf, `runs/csp_bank-revb-bench-1.rst`) | csp_bank-eco-8, csp_tracker-eco-7 and csp_bank-revb-6 (full runs in `make signoff`, commits 53a87c9 and 014fe55; make-signoff-2, partitions-rebuild-1) |

## Closed and open

Closed, each with its run or commit:

- Eight faults at the ports, each mended in the RTL with a bench case or run that fails before the
  mend and passes after it (table below): a waiting snoop's bank answer kept in `csp_snoop`
  (`snoop_waiting_beside_stashes`), stashes compared with the tracker's waiting entries at their bank
  grant (`clean_install_after_decline`, `stash_after_owned_grant`), the response channel's arrival
  from the router's grant (`one_credit_forward`, `one_credit_stored_answer`), a read-shared's bounded
  wait on its stash counter (`read_beside_line_stream`), a fill that no entry waits for writes nothing
  (`second_fill`), a standing engine offer withdrawn on a later hit (`prefetch_again_beside_write`),
  a memory write path that takes a line per cycle, and a response router that keeps the shared bus
  granting while declines wait (the `workload` run's dirty cases). The
  protocol models and the reference model follow the changed rules; `make model` passes on commit
  521cca1.
- Two of the weaknesses found while mending those faults have tests. `forward_beside_decline_streams`
  in `coherence` fails when a forwarded snoop answer beside three banks' streams of declines leaves
  more than 38 cycles after its request (16 on this RTL, unanswered after 40 with commit d47e1a8's
  router change reversed), and a checker bound into the tracker fails any run of `make probed-runs`
  in which a prefetch is compared fewer than four cycles after its allocation (at least 7 in every
  run that compares one).
- At 776 ps outside each pin, before this round: the bank's layout (csp_bank-route-9, ECO csp_bank-eco-3): the core narrowed to 127.44 um (53.2%
  within its band), the clock pin over the tree's root, a scan_mode tree for the gate copies and slew
  repair at global route (0 slew pins, 90 before), and the ECO's hold cells and mirrored flop (0
  router violations, hold met). Its full sign-off run on commit 74342fa: SIGNOFF OPEN with the mutants row alone (27 checks pass).
- The tracker's install line from its south edge only (commit d5e3fd8) and, before the stash match and at
  776 ps outside each pin, its layout within 13,850 um2 and its band, routed clean with setup and hold met (csp_tracker-eco-3). Its full sign-off run on
  commit 74342fa: SIGNOFF PASS (28 checks).
- Two races between a read-shared and a line on its way to memory, found by the testbench: a dirty
  stash that its bank declines (`upgrade_beside_decline`) and a refused owned install
  (`upgrade_beside_refusal`). `csp_host_tx` holds a read-shared while a stash or an owned install
  that may be of its line is unanswered (commits f00d2f4 and 2d42a7d); every bench run passes at every
  level. The stash counters were reviewed (C1 to C11, no functional fault), and so were the owned
  install marks (D1 to D10, no functional fault, three new cases).
- The host model answers a read-shared after its own dirty stash of the line with GO-error and the
  memory line, as the interface and the protocol models do (C9), and `upgrade_beside_accept` runs in
  `victim` and passes. `upgrade_crossing_stash` and `upgrade_head_beside_stash`, which reach the
  crossing window of two cycles that the stash counters leave, now run under the model's own checks
  and pass in `victim`.
- Tests for the earlier gaps: three of the tracker's four mutant survivors are caught by new cases
  and the fourth changes nothing at the ports (written reason), the direct upgrade path's term for a
  line entering the write table has its case, and the loop record's checks refuse two bad inputs.
- The top's trunk set from the final partitions' insertion (bank pins 270 to 290 ps, tracker 279 ps)
  and no rows in the channels between the banks, where the engine ports' buffers had filled one
  (csp_top-grt-40, -41); setup after the tree -51.7 ps (an estimate).
- The top's scan chains stitched again by clock leaf after the tree: hold buffers 2,562 against 7,603,
  514 of them on scan inputs against 5,442, setup unchanged, shift simulation passing (csp_top-cts-1).
- The top's supply grid with bank grids of their own: 0.68 to 1.16% at the bank pin nodes in the
  project's own analysis (csp_top-ir-2), and the modelled bumps written for the row die.
- The testbench's C++ now builds in about 80 s at sign-off's -O1 (Verilator 38.6 s and g++ 40.4 s at
  -j 3), against about 85 minutes, most of it one 23 MB coroutine: each test and case runs in a fork
  of its own, the reference model's functions are static methods of a class, and each path case has
  one call site (commits 2456edd to ba115d7). Every test and seed of the three levels, each path
  case, the probed runs and revision B's runs print the same lines as before, and the bench's refusal
  cases still refuse.
- The tracker at the specification's split (841 ps outside every pin), meeting setup and hold in
  sign-off, and SIGNOFF PASS in its full sign-off run (csp_tracker-eco-7, commit 9df1ab1; made again
  from a clean checkout, SIGNOFF PASS in `make signoff` on commit 53a87c9).
- The bank at the specification's port budgets (841 ps outside every pin), finished from a clean
  checkout: setup +2.0 ps and hold +2.9 ps in sign-off (csp_bank-eco-8).
- Sign-off's mutants and coverage at the top (27 of 30, 18 of 20 in control; 99.8% of lines): two of
  the five survivors are refused by new cases (`stash_after_fill_every_entry`,
  `declines_behind_held_write`), and the other three, with the bank's two control survivors, change
  no behaviour that the documents require (Verification, Mutants without a test).
- Hand-off views (GDS, LEF, Liberty and SPEF at each corner, netlists, SDC by mode) of both
  partitions and of revision B's bank, from the layouts closed at 776 ps (csp_bank-eco-3,
  csp_tracker-eco-3, csp_bank-revb-2), and their pin orders; none yet of this round's partitions.

Open, with the figures and causes in `signoff/pending`:

- The top: on this RTL the row floorplan's global route of twelve iterations from the tree ends at
  a total overflow of 4,486 (csp_top-route-4, commit 014fe55), and its detailed route had 24,632
  violations at its ninth iteration when it was stopped; setup after the tree's repair is -161.7 ps,
  `u_host_tx`'s send decision across the die in one cycle. The overflow stood over the tracker's west
  end, where the spine is the only east-west way for the lines between the centre group and the west
  half of the die and the top had no horizontal track over the tracker. M6 over the tracker is now
  open between the tracker's own shapes (commit 54eebe5): on one repaired placement before the tree
  the overflow fell from 1,997 to 376, most of what is left in the spine under the tracker's west end
  (csp_top-grt-55, csp_top-grt-57); the tree, detailed routing over the tracker and sign-off of such
  a top have not run. The bus plan's 49 tracks per um of spine read about 39 in global routing, and
  the plan leaves out the centre group's own wiring. The top's routing, timing, IR drop, decks, flat
  timing and clock across the levels all stand on csp_top-route-2.
- The upgrade rate: 281 against 333 per kcycle. The loop's steps at their least sum to 77 cycles
  against 72; reaching 72 needs a register taken off a tracker port or an entry offered before it is
  free.
- The stash rate over long runs: the workload run's cases read 1000 per kcycle, but over 20,000
  cycles of new lines into sets full of M lines 19,993 to 19,996 stashes go in (999.7 to 999.8 per
  kcycle). The ingress keeps arrival order, so a run of stashes to one bank that fills its queue
  holds the ingress head while the other banks drain.
- The partitions' own clocks: bank 285.1 ps and tracker 291.0 ps against the plan's 250 ps guide.
- The bank's mutants, 22 of 30: the SEC-DED survivors need word and bit select fields in `INJECT`.
- Revision B on this round's base bank (csp_bank-revb-6): 177 cells added or moved, clock tree
  unchanged, router clean, frozen check passes; its full run stands open on setup, -0.005 ps on one
  input path whose reference register moved with revision B's registers,
  the mutants limit and 13 registers left undecided at the prover's limit (proved by
  `make revb-cone-check`); its utilisation is 53.6%, and `csp_top-revb` waits for the base top.
- Release 1.0: not made, since no top passes sign-off. `make signoff` from a clean checkout
  (commit 53a87c9, `runs/make-signoff-1.rst`) and again from its build (commit 014fe55,
  `runs/make-signoff-2.rst`) built the partitions and revision B's bank and ran their sign-off
  (tracker PASS, bank and revision B's bank OPEN), and took the top through its global route into its
  detailed route; the top's sign-off, revision B's top, the own checks that read the top and the
  closing table did not run before the session ended. A whole run from a clean checkout takes longer
  than one session: the partitions 2 h 40 min side by side (make-signoff-1), the top's flow and
  detailed route several hours more, and the two top sign-off runs, in turn, over two hours each (csp_top-route-2's took 2 h 17).

## RTL changes after freeze

RTL freeze was declared at commit fa09fd5 (the record of the first full pass in `runs/`). Each later
change names the report or figure that asked for it, and the review of the plan that covered it
where one was held (Design review):

| change | reason | commits | result |
|---|---|---|---|
| the bank's data and check-bit macros written a cycle after the lookup, from registers, with check bits encoded beside each half's line register | sign-off's setup on csp_bank-eco-2 (an estimate, on the typical-only SRAM view): -255.8 ps over 344 endpoints, the SEC-DED encoder and victim select in front of the check macro's write data | 5675bff, dcdcaa7 | the encoder path into `wd_in` goes from 398.5 to 91.3 ps at synthesis; response latency unchanged; review: no functional fault, one minor timing note (U1) |
| a tracker entry freed at its install's grant, with an install record per entry; `brsp_ready` falls only when a fill meets a held line | bench `upgrades`: 227 per kcycle against 333 | 82768e0, aaabe55, 2f84424 | 270 per kcycle (bench `upgrades`, commit 2f84424); both protocol models pass |
| the response router refuses the tracker in the cycle after a miss only when a fill arrives with it, from a fill flag that `csp_host_rx` decodes ahead of its input registers; `csp_host_tx` queues upgrades in two places, so it takes one in every cycle | bench `upgrades`: 271 per kcycle against 333, with 733 of the run's 3,000 cycles without a grant on the shared response bus and an upgrade taken by `csp_host_tx` every second cycle | 07fd707, dae7c77 | 277 per kcycle (bench `upgrades`, sign-off's bench on commit dae7c77), 333 with 32 entries; every top bench run passes; the rest is the entries' life in the tracker and the bank (the specification, section Upgrades); review: no functional fault, a minor timing note on the head's load after the in-flight compare (V12) and stale comments (V13), with three bench cases for the two-place queue |
| the tracker's north copy of the install line (`ins_data`) and its 512 pins removed; every bank takes its install line from `ins_data_south` | sign-off `--only` on csp_tracker-route-6: output setup -50.0 ps at `ins_data[85]`, from the register that drives both copies; with the four banks in one row south of the tracker (the plan, Floorplan) the north copy has no load | d5e3fd8 | every tracker bench run passes (sign-off's bench on commit d5e3fd8); the tracker's north edge carries 1,024 line pins in place of 1,536; no other tracker change; its layout is redone from this commit |
| the line select's last stage split in two: a pair stage beside banks 0 and 1 and one beside banks 2 and 3 (`csp_rsp_pair`, instances `u_rsp_route.u_pair_west` and `u_pair_east`, kept whole in synthesis), selected by the router's granted register, and an OR of the two pair lines in the centre; the same function and no added register | the row floorplan's design review of the top's cuts: the spine's west cut carries about 2,950 wires, 82% of a 73 um spine, and one response line per pair takes about 510 off each cut, leaving about 2,440 (68%) (the plan, Top bus plan) | b2ce5cb | every top and tracker bench run passes (sign-off's bench on commit b2ce5cb), `make four-state` passes; stash response 8 and snoop response header 8 cycles (bench `latency`), upgrades 277 per kcycle, as before; synthesis 37,723 cells against 37,117 |
| an upgrade that finds `csp_host_tx`'s queue empty goes straight to the d2h request register, checked against the memory writes in flight as it is taken | the upgrade loop record of bench `upgrades` on commit b2ce5cb: 86.5 cycles against 72, 2.0 of them from `csp_host_tx` taking the upgrade to the pins | 61346af | host_tx 1.0 cycle, loop 85.8 cycles, 279 per kcycle (sign-off's bench on commit 61346af); every top and tracker bench run passes; latency unchanged (stash 8, snoop header 8); `make model` passes; review: no functional fault, a timing note on the in-flight check's depth from the tracker's pin (X2) and a term that no run reaches (X3) |
| `csp_host_tx` holds an upgrade, at the head and on its direct path, while the bank of its line shows a decline at its response pins (`csp_rsp_route`'s `decline_shown`), whatever the declined line; no added register | bench case `upgrade_beside_decline`: a read's read-shared left one cycle before the declined dirty stash of its line, behind the read in the bank, entered the memory write table | 01920e4 | the case's rounds at offsets 0 and 1 pass; it still fails at offset 2, where the decline is in the bank's stage register as the upgrade is taken (listed in signoff/pending); every other bench run passes at the top, tracker and bank levels, stash 8 and snoop header 8 cycles, upgrades 279 per kcycle (sign-off's bench on commit 01920e4); not reviewed |
| `csp_host_tx` holds a read-shared, at the head and on its direct path, while a stash that may be of its line is unanswered by its bank: 32 five-bit counters by line address bits [10:6] (bank and set bits [2:0]) count each stash from `csp_host_rx`'s register until its accept is taken at the bank's pins or its declined line enters the memory write table; the hold on a bank's shown decline (`decline_shown`) removed; no register added | bench case `upgrade_beside_decline` failed at offset 2 (cycle 1359): the read's upgrade was taken while the declined dirty stash of its line stood in the bank's stage register, and at offsets 3 to 5 the read-shared left in or before the cycle of the stash's lookup | f00d2f4, 250aaf4 | all ten rounds pass; every bench run passes at the top (sign-off's bench on commit f00d2f4) and at the tracker and bank levels (on commit 250aaf4), and the only failed item of each is the pending row of the coherence run, which now passes; stash 8 and snoop header 8 cycles, upgrades 279 per kcycle, stash lines 1,000 per kcycle; `make four-state` passes; `make model` passes (3,279,246 and 5,119,676 states); synthesis 39,587 cells against 38,408 on main's RTL (both THREADS=1); not reviewed |
| the top marks each tracker entry's owned install, with the line address bits [10:6] of its line, from the install's grant until its result is on the tracker's response port, and `csp_host_tx` holds a read-shared, at the head and on its direct path, while a marked install has its line's bits; no register on the accept, decline or snoop header paths | bench case `upgrade_beside_refusal` failed at offset 2 (cycle 371): a prefetch's read-shared was taken in the cycle in which a refused owned install of its line was granted the shared bus, before the line entered the memory write table, and reached the pins before the write's B | 2d42a7d | all six rounds pass; every bench run passes at the top and tracker levels (sign-off's bench on commit 2d42a7d) and at all three levels in the CI dry run of commit 419903a, with the pending rows removed; stash 8 and snoop header 8 cycles, upgrades 280 per kcycle, stash lines 1,000 per kcycle; `make four-state` passes; `make model` passes (3,279,246 and 5,119,676 states); synthesis 40,299 cells against 39,587 on main's RTL (both THREADS=1); review: no functional fault, two terms that no run depended on and a stream of installs given cases (D4, D5, D7), a minor note on the number of marks (D9) |
| a waiting snoop reserves `csp_snoop`'s line register, and its bank's forwarded line is taken at once and kept there until its response leaves; no register added | issue 31, section 1: a snoop waiting for its fill left its bank's forwarded answer in the bank's response register, the bank and then the ingress stopped with six of its stashes holding every data credit, and the fill could not be sent | 18ca911, f29e1a7, 2d4e0bc | bench case `snoop_waiting_beside_stashes` passes; every top bench run passes (sign-off's bench on the RTL of commit 18ca911, 13 of 13); stash 8 and snoop header 8 cycles, upgrades 280 per kcycle; `make four-state` and `make model` pass, and the message model's `SNOOP_LINE_KEPT` copy deadlocks; synthesis 41,904 cells against 40,299 on main's RTL (both THREADS=1); not reviewed |
| `csp_host_tx` takes the d2h response channel's arrival cycle from the router's registered grant of a decline or a bank's snoop answer, in place of every cycle after a turn cycle; one register removed | issue 31, section 3: at one outbound credit per channel the response channel stopped for good (a forwarded snoop answer behind a spent credit; a stored snoop answer with a forwarding one and an accept behind it) | e346fb8 | both inputs answered in a scratch bench with one credit per channel; every top bench run passes (sign-off's bench on commit 76ed2aa); stash 8 and snoop header 8 cycles; Interface, Credits: any count from 1 to 63 per channel works |
| a read-shared at `csp_host_tx`'s head copies its stash counter in its first cycle, then waits only for that many answers of the counter and for a stash of its own line, which copies it again; 6 registers added | issue 31, section 6: a stream of stashes of other lines with the same bank and set bits [2:0] held a read-shared, and every upgrade behind it, for as long as the stream ran | 76ed2aa | the section's input sends its read-shared 59 cycles after the engine read (101 with 14 lines of the index), against none within 300; every top bench run passes, upgrades 280 per kcycle, stash 8 and snoop header 8 cycles; `bench-stash-case` refuses its three faults, rewritten; synthesis 40,605 cells against 40,299 (both changes) |
| stashes compared with the tracker's waiting entries at their bank grant, on the snoop port (`snp_op` 0, `match_issue` from `csp_ingress`), in a third `csp_tracker_match`; an entry met after its GO, or a read-shared after its fill, installs nothing, and a read-shared met before both drops a clean install; no install to the stash's bank in the cycle after its grant | issue 31 section 2: an older fill installed in a way freed after a declined stash, and an owned install replacing, or written to memory after, a stash sent after its GO | 727e06a, 5d8f7ea, 1ee64b5, 243b1c5 | the section 2 cases keep the stash's line (main keeps the fill's); tracker 30,556 cells at synthesis against 28,643; top unchanged; upgrades 280 per kcycle, stash and snoop responses 8 cycles; message model passes with `STASH_MATCH` and finds input A without it; `collision_install_then_stash` rewritten to the rule (db18d9e), `coherence` passes (commit 28b6239) |
| the transient buffer's write enable takes a fill only when an entry waits for it (`fill_expected`, shared with the protocol-error strobe); csp_eng_if withdraws a standing bank offer when a later match result for the head hits; no added register, no port changed | issue 31 sections 5 and 7: a second fill replaced an entry's line; an engine write granted 20 cycles after its match check sent an upgrade beside a prefetch's live entry | 73e7c70, a48e2da, d643c23 | bench cases `second_fill` and `prefetch_again_beside_write` fail on main and pass; every top bench run passes (sign-off's bench on commit d643c23, 13 of 13); stash 8 and snoop header 8 cycles, upgrades 280 per kcycle; synthesis: tracker 28,694 cells against 28,643, top 40,154 against 40,299; not reviewed |
| the memory write path takes a line per cycle: `csp_mem_port` keeps three waiting lines and moves its head whenever AW and W are each empty or handshaking; table and port give room for one line and for two, and the router grants memory with room for two, or for one with no line on the bus; every second cycle the round robin starts at a bank without request room; while a forwarded snoop answer waits, memory is granted at most every third cycle | issue 31, section 4: uniform dirty stashes ran at 951 per kcycle (600 lines) and 331 (full sets), the memory path taking a declined line at most every third cycle | b4ab8c9, 77ed2bc, d47e1a8 | bench `workload` 1000 clean, 1000 from 600 lines and 999 into full sets (commit 28b6239, -O0; 1000 not met, `signoff/pending`); every top bench run passes (sign-off's bench on the RTL of d47e1a8), stash 8 and snoop header 8 cycles, upgrades 280; synthesis 42,560 cells against 40,299; not reviewed |
| the d2h response channel's turn counts a decline or forwarded line that its bank still shows in the cycle after its grant; the router counts each bank's requests (at the bank's pins, less the responses it gives up) and every second cycle its order starts at the bank that holds the most, in place of a bank without request room; 20 registers added | issue 41, section 3: with every stash declined the shared bus idled while declines waited (995 per kcycle over 20,000 cycles): the turn was off when a bank alone showed its next decline, and a bank whose queue filled held the ingress while the other banks drained | 265d816 | bench `workload` 1000 in its three cases at seeds 1 to 16 (999 before), 999.7 to 999.8 per kcycle over 20,000 cycles (`signoff/pending`); every top bench run passes (sign-off's bench on commit 265d816), upgrades 281 per kcycle, stash 8 and snoop header 8 cycles; top coverage and mutants pass; synthesis 43,945 cells (THREADS=2); not reviewed |

## Using the repository

The test command is `make ci`. It runs the reference model's tests, the testbench on the RTL of
every level through `signoff run --only lock,design,bench`, every bench run again with the prefetch
match check, coverage and mutants at the top, the bank through global placement with its floorplan
and scan check, the four-state run, the refusals of the project's own checks on a bad design, and
`signoff run --early` on every level.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis with clock gates (`csp_bank`, `csp_tracker`, `csp_top`) |
| `make place-LEVEL`, `make placed-LEVEL` | floorplan, power grid and placement, to global placement or through repair |
| `make grt-LEVEL` | through global route; the top by its own step, which keeps the overflow |
| `make grt-placed-csp_top` | a floorplan trial of the top: its global placement routed globally, without the tree or repair (about 20 minutes) |
| `make grt-repaired-csp_top` | the same trial on the placement after repair and legalisation, with the ports' and repair's buffers (about 30 minutes) |
| `make eco-LEVEL` | ECO on the routed layout against extracted parasitics, with the ports timed against sign-off's reference register at each corner (bank): flavour swaps, delay cells sized to the slack they move and a reroute of the touched nets, then a swap-only pass on the extracted result, and for the bank a third repair pass |
| `make final-LEVEL` | the level to GDS (`build/LEVEL/6_final.gds`), with the ECO for the levels in `ECO_LEVELS` (tracker and bank); `make final-csp_top` first makes both partitions to GDS and their views from their final databases (`final-views-PARTITION`), and the top's stages after synthesis stop with a message when a partition's views are missing |
| `make views` | LEF and one Liberty view per corner for each partition, a corner a session |
| `make rename-scan-buffers-LEVEL` | the scan input buffers of a routed partition stitched before commit f3aff2f renamed without brackets (names only) |
| `make picture-LEVEL` | the level's latest database (or `PICTURE_SOURCE`) drawn 1,400 px across into `build/LEVEL/reports/layout.png` (or `PICTURE`), macros and partitions named, titled with `RUN` when given |
| `make congestion-LEVEL` | global route overflow of `build/LEVEL/5_1_grt.odb` (or `CONGESTION_SOURCE`), a panel per routing layer with a colour scale, into `build/LEVEL/reports/congestion.png`, or horizontal and vertical layers from `CONGESTION_REPORT` |
| `make bumps` | the top's modelled bump positions for sign-off's IR drop, from its final database |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC by mode of every level and revision, into `build/handoff/REVISION/LEVEL` |
| `make pin-order` | each level's pins (name, side, layer, position) into `doc/pins/LEVEL.csv` |
| `make revb-sources`, `make bench-revb-LEVEL` | revision B's RTL and bench, the base with `eco/revb.patch` applied, in `build/revb`, and its testbench runs |
| `make eco-revb`, `make final-csp_top-revb` | revision B's bank, the patch's ECO on the base bank's final database, with its GDS and views in `build/csp_bank-revb`, and revision B's top in `build/csp_top-revb`: the base top's final database with that bank merged into its GDS |
| `make model` | the protocol models under rumur (not part of CI) |
| `make -f tb/loop.mk loop-record` | bench `upgrades` with the upgrade loop recorded cycle by cycle, step by step (not part of CI, since it reads internal signals) |
| `make probed-runs` | every run of sign-off's bench on the loop record's build, with the checker bound into the tracker that fails a prefetch compared fewer than four cycles after its allocation (sign-off's design check refuses the bind) |
| `make ci` | the checks above |
| `make signoff` | every level to GDS, revision B's bank and top, a full `signoff run` of each level in both revisions as soon as its layout is built (`make signoff-NAME` for one), then the project's own checks, going on after a failure, and a closing table of every run's verdict with its open and failed items and every own check's status; it fails when a run is missing or reads other than SIGNOFF PASS or OPEN, or an own check fails (many hours; `make -j3 signoff` builds the partitions side by side) |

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
| `signoff` (its closing table, `scripts/signoff_summary.py`) | no figure: each sign-off run's verdict and each own check's status, a run or check that did not run counted as failed | `signoff-summary-case` |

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
