make-signoff-1: make signoff from a clean checkout
=================================================

A new machine with every build folder gone. The partitions were made by ``make final-csp_bank`` and
``make final-csp_tracker`` (THREADS=4, side by side) on commit 805d1a7, whose partition recipes, flow
scripts and sources equal those of commit 53a87c9, and ``make synth-csp_top`` made the top's netlist
(43,945 cells). ``make -j3 signoff`` (THREADS=4) on commit 53a87c9 then found each partition's
stages up to date, merged their GDS again (the flow's GDS step always runs) and went on:

::

   00:37 to 03:18   csp_bank and csp_tracker to GDS (detailed route 53 and 45 min, ECO of
                    three and two passes 50 and 66 min, the tracker's first pass in four attempts on DRT-1231)
   03:25 to 03:58   signoff-csp_bank:       SIGNOFF FAIL, 27 passed; failed slack on its pending
                                            row alone (nothing fails under it), open mutants
                                            (csp_bank-eco-8)
   03:26 to 03:54   signoff-csp_tracker:    SIGNOFF PASS, 29 passed (csp_tracker-eco-7 again)
   03:25 to 04:01   layout-csp_bank-revb:   eco-revb, eco-check PASS, eco-disturbance 177: PASS
   03:42 to 03:43   final-views-csp_bank, final-views-csp_tracker (three corners each)
   04:01 to 04:36   signoff-csp_bank-revb:  SIGNOFF OPEN, 27 passed; open mutants, equiv, slack
                                            (csp_bank-revb-6)
   03:54 to 04:33   final-csp_top: synthesis database, floorplan, placement and tree
   04:33 onwards    final-csp_top: the congested global route

The top's synthesis database read both partitions' LEF views, which the run made from their final
databases before it (the fault of commit 805d1a7, ORD-2013 with no view, is gone). After the tree's
repair the flow read setup -161.7 ps over 2,095 endpoints (``u_host_tx.req_credits[4]``), and after
its 2,517 hold buffers the tree's final report reads setup -754.5 ps (an estimate on placement
parasitics). The global route was at its eighteenth of thirty congestion iterations at 06:01, its
congestion reports holding 13,000 to 15,000 lines since the eleventh without a fall.

The bank's run failed on its pending row csp_bank:slack, which this layout no longer needs; with the
row removed a run ``--only slack`` passes (csp_bank-eco-8). Revision B's setup miss is listed with
its figure and cause (csp_bank-revb-6).

The project's own checks that need no top were run by hand on these databases while the top's route
went on: ``scan-shift-csp_bank`` PASS (8 chains over 6,382 flops), ``scan-shift-csp_tracker`` PASS
(8 chains over 5,183 flops), ``four-state`` PASS (17 control outputs), ``check-utilisation-csp_bank``
PASS (53.4%), ``check-utilisation-csp_tracker`` PASS (55.4%), ``check-utilisation-csp_bank-revb``
FAIL (53.6%, listed), ``check-slvt`` PASS for both partitions, ``check-clock-slew`` not applicable
(PASS) for both, ``revb-cone-check`` PASS (24 of 24).

Not run in this session, since the top's layout had not finished when the session ended: the top's
detailed route and finishing steps, ``signoff-csp_top``, ``layout-csp_top-revb`` and
``signoff-csp_top-revb``, the own checks that read the top (``check-channels``, ``check-slvt-csp_top``,
``check-clock-slew-csp_top``, ``scan-shift-csp_top``, ``flat-timing``, ``flat-clock``) and the
closing table. The run was stopped with the session.
