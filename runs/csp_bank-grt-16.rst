csp_bank-grt-16: the control column between the macro pairs, global route
=========================================================================

csp_bank-grt-15 overflowed by 28,382 with the control column at the east end, and its wires from
channel A crossed three data macros in the north band. This trial keeps its outline (139.536 x
118.26 um, bands of 90 and 36 rows) and moves the control column, with the check-bit and tag macros,
between the two macro pairs: [D0] A [D1] control, check and tag [D2] B [D3]. Channels take 0.42 of
the free width (21.7 um each) and the control column 8.3 um beside the memories. The placement
regions follow (flow/csp_bank/regions.tcl): each half fills 1,808 of its 2,034 um2 of room at a
density of 0.62, the control 463 of 984 um2. A first cut at 0.38 of the width for the channels
overfilled the halves' regions (the north band's 780 of 772 um2) and was stopped after placement.
Netlist and settings as csp_bank-grt-15, THREADS=4.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              240373        183227           76.23%             5 /  2 / 8388
   M3              344245        314605           91.39%             1 /  7 / 19499
   M4              265391        161223           60.75%             7 /  1 / 4355
   M5              251317        167970           66.84%             1 /  7 / 5742
   Total          1101326        827025           75.09%            14 / 17 / 37984
   Total wirelength: 630038 um
   worst slack max -816.2
   worst slack min -113.6

.. image:: csp_bank-grt-16-overflow.png

=================  ==================  ========  ========  ==========
run                control column      rows      overflow  wirelength
=================  ==================  ========  ========  ==========
csp_bank-route-5   east end            160 + 40       116  426,589 um
csp_bank-grt-15    east end            90 + 36     28,382  605,218 um
csp_bank-grt-16    between the pairs   90 + 36     37,984  630,038 um
=================  ==================  ========  ========  ==========

The move did not lower the overflow. Demand rose to 75% of the derated tracks, with M3 at 91%: the
vertical demand in the channels, where the line's bits run between the north pins, the queue and
the macro pins, exceeds their tracks, and the detours of the global router add the rest. The
crossings of the north band were not what held csp_bank-grt-15.
