csp_bank-revb-1: revision B's ECO rehearsed on csp_bank-route-8
================================================================

``make eco-revb THREADS=3`` on a copy of csp_bank-route-8's routed bank, which routes clean and meets
setup and hold, as a rehearsal for the final base bank. The patch is computed from
``eco/revb.patch`` on the routed database, placed, repaired and routed in ``build/csp_bank-revb``,
and the flow's finishing steps, GDS and views follow. Three trials ran on the same base: the
scripts as they stood (commit b430e25), then with each fix below. The third is commit a76ac51,
whose two skip options on ``repair_timing`` came after the run and change nothing in it (its repair
made no pin swap or clone).

::

   ECO patch: 2 changed points: reg:stage_line, reg:stage_type[0]
   ECO patch: 0 new registers: none
   ECO patch: _35418_/B takes the complement of _19578_, for 2 points
   ECO patch: 166 cells and 0 flops added, 124 database nets reused, 0 cells left without loads removed
   ECO: patch placed, placement parasitics
   worst slack max -62.9
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO: 168 cells added with repair
   ECO: 254 nets cross the new cells
   ECO: 523 nets to route again
   [INFO DRT-0199]   Number of violations = 1285.   (then 103, 53, 3, 3, 0)
   ECO check: 0 points differ, 0 unpaired: PASS
   csp_bank cells added or moved 169 against at most 200: PASS
   csp_bank clock tree changes beyond new flops on its leaf nets 0: PASS
   check_layout.py: csp_bank utilisation 51.5% against 52.0% to 53.5% (4893 of 9509 um2 placeable)
   check_layout.py: csp_bank SLVT 2.8% (845 of 29973 cells), SLVT registers and clock cells: 0

The patch needs no flop. The compare reads the queue's entry op and set registers, ``issue``, the
count and ``lookup_set``, all in the base already, and the patch enters the decision at one pin
(``_35418_/B``) that puts both changed registers right.

Late nets read by the patch
---------------------------

With the scripts as they stood the route ended clean, but setup at the slow corner missed by
292.8 ps at the tag macro's ``ce_in``. The patch reads a database net wherever one carries the value
of a net of the new netlist, and took the nearest one to victim select. For nets one or two gates from
the queue's registers that was often the end of the issue pointer's buffer tree, 6 to 9 cells deep,
where ``_10488_`` arrives at 1,005 ps. The patch now reads a database net only when it is at most two
cells deeper than the netlist's own net, and the shallowest of those first, otherwise it copies the
netlist's gates. That took the patch from 163 to 166 cells and setup to -255.1 ps.

Long wires on the nets it reads
-------------------------------

The worst path then ran through ``_31062_``, a NAND2x1 40 um from victim select, which the patch
loaded with 18.4 fF of new wire (3.7 fF before), so its slew reached 468 ps. Two changes followed.
Each new cell is placed at the mean of the pins and new cells that it connects to, with the anchor
as a single point, where it used to be pulled halfway to the anchor. Then, before the route, the
patch's own nets are repaired on placement parasitics with every other net and cell held, and the
fill gives way everywhere and is placed again after the route. The repair buffered ``_15326_`` twice
and took ``_24126_`` to SLVT, and setup came to -71.0 ps.

=============================  ==============  ==============  ==============  ==============
figure                         csp_bank-       scripts as      depth rule      placement and
                               route-8         they stood                      repair
=============================  ==============  ==============  ==============  ==============
cells added or resized         0               163             166             169
nets routed again              0               417             421             523
router violations (iter.)      0               1,206 to 0 (7)  881 to 0 (6)    1,285 to 0 (6)
setup at SS (ps)               +21.2           -292.8          -255.1          -71.0
TNS at SS (ns)                 0               -1.20           -1.23           -0.33
hold at FF (ps)                +4.0            +4.6            +4.6            +4.6
slew pins over, SS and FF      107             168             116             107
=============================  ==============  ==============  ==============  ==============

