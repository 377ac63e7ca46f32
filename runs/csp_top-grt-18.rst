csp_top-grt-18: the row floorplan's first trial, global route of the global placement, stopped
==============================================================================================

The first top on one bank row under a full-width spine (the plan, Floorplan, Top): banks R0, R0, MY
and MY along the south edge with 5.4 um channels, the tracker R0 over the spine's middle, core 567.54
x 339.66 um (engine strip 10.8, bank row 139.32, spine 71.01, tracker row 96.93, host strip 21.6 um),
die 569.70 x 341.82 um, 194,735 um2. The partitions are csp_bank-route-8 and csp_tracker-route-6,
with views written from their routed databases, and the top's netlist is the synthesis of main at
commit b430e25 (37,184 cells). The floorplan is commit cabcaf4's bus plan with an early floorplan
script, THREADS=8.

The trial routes the global placement (``make grt-placed-csp_top``): the same global route as the
flow's, on 3_3_place_gp.odb, before repair, legalisation and the tree, with the clock as one net. A
floorplan's overflow stands where its buses run whatever the tree does, and the trial saves the
half hour that the top's tree took on csp_top-grt-17.

::

   fence centre: 10559 registers, 2540.2 um2 of 8952.7 um2, (217.728 153.360) to (351.972 220.050)
   fence memory_buffer: 557 registers, 203.0 um2 of 811.3 um2, (202.878 222.210) to (211.248 319.140)
   global placement: worst slack max -1369.7 ps (no repair)
   congestion iteration 5 of 10: horizontal 26,245 in the 10,000 gcells listed (the report's
     limit), vertical 1,866 in 1,295

.. image:: csp_top-grt-18.png

.. image:: csp_top-grt-18-overflow.png

One fence held the line select's last stage, every bank's request registers with their muxes and
csp_eng_if's registers, 10,559 cells, and it filled the whole spine under the tracker. Everything
else of the centre was pushed out of it, and the host strip over the tracker took host_rx, the
ingress, the snoop unit and host_tx. The overflow is horizontal, in the spine under the tracker, in
the host strip over it, and over the tracker itself, where the top has no horizontal track and the
router spills what the strips beside it cannot take. The run was stopped in its sixth congestion
iteration. The next trial puts each bank's request registers over its own pins, keeps the muxes and
the select in a smaller centre fence, and moves the ingress beside the tracker.
