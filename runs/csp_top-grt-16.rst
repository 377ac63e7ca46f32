csp_top-grt-16: the compact floorplan through the tree, global route stopped
============================================================================

The second trial of the compact floorplan, with the fences dropped before the tree and the
partitions' views written from their clock tree databases: the bank of csp_bank-grt-16 (139.536 x
118.26 um core) and the tracker of csp_tracker-grt-2 (134.568 x 95.85 um). The tracker is shorter than
a bank row and stands at its top, against the host strip. Core 508.032 x 305.64 um (column 30.24,
centre column 50.11, host strip 30.24, engine strip 25.92 um), die 510.192 x 307.8 um, 157,037 um2.
The top's netlist is the frozen RTL's synthesis, THREADS=5.

::

   trunk column x 197.0, row channel y 151.7
   48 register taps
   pass 1, bank pins at 278.8 ps: trunk_u_bank0 278/279 trunk_u_bank1 278/279 trunk_u_bank2 278/279
     trunk_u_bank3 279/279 trunk_tracker 332/342 trunk_divider 501/339 (taps 449 to 477 against 464)
   [INFO RSZ-0046] Found 4077 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5058 hold buffers.
   cts final: worst slack max -2950.95 (u_snoop.head_ptr[1] into host_d2h_rsp_fwd, through an INVx1
     driving 97 loads and 271 fF at 4.3 ns of slew)
   global route, congestion iteration 5 of 10: 20,000 grid cells reported, horizontal 55,780,
     vertical 30,350

.. image:: csp_top-grt-16-overflow.png

The trunk down the centre column reached every bank pin in 278.8 ps at the slow corner with placement
parasitics (the plan's 300 ps; 393 to 475 ps on the routed csp_top-route-2), balanced within 1 ps, and
the tracker's within 10 ps of its target. The divider's gate in the west column came 162 ps after its
target, since no trunk station stands near it. The taps met their target within 15 ps.

The global route did not converge: after five of its ten congestion iterations (about an hour) the
overflow lay horizontal over the whole west half, over banks 0 and 2 and the west column, where the
top has only M6 across a bank. The run was stopped there. In this floorplan every bus between the
centre column and the west column (the memory port's waiting line, the line select's outputs) and the
host strip's traffic toward the west column cross the west banks on M6, which the old floorplan
carried in its wide strips and channels (csp_top-grt-11: 278). The compact top needs its east-west
buses planned onto the strips and the row channel, or its column units moved beside the line select,
before another global route. Setup after the tree is also far from closed: a fanout of 97 on an
INVx1 in the snoop path was left unrepaired.
