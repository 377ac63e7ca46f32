csp_top-grt-53: global route of csp_top-cts-3's tree, stopped while its overflow rose
=====================================================================================

The congested global route (``global_route_congested.tcl``, thirty congestion iterations, a tenth of M4
to M7 in reserve) on csp_top-cts-3's tree, as ``make final-csp_top`` runs it, THREADS=6. The router's
congestion report of each iteration was read as it was written, counting its markers and summing
their overflow:

::

   iteration   markers   overflow (sum)   written
   2           11,254                     15:43
   6            5,391                     15:51
   10           3,869                     16:06
   13           3,790                     16:19
   16           3,280    4,020            16:37
   19           3,327                     17:07
   20           3,452                     17:33
   21           5,481    9,592            17:48

The count fell to a floor of about 3,300 by the sixteenth iteration and then rose, with each iteration
taking 15 to 26 minutes, while csp_top-grt-52 (commit 3f33072, the RTL before issue 31's mends) fell
to 316 at its nineteenth and 155 at its thirtieth. The run was stopped at the twenty-second iteration.

.. image:: csp_top-grt-53-overflow.png

Where
-----

At the twenty-first iteration the horizontal overflow (7,336 in 4,337 gcells) stands in three places:
the column under and beside the tracker's west end, as in csp_top-grt-44 to -52; a block at the
tracker's north-east corner, up to 90 tracks over in one bin, which no earlier route showed; and a
column between banks 1 and 2 under the centre group. The vertical overflow (2,256) is a band in the
spine under the tracker's east half and the same north-east corner. Summed over the bins, horizontal
overflow lies at x = 300 to 360 um (4,157) and 180 to 240 um (2,100).

The tracker is 4.86 um wider than in csp_top-grt-52 (the stash match), and the top has 43,713 cells
at synthesis against 40,299, the memory write path of section 4 and the stash counter copies of
section 6 among them. The 2,319 markers at x = 330 to 356 um and y above 253 um (the north-east block) name, besides
unnamed repair and logic nets, ``flit_data`` 1,072 times (the host receive line from the host strip
down to the ingress), ``u_host_tx.up_addr`` 212 times and the host strip's east trunk nets. Why this
line now crowds beside the tracker's east end, its wider outline or the new logic of sections 4 and
6, is not yet read: the ends of those nets are the next step, before any change to the floorplan.

Not reached
-----------

Detailed route, the top's ECO and every later stage of the top.
