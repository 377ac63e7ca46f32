csp_top-grt-15: the compact floorplan, first trial (stopped in the clock tree step)
==================================================================================

The first top on the compact floorplan (flow/csp_top/floorplan.tcl): the banks in two rows of two
with the centre column between them, the tracker at the east end of the north row, the west column,
the host and engine strips at 28.08 and 23.76 um, core 502.416 x 301.32 um (die 504.576 x 303.48 um,
153,130 um2). The partitions were csp_bank-grt-15's and csp_tracker-grt-1's outlines, with views
written from their global placement. The top's netlist is the frozen RTL's synthesis (as
csp_top-route-2), THREADS=6.

::

   top core 502.416 x 301.320 um: column 30.240, centre 69.984, host strip 28.080, engine strip 23.760, channels 10.800
   fence engine_port: 3255 registers, 1186.4 um2 of 8953.1 um2, (1.080 1.080) to (503.496 18.900)
   fence memory_port: 571 registers, 208.2 um2 of 5140.9 um2, (1.080 21.330) to (24.300 242.730)
   fence line_select: 1024 registers, 223.9 um2 of 5217.0 um2, (171.990 112.320) to (241.920 186.840)
   pass 0, bank pins at 459.8 ps: trunk_u_bank0 456/460 ... trunk_tracker 1113/523
   [INFO DPL-0034] Detailed placement failed on the following 529 instances:
   [ERROR DPL-0036] Detailed placement failed.

.. image:: csp_top-grt-15.png

Two faults of the trial stopped it. The partition views came from global placement, where a
partition has no clock tree, so each clock pin carried every register's clock pin (452 fF in the
bank's view against 14 fF with a tree) and the trunk read 460 ps to the bank pins and 1,113 ps to the
tracker's. Views are now written from the clock tree database where there is one (Makefile,
view_source). After the tree's repair, 529 cells found no row: 268 hold buffers, 110 repair cells,
66 port buffers and 40 wire buffers, most of them in the strips beside the port fences, which take
18 um of the 24 um engine strip and 23 um of the 30 um west column and stayed in force through the
tree. The fences now only steer global placement and are dropped with the line select's before the
tree (flow/csp_top/clock.tcl), and legalisation after the tree takes the top's reach of 800 x 200 um
(DETAIL_PLACEMENT_ARGS) as the flow's own step does.
