csp_bank-grt-1: global route trial of the bank with a band of 40 rows
======================================================================

The bank of commit d00c69b (outline sized at 40% on the synthesised cells with scan, core 175.4 x
95.0 um, a band of 40 rows above the macro row) was placed, its clock tree built with the gates on
the register tree, and its clock tree database routed globally on M2 to M5 with the platform's
adjustment of 0.25 and two congestion iterations. The flow's own global route of the same database
was still running extra iterations after 30 rounds and was stopped.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              250542        127093           50.73%             7 /  1 / 19375
   M3              350124        187555           53.57%             1 /  8 / 332
   M4              273580        112702           41.20%             8 /  1 / 18895
   M5              254893         75289           29.54%             1 /  5 / 45
   Total          1129139        502639           44.52%            17 / 15 / 38647

.. image:: csp_bank-grt-1.png

The placement (csp_bank-pl-2.png) and the map agree: the overflow is horizontal and lies over the
data macros D1, D2 and D3, from the band down to the south edge, while channel A, channel B and the
control column beside the tag and check macros are clear. The macros block M1 to M4 and M5 runs
north to south, so over the macro row there is no horizontal track at all, and the router put there
what the band could not take: the wires between the control column and the two channels. The band
of 40 rows (10.8 um) gives about 390 horizontal tracks on M2 and M4 at this adjustment.

The next floorplan doubles the band to 80 rows.
