csp_tracker-grt-2: the macros' height at 54%, global route
==========================================================

After csp_tracker-grt-1, the tracker keeps the buffer macros' height (95.85 um, as in
csp_tracker-route-5) and takes the width that puts the routed tracker's 5,290 um2 of cells at 54%:
134.568 um (die 135.648 x 96.93 um, 13,148 um2). Pins as before, the line buses over the west three
quarters of each edge east of the macros. Netlist csp_tracker-route-5's synthesis, THREADS=4.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              244366        185768           76.02%             2 /  1 / 32
   M3              344197        302556           87.90%             2 /  3 / 432
   M4              262968        191717           72.91%             2 /  1 / 81
   M5              287231        214264           74.60%             1 /  3 / 575
   M6              211928         96906           45.73%             2 /  1 / 85
   Total          1350690        991211           73.39%             9 /  9 / 1205
   Total wirelength: 682679 um

.. image:: csp_tracker-grt-2-overflow.png

The flow's global route stops on congestion (GRT-0116), so the tracker went no further. The overflow
lies under the north edge, where 1,536 line pins stand on 75 um of M3 and M5, and in a band at the
level of the upper macro's pins. The line buses now take nine tenths of each edge, and the tracker the
widest core that 13,450 um2 of die allows, 137.592 x 95.85 um at 52.5% (csp_tracker-grt-3).
