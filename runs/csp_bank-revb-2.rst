csp_bank-revb-2: revision B's ECO on the final base bank
========================================================

``make eco-revb THREADS=3`` on a copy of csp_bank-eco-3's routed bank (csp_bank-route-9 with its ECO),
the base that revision B is delivered from. The patch is computed from ``eco/revb.patch`` as in
csp_bank-revb-1, placed, repaired on placement parasitics and routed. It is then extracted, repaired
again on the extracted parasitics and routed again, and the flow's finishing steps, GDS and views follow
in ``build/csp_bank-revb``. Flow of commit 3c29ba2. A first trial with commit c070f1a differed only in the
ports' reference register (below).

::

   ECO names: 0 registers of 1_2_yosys.v take the database's names in 1_2_yosys_named.v
   ECO patch: 2 changed points: reg:stage_line, reg:stage_type[0]
   ECO patch: _35418_/B takes the complement of _19578_, for 2 points
   ECO patch: 167 cells and 0 flops added, 123 database nets reused, 0 cells left without loads removed
   ECO: patch placed, placement parasitics     worst slack max -12.0 (base paths only, no repair made)
   ECO: 522 nets to route again
   [INFO DRT-0199]   Number of violations = 1222.   (then 164, 95, 0)
   ECO: patch routed, extracted parasitics     worst slack max -22.0, tns max -61.6
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
   ECO: 16 cells added or resized on extracted parasitics, 169 cells added in all
   ECO: 74 nets to route again
   [INFO DRT-0199]   Number of violations = 451.    (then 30, 14, 1, 1, 0)
   ECO check: 0 points differ, 0 unpaired: PASS
   csp_bank cells added or moved 172 against at most 200: PASS
   csp_bank clock tree changes beyond new flops on its leaf nets 0: PASS
   csp_bank utilisation 53.4% against 52.0% to 53.5% (54.3% with taps; 4951 of 9270 um2 placeable, 8347 um2 of macros and halos): PASS
   csp_bank SLVT 2.9% (903 of 30620 cells) against at most 35%: PASS

.. image:: csp_bank-revb-2.png

Repair on the extracted layout
------------------------------

On csp_bank-revb-1 the placement parasitics read the worst path through the patch 105 ps better than the
extracted layout, so the repair before the route saw none of the misses that the patch's loads on the
issue pointer's registers made. The ECO now writes the routed patch out, extracts it in a session of its
own with the flow's extraction rules (an extraction in the ECO's session rewrites every net's wires), and
reads the result at both corners. The patch's nets alone are repaired, with every other net and cell held
as in the first repair. The cells that the repair adds or resizes are legalised with all other cells
held, and their nets and the nets over their sites are routed again.

On this base the route left -22.0 ps at SS on 22 endpoints (-61.6 ps in all), the worst at
``data_wdata[136]``. The repair put the patch's nine loads on ``u_queue.after[0]``, the output of the
issue pointer's register ``u_queue.issue[0]``, behind a BUFx2 of their own (``rebuffer7050``), added a
second buffer on the same net and took 14 cells to SLVT, 11 of them the patch's own. The estimate
then read +6.3 ps. The worst path left runs from the port ``req_set[6]`` into ``u_queue.tag_set[6]``,
a base path that the repair may not touch.

Ports' reference register
-------------------------

The level's SDC times the ports against the register whose clock arrives nearest the mean. The ECO chose
it while the timer read placement estimates, and the final SDC kept that choice, which put the ports'
clock 7 ps earlier at FF than the extracted layout's own choice. In the first trial, hold at FF read
-0.03 ps on ``req_tag[10]`` into ``u_queue.entry_tag[7][10]``, a path that the ECO does not touch and
that read +7.6 ps in the base. The ECO now sources the SDC again once the extracted parasitics are read,
so the repair and the final SDC both use the extracted reference. Hold at FF then read +4.7 ps.

Result
------

Each corner was read in a session of its own on ``6_final.odb`` with ``6_final.spef`` and
``6_final.sdc``.

