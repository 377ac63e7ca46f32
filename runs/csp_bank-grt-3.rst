csp_bank-grt-3: the bank's global route with column-band scan chains
=====================================================================

The bank of commit e591be4 (band of 80 rows, scan chains stitched in column bands) went through
placement, the clock tree and timing repair and stopped in the flow's global route (GRT-0116) after 30
congestion iterations.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              249293        135332           54.29%             5 /  2 / 9833
   M3              350060        243201           69.47%             2 /  5 / 487
   M4              272551        100851           37.00%             5 /  0 / 2566
   M5              255263         81358           31.87%             1 /  3 / 76
   Total          1127167        560742           49.75%            13 / 10 / 12962

.. image:: csp_bank-grt-3.png

The overflow fell from 18,946 to 12,962 and is still horizontal over data macros D1, D2 and D3. The
router's guides put 291 nets on M2 or M4 over a macro. Their ends: the write data register
(``data_wdata``, 132 pins of the 291 nets), the data macros' read outputs (29 nets) and the check-bit
macro's read outputs (25 nets), that is the line and its check bits travelling between the channels
and the check-bit macro and SEC-DED logic at the east end; scan links and gate outputs make up a few.
The band is raised to 120 rows (32.4 um).
