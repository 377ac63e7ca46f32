csp_bank-route-5: the bank with a line select in each half, to GDS
===================================================================

The bank of commit f8f1fac (a copy of the line select register in each slice, memory words kept as
written, width held at 128.52 um) was run from synthesis to GDS at THREADS=4, on the 160 + 40-row
floorplan of csp_bank-route-4. Its LEF has the size, pins and supply pins of csp_bank-route-4's, so
the top's placement stands on it. The ECO stage was run on a copy and crashed (below); the layout was
finished without it.

.. image:: csp_bank-route-5.png

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
synthesis                              23,257 cells (23,139), 6,316 registers, entry_data kept as
                                       u_slice_low.entry_data[0..7][0..255]
clock tree (137 s)                     719 gate copies; after repair setup +23.2 ps, hold -35.2 ps
                                       on placement parasitics
global route (7 min 55 s)              overflow 116 (M2 30, M3 41, M4 7, M5 38), 475 in
                                       csp_bank-route-4; estimates setup -379.5 ps, hold -100.8 ps
detailed route (42 min, 20 iter.)      15,459 violations after the first iteration, 98 after the
                                       20th, 16 in the final check (8 M4 shorts on net ``_01036_``
                                       across data macro 3, 8 M5 spacing and end-of-line at the
                                       north pins beside the straps)
final, slow corner setup               WNS -365.7 ps, TNS -20.0 ns, 199 endpoints (check macro
                                       ``rd_out`` through SEC-DED into ``u_slice_low.skid_data``)
final, hold                            68 endpoints, worst -77.7 ps (``data_addr[4]`` to the check
                                       macro)
final, electrical                      619 slew pins (worst 1,618.7 ps), 14 capacitance pins
utilisation (check_layout.py)          44.4% against 52%
SLVT share (check_layout.py)           0.9% of 29,886 cells
clock (flat_sta.py clock, own level)   insertion 265.7 ps against 250, skew 119.8 ps against 100
scan shift (scan_shift.py)             8 chains of 789 to 790 flops, 0 faults
=====================================  ==========================================================

The line select paths that missed by 570 ps in csp_bank-route-4 now have +113.1 ps (low copy) and
+194.1 ps (high copy). The worst paths are the check macro's read data through the decoder into the
skid registers, with an unbuffered 61 fF net (920 ps of slew) that only post-route repair would mend.
The split gates' shared scan_mode net no longer has its 17 ns slew (worst clock gate ENA now 468.6 ps,
worst flop SE 567 ps).

The ECO stage (repair against the extracted parasitics, then a reroute of only the nets whose cells or
pins changed) took setup from -365.7 to -120.4 ps and met hold with 284 buffers, touching 841 instances
and 1,716 nets. Its detailed route reached 1,066,311 violations at 60% of its first pass, reported
broken connectivity on 5,258 nets including ``clk``, which no edit touched, and stopped with a
segmentation fault. A detailed route of the routed database without edits stayed at 10 to 12
violations, so the edits together with the destroyed wires cause it; the exact cause is not found.

Sign-off
--------

``signoff run --record`` on this layout (commit 04a5b68's checkout, -j 4, 11,942 s): lock,
placement, grid, design, size, structure, crossings, macros, equiv, rtl, corners, constrained, sdc,
exceptions, gatesim and the bench pass, and so do clocks, parasitics, power (42.6 mW) and ir (0.70%),
which failed on csp_bank-route-4; their pending rows are removed. Open, each in the pending list:

::

   OPEN  lvs          1 shorts: VDD to VSS to _01036_
   OPEN  routing      10 M4 shorts of _01036_ across data macro 3, 7 M5 spacing and 1 end-of-line at the north pins
   OPEN  drc          M5.S.1 and M5.S.2, two markers each at (22.7, 139.0 um), on 37 of 182 windows
   OPEN  slack        setup -365.7 ps at SS (310 endpoints), output setup -313.4 ps (rsp_data[274]), hold -73.4 ps at FF (56)
   OPEN  electrical   619 slew pins at SS (worst 1.619 ns), 14 capacitance pins (75.11 fF)
   OPEN  mutants      22 of 30 caught (73.3%), 19 of 20 in control
   SIGNOFF FAIL csp_bank (not signed off): 17 passed; failed: power, ir, parasitics, clocks; open: mutants, routing, drc, lvs, slack, electrical

The four failed checks passed and failed only on their stale pending rows. The M5 markers sit where
request and response pins of the north edge meet the supply straps, and the shorts are one net that
the router took across data macro 3 on M4; both need a detailed route that the flow has not yet had.