=============================  ==============  ==============  ==============  ==============
figure                         csp_bank-       csp_bank-       first trial     csp_bank-
                               revb-1          eco-3 (base)    (c070f1a)       revb-2
=============================  ==============  ==============  ==============  ==============
base                           route-8         route-9         eco-3           eco-3
cells added or moved           169             0               171             172
router violations              0               0               0               0
setup SS / TT / FF (ps)        -71.0 / +90.6   +4.4 / +89.0    +12.3 / +96.5   +5.9 / +90.8
                               / +121.9        / +123.1        / +130.5        / +124.9
hold SS / TT / FF (ps)         +21.9 / +11.5   +22.1 / +14.0   +19.6 / +13.8   +22.2 / +14.0
                               / +4.6          / +4.9          / -0.03         / +4.7
slew and capacitance pins      107             0               0               0
utilisation                    51.5%           53.2%           not read        53.4%
=============================  ==============  ==============  ==============  ==============

The first trial's setup reads higher because its ports were clocked early, and its worst path starts
at a port (``req_set[6]``). The 172 cells are the
167 of the patch, two repair buffers and three base cells taken to SLVT (``_24126_``, ``_35418_`` and
``_24548_``), of which ``_24126_`` and ``_35418_`` were moved by the legaliser (by 0.05 and 2.2 um).
The fill gave way around them (196 fill and decap cells removed, 281 placed, not counted). No clock
cell or connection changed and no flop was added. Fourteen clock nets were routed again, whose pin
wires crossed sites that new cells now take.

Equivalence
-----------

``signoff run signoff/csp_bank.toml -D variant=revb --only equiv -j 3`` on this layout (428 s)::

   ERROR equiv        5 of 6 items passed, 428 s
         error registers: 10 of 6382 registers' next states are undecided: err_corr, err_uncorr,
         rsp_data[502], rsp_status[0], rsp_status[1] and 5 more

The other five are ``skid_status[1:0]``, ``u_slice_high.check_wdata[1]``,
``u_slice_high.skid_data[246]`` and ``u_slice_low.check_wdata[16]``, all behind the SEC-DED encoder or
decoder. The base bank's own check (``--only equiv -j 2`` on csp_bank-eco-3) passed in 19 s. No cell of
the patch or of its repair lies in the fan-in of any of the ten registers in the final database, so
their logic there is the base's, which the base proves against its own synthesis. The named netlist is
not the cause either. Synthesis renamed no register, so ``1_2_yosys_named.v`` is byte for byte
``1_2_yosys.v``, which is the netlist that sign-off reads. The difference lies in the reference.
Revision B's RTL synthesised afresh maps the same SEC-DED logic into other XOR trees, because the flat
module's mapping changes with the queue and lookup changes elsewhere in it:

==================================  =============================  =============================
fan-in of the register's D          base synthesis                 revision B's synthesis
==================================  =============================  =============================
``err_corr``                        1,908 cells, 977 XNOR2x2,      1,879 cells, 761 XNOR2x2,
                                    142 XNOR2x1, 158 XOR2x2        331 XNOR2x1, 166 XOR2
``u_slice_high.skid_data[246]``     174 cells, 115 XNOR2x2,        173 cells, 82 XNOR2x2,
                                    9 XNOR2x1, 19 XOR2x2           45 XNOR2x1, 18 XOR2
``u_slice_high.check_wdata[1]``     25 cells (22 XNOR2, 3 XOR2)    26 cells (23 XNOR2, 2 XOR2,
                                                                   1 inverter)
==================================  =============================  =============================

The prover stops at its conflict limit on such pairs. On csp_bank-route-8 it left eight registers, here
ten, in the same logic. Nothing in the ECO causes this, so nothing was changed for it, and the
equivalence check stays failed for revision B.

Sign-off
--------

``signoff run signoff/csp_bank.toml -D variant=revb --only equiv,layout,timing,decks,goals,structure,size
-j 3`` on this layout (commit 9950e2b, 2,144 s).

