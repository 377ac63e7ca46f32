csp_tracker-route-8: the tracker with the stash match at the plan's port budgets
================================================================================

The tracker of issue 31's mends (the stash match of section 2, the fill that writes nothing of
section 5) taken through the flow with 841 ps outside every pin, so that 300 ps stand inside beside
the uncertainty (the specification, Timing budgets between levels). The stash match's third compare
and two flags an entry took synthesis from 6,738 to 6,985 um2 (with the macros), so the core is
141.588 um wide in place of 136.728 um (die 142.668 x 96.93 um, 13,829 um2 against the goal's 13,850).
Flow and sources of commit 964060d, THREADS=4, beside the bank's detailed route and bench builds.

::

   synthesis:                                  30,342 cells, 6,985.3 um2
   tree, repair with placement parasitics:     WNS -57.6 ps (g_entry[19].u_entry.no_install), 1,402 endpoints
   global route:                               Total 1543806 901884 58.42%  0 / 0 / 0
   repair at global route:                     WNS -62.0 ps (no_install), 2,022 endpoints; 606 hold endpoints
   check_layout.py (5_1_grt.odb):              csp_tracker utilisation 55.3% against 54.0% to 55.5%: PASS
   detailed route (1 h 31 min):                25,448, 7,994, 7,799 ... 6, 0 violations
   ECO, extracted, before repair:              worst slack max -57.6, min -25.7
   ECO: rounds 0 to 7, 720 cells to SLVT       worst slack max -57.6, min -23.0, tns max -1075.2
   worst endpoints:                            g_entry[19].u_entry.no_install -57.6 ps, g_entry[15] -50.8 ps,
                                               g_entry[18] -46.9 ps (56 endpoints listed below zero)

.. image:: csp_tracker-route-8.png

Paths
-----

Read by OpenSTA on the tree's database (4_cts.odb, placement parasitics, slow corner) with the SDC
sourced after the tree:

- ``go_state[1]`` to ``g_entry[19].u_entry.no_install``: the pin's buffer, a wire buffer, an OR2, two
  buffers and four AO cells, 287 ps from the pin to the flag, into a register clocked 40 ps before the
  mean arrival, -52.0 ps. The stash match counts a GO in the stash's cycle as earlier, so the GO pin
  reaches every entry's flag in the cycle it arrives.
- ``eng_alloc_addr[25]`` to ``entry_addr[475]``: a hold cell (HB4xp67, 151.6 ps) that hold repair put
  on the input, whose registers sit behind a gate copy clocked 147 ps after the mean arrival, leaves
  -63.4 ps of setup.

A trial of the tracker before the stash match at 841 ps (commit e8ddd2e, core 136.728 um, stopped in
detailed route to free its cores) read -1.9 ps at global route (``ins_valid``), so the tighter budget
cost the old tracker little and most of the miss comes with the stash match.

Not reached
-----------

The ECO's flavour swaps left the worst path where it was, since the ``no_install`` paths already run
on SLVT logic, and its 576 hold steps left -23.0 ps. The flow went on to its finished database
(6_final.odb), which misses setup and hold, so no views, revision B top or sign-off run were made from
it.
