csp_bank-grt-2: the bank's global route with a band of 80 rows
===============================================================

The bank of commit d00c69b with the band of 80 rows (core 157.5 x 105.8 um) went through placement,
the clock tree with its gates on the register tree and timing repair, and stopped in the flow's global
route (GRT-0116) after 30 congestion iterations.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              249394        148474           59.53%             6 /  2 / 14376
   M3              350060        247299           70.64%             2 /  5 / 807
   M4              272551        102084           37.46%             6 /  1 / 3682
   M5              255263         81824           32.05%             1 /  2 / 81
   Total          1127268        579681           51.42%            15 / 10 / 18946

.. image:: csp_bank-grt-2.png

The overflow halved against csp_bank-grt-1 and is still horizontal over the data macros D1, D2 and
D3, but now in thin stripes at regular heights from the band to the south edge (placement in
csp_bank-cts-1.png). The stripes are the scan chains: the chains were stitched along a serpentine of
about 65 row bands over the whole core, so every band crossed the macro row from channel A to the
control column. The chains now run in column bands (SCAN_ORDER = columns), which cross the macro row
only where one band turns into the next.
