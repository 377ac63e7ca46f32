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
