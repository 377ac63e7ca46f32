csp_tracker-grt-1: the bank's height at 54%, global route stopped
=================================================================

The compact top puts the tracker at the east end of the north row, and this trial gave it the bank's
core height: 109.08 x 118.26 um (die 110.16 x 119.34 um, 13,146 um2), the buffer macros stacked along
the west edge and centred in the height, the line buses on the north and south edges as before. The
outline leaves 9,788 um2 beside the macros, 54% for the 5,290 um2 of cells that the routed tracker
held (csp_tracker-route-5). The netlist is csp_tracker-route-5's synthesis, THREADS=4.

Placement estimated -248.3 ps before repair, and the tree and its repair ran (hold repair after the
tree met 4,855 endpoints, against 4,775 in csp_tracker-route-5). The global route
did not converge: after 25 of its 30 congestion iterations 14,703 grid cells still overflowed, most of
them vertically over the whole core (the congestion report at iteration 25 below), and the run was
stopped there.

.. image:: csp_tracker-grt-1-overflow.png

=======================  ================  ===================  =================
run                      core (um)         overflow cells       vertical overflow
=======================  ================  ===================  =================
csp_tracker-route-5      151.848 x 95.85   0                    0
csp_tracker-grt-1        109.08 x 118.26   14,703 (it. 25)      32,017
=======================  ================  ===================  =================

Every line bus runs between the north and south edges (fills and installs north, bank responses,
engine fills and the second install copy south, the buffer macros at the west), so the north-south
demand is set by the logic, and the narrower core has a quarter fewer vertical tracks for it over a
longer height. The tracker keeps the macros' height (95.85 um) and takes the width from the
utilisation target instead (csp_tracker-grt-2); at the top it stands at the top of the north row, and
the rows below it join the region under it.
