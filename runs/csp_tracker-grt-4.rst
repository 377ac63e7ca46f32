csp_tracker-grt-4: the rebuilt tracker at its earlier outline, global route
===========================================================================

The tracker on the RTL changed after freeze (an entry freed at its install's grant, with an install
record per entry, commits 82768e0, aaabe55 and 2f84424) at the outline of csp_tracker-route-5, after
three outlines within 13,450 um2 failed global route (csp_tracker-grt-1 to -3): core 151.848 x 95.85
um, die 152.928 x 96.93 um (14,823 um2), the line pins over three quarters of each edge. Commit
5e8f41c, THREADS=5, in the build of the partitions' rebuild. It was meant to be routed as
csp_tracker-route-6.

::

   congestion report at iteration 10 of 30: 82 grid cells over (csp_tracker-grt-3: 4,217)
   Total          1567292        992482           63.32%             0 /  0 /  0
   Total wirelength: 655960 um
   after the tree: 5,136 setup and 5,025 hold endpoints repaired; at global route 1,746 setup and
     285 hold endpoints repaired, then repair_design with a 35% slew margin
   check_layout.py on the tree's database: csp_tracker utilisation 48.2% (5518 of 11442 um2)

.. image:: csp_tracker-grt-4-overflow.png

The tracker routes globally without overflow at its earlier outline, as csp_tracker-route-5 did, with
about 4% more cells than there (5,518 um2 at the tree against 5,290 routed). The flow's second slew
pass after global route ended in an incremental global route that had not returned after 22 minutes
on one thread (its first took 42 seconds), and the run was stopped there to leave the machine to the
CI dry run before the landing. The tracker has no routed layout on the new RTL, and its last sign-off
pass (csp_tracker-eco-2) is on the RTL before the change. The picture is the congestion report at
the tenth iteration, before it cleared.
