csp_top-cts-2: the top's LVT trunk on this round's partitions
=============================================================

The top taken to its clock tree on the partitions of csp_bank-route-10 and csp_tracker-route-8 (views
written from their tree databases, 4_cts.odb, since neither is finished), with the trunk and leaves
in LVT (``TRUNK_BUFFER = BUFx12f_ASAP7_75t_L`` at 112 um, leaves on ``BUFx24_ASAP7_75t_L``, SLVT
barred from the tree). Sources and flow of commit 532ce59: the mends of issue 31 sections 1, 2, 3, 5, 6
and 7, without the memory write path of section 4, which landed later. THREADS=8.

::

   top core 567.540 x 339.660 um, die 194735 um2 (the tracker 4.86 um wider than before)
   synthesis:                     41,937 cells, 6,915.6 um2
   global placement:              [ERROR GPL-0305] RePlAce diverged ... (first start, no -overflow)
   global placement, -overflow 0.3: ended at overflow 0.297, HPWL 1.81 m
   placement repair:              Inserted 10680 buffers in 4657 nets
   trunk, pass 2, bank pins at 301.4 ps: trunk_u_bank0 297/301 trunk_u_bank1 304/301 trunk_u_bank2 304/301
                                  trunk_u_bank3 295/301 trunk_tracker 312/301 trunk_divider 438/406
                                  register taps 516 to 543 against 531
   scan: 13662 flops on 1472 leaves stitched again in 8 chains
   repair after the tree:         setup -132.9 ps over 2,025 endpoints (_59663__copy3/ENA)
   hold repair:                   3,510 endpoints, worst -187.8 ps (cfg_rdata[15]) at its start

.. image:: csp_top-cts-2.png

The placement after repair: the spine's centre group and fences, and lines of repair buffers across
the open west region, where the spread stopped at an overflow of 0.3.

Trunk
-----

The LVT trunk reaches the bank pins in 295 to 304 ps at the slow corner with placement parasitics,
against 270 to 289 ps for the SLVT trunk of csp_top-grt-44 and 305.8 ps for the copy timed alone
(csp_top-trunk-1). With the bank's own tree (up to 273 to 285 ps on its routed layouts) that is
about 580 to 590 ps against the 590 ps limit before routing, and the tracker's pin comes 312 ps
after ``clk``, so its registers (up to 255 to 291 ps of its own) would pass 590 ps. The divider's gate
is 32 ps late. Routing adds to all of these (393 to 475 ps to the partition pins on csp_top-route-2).

Placement and timing
--------------------

Global placement diverged on its first start and was run again with ``-overflow 0.3``, which ended
the spread at an overflow of 0.297 (csp_top-grt-45 to -48 used the same). Setup after the tree,
-132.9 ps over 2,025 endpoints, is worse than csp_top-cts-1's -55.3 ps over 706; the worst endpoints
are the enables of the top's clock gate copies and ``u_host_tx`` registers of the counter copy and
stash compare that section 6 added. Hold repair started from -187.8 ps on the ``cfg_rdata``
registers of the ``cfg_clk`` domain behind the late divider gate.

Not reached
-----------

Global route, detailed route and every later stage. The run was stopped to land the session.
