csp_bank-route-1: the bank through its clock tree into detailed routing
=======================================================================

The bank of commit 56eb0fe (band of 120 rows, core 143.0 x 116.6 um, chains in column bands, SRAM
clock pins on ungated leaves) was taken from its placed database through the clock tree, the
project's global route step that keeps the overflow (flow/common/global_route_congested.tcl), and
the flow's detailed route, at THREADS=5.

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
clock tree, after repair               setup met, hold -10.4 ps on one scan input (stage_set[0])
global route, 30 iterations            overflow 4,034, worst cell 7 over
after global route, estimates          setup WNS -1,148.7 ps, hold -386.9 ps
detailed route                         22,714 violations after the first iteration, 681 after 13
=====================================  ==========================================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              249402        121791           48.83%             2 /  1 / 2920
   M3              352032        240703           68.38%             1 /  3 / 279
   M4              272578        101767           37.34%             4 /  0 / 730
   M5              256164         87901           34.31%             0 /  2 / 105
   Total          1130176        552162           48.86%             7 /  6 / 4034

.. image:: csp_bank-route-1.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py over the global route's
report). As in csp_bank-grt-4 and -5, the overflow stands over the data macros, where nets between
the channels and the east end take the short way. The global-route parasitics of those detours put
setup 1.15 ns and hold 0.39 ns short, which the ECO stage would have to repair on the routed bank.
Detailed routing was falling slowly, by a few tens of violations an iteration, when the session's
runs stopped; no routed bank database exists yet.
