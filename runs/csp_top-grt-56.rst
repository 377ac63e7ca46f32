csp_top-grt-56: the trial of csp_top-grt-55 with M6 over the tracker open between its supply straps
===================================================================================================

csp_top-grt-55's repaired placement routed again by ``global_route_congested.tcl`` (twelve
iterations, NUM_CORES=4) with TRACKER_M6_ROUTING: the block's M6 obstruction over the tracker is
replaced by the M6 obstruction of an abstract written with ``VIEW_DETAIL_LAYERS = M6`` from the
tracker's floorplan, whose M6 shapes are its supply straps and 18 short pieces. It is therefore the
bound that the tracker's own M6 wires can only lower; csp_top-grt-57 has them.

::

   M6 resources:           3,124,840 against 3,021,090 (+3.4%)
   markers by iteration:   7,423; 2,310; 1,606 (4th); ...; 871 (6th); 680; 635 (8th); ...;
                           488 (10th); 369 (11th); 263 in the final report
   total overflow:         291 (M2 73, M4 63, M3 51, M6 45, M5 35, M7 24), against 1,997
   picture:                horizontal 177 in 174 gcells, vertical 114 in 89; worst bin 17
   runtime:                36 min 46 s

.. image:: csp_top-grt-56-overflow.png

The column over the tracker's west end is gone; what is left stands in the spine under the tracker's
west end (horizontal) and in the vertical spot in the spine under the tracker's middle that
csp_top-grt-55 has as well.
