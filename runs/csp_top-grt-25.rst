csp_top-grt-25: the spine under the tracker's pins clear, the ingress under the centre group, stopped
======================================================================================================

The floorplan of csp_top-grt-23 with the correction that csp_top-grt-24 showed: no fence within 10.8
um of the tracker's south pins, the centre fence right below that band and the ingress fence below
the centre group under the tracker. Same partitions, netlist and trial as csp_top-grt-23, with the
thirty congestion iterations of commit fbbf703, THREADS=8, on commit 316a4da.

::

   fence centre: 11243 registers, 2122.5 um2 of 4666.5 um2, (151.902 193.860) to (417.798 211.410)
   fence ingress: 3455 registers, 1259.3 um2 of 2754.7 um2, (217.728 170.910) to (351.972 191.430)
   global placement: worst slack max -2137.3 ps (no repair)

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-23 (H and V)"

   "2", "19,135", "1,291", "14,966 and 1,681"
   "3", "14,152", "540", "12,359 and 855"
   "4", "12,798", "255", "10,888 and 143"
   "5", "11,493", "180", "8,672 and 39"
   "6", "9,008", "147", "6,134 and 18"
   "7", "4,881", "120", "4,119 and 16"
   "8", "3,501", "102", "2,814 and 9"
   "9", "3,576", "132", "2,768 and 19"
   "10", "1,917", "54", "1,696 and 13"
   "11", "1,678", "45", "1,472 and 9"
   "12", "1,465", "40", ""
   "13", "1,250", "34", ""
   "14", "1,805", "46", ""

.. image:: csp_top-grt-25.png

.. image:: csp_top-grt-25-overflow.png

The picture of the overflow is that of the thirteenth iteration, the lowest. The overflow fell in
nearly every iteration to 1,284 at the thirteenth, the lowest of any top so far, rose again to 1,851
at the fourteenth, and the run was stopped there. It lies in two columns of the spine, under the
tracker's west and east edges, from the tracker down to the bank pins, and over the tracker's ends,
where the router spills it. The lines that leave the part of the centre group under the tracker
sideways pass there: the request muxes' outputs to all four banks, the pair lines and the select's
line. The bus plan counts W, C and E but no cut at the tracker's edges, which this trial shows are the
fullest lines of the spine; with the centre group sliced by bit under the tracker they carry about
2,070 wires each (59% by the plan's shares), among the densest cells of the spine.
