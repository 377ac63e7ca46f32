csp_tracker-route-6: the tracker at 13,850 um2, routed
======================================================

The rebuilt tracker (the RTL of csp_tracker-grt-4) at the outline derived at 54% over its placeable
core: core 141.804 x 95.85 um, die 142.884 x 96.93 um (13,850 um2). The line and control pins stand
together over each whole edge, on M5 over the buffer macros and on M3 and M5 east of them (30% and 31%
of 5,585 free tracks), tree buffers LVT, global route holding back 15% of M3 to M5, legalisation after
the global route's repairs with a reach of 1,000 um, and the slew pass bounded to failing pins. On the
synthesis of csp_tracker-grt-4, THREADS=5 to 8.

::

   tree: 252.8 to 325.5 ps (4_cts_final report_clock_skew)
   first start: [ERROR DPL-0036] Detailed placement failed on wire15522 (repair buffer over a buffer
     macro, beyond the stock 500 sites), csp_tracker-grt-6
   Total          1545839       1038770           67.20%             0 /  0 /  0
   global route estimates after repair: setup -107.7 ps, TNS -294.0 ps; slew pass 1: 50 pins, 143 cells
     added or resized; pass 2: 0 pins
   detailed route, first start: 38,838, 17,314, ... 945, 758, 531, 462, 453, ... 131, 115, 74, 28, 7,
     6, 2 violations; 2 M3 spacing markers against the supply's via stacks from iteration 35 to 46, whose
     iterations took up to 9 minutes each, so it was stopped (the router keeps no database)
   second start, the router stopped at 20 iterations: the same first 19 counts, then 16 violations
     (48 min at 8 threads)
   ECO: 4 SLVT clock cells swapped to LVT; extracted setup -127.2 ps, hold +5.3 ps; 1,460 logic cells
     to SLVT in 8 rounds and 115 hold buffer steps; the 10 nets of the router's last violations routed
     again: 228, 49, 24, 21, 21, 4, 4, 2, 2, 1, 1, 0 violations
   finish: setup -54.6 ps (TNS -54.6 ps), 0 hold, slew and capacitance violations, clock latency up
     to 321.2 ps
   check_layout.py: csp_tracker utilisation 57.1% against 54.0% to 55.5% (5823 of 10198 um2 placeable)
   check_layout.py: csp_tracker SLVT 8.9% (3927 of 44293 cells), SLVT registers and clock cells: 0

.. image:: csp_tracker-route-6.png

The tracker routes at 13,850 um2: its global route has no overflow at 67.2% of the tracks once its
control pins stand among the line pins and 15% of M3 to M5 is held back (csp_tracker-grt-5 had
1,592), and the ECO's reroute of the nets of the router's last 16 violations ended at 0. Its cells
grew from 5,518 um2 after the tree of csp_tracker-grt-4 to 5,823 um2: 855 um2 of hold buffers (the
buffer macros' inputs need about 50 ps of hold at every corner) and 760 um2 of repair buffers, so it
stands at 57.1%, above its band. Setup is 54.6 ps short after 1,460 flavour swaps. The tree reaches
321.2 ps against the plan's 250 ps with LVT buffers, which the plan requires (the earlier trials'
219 ps used SLVT buffers).

Sign-off
--------

``signoff run signoff/csp_tracker.toml --only layout,timing,decks,goals,structure,size -j 6`` on this
layout (commit a214af6's checkout, 1,191 s). The checks that read only the RTL and the synthesised
netlist (bench, coverage, mutants, equiv, rtl, gatesim, crossings) were not run on it.

::

   PASS  placement, grid, size, structure, macros, lvs, parasitics, electrical, corners, exceptions,
         clocks, constrained, sdc, routing, drc, power (26.7 mW), ir
   FAIL  slack    output_setup/func/SS: -0.050032 ns (at least 0), ins_data[85]$_DFFE_PP_/QN to
                  ins_data[85]; 1 of 2196 endpoints miss
   FAIL  goals    only the die goal's pending row, which nothing fails under any more (removed)
   SIGNOFF FAIL csp_tracker (not signed off): 17 passed; failed: slack, goals

Every register path meets setup and hold at every corner; the flow's -54.6 ps is this output port,
whose register drives both the north and the south copy of the install line.
