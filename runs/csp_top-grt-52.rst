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

::

   [INFO GRT-0096] Final congestion report:
   M2             2965830        623873           21.04%             1 /  0 /  2
   M4             3286497        793773           24.15%             1 /  0 / 93
   M5             3163437        535474           16.93%             1 /  1 / 12
   M6             3032644        522496           17.23%             2 /  0 / 42
   M7             4205555        649929           15.45%             1 /  0 /  6
   Total         20459916       3907156           19.10%             6 /  1 / 155
   [INFO GRT-0018] Total wirelength: 2482591 um
   worst slack max -2673.4
   worst slack min -1528.2

The overflow kept falling through the last iterations, with one rise at the twentieth, and the
router's final total is 155, at most 2 tracks in a gcell, in the same column under the tracker's
west end. The wire grew to 2,483 mm (2,279 mm in csp_top-grt-51), and the worst setup and hold on
the global route's parasitics, -2,673.4 ps and -1,528.2 ps with no repair after the tree's, are far
worse than csp_top-grt-51's -516.1 and -234.0 ps; their paths were not read in this session, so
whether detours of the last iterations or the clock nets account for them is open. Detailed routing
waits for a global route without overflow and for those paths.
