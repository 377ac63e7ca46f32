csp_bank-grt-11: the bank with a 120-row band, clock tree and global route
==========================================================================

The bank of commit 29b9054 (23,139 synthesised cells, port registers gated) was floorplanned with the
120-row band of the earlier runs (core 152.5 x 116.6 um), placed with the placement regions, taken
through the clock tree (gates split by count and by a 20 um span, a second hold pass) and routed
globally by the project's step (30 congestion iterations) at THREADS=4.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278417        130115           46.73%             4 /  0 / 3039
   M3              389755        255174           65.47%             1 /  4 / 120
   M4              300054        113948           37.98%             4 /  0 / 958
   M5              284833         83952           29.47%             1 /  1 / 24
   Total          1253059        583189           46.54%            10 /  5 / 4141
   worst slack max -825.6
   worst slack min -48.4

.. image:: csp_bank-grt-11.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py). Nearly all of it is horizontal,
over the second and fourth data macros at every height: check-bit and control nets that cross from a
channel to the check macro and the control column, where only the band carries east-west wires. The
estimates after global route are before any repair (the ECO stage repairs the bank).
