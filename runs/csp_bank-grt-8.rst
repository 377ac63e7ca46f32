csp_bank-grt-8: wider channels with the placement regions
=========================================================

The bank of commit 1fb4baf with the placement regions of flow/csp_bank/regions.tcl, where a control
cell fed by one half only now goes with that half, the utilisation target lowered from 40% to 36% and
the channels given 42% of the free width each instead of 36% (core 152.5 x 116.6 um, channels 27.4 um
between the macro halos' outer edges), was placed with repair_design and detailed placement and
routed globally with 30 congestion iterations and congestion allowed (the trial script, THREADS=8),
without a clock tree.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              279986        120540           43.05%             2 /  0 / 639
   M3              389755        243821           62.56%             0 /  1 / 16
   M4              300054        106380           35.45%             2 /  0 / 269
   M5              284833         82748           29.05%             1 /  1 /  2
   Total          1254628        553489           44.12%             5 /  2 / 926
   [INFO GRT-0018] Total wirelength: 396890 um

Overflow fell from 4,891 without regions (csp_bank-grt-4) and 30,735 with the first regions
(csp_bank-grt-7) to 926, and wirelength from 547,158 to 396,890 um. What remains is horizontal, over
the fourth data macro between channel B and the control column, where its address and the high half's
check bits cross to the east end. Setup after placement at the slow corner (flow/common/place_report.tcl): WNS
-125.0 ps, TNS -0.23 ns, before the clock tree's repair; grt-7's placement had -192.3 ps and -5.91 ns.

.. image:: csp_bank-grt-8.png

.. image:: csp_bank-pl-3.png

The layout picture is the global placement: each half's cells in its channel and in the band above
its two macros, the control in the band east of the fourth macro and in the column beside the check
and tag macros. This placement went on to the clock tree and routing (csp_bank-route-2).