::

   PASS  placement, grid, size, structure, lvs, parasitics, electrical, slack (36 of 36), corners,
         routing, macros, exceptions, clocks, constrained, sdc, power (40.8 mW), ir, drc (37 of 182 windows)
   ERROR equiv        registers: 10 of 6382 registers' next states are undecided: err_corr, err_uncorr,
                      rsp_data[502], rsp_status[0], rsp_status[1] and 5 more
   ERROR goals        eco_cells_added_or_moved: this run measured no figure cells_added
   figures: cell_area_um2=4951.2 power_mw=40.758 setup_slack_ns=0.006033 hold_slack_ns=0.004602
   SIGNOFF FAIL csp_bank-revb (not signed off): 18 passed; failed: equiv, goals; not applicable: antenna

Sign-off's own reading agrees with the one above within 0.1 ps: setup +6.0, +90.8 and +124.8 ps and
hold +22.2, +14.0 and +4.6 ps at SS, TT and FF. The goal on cells added or moved takes its figures from
the frozen check, which this selection leaves out, so the goal could not be judged and fails.
A second run, ``--only frozen,goals -j 3`` (73 s), measured the goal::

   PASS  frozen       5 of 5 items passed, 70 s
   ERROR goals        1 of 2 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2
   figures: eco_cells_added_or_moved=171

The frozen check passes (ports, pins, pin order, outline and clock tree as in csp_bank-eco-3), and the
ECO's 171 cells meet the goal of at most 200 (``make eco-disturbance`` counts 172, a difference of one
cell that was not traced). The outline goal needs the layout checks in the same run, so each of the
two runs leaves one goal unjudged. A run of both selections together was not made.

Not run: the lock, design, bench, coverage, mutants, gatesim, rtl, crossings, rebuilt, levels, faults
and record checks of the variant, and the top's variant ``csp_top-revb``.

Equivalence again, and its cause
--------------------------------

Sign-off 1.6d gives the same result on the same layout
(``signoff run signoff/csp_bank.toml -D variant=revb --only equiv -j 2``, 483 s)::

   ERROR equiv        5 of 6 items passed, 483 s
         error registers: 10 of 6382 registers' next states are undecided: err_corr, err_uncorr,
         rsp_data[502], rsp_status[0], rsp_status[1] and 5 more

The reference was checked for a difference of the project's own making first. The logs of the
base's synthesis and of revision B's run the same passes with the same options, and differ only in
the path of ``clock_period.txt`` and in run times. Synthesised again from this checkout, the base
netlist equals csp_bank-eco-3's ``1_2_yosys.v`` byte for byte. Revision B's sources are read from
``build/csp_bank-revb/source``, which slang records as a path outside the checkout, where the base
records ``rtl/``. Revision B synthesised from that folder with the base's relative paths gives the
same netlist as before, apart from the source attributes, so the path is not the cause. In the
RTLIL that the frontend writes, each SEC-DED decoder of revision B holds the same cells as the
base's but in another order, although the decoder's source is unchanged. The mapped XOR trees of
the flat module differ accordingly (table above). Nothing in the flow or the Makefile was changed
for it, and files.synth stays revision B's RTL synthesised afresh.

The check is the prover's limit on two XOR mappings of the same logic, so a check of the project's
own stands in for these ten registers. ``make revb-cone-check`` (``scripts/cone_cec.py``) takes
each register's next state from the final netlist and from files.synth, with the enable of every
clock gate on its clock path and with ``scan_en`` and ``scan_mode`` held at 0. Registers, macro
outputs and ports are cut points matched by name. It then proves each pair equal with ABC's
``&cec``, which sweeps the XOR trees by simulation and SAT::

   cone check: 10 registers, 1962 reference gates and 2084 netlist gates in their cones, 656 cut points
   cone check: err_corr: proved: PASS
   ...
   cone check: 10 of 10 registers proved: PASS

``make revb-cone-check-case`` makes one XNOR of the final netlist's decoder an XOR
(``tests/cases/revb_cone_xnor_swapped.json``), and the check refuses it::

   cone check: err_corr: differs: FAIL
   cone check: 2 of 10 registers proved: FAIL

