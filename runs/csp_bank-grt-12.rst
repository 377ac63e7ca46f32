csp_bank-grt-12: the bank with a 160-row band, global route
===========================================================

As csp_bank-grt-11, with the band at 160 rows (BANK_BAND_ROWS, core 139.5 x 127.4 um). The layout went on
to detailed routing as csp_bank-route-3.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              279143        124498           44.60%             2 /  0 / 1059
   M3              389715        256222           65.75%             0 /  2 / 36
   M4              301722        113793           37.71%             1 /  0 / 372
   M5              285736         94259           32.99%             0 /  1 / 12
   Total          1256316        588772           46.86%             3 /  3 / 1479
   worst slack max -906.1
   worst slack min -52.7

.. image:: csp_bank-grt-12.png

What overflows is horizontal over the fourth data macro (x 98 to 116 um), below y 85 um, and a little
over the second. The worst setup path runs from the check macro's read data through the SEC-DED
syndrome tree to ``rsp_status``, with a 63 fF wire on ``rd_out[8]`` (487 ps) and an unbuffered 48 fF
net of 705 ps slew: the detour of nets that cross the macro row, not yet repaired.
