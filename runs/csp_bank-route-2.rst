csp_bank-route-2: the bank with placement regions through its clock tree into detailed routing
==============================================================================================

The placed bank of csp_bank-grt-8 (commit c02d486, core 152.5 x 116.6 um) was taken through the clock
tree (clock gates of at most 12 registers, repair with 100 ps of setup margin), the project's global
route step that keeps the overflow, and the flow's detailed routing at THREADS=6. Detailed routing was
stopped after 15 iterations because it had stopped converging.

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
clock tree                             637 gate copies; setup met with placement parasitics
                                       (+11.3 ps); hold repair found 7,597 endpoints and left
                                       -53.3 ps, port inputs to the entry registers
global route, 30 iterations            overflow 4,144 (926 before the clock tree, csp_bank-grt-8)
after global route, estimates          setup WNS -1,084.3 ps, hold -93.9 ps
detailed route                         30,553 violations after the first iteration, 1,114 after
                                       15 (1,144, 1,123, 1,114 over the last three)
=====================================  ==========================================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278535        129574           46.52%             3 /  0 / 2879
   M3              389755        255890           65.65%             1 /  5 / 114
   M4              300054        115211           38.40%             4 /  0 / 1133
   M5              284833         85375           29.97%             1 /  2 / 18
   Total          1253177        586050           46.77%             9 /  7 / 4144

.. image:: csp_bank-route-2.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py over the global route's report).
The overflow stands over the fourth data macro (x 110 to 126 um) and over the second (x 44 to 61 um).
Between the placement trial (926) and this route, the clock tree, its repair and the hold repair's
delay cells were added; which of their nets cross the macros was not analysed. The detailed router's report after 10 iterations put 995 of its 1,389 violations
(753 shorts, 302 end-of-line keep-outs, mostly on M4) in the 40 um square above and beside the fourth
macro, where the control column, the band's east end and channel B meet. The next run has to give that
corner room. Two causes are suspected and not yet shown: the hold repair at the bank's inputs (their
minimum input delay is taken from the mean clock arrival, and the gated entry registers arrive later)
and the control nets that cross the fourth macro.
