csp_bank-grt-14: a band along the south edge as well, global route
==================================================================

The nets that overflow in csp_bank-grt-12 cross the fourth data macro low in the core, between channel B
and the check macro at the foot of the east column, and the only way round was the north band. This run
keeps 160 rows along the north edge and adds 40 along the south edge, below the macro row (core 128.5 x
138.2 um, the same outline as csp_bank-grt-13). The placement regions leave the south band to routing:
no cell is given to it, and regions without cells are not made, since an empty one stopped the global
placer (GPL-0304). Commit 50a2e0a with the floorplan change, THREADS=3.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278974        124860           44.76%             1 /  0 / 118
   M3              390063        260146           66.69%             0 /  1 / 73
   M4              301374        122546           40.66%             2 /  1 / 146
   M5              285016        119909           42.07%             1 /  1 / 76
   Total          1255427        627461           49.98%             4 /  3 / 413
   worst slack max -519.8
   worst slack min -139.1

.. image:: csp_bank-grt-14.png

=====================  ==============  ===========  ========  ===================
run                    rows N + S      core (um)    overflow  setup est. (ps)
=====================  ==============  ===========  ========  ===================
csp_bank-grt-11        120 + 0         152.5x116.6     4,141  -825.6
csp_bank-grt-12        160 + 0         139.5x127.4     1,479  -906.1
csp_bank-grt-13        200 + 0         128.5x138.2     8,210  -820.6
csp_bank-grt-14        160 + 40        128.5x138.2       413  -519.8
=====================  ==============  ===========  ========  ===================

The hold estimate of -139.1 ps came from the clock tree, not the data: setup repair after the tree had
put a BUFx2 on the root net ahead of three of its four branches (65 ps, 139 ps of slew) and two more
behind a clock gate, so that the entry registers of the low half were clocked 230 ps after the mean
arrival that the input budgets assume. csp_bank-grt-13 had one such buffer; csp_bank-grt-12 and the
tracker none. Clock nets are now held from that repair (dont-touch while it runs), and the tree was
built again from this placement for csp_bank-route-4. The 160 + 40 rows are the bank's floorplan from
commit 91b09cf on.
