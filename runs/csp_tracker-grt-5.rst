csp_tracker-grt-5: 54% within 13,850 um2, global route
=======================================================

The tracker at the outline derived at 54% over its placeable core: core 141.804 x 95.85 um, die
142.884 x 96.93 um (13,850 um2), 54.1% for the 5,518 um2 of csp_tracker-grt-4's tree. The line pins
spread over the west four fifths of each edge, over the buffer macros on M5 and east of them on M3
and M5 (1,536 of 4,310 free tracks, 36%), and control took the east fifth. Tree buffers LVT. Commit
35eb52a's flow on the synthesis of csp_tracker-grt-4, THREADS=5.

::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        261520   206668      79.03%        6 /  1 /  125
   M3        367694   326380      88.76%        1 /  5 /  512
   M4        281841   214643      76.16%        4 /  1 /  206
   M5        304474   236964      77.83%        1 /  6 /  611
   M6        223602   122322      54.71%        4 /  1 /  138
   Total    1439131  1106977      76.92%       16 / 14 / 1592
   [ERROR GRT-0116] Global routing finished with congestion.

.. image:: csp_tracker-grt-5-overflow.png

Two places overflowed after 30 congestion iterations. Every layer overflowed at the south-east
corner, under the south edge's control pins: the engine tag lookups, their registers and 383 hold
buffers gathered there, pulled by the tag pins in the corner. M3 and M5 overflowed in a band at the
lower end of the upper buffer macro, where the low half of the north pins' lines and the high half
of the south pins' lines cross the middle of the core to their macros. The next run puts the control
pins among the line pins over each whole edge (30% and 31% of 5,585 free tracks), and global route
holds back 15% of M3 to M5 in place of 25%, as the bank does (csp_tracker-route-6).
