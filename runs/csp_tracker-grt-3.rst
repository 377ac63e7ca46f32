csp_tracker-grt-3: the widest core of the die goal, with the install record, global route stopped
==================================================================================================

After csp_tracker-grt-2, the tracker took the widest core that 13,450 um2 of die allows, 137.592 x
95.85 um (die 138.672 x 96.93 um, 13,441 um2), and its line pins the west nine tenths of each edge
instead of three quarters. The netlist is the new RTL, with the entry freed at its install's grant and
a per-entry install record (commit 0631427), whose synthesis is 213 um2 (3.2%) larger; at the routed
growth of csp_tracker-route-5 that puts the tracker at about 54% of this core. THREADS=5, in the
build of the partitions' rebuild.

::

   congestion report at iteration 10 of 30: 4,217 grid cells over, horizontal 612, vertical 14,058,
     worst bin 212 (csp_tracker-grt-2 at the same iteration: 1,399 cells, vertical 1,907)

.. image:: csp_tracker-grt-3-overflow.png

The overflow now ran along the whole north edge, under the line pins spread over nine tenths of it,
reached the control pins at the east end, and stood again in the band at the level of the upper
macro's pins and in the south-east corner. The global route was stopped after ten congestion
iterations. Within its die goal the tracker routed in none of three outlines (csp_tracker-grt-1 to
-3), so it is rebuilt at the outline of csp_tracker-route-5, 151.848 x 95.85 um, which routed without
overflow at 46.2% and passed sign-off after its ECO (csp_tracker-eco-2), with the pins over three
quarters of each edge as there.
