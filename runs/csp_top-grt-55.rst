csp_top-grt-55: where the top's east-west wires cross the tracker, on a trial global route
=========================================================================================

A floorplan trial of the top on the RTL of commit 014fe55 (synthesis 43,945 cells), in a trial build
folder, THREADS=6: floorplan, placement and repair, then ``global_route_congested.tcl`` on the
repaired placement (``make grt-repaired-csp_top``, twelve congestion iterations), before the tree and
its hold buffers. The partitions' views were written from the floorplans of the bank and tracker of
the same make run that was then building them (``make views-LEVEL`` with a view folder of the
trial's), so their pins and obstructions are the final ones and their timing is not. The floorplan
is that of commit 014fe55 with the tracker's south edge 2 nm lower, on the M6 track grid (222.208
against 222.210 um).

::

   markers by iteration:   9,997; 5,648; 4,829; 3,691; 3,106 (6th); 2,805; 2,715 (8th); ...;
                           2,247 (10th); 2,021 (11th); 1,828 in the final report
   total overflow:         1,997 (M6 1,361, M4 278, M2 239, M3 49, M5 50, M7 20)
   picture:                horizontal 1,880 in 1,751 gcells, vertical 117 in 77; worst bin 23
   runtime:                59 min 46 s (beside both partitions' detailed routes)

.. image:: csp_top-grt-55-overflow.png

Where: counted over the sixth iteration's report, 2,928 of the 3,106 markers are horizontal. 2,015
of those stand in the tracker's row, over the tracker itself, nine in ten of them within 25 um of its
west edge (213.55 um), at capacity 0 and usage 1 or more; the other 913 stand in the spine under the
tracker's west end. Over the tracker the top has no horizontal layer: M2 to M5 are the
tracker's obstruction and its M6 obstruction covers the whole tracker. So the east-west wires that
the spine under the tracker's west end cannot take are routed across the tracker's west end where
there is no track, the column of csp_top-grt-54 and csp_top-route-4.

The tracker's M6 holds its supply pins, pairs of 0.288 um straps every 5.4 um, and a few of its own
wires: its routed database (make's csp_tracker, 5_2_route.odb, this session) has 8,111 M6 shapes
covering 24.7% of its area, straps included. The flow's abstract marks the whole layer as obstructed
(``-bloat_occupied_layers``); without that option ``write_abstract_lef`` still merges neighbouring
shapes into blocks that cover 80% (351 rectangles); with ``-bloat_factor 0`` it writes the shapes
themselves. csp_top-grt-56 and csp_top-grt-57 route the same placement with M6 open over the
tracker between those shapes.
