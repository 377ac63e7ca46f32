csp_bank-grt-15: the wider, shorter outline at 52%, global route
================================================================

The top's new outline (a compact 5:3 top within 165,000 um2) needs banks no taller than about 120 um.
This trial kept the bank's macro row and its control column at the east end and changed only the
outline: 139.536 x 118.26 um of core (die 140.616 x 119.34 um, 16,781 um2) with bands of 90 rows
north and 36 rows south, in place of 128.52 x 138.24 um with 160 and 40 rows. The outline leaves
9,820 um2 beside the macros, so the routed cells of the first full pass would stand at 52%. The
netlist is csp_bank-route-5's synthesis (frozen RTL), THREADS=4.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              243803        169748           69.63%             4 /  2 / 5702
   M3              345307        307450           89.04%             2 /  8 / 16253
   M4              267653        157604           58.88%             4 /  2 / 2629
   M5              252872        161981           64.06%             1 /  5 / 3798
   Total          1109635        796783           71.81%            11 / 17 / 28382
   Total wirelength: 605218 um
   worst slack max -1064.0
   worst slack min -71.2

.. image:: csp_bank-grt-15-overflow.png

=================  =================  ========  ==============  ========  ==========
run                core (um)          rows      cells / free    overflow  wirelength
=================  =================  ========  ==============  ========  ==========
csp_bank-route-5   128.52 x 138.24    160 + 40  44.8% routed         116  426,589 um
csp_bank-grt-15    139.536 x 118.26   90 + 36   41.8% placed      28,382  605,218 um
=================  =================  ========  ==============  ========  ==========

The placement regions of the low and high halves filled to their room at a density of 0.62 (channel
A 860 of 935 um2, the west half of the north band 768 of 835 um2), and 1,198 low-half cells went to
the south band, which the floorplan had left to routing. Wirelength rose by 42% and overflow covers
the whole core, red (horizontal) over the macro row: the wires between the channels and the control
column at the east end cross up to three data macros, and the shorter north band no longer carries
them. The next floorplan puts the control column, with the tag and check-bit macros, between the two
macro pairs, so that a wire from the control to either channel crosses one data macro
(csp_bank-grt-16).
