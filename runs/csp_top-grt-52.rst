csp_top-grt-52: thirty iterations on the re-stitched tree
=========================================================

The global route of csp_top-cts-1's tree (the chains stitched again by clock leaf) with the
configuration of commit 3f33072: a tenth of M4 to M7 in reserve and thirty congestion iterations
(``global_route_congested.tcl`` through the flow's ``run``, eight threads).

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-51 (H and V)"

   "2", "9,496", "64", "9,074 and 93"
   "4", "3,325", "135", "3,139 and 143"
   "6", "2,268", "67", "2,134 and 83"
   "8", "1,791", "44", "1,617 and 57"
   "9", "2,175", "46", "2,089 and 54"
   "13", "774", "15", "905 and 25"
   "16", "493", "12", ""
   "19", "302", "14", ""
   "21", "1,206", "130", ""
   "23", "609", "22", ""
   "25", "270", "7", ""
   "28", "65", "2", ""
   "29", "47", "2", ""

.. image:: csp_top-grt-52-overflow.png

The overflow kept falling through the last iterations, with one rise at the twentieth, and the
remainder stands in the same column under the tracker's west end. The final congestion report of the
run is below when the run ended in this session; detailed routing waits for a global route that
ends without overflow and for setup near met.
