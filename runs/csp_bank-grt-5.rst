csp_bank-grt-5: a band of 160 rows, global route trial
======================================================

The bank of commit d3ff60b with its band raised from 120 to 160 rows (``BANK_BAND_ROWS=160``, core
130.9 x 127.4 um, the width shrinking as the utilisation target keeps the area) was placed with
repair_design and detailed placement and routed globally with 30 congestion iterations and congestion
allowed (flow/common's trial script, THREADS=4), without a clock tree.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              250602        101806           40.62%             2 /  1 / 4355
   M3              351812        213403           60.66%             1 /  2 / 536
   M4              272578         81183           29.78%             1 /  0 / 951
   M5              256325         70792           27.62%             0 /  2 / 172
   Total          1131317        467184           41.30%             4 /  5 / 6014

.. image:: csp_bank-grt-5.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py over the trial's report). Of
5,442 overflowing cells, 5,307 are horizontal, and they stand over the data macros, not in the band:
the band was not full. The router sends nets between the channels and the east end straight over the
macros, where no horizontal layer is free, rather than around through the band. A taller band
therefore does not remove the overflow, and the bank stays at 120 rows. What removes it is keeping
the line's wiring inside its channel (the check bits of each half computed in that half's channel) or
blockages that keep the placer's logic out of the channels' far ends; neither is in this session.
