csp_tracker-route-1: the tracker to GDS
========================================

RTL and flow of commit f7de6e1: install line on both edges, outline sized at 34% (core 144.9 x 95.9
um), clock gates split to 24 registers and regated on the register tree, HB cells allowed for hold,
THREADS=4. Every stage ran in one flow call (make final-csp_tracker), from synthesis to GDS, in 94
minutes, of which detailed routing took 62.

.. image:: csp_tracker-route-1.png

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
clock tree, after repair               setup +0.03 ps, hold -17.7 ps on one scan input
global route                           overflow 0 on M2 to M6
detailed route                         0 violations after 5 iterations (19,891 after the first)
final, slow corner setup               WNS -196.3 ps, TNS -14.6 ns, 378 endpoints
final, register to register            WNS -109.9 ps
final, hold                            0 violations
final, electrical                      1,836 slew and 2 capacitance violations
utilisation (check_layout.py)          42.7% against 54%, 43.1% with taps
SLVT share (check_layout.py)           1.1% of 34,299 cells against 35%
clock (flat_sta.py clock, own level)   insertion 366.2 ps against 250, skew 195.8 ps against 100
=====================================  ==========================================================

The flow's final report (reports/6_finish.rpt):

::

   tns max -14634.57
   worst slack max -196.26
   Startpoint: ins_data[400]$_DFFE_PP_
   Endpoint: ins_data_south[400] (output port clocked by clk)
     2   37.59  600.97  222.07  579.94 ^ _37258_/Y (INVx1_ASAP7_75t_R)
   max slew violation count 1836
   hold violation count 0

Sign-off's equivalence check (``signoff run``, equiv, 2,516 s) refused the layout: the lower
transient buffer macro's clock pin (``u_tbuf.u_low/clk``) differs from the synthesised netlist. The
flow hung each SRAM clock pin on the nearest leaf of the tree, and that leaf lay behind a clock gate,
so the macro would lose the edges that the gate holds back. The flow now takes leaves only from the
ungated tree; this database is wrong on that pin and the tracker must be rerun from its clock tree.

The worst path is the new south copy of the install line: one INVx1 after the install register
drives wires to both edges, 37.6 fF at a 601 ps slew, which repair after global route left as it was.
Most slew violations are 14 to 34 ps over the 320 ps limit on pins fed by the same kind of net and
by hold buffers. The clock's latest sink is the lower transient buffer macro, hung on a late leaf.
Next: an ECO on the routed database that buffers the install line's two branches and the slow nets,
and the memory clocks on leaves near the register mean.

A full ``signoff run signoff/csp_tracker.toml`` on this database was stopped unfinished at the end of
the working session. Passed by then: lock, placement, grid, size, design, lvs (metal traced to the
cells' pins, the kit having no LVS deck), crossings, macros and routing. Failed: structure (two
constant outputs and an unread input, since listed with reasons under [[allow]]) and equiv (the SRAM
clock above). Not reached: bench on the netlists, rtl, timing, electrical, power, IR drop and DRC.
