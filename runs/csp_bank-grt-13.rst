csp_bank-grt-13: the bank with a 200-row band, global route
===========================================================

As csp_bank-grt-11, with the band at 200 rows (core 128.5 x 138.2 um).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278948        126729           45.43%             3 /  0 / 4761
   M3              390791        264687           67.73%             1 /  4 / 1485
   M4              301762        113422           37.59%             2 /  1 / 1590
   M5              285548         99349           34.79%             0 /  4 / 374
   Total          1257049        604187           48.06%             6 /  9 / 8210
   worst slack max -820.6
   worst slack min -31.0

.. image:: csp_bank-grt-13.png

The taller, narrower core leaves narrower channels and a gap of about 2 um between the fourth data
macro and the check macro, and the overflow more than doubled against 160 rows. Not kept.
