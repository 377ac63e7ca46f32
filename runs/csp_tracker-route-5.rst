csp_tracker-route-5: the tracker with slew margin, an SLVT tree and gates above the leaves
=========================================================================================

The tracker of commit 3cd6b2a's flow (netlist as in csp_tracker-route-4) was run from synthesis to GDS
at THREADS=3. Its outline (152.928 x 96.93 um) and every pin are those of csp_tracker-route-4.

.. image:: csp_tracker-route-5.png

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
placement                              WNS -129.7 ps (ideal clocks); placement's slew repair added
                                       2,211 buffers at the 35% margin (358 at none)
clock tree (estimate)                  setup -1.8 ps, hold -2.2 ps at FF; insertion below the root
                                       215.7 ps, skew 44.6 ps; gated registers 13 ps after the free
                                       ones on average (35 ps in csp_tracker-route-4)
global route                           overflow 0; two slew passes, 65 then 33 repairs, 1 pin left
                                       at the estimate
detailed route                         0 violations
final, slow corner setup               WNS -45.9 ps, TNS -0.24 ns, 19 endpoints (worst at
                                       ``u_tbuf.u_high/ce_in``); output setup +37.1 ps
final, hold                            +7.0 ps at FF; input hold +20.6 ps
final, electrical                      0 slew and 0 capacitance pins at SS, TT and FF (1,169 slew
                                       pins at SS in csp_tracker-route-4)
cells                                  39,919 (34,735)
utilisation (check_layout.py)          46.2% against 54%
SLVT share (check_layout.py)           6.5%
clock (flat_sta.py clock, own level)   insertion 209.1 ps against 250, skew 50.3 ps against 100
scan shift (scan_shift.py)             8 chains of 590 to 591 flops, 0 faults
=====================================  ==========================================================

The slew misses of csp_tracker-route-4 came from the global-route estimate, which read too little
wire capacitance (net2123: 17.3 fF estimated, 23.5 fF extracted; extracted over estimated slew had a
median of 1.20 and a maximum of 1.51 over the 1,169 pins). Every slew and capacitance repair now aims
35% under Liberty's limit, and the repair after global route runs twice. The gated branches had come
late from the gates' own delay on the leaf nets and from the SRAM clock pins' slew on shared leaf nets.

The new miss is internal setup on 19 endpoints: weak drivers on nets whose load the estimate
under-reads, and the SRAM clocks, now about 29 ps ahead of the register mean (14 ps before), on their
input paths. Hold repair at the 20 ps margin took 4,775 endpoints after the tree (2,005 before) and
5.6% more area.

Sign-off
--------

``signoff run --record`` on this layout (commit 04a5b68's checkout, -j 4, 11,826 s): every check
passes but slack, among them equiv, lvs, drc (36 of 160 windows), routing, gatesim, the bench, the
mutants (27 of 30, 19 of 20 in control), electrical (0 slew and capacitance pins at every corner),
clocks, parasitics, power (26.8 mW) and ir (0.52%). Open: setup -45.9 ps at SS
(``fill_in_cqid[4]`` to ``u_tbuf.u_high/ce_in``, 18 of 10,202 endpoints); hold and output setup are
met. The run failed besides on five pending rows written for csp_tracker-route-4 (power, ir,
parasitics, clocks, electrical) whose checks now pass, and the rows are removed.

::

   FAIL  electrical   13 of 14 items passed   (pending row only)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.045897 ns, fill_in_cqid[4]$_DFF_P_/QN to u_tbuf.u_high/ce_in; 18 of 10202 endpoints
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL csp_tracker (not signed off): 21 passed; failed: power, ir, parasitics, clocks, electrical; open: slack
