csp_bank-grt-9: the bank's clock tree without hold repair, global route trial
===============================================================================

To find what raised the bank's overflow from 926 (csp_bank-grt-8) to 4,144 after its clock tree
(csp_bank-route-2), the clock tree of commit c02d486 was run again on the same placement with setup
repair only (hold left for later), and routed globally with 30 congestion iterations and congestion
allowed (the trial script, THREADS=6).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278535        126104           45.27%             2 /  0 / 2016
   M3              389755        251517           64.53%             1 /  2 / 49
   M4              300054        113831           37.94%             3 /  0 / 697
   M5              284833         84375           29.62%             1 /  1 / 21
   Total          1253177        575827           45.95%             7 /  3 / 2783
   [INFO GRT-0018] Total wirelength: 418733 um

.. image:: csp_bank-grt-9.png

Without the hold repair's delay cells the overflow is 2,783, so they account for about 1,360 of the
4,144; the clock tree and its setup repair account for about 1,860 over the placement's 926. The hold
misses are at the bank's inputs, whose minimum input delay is set at the mean clock arrival while the
gated entry registers arrive later; both the input budget and the gated registers' arrival are for the
next run.
