csp_top-grt-54: the top with a fill inverter at each tracker pin, to global route
===============================================================================

The top made again from synthesis's netlist (sources of commit b41ea73, floorplan of commit cf9794c,
THREADS=6) on the partitions' routed views of csp_bank-eco-5 and csp_tracker-eco-4, in a trial build
folder, through ``make grt-csp_top`` (thirty congestion iterations, ``global_route_congested.tcl``).
The one change against csp_top-cts-3 and csp_top-grt-53 is TRACKER_FILL_TAPS: each of the tracker's
512 fill pins takes an inverter of its own on host_rx's line register, at the pin (``tracker fill
taps: 512`` in the floorplan log), where csp_top-grt-53 routed every line bit from the host strip
round the tracker to the spine and back up to the tracker's north pins.

::

   floorplan to the tree:        22:07 to 22:36 (csp_top-cts-3: about 1 h 20 with synthesis)
   placement repair:             Inserted 9364 buffers in 3803 nets
   trunk, pass 1:                bank pins 299 to 308 ps against 305, tracker 292, taps 522 to 547
                                 against 535, divider 409 against 410 (placement parasitics)
   repair after the tree:        final WNS -274.4 ps, 3,108 endpoints (u_host_tx.req_credits[5])
   hold repair:                  Inserted 964 hold buffers (3,171 in csp_top-cts-3)
   global route:                 runtime 03:16:15; total overflow 960 (M6 649, M4 185, M2 93)
   on the global route:          worst slack max -2772.2 ps, min -731.5 ps (estimates)

Congestion markers by iteration, against csp_top-grt-53 on the same RTL without the taps:

::

   iteration     2       6      10     13     16     20     23     27    final
   grt-54     10,185  4,270  2,592  1,551  2,122  1,927  1,503  1,163    823
   grt-53     11,254  5,391  3,869  3,790  3,280  3,452     (stopped at 22)

.. image:: csp_top-grt-54-overflow.png

Where
-----

The block at the tracker's north-east corner is gone from the seventh iteration on. What remains
(845 horizontal in 812 gcells, 11 vertical) is the column beside and under the tracker's west end, as
in csp_top-grt-44 to -52: at the twenty-third iteration its markers named, besides unnamed repair and
logic nets, ``grant_req_data`` 1,567 times (the request buses of banks 0 and 1),
``u_rsp_route.pair_west_data`` 739, ``shared_data``, ``ins_data_south`` and ``bank_rsp_data`` about
270 each. csp_top-grt-52, on the RTL before this round, kept 155 there after thirty iterations.

Timing
------

The repair after the tree leaves -274.4 ps, read on the 4_cts database with placement parasitics: the
worst path runs from ``u_host_tx.hold_addr[36]``, clocked behind a gate copy whose output takes 164 ps
(the launch is 143 ps later than the capture), through the head's address compare with the memory
write table and the stash checks across the die, into ``req_credits[5]`` (1,280 ps of data path
against a 1,176 ps period). That is csp_host_tx's send decision (``hold_inflight``) in one cycle, and
the floorplan does not change it.

Not reached
-----------

Detailed route, the top's ECO and every later stage; the global route's overflow is still above what
detailed routing has cleared on this design.
