csp_top-cts-3: the top's tree on this round's RTL and partitions
================================================================

The top made again from a clean build folder on every mend of issue 31 (sources and flow of commit
b41ea73, with section 4's memory write path, which csp_top-cts-2 lacked), THREADS=6. The partitions'
views came from their floorplans for the top's floorplan and placement, and from their tree
databases (4_cts.odb) for the top's tree, written one corner a session; the partitions are those of
csp_bank-eco-4 and of the tracker's run beside it.

::

   synthesis:                       43,713 cells, 7,374.0 um2 (41,937 and 6,915.6 in csp_top-cts-2)
   die and core:                    569.700 x 341.820 um, core 192,770.6 um2 (the row floorplan)
   global placement, -overflow 0.3: ended at overflow 0.2988, HPWL 1.82 m
   placement repair:                Inserted 9870 buffers in 4271 nets
   trunk, pass 1, bank pins at 301.1 ps: trunk_u_bank0 296/301 trunk_u_bank1 304/301 trunk_u_bank2 303/301
                                    trunk_u_bank3 295/301 trunk_tracker 311/301 trunk_divider 391/406
                                    register taps 516 to 540 against 531
   scan: 14822 flops on 1616 leaves stitched again in 8 chains, 75 buffers removed
   repair after the tree:           3,574 endpoints; final WNS -247.4 ps over 2,341 (u_host_tx.req_credits[2])
   hold repair:                     3,947 endpoints, Inserted 3171 hold buffers, worst +10.0 ps after it

.. image:: csp_top-cts-3.png

The tree's database: the centre group under the tracker and repair buffers spread over the open
west and north regions, where global placement stopped at an overflow of 0.3.

Trunk
-----

The LVT trunk (``BUFx12f_ASAP7_75t_L`` at 112 um, LVT leaves, no SLVT in the tree) reaches the bank
pins in 295 to 304 ps and the tracker's in 311 ps at the slow corner with placement parasitics, the
figures of csp_top-cts-2 within a picosecond, and the divider's gate now lands 15 ps early (391
against 406 ps) in place of 32 ps late.

Timing
------

Setup after the tree's repair is -247.4 ps over 2,341 endpoints, against -132.9 ps over 2,025 in
csp_top-cts-2; the worst endpoints are ``u_host_tx``'s credit counters and the stash compare of
section 6. The flow's own report after the tree (4_cts_final.rpt) reads -763.5 ps of setup and
-462.4 ps of hold on ``mem_bid`` into ``memwr_b_id``, an input register clocked 480 ps after the port
with the input delay counted from 0. The repair in the same step, which ran after the trunk script,
reported neither, and why the two differ is not yet read.

Not reached
-----------

Global route ran thirty congestion iterations (``global_route_congested.tcl``) from 15:36; the
eighteenth began 1 h 25 min later, each then taking about 25 minutes, so neither its overflow nor any
detailed route is known from this run.
