csp_top-grt-57: the trial of csp_top-grt-55 with M6 over the tracker open between its own shapes
================================================================================================

csp_top-grt-55's repaired placement routed again by ``global_route_congested.tcl`` (twelve
iterations, NUM_CORES=4) with TRACKER_M6_ROUTING, on an abstract of the routed tracker
(``VIEW_DETAIL_LAYERS = M6``, ``write_abstract_lef -bloat_factor 0``, from make's csp_tracker
5_2_route.odb of this session, before its ECO): 8,111 M6 shapes, its supply straps and its own
wires, covering 24.7% of the tracker.

::

   M6 resources:           3,062,157 against 3,021,090 (csp_top-grt-55) and 3,124,840 (-56)
   markers by iteration:   7,931; 3,161; 2,293 (4th); ...; 1,191 (6th); 958; 840 (8th); ...;
                           659 (10th); 467 (11th); 376 (12th); 342 in the final report
   total overflow:         376 (M2 115, M4 102, M6 53, M3 49, M5 35, M7 22), against 1,997
   picture:                horizontal 269 in 260 gcells, vertical 107 in 82; worst bin 18
   on the global route:    worst setup -1,232.9 ps (csp_top-grt-55: -1,043.3), hold -8.8 ps;
                           estimates on a placement before the tree and before repair after
                           placement's, with the partitions' floorplan timing views
   runtime:                38 min 32 s

.. image:: csp_top-grt-57-overflow.png

The column over the tracker's west end is gone, as in csp_top-grt-56, and the total is within 30%
of that bound. What is left stands in the spine under the tracker's west end, horizontal, where
banks 0 and 1's buses and the line to the memory write buffer meet the centre group, and in the
vertical spot in the spine under the tracker's middle. Flow settings from this trial:
TRACKER_M6_ROUTING in the top's configuration and VIEW_DETAIL_LAYERS in the tracker's. Not tried
here: the tree, detailed routing over the tracker's M6 (the top's wires between the tracker's own,
on one track grid since the tracker's south edge now stands on it) and sign-off's routing and drc
checks on such wires.
