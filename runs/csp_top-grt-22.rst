csp_top-grt-22: the merged RTL, the ingress in the spine under the tracker, stopped
====================================================================================

The first trial on the RTL with the line select's pair stages and without the tracker's north
install copy (merge commit 11989a4, 37,723 cells), on commit 70b2a0c's floorplan: the pair stages in
bands over the data pins of banks 1 and 2, the ingress in the spine under the tracker above the
centre group, so that the flit line drops to it over the tracker, and the centre fence at 45% fill.
The bus plan passes on this netlist with W at 59%. Same partitions and trial as csp_top-grt-18,
THREADS=8.

::

   fence pair_west: 625 registers, 87.8 um2 of 311.5 um2, (153.252 163.620) to (258.120 166.590)
   fence ingress: 3455 registers, 1259.3 um2 of 2790.9 um2, (217.728 199.260) to (351.972 220.050)
   fence centre: 6031 registers, 1615.8 um2 of 3552.1 um2, (217.728 169.830) to (351.972 196.290)
   global placement: worst slack max -2023.6 ps (no repair)

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Congestion iteration", "Horizontal", "Vertical"

   "2", "33,583", "1,872"
   "3", "28,278", "1,785"

.. image:: csp_top-grt-22.png

.. image:: csp_top-grt-22-overflow.png

The host strip no longer overflows, and the flit line crosses the tracker vertically as planned. The
spine under the tracker is now full: the request muxes' outputs (``grant_req_data``, 28,131 of the
listed gcells) and the pair lines overflow there, and the router spills the rest over the tracker.
Counted on the placed database by a script outside the repository (nets with pins on both sides of
the cut and one in the spine), 4,031 nets cross the spine at W and 5,196 at E against the plan's
2,070 and 1,489. The drivers of those at E are the ingress (1,242), csp_eng_if's registers (1,026)
and combinational cells (2,016): a fence keeps every other cell out, so only the muxes' last stage
stood in the centre fence, and their first stages were placed beside it, west and east of the
centre group, where every input line had to reach them. The run was stopped after its third
iteration. The next trial puts the muxes' and the select's fan-in, four cells deep, in the centre
fence and widens the centre group to the spine over banks 1 and 2.
