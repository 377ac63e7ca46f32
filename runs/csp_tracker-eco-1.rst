csp_tracker-eco-1: ECO on the routed tracker
============================================

The ECO stage (flow/common/eco.tcl, commit 56eb0fe) ran on the routed and filled database of
csp_tracker-route-2 at THREADS=6, followed by the flow's finishing steps (metal fill, final report,
GDS). It extracts the layout's parasitics by the flow's rules and repairs against them, legalises
with every unchanged cell held, and routes again.

.. image:: csp_tracker-eco-1.png

=====================================  ==========================================================
step                                   figure
=====================================  ==========================================================
before repair, extracted parasitics    setup WNS -234.7 ps, hold +2.7 ps
repair_design                          675 slew and 3 capacitance violations; 842 buffers, 303 resized
repair_timing, setup and hold          setup +10.1 ps, hold +10.1 ps (74 hold buffers)
detailed route, every signal net       24,058 violations after the first iteration, 0 after ten
after routing, global-route estimate   setup WNS -79.0 ps, hold -46.6 ps
final, slow corner setup               WNS -211.3 ps, TNS -11.1 ns, 250 endpoints
final, hold                            6 violations, worst -23.5 ps
final, electrical                      319 slew and 1 capacitance violations
standard-cell area                     4,660.3 um2 (4,590.6 before), 36,130 instances
=====================================  ==========================================================

The flow's final report (reports/6_finish.rpt):

::

   tns max -11099.25
   wns max -211.32
   Startpoint: eng_match_in_addr[13]$_DFF_P_
   Endpoint: eng_match_hit$_SDFF_PN0_
   max slew violation count 319
   max cap violation count 1
   hold violation count 6

The install line's south copy no longer fails, slew violations fell from 1,551 to 319 and TNS by a
third. The worst path is now the engine request's match against every live entry, register to
register, 100 ps worse than before, because every net was routed again and the router's new wiring
is slower than the estimate that repair saw: the same database reads -79 ps with global-route
parasitics and -211 ps extracted. Repair therefore needs either parasitics estimated closer to the
extraction or a setup margin of about 130 ps at global route.

Two earlier attempts on the same database failed and set the routing order. Rerouting only the 2,842
nets that the repair touched left 1.4 million violations after the first iteration and stopped on a
broken connection of ``scan_in[3]`` (segmentation fault). Destroying every wire before the incremental
global route kept that route busy for over 20 minutes, and the run was stopped.

Sign-off's timing checks on the patched database (``signoff run --only
slack,electrical,clocks,equiv``, -j 4, 710 s):

::

   PASS  equiv        6 of 6 items passed
   fail setup/func/SS: -0.21132 ns, eng_match_in_addr[13]$_DFF_P_/QN to eng_match_hit$_SDFF_PN0_/D;
     157 of 10113 endpoints miss
   fail output_setup/func/SS: -0.094739 ns, ins_data[355]$_DFFE_PP_/QN to ins_data_south[355]
   fail hold/func/FF: -0.021436 ns, fill_in_data[242]$_DFF_P_/QN to ins_data[242]$_DFFE_PP_/D;
     6 of 10113 endpoints miss
   fail slew/func/SS: 319 pins over; worst _39959_/A 0.5019 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst load_slew7631/Y 26.24 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.11063 ns (at most 0.0588); 509 of 4065 port registers over
   fail slew/func/TT: 160.18 ps (at most 60), entry_addr[783]$_DFFE_PP_/CLK; 1184 of 4726 pins over

The patch keeps the layout equivalent to the synthesised netlist. The remaining hold misses are
between the fill input registers and the install line at the fast corner; the ECO's hold repair had
left every endpoint at +10 ps against the parasitics of the layout before its reroute.
