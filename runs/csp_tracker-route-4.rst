csp_tracker-route-4: ungated port registers, gates split by span, slew repair after global route
===============================================================================================

The tracker of commit 29b9054 was synthesised again (27,528 cells) with the registers that take a port's
data or drive a port left without clock gates, and taken to GDS by ``make final-csp_tracker`` at
THREADS=4: clock gates split by count (12) and by a 20 um span (188 copies), the SRAM clocks on the nets
one level above the leaves, a second hold pass after the tree, and a slew repair after global route's
timing repair. The clock tree took 27 minutes, global route 11 and detailed routing 31; the whole flow
79 minutes.

.. image:: csp_tracker-route-4.png

=====================================  ====================================  ==========================
figure                                 csp_tracker-route-4                   csp_tracker-route-3
=====================================  ====================================  ==========================
cells after routing                    34,735                                33,224
global route overflow                  0                                     0
detailed route                         0 violations                          0 violations
setup, flow's final report (SS)        WNS +7.7 ps, TNS 0                    WNS -26.4 ps
hold, flow's final report (FF)         3 misses, worst -9.2 ps (scan_in[4])  0
slew, flow's final report (SS)         1,169 pins                            1,170 pins
utilisation (check_layout.py)          41.1% against 54%                     42.2%
SLVT share (check_layout.py)           5.6% of 34,735 cells                  4.1%
clock (flat_sta.py clock, own level)   insertion 286.2 ps, skew 97.7 ps      309.6 ps, 142.2 ps
scan shift (scan_shift.py)             8 chains of 590 to 591, 0 faults      same
=====================================  ====================================  ==========================

A full ``signoff run --record signoff/csp_tracker.toml`` (-j 4, 2 h 50 min) ended FAIL with 20 checks
passing, among them equiv, lvs, drc (36 of 160 windows), gatesim, bench, routing, crossings and
corners. Its figures are in runs/signoff.csv.

::

   FAIL  mutants      2 of 3 items passed: 27 of 30 caught (90%, at least 85), 19 of 20 in control
                      (95%); the third item is the pending row, which is now removed
   ERROR power, ir    the parasitics do not fit the layout (net scan_in\[5\]_buffer not found)
   FAIL  parasitics   16 of 36266 loaded nets have no or partial parasitics: scan_in[0], scan_in[1],
                      scan_in[5], scan_in[0]_buffered, scan_in[1]_buffered and 11 more
   OPEN  slack        output_setup/func/SS -4.3 ps, ins_data[409] to ins_data_south[409];
                      hold -6.6 ps (SS), -12.9 ps (TT), -23.1 ps (FF), scan_in[4] to
                      entry_addr[612]/SI, 7 of 10201 endpoints at FF
   OPEN  clocks       port_skew/func/SS 71.6 ps (at most 58.8), 62 of 4070 port registers;
                      clock pin slew 29.1 ps now passes
   OPEN  electrical   slew 1169 pins over at SS (worst 406 ps, at most 320), 6 at TT, 4 at FF;
                      port buffers now pass
   FAIL  record       the pending row, now removed

Every net without parasitics touches one of the buffers that the flow puts at each scan input, then
named with the port's index in brackets (``scan_in[5]_buffer``); the power and IR checks stopped on the
same names. The flow names them ``scan_in_5_buffer`` from commit f3aff2f on. For this layout the
names were changed on the routed database by flow/common/rename_scan_buffers.tcl (16 renamed, no
other change), and parasitics, power, IR and slack were run again on it (below).

The slew misses are nets of about 24 fF, 90 um long, driven by INVx1 from the line registers' inverted
outputs across the tracker (``fill_in_data[223]`` from (73, 90) to (65, 10) um); the estimates that the
repairs saw did not show them. The remaining port skew is on gated entry registers.

On the renamed layout (``signoff run --only parasitics,power,ir,slack``, -j 4, 28 minutes):

::

   PASS  parasitics   3 of 3 items passed
   PASS  power        3 of 3 items passed (24.646 mW)
   PASS  ir           2 of 2 items passed
   OPEN  slack        output_setup/func/SS -0.004321 ns, ins_data[409] to ins_data_south[409];
                      hold/func/FF -0.00178 ns, brsp_type[3] to brsp_in_type[3]$_DFF_P_/D, 3 of 10201

The scan input hold misses of the full run came from the buffers' missing parasitics.
