csp_top-grt-44: the ingress over the centre group at a fill of 40%, stopped
===========================================================================

csp_top-grt-43's floorplan with ``CENTRE_FENCE_FILL`` at 0.40 in place of 0.48, so that the centre
group's and the ingress's own wiring take a wider band (233 um against 194 um). Same netlist and
partitions, ``make grt-csp_top THREADS=8 CENTRE_FENCE_FILL=0.40`` on commit 08cda73 with the order
of csp_top-grt-43.

::

   fence centre: 14684 registers, 2485.6 um2 of 6169.7 um2, (168.480 169.290) to (401.652 195.750)
   fence ingress: 3455 registers, 1259.3 um2 of 3147.8 um2, (168.480 197.910) to (401.652 211.410)
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  335 overflow: 0.134 HPWL: 1672211775
   [INFO RSZ-0038] Inserted 9783 buffers in 4208 nets.
   pass 1, bank pins at 275.0 ps: trunk_u_bank0 271/275 trunk_u_bank1 289/275 trunk_u_bank2 288/275
     trunk_u_bank3 270/275 trunk_tracker 279/275 trunk_divider 397/380 (taps 491 to 516 against 505)
   repair_timing final: WNS -55.672 ps, 684 violating endpoints
   [INFO RSZ-0046] Found 7054 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7603 hold buffers.

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-41 (H and V)"

   "2", "17,063", "244", "13,240 and 2,479"
   "4", "8,950", "664", "6,093 and 2,151"
   "6", "5,944", "344", "4,432 and 1,769"
   "8", "4,590", "201", "3,691 and 1,612"
   "9", "5,062", "171", "4,156 and 1,551"

.. image:: csp_top-grt-44.png

.. image:: csp_top-grt-44-overflow.png

Global placement blew up as in csp_top-grt-43 (40% and 48% more wire in two steps), but this time
the placer called it a divergence and went back to its iteration 335, before the spread, at an
overflow of 0.134. Repair then needed 9,783 buffers. With the ingress over the centre group the
vertical overflow between the fences is gone (171 at the ninth iteration against 1,551). What is
left is horizontal, in a column 50 um wide from x 214 um, under the tracker's west end from the bank
pins up to the tracker and over bank 1 on M6: the request buses of banks 0 and 1, the west pair line,
the tracker's engine fill line and the select's line to the memory write buffer, all crossing the
centre group's west part. The overflow stopped falling after the eighth iteration and the run was
stopped in the twelfth.

Hold repair took 7,603 buffers, most of them on the scan inputs of the top's registers and on
``cfg_clk`` paths. csp_top-grt-41 took 7,055 (counted in its tree database); its record gave 139,
the count that the repair prints for its last pass only.

A second global route of the same tree database with twenty congestion iterations (eight threads)
repeated the figures above exactly through the ninth report and wrote no report after it; it was
stopped in its seventeenth iteration for csp_top-grt-51.
