csp_tracker-route-2: the tracker rerun from its clock tree
=========================================================

The tracker of commit d3ff60b (the RTL and floorplan of csp_tracker-route-1, with each SRAM clock pin
now hung on an ungated leaf of the register tree) was taken again from its placed database through
the clock tree, global route, detailed route and the final report (make final-csp_tracker,
THREADS=4), in 56 minutes, of which detailed routing took 31.

.. image:: csp_tracker-route-2.png

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
clock tree, after repair               setup +0.03 ps, hold +10.0 ps (9 hold buffers)
global route                           overflow 0 on M2 to M6, 451 hold buffers after it
detailed route                         0 violations (19,774 after the first iteration)
final, slow corner setup               WNS -272.5 ps, TNS -15.8 ns, 368 endpoints
final, register to register            WNS -111.4 ps
final, hold                            0 violations
final, electrical                      1,551 slew and 2 capacitance violations
standard-cell area                     4,590.6 um2 (flow's final report)
utilisation (check_layout.py)          42.2% against 54%, 42.6% with taps
SLVT share (check_layout.py)           1.1% of 33,786 cells against 35%
clock (flat_sta.py clock, own level)   insertion 353.2 ps against 250, skew 176.2 ps against 100
scan shift (scan_shift.py)             8 chains of 590 to 591 flops shift, 0 faults
=====================================  ==========================================================

The flow's final report (reports/6_finish.rpt):

::

   tns max -15843.77
   worst slack max -272.50
   Startpoint: ins_data[330]$_DFFE_PP_
   Endpoint: ins_data_south[330] (output port clocked by clk)
   max slew violation count 1551
   max cap violation count 2
   hold violation count 0

Timing was met after the clock tree, so what fails comes from routing: nets that the estimates after
global route left within limits were over them once extracted. The worst are the install line's
two copies (one register output feeding wires to both edges) and the engine fill data inputs, whose
pins at 845 ps slew stand 320 ps over Liberty's limit.

A full ``signoff run signoff/csp_tracker.toml`` on this database (-j 4, 7,802 s):

::

   SIGNOFF FAIL csp_tracker (not signed off): 22 passed; failed: mutants, equiv, clocks, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   fail pending/*: nothing fails under the pending row csp_tracker:equiv: remove the row
   fail port_skew/func/SS/clk: 0.11186 ns (at most 0.0588), ins_data[8]$_DFFE_PP_/CLK at 0.3876,
     mean 0.2757; 467 of 4065 port registers over
   fail slew/func/TT: 155.55 ps (at most 60), entry_addr[783]$_DFFE_PP_/CLK; 1184 of 4726 pins over
   fail output_setup/func/SS: -0.23301 ns (at least 0), ins_data[330]$_DFFE_PP_/QN to ins_data_south[330]
   fail setup/func/SS: -0.11144 ns (at least 0), eng_match_in_addr[9]$_DFF_P_/QN to eng_match_hit$_SDFF_PN0_/D
   fail slew/func/SS: 1551 pins over; worst eng_fill_data[167]$_DFF_P_/D 0.8453 ns (at most 0.32)
   fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
   error run: runs/signoff.csv has no row for csp_tracker: run once with --record, and commit it

Equivalence now passes: the SRAM clock pins are on ungated leaves, and the failure is only the stale
pending row, since removed. Passed: lock, placement, grid, size, structure, design, macros, lvs,
parasitics, corners, crossings, routing, power, ir (static, 54 pin shapes a rail on M6), bench on the
netlists, exceptions, constrained, sdc, coverage, rtl, gatesim and drc (36 of 150 windows, as the
tool draws them). Clock pin slew fails behind the clock gates that the flow splits to 24 registers;
port skew fails at the install line's registers, which sit on late leaves. The tracker's mutants
are tested through the top-level bench, which caught 19 of 30. The run lacked --record, so
runs/signoff.csv has no tracker row yet.
