csp_top-grt-23: the centre group over banks 1 and 2 with its fan-in fenced, 1,481 overflow
============================================================================================

The floorplan of commit 7ac9e60 on the merged RTL (commit 11989a4's netlist): the centre group takes
the spine over banks 1 and 2, and its fence holds the request muxes and the line select's centre
stage with their fan-in four cells deep, csp_eng_if's registers and the engine port's, 11,243 cells
at 45% fill. The ingress stays in the spine under the tracker, and the memory write buffer and
table west of the centre group. Same partitions and trial as csp_top-grt-18, THREADS=8, run to the
end of its ten congestion iterations.

::

   fence centre: 11243 registers, 2122.5 um2 of 4594.7 um2, (151.902 174.420) to (417.798 191.700)
   fence ingress: 3455 registers, 1259.3 um2 of 2790.9 um2, (217.728 199.260) to (351.972 220.050)
   global placement: worst slack max -2007.0 ps (no repair)
   Total         19821854       3683589           18.58%            14 /  3 / 1481
   M2 420, M4 489, M6 534 horizontal; M3 6, M5 7, M7 25 vertical
   [INFO GRT-0303] Global routing runtime = 00:21:46

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Report of iteration", "Horizontal", "Vertical"

   "2", "14,966", "1,681"
   "3", "12,359", "855"
   "4", "10,888", "143"
   "5", "8,672", "39"
   "6", "6,134", "18"
   "7", "4,119", "16"
   "8", "2,814", "9"
   "9", "2,768", "19"
   "10", "1,696", "13"
   "11", "1,472", "9"

.. image:: csp_top-grt-23.png

.. image:: csp_top-grt-23-overflow.png

With the muxes' first stages inside the centre fence, the nets that cross the spine at E fell from
5,196 to 1,590 and in the centre's middle from 2,897 to 2,543 (counted as in csp_top-grt-22), and
the overflow fell in every iteration, from 14,966 to 1,481. It is left in one column of the spine
under the tracker's west edge, on M2, M4 and M6, from the tracker down to the bank pins, and over
the tracker's west end, where the router spills it. Everything bound west from the centre group
passes there: banks 0's and 1's requests from muxes that stand by their bits under the tracker, the
merged line of the west pair, and the select's line to the memory write buffer, beside the ingress
fence, which takes the spine's upper third under the tracker. The bus plan counts the centre's
middle (C, 61%) and W (50%) but no cut at the tracker's west edge, where this traffic gathers.
Setup is not judged here: the placement has no repair.