Setup and TNS are the flow's final report on the extracted layout (``6_finish.rpt``). Hold and the
slew pins come from OpenSTA on the same database and SPEF with the level's SDC at both corners, a
reading that gives csp_bank-route-8 its recorded setup and hold within 0.4 ps. The 107 slew pins of the
last trial are the base's own, pin for pin. No capacitance pin is over in any trial.

What still misses
-----------------

Thirteen endpoints miss setup at SS, by 0.334 ns in all: ``ce_in`` of the tag macro (-71.0 ps),
``stage_line`` (-58.8 ps), ten ``data_wdata`` registers (-46.9 to -3.1 ps) and victim select's
register (-0.2 ps). The worst paths of both groups start at the issue pointer's registers. The patch
reads ``issue`` at the roots of its buffer trees, which drive the queue's read select.
``u_queue.issue[2]`` now carries 11.8 fF (4.7 fF in the base) and the inverter behind it 6.5 fF
(2.3 fF), which costs the ``data_wdata[284]`` path 88 ps. Placement parasitics read the worst path
105 ps better than the extracted layout (+34.0 against -71.0 ps after repair), so the repair did not
see these misses. The next change is a repair on the extracted layout after the route, as the bank's
timing ECO does with an extraction in a session of its own, putting the patch's loads on those roots
behind buffers of their own. The disturbance leaves room for about 30 such cells.

Disturbance
-----------

=================================  =============================================================
item                               csp_bank-revb-1
=================================  =============================================================
cells added                        168 (166 of the patch, 2 repair buffers)
cells resized in place, moved      1 (``_24126_`` to SLVT), 0
fill and decap cells               163 taken out, 236 placed, not counted
clock tree                         no cell or connection changed, no flop added
clock nets with new wires          17, whose pin wires crossed sites that new cells now take
=================================  =============================================================

``make eco-check-case`` and ``make eco-disturbance-case`` refuse their cases as intended
(``reg:u_lookup.round_robin differs``, 250 cells moved, and victim select's register moved from
one clock leaf to another).

Sign-off
--------

``signoff run signoff/csp_bank.toml -D variant=revb --only equiv,layout,timing,decks -j 3`` on this
layout (commit a76ac51's checkout, 1,844 s).

::

   PASS  placement, grid, lvs, parasitics, corners, routing (0 router violations), macros,
         power (40.6 mW), exceptions, constrained, clocks, sdc, ir (0.52%), drc (40 of 196 windows)
   OPEN  electrical   90 slew pins at SS, 23 at TT, 33 at FF (worst _35058_/B 0.424 ns), the base's
   FAIL  slack        setup/func/SS: -0.071017 ns, u_queue.issue[1]$_SDFF_PN0_/QN to
                      u_sram_tag.u_macro/ce_in; 13 of 14171 endpoints miss, by 0.3338 ns in all
   ERROR equiv        registers: 8 of 6382 registers' next states are undecided: err_corr, err_uncorr,
                      rsp_data[505], rsp_status[0], rsp_status[1] and 3 more
   SIGNOFF FAIL csp_bank-revb (not signed off): 14 passed; failed: equiv, slack; open: electrical

Setup and hold at the other corners pass: setup +90.6 ps at TT and +121.9 ps at FF, hold +21.9,
+11.5 and +4.6 ps at SS, TT and FF. The clocks check passes with the 17 rerouted clock nets.

The equivalence proof left eight registers undecided at the prover's conflict limit: the two error
flags, ``rsp_data[505]``, ``rsp_status[1:0]``, ``skid_status[1:0]`` and
``u_slice_high.check_wdata[1]``, all at or beside the SEC-DED logic. An undecided proof is no
pass. The likely cause is that the final netlist keeps the base's structure while the reference is
revision B's RTL synthesised afresh, whose XOR trees the mapper may have built differently, but this
was not checked: the base bank's own equivalence was not run on csp_bank-route-8 for comparison.

Not run: the lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings,
frozen, goals and record checks of the variant, the top's variant ``csp_top-revb``, and any ECO on
csp_bank-route-9, which was not built yet.
