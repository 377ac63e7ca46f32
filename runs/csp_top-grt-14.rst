csp_top-grt-14: the new supply grid, through global route
=========================================================

The top of the frozen RTL was run from its synthesised netlist through global route on the flow of
commit 7cf8816, at THREADS=4, on the views of csp_bank-route-5 and csp_tracker-route-5. The changes
from csp_top-grt-13 are those of the supply grid of csp_top-ir-1: rows cut 1.08 um from the
partitions, the top's M6 pairs at 10.8 um pitch in place of 21.6, M7 pairs 0.544 um wide, M8 and M9
of 1.6 um at 5.4 um pitch and the wider via cut pitches. The run judges what the grid costs in
routing; its drop was measured only on csp_top-route-1's placement (csp_top-ir-1).

.. image:: csp_top-grt-14-overflow.png

======================================  ===================  ===================
figure                                  csp_top-grt-13       csp_top-grt-14
======================================  ===================  ===================
setup after the tree's repair           -272.7 ps, 437       -269.0 ps, 260
                                        endpoints            endpoints
setup at global route (slow)            -499.1 ps            -541.4 ps
violating endpoints, their sum          3,337, -369.9 ns     3,855, -288.1 ns
hold at global route                    -253.7 ps            -181.6 ps
global route overflow                   565                  786
======================================  ===================  ===================

Overflow by region (scripts/top_overflow.py):

::

   region                               M2       M3       M4       M5       M6       M7     total
   tracker                               3        7        3       14      315        9       351
   channel west of the tracker           3       46        5       14       46       19       133
   beside the tracker                   42        4       21        1       24        4        96
   row channel                           7       30        4       25        2       19        87
   bank0                                 0        2       41        4       12        8        67
   bank2                                 3        1        9        2       27        0        42
   engine strip                          1        0        5        0        1        0         7
   bank1                                 0        0        0        0        1        0         1
   total                                59       90       88       60      428       59       784

The doubled M6 takes its toll around the tracker, where the top's M6 was already short (315 on M6
against 233), and in the rows beside it. The summed setup miss fell by a fifth and hold improved,
while the worst path is now a scan input into bank 2's chain (-541.4 ps over 10 endpoints). Groups at
global route:

::

   worst (ps)  endpoints  start -> end
      -541.4         10   scan_in[] -> u_bankN/scan_in[]
      -476.1        224   u_bankN/rsp_data[] -> u_host_tx.data_inverted[]
      -418.3         69   u_rsp_route.granted[] -> u_host_tx.data_inverted[]
      -385.9      1,188   u_bankN/rsp_data[] -> u_eng_if.slot_inverted[][]
      -354.4          2   u_bankN/rsp_type[] -> u_bankN/rsp_ready
      -339.9         87   u_bankN/rsp_data[] -> u_tracker/brsp_data[]

The grid is kept, since the top's drop cannot meet its 2% without it, and the M6 pitch over the
tracker's surroundings is the first thing to revisit if detailed routing does not converge there.
A detailed route of this database (nineteen iterations allowed, on the make command line) was ended
by the out-of-memory killer 15 minutes in, while sign-off's checks of csp_top-route-2 shared the
machine, so a second try ran it at THREADS=12 from the flow of commit d93cfe1 with the same override. It
was stopped after four iterations for the session's close, with no database written:

::

   iteration                0        1        2        3
   csp_top-route-2     47,680   17,746   17,453    5,796
   this database       55,385   22,396   21,971    8,965

The new grid and the fence cost the router about a sixth more violations at each step, and they fall
at the same rate, so the layout is expected to route with the longer iteration budget. No drc has
been run on the grid.
