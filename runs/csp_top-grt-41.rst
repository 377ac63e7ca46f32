csp_top-grt-41: no rows in the channels between the banks, stopped with the overflow level
===========================================================================================

csp_top-grt-40's run again from the floorplan with ``MACRO_ROWS_HALO_X`` at 2.8 um (commit e30551b's
configuration, top netlist of commit 5295c6d, ``make grt-csp_top THREADS=8``), so that the channels
between the banks keep no rows. Same partitions (csp_bank-eco-3, csp_tracker-eco-3) and trunk offsets.

::

   [INFO RSZ-0038] Inserted 11237 buffers in 4854 nets.             (placement repair, 4,863 slew pins)
   pass 1, bank pins at 275.1 ps: trunk_u_bank0 272/275 trunk_u_bank1 290/275 trunk_u_bank2 289/275
     trunk_u_bank3 270/275 trunk_tracker 279/275 trunk_divider 407/380 (taps 491 to 515 against 505)
   repair_timing final: WNS -51.691 ps, 583 violating endpoints, worst eng_rsp_data[275]
   [INFO RSZ-0032] Inserted 138 hold buffers.   (then 1 more)
   Total cells: 63285

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-40 (H and V)"

   "2", "13,240", "2,479", "16,718 and 3,568"
   "3", "9,167", "2,373", "15,197 and 3,338"
   "4", "6,093", "2,151", "12,070 and 3,100"
   "5", "4,964", "1,917", "10,858 and 2,778"
   "6", "4,432", "1,769", ""
   "7", "4,022", "1,666", ""
   "8", "3,691", "1,612", ""
   "9", "4,156", "1,551", ""
   "10", "3,098", "1,467", ""
   "11", "2,684", "1,411", ""
   "12", "2,451", "1,378", ""
   "13", "2,287", "1,330", ""
   "14", "2,784", "1,409", ""
   "15", "2,492", "1,376", ""
   "16", "2,455", "1,378", ""

.. image:: csp_top-grt-41.png

.. image:: csp_top-grt-41-overflow.png

The engine ports' buffers now stand in the engine strip under banks 1 and 2, and the overflow over
the banks is gone: the fifth iteration left half of csp_top-grt-40's. Setup after the tree is
-51.7 ps over 583 endpoints and hold took 139 buffers. The overflow fell to 3,617 by the
thirteenth iteration and then stayed near 3,800 for three more, at four to five minutes an
iteration, so the run was stopped in the seventeenth. Nothing was routed.

Two places are left. Horizontally, the spine between x 214 and 300 um, the cut TW, from the bank pins
up to the tracker, spilling over the tracker's west end. Vertically, a band 110 um long at y 183 um,
the line between the ingress fence and the centre fence above it: 3,643 of the nets listed there in
the eighth iteration are ``grant_req_data`` bits and 2,657 are the pair lines
(``u_rsp_route.pair_west_data`` and ``pair_east_data``), which leave the centre group downward
through the ingress's cells to the request and pair registers by the bank pins. The spine in this
floorplan stacks the centre group over the ingress over the request registers, so every line
between the centre group and a bank crosses the ingress.
