csp_bank-route-6: the rebuilt bank at 141.9 x 125.3 um, routed without its ECO
==============================================================================

The bank on the RTL changed after freeze (data and check-bit macros written a cycle after the
lookup, from registers, commit 5675bff), in the outline that the compact top takes at csp_bank-route-5's
die area: core 141.912 x 125.28 um, die 142.992 x 126.36 um (18,068 um2), bands of 112 and 40 rows,
channels of 22.7 um, the control column at the east end. Commit 139872d, THREADS=6, in a build of its
own. Three floorplans at 52% within 16,800 um2 had failed global route before it
(csp_bank-grt-15 to -17).

::

   regions: low 858 of 981 um2 (channel A) and 961 of 1061 um2 (north band), high 838 and 979, control 478 of 840
   global route:  M2 531, M3 45, M4 1768, M5 48, total overflow 2392; worst slack max -728.4, min -367.4
   detailed route: 29,772, 8,782, 7,818, 2,155, 1,086, 703, 615, 537, 505, 470, 457, 456, 450, 429, 421,
                   1,010, 647, 555, 443 violations (20 iterations)
   ECO: 5809 instances added, resized or moved, 9989 nets to route again (stopped, below)
   finish (no ECO): wns max -623.64, tns -216678.81; hold -284.13 ps, 1,467 endpoints;
                    2,360 slew and 20 capacitance violations; clock source latency up to 929.36 ps
   check_layout.py: csp_bank utilisation 45.4% against 50.5% to 53.5% (5035 of 11097 um2): FAIL

.. image:: csp_bank-route-6.png

.. image:: csp_bank-route-6-overflow.png

=================  ==================  ===========  ========  ==========  =============  =============
run                core (um)           rows         overflow  router      setup (ps)     hold (ps)
=================  ==================  ===========  ========  ==========  =============  =============
csp_bank-route-5   128.52 x 138.24     160 + 40          116  16          -365.7         -77.7
csp_bank-route-6   141.912 x 125.28    112 + 40        2,392  443         -623.6         -284.1
=================  ==================  ===========  ========  ==========  =============  =============

The wider channels took the vertical demand, but the shorter north band (30.24 um against 43.2 um)
left 2,306 horizontal overflows over the macro row, where the wires between the channels and the
control column at the east end cross it (the overflow picture: red over data macros 1, 2 and 3). The
router ended its twenty iterations at 443 violations. Its detours reached the clock nets too: the
routed tree's latency is up to 929 ps at the slow corner against 395 ps at the tree, so every
input register misses hold by up to 284 ps and the ECO's repair touched 5,809 cells and 9,989 nets.
Its reroute had done a fifth of its first iteration after 25 minutes, which would not end within the
session, and it was stopped; the bank was finished from the routed database without it. The clock
nets need a route of their own ahead of the signals (a non-default rule on the band's tracks, or a
clock route before detailed routing), and the crossings a band about 13 um deeper than this outline
allows within 165,000 um2 of top.