Full sign-off run
-----------------

``signoff run signoff/csp_bank.toml -D variant=revb -j 3 --record`` on this layout, started on
commit 5295c6d (9,717 s), so that the frozen check and the goals are judged in one run::

   PASS  lock, placement, grid, size, structure, design, frozen, lvs, electrical, parasitics, slack
         (36 of 36), corners, crossings, macros, power, exceptions, constrained, clocks, sdc, rtl, ir,
         routing, drc (37 of 182 windows), gatesim (20 of 20), goals (2 of 2)
   ERROR equiv        5 of 6 items passed, 7160 s
         error registers: 10 of 6382 registers' next states are undecided: err_corr, err_uncorr,
         rsp_data[502], rsp_status[0], rsp_status[1] and 5 more
   FAIL  bench        13 of 14 items passed, 8498 s
         fail pending/run/test=coherence,seed=1: nothing fails under the pending row
         csp_*:bench:run/test=coherence,seed=1: remove the row
   FAIL  coverage     3 of 4 items passed, 8799 s
         fail pending/*: nothing fails under the pending row csp_*:coverage: remove the row
   OPEN  mutants      1 of 2 items passed, 9710 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   N/A   levels, faults, record (25 figures were written to runs/signoff.csv, not compared)
   figures: ... die_area_um2=17905 cell_area_um2=4951.2 power_mw=40.758 setup_slack_ns=0.006033
            hold_slack_ns=0.004602 timed_endpoints=29526 eco_cells_added_or_moved=171
   SIGNOFF FAIL csp_bank-revb (not signed off): 25 passed; failed: bench, coverage, equiv; open:
         mutants; not applicable: antenna, rebuilt, levels, faults, record

==========================  ============================  ============================
check                       split runs before             full run
==========================  ============================  ============================
frozen                      PASS (--only frozen,goals)    PASS, 5 of 5, 171 cells
goals                       ERROR in each split run       PASS, 2 of 2 (171 of 200 cells,
                                                          17,905 of 18,300 um2)
equiv                       ERROR, 10 registers           ERROR, the same 10
rtl                         not run                       PASS, 1,174 of 20,448 points on
                                                          random cycles
bench, coverage             not run                       FAIL, see below
mutants                     not run                       OPEN, 22 of 30, 18 of 20 in control
==========================  ============================  ============================

The goals now pass, since the frozen check and the layout checks ran together. The bench,
coverage, mutants and gatesim checks read the variant's sources in ``build/revb``, which this run
took over from the previous ECO's build folder. They had been made by ``make revb-sources`` before
commit bbad4ae, so the testbench held no ``upgrade_beside_decline`` case and the top's RTL lacked
that commit's change to ``csp_host_tx``. The coherence run therefore passed, and the bench and
coverage checks failed only because their pending rows found nothing to fail. The bank's own RTL
in that folder equals the patched RTL of this commit, so files.synth, the layout and the design,
rtl and equiv checks are not affected. The mutants' control figure (18 of 20, against 19 of 20 for
the base) comes from revision B's RTL, whose new queue and lookup logic draws other control mutants.

``make revb-sources`` then made ``build/revb`` again from this commit's RTL and testbench, and
``signoff run signoff/csp_bank.toml -D variant=revb --only bench -j 3 --record`` ran the bench
alone (1,788 s)::

   FAIL  bench        12 of 14 items passed, 1788 s
         fail run/test=coherence,seed=1,revision=B: BENCH FAIL read-shared for line 00000f203e
         (bank 2 set 15) while its newest data is not in memory (cycle 31901), ...
         fail pending/run/test=coherence,seed=1: nothing fails under the pending row
         csp_*:bench:run/test=coherence,seed=1: remove the row

The coherence run of revision B now fails with the same message as the base's, at another cycle.
The variant's runs carry ``+revision=B`` in their names, so the pending row, which names the base's
run, covers neither the failure nor the variant. The twelve bench figures that this run recorded
equal those of the full run. Coverage, mutants and gatesim were not run again on the new sources.
