csp_tracker-route-3: clock gates of 12 registers and 100 ps of setup margin
===========================================================================

The tracker of commit c02d486 was taken again from its placed database (that of csp_tracker-route-2)
through the clock tree, global route, detailed route and the final report at THREADS=4. Two settings
changed: each clock gate clocks at most 12 registers (228 gate copies), since groups of 24 behind an
ICGx4 had 155.6 ps of clock pin slew at the typical corner, and repair after the clock tree and after
global route aims 100 ps past zero. The clock tree took 11 minutes, global route 11 and detailed
routing 35.

.. image:: csp_tracker-route-3.png

=====================================  =================================  ==========================
stage                                  routed layout (kept)               after the ECO stage
=====================================  =================================  ==========================
global route                           overflow 0 on M2 to M6             
detailed route                         0 violations                       0 violations
final, slow corner setup               WNS -26.4 ps, TNS -0.06 ns, 7      WNS -92.2 ps, TNS -1.34 ns,
                                       endpoints                          68 endpoints
final, hold                            0 violations                       6 violations
final, electrical                      1,170 slew, 0 capacitance          224 slew, 1 capacitance
utilisation (check_layout.py)          42.2% against 54%
SLVT share (check_layout.py)           4.1% of 33,224 cells against 35%
clock (flat_sta.py clock, own level)   insertion 309.6 ps against 250, skew 142.2 ps against 100
scan shift (scan_shift.py)             8 chains of 590 to 591 flops, 0 faults
=====================================  =================================  ==========================

The flow's final report (reports/6_finish.rpt) on the routed layout:

::

   tns max -59.35
   worst slack max -26.37
   Startpoint: g_entry[16].u_entry.state[1]$_SDFFE_PN0P_
   Endpoint: up_addr[37]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   max slew violation count 1170
   max cap violation count 0
   setup violation count 7
   hold violation count 0

The margin brought routed setup from -272.5 ps (csp_tracker-route-2) to -26.4 ps. The ECO stage then
repaired 502 slew misses with 665 buffers and 120 hold buffers, but its reroute of every signal net
made the engine match path slower again (eng_match_in_addr[17] to eng_match_hit, -92.2 ps) and left
six hold misses. The routed layout without the ECO is kept (the Makefile's ECO_LEVELS no longer lists
the tracker), and its slew misses stand open.

A full ``signoff run --record signoff/csp_tracker.toml`` on this layout (-j 4) was still running when
the session ended (building the gate-level simulation after 8,400 s when last read) and stops with it.
It had judged 18 checks:

::

   PASS  lock, placement, grid, size, structure, design, lvs, macros, crossings, parasitics, corners,
         equiv, exceptions, constrained, sdc
   OPEN  slack        fail setup/func/SS: -0.026373 ns (at least 0), g_entry[16].u_entry.state[1]$_SDFFE_PN0P_/QN
                      to up_addr[37]$_DFFE_PP_/D; 7 of 10245 endpoints miss, by 0.05935 ns in all
   OPEN  electrical   fail slew/func/SS: 1170 pins over; worst eng_fill_data[186]$_DFF_P_/D 0.4783 ns (at most 0.32)
                      fail slew/func/TT: 9 pins over
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   OPEN  clocks       fail slew/func/TT: 106.65 ps (at most 60), entry_addr[194]$_DFFE_PP_/CLK; 275 of 4726 pins over
                      fail port_skew/func/SS/clk: 0.09002 ns (at most 0.0588); 97 of 4065 port registers over

Hold passed at every corner in the slack check. The bench, gate-level simulation, mutants, drc, ir,
power, routing and record checks were not reached, so runs/signoff.csv has no tracker row yet.
