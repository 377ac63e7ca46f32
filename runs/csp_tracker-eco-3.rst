csp_tracker-eco-3: the tracker's hold misses mended by slower flavours
======================================================================

csp_tracker-route-7 met setup at every corner but missed hold by up to 4.2 ps at the fast corner on
12 endpoints in sign-off (``--only slack,electrical,clocks``): eleven inputs into gated entry registers
(``eng_alloc_addr[7]`` to ``entry_addr[761]``, -4.2 ps) and one scan link behind an HB4xp67 hold cell
(``pf_alloc_id[4]`` to ``g_entry[5].u_entry.write_origin``, -2.1 ps). The ECO of that run swapped
flavours for setup only. Flow of commit 3826b12, THREADS=5.

::

   ECO: before repair                 worst slack max -34.9, min -2.1
   ECO: 257 logic cells to SLVT, 1 hold buffer steps
   first trial, hold buffers and a reroute of their nets (ECO_HOLD_REPAIR, as the bank's):
     [INFO RSZ-0032] Inserted 5 hold buffers.
     ECO: 73 instances added, resized or moved, 143 nets to route again
     [ERROR DRT-1231] Pin g_entry\[10\].u_entry.allocated$_SDFF_PN0_/SE does not have access point
   second trial, slower flavours on paths within 0 ps:   2 endpoints, worst hold after +0.4 ps
   third trial, within the 10 ps margin (taken):
     ECO: entry_addr[761]$_DFFE_PP_/D hold 7.0 ps, setup 140.7 ps   (one of 100 endpoints listed)
     ECO: 100 flavour steps for hold
     ECO: 0 instances added, resized or moved, 0 nets to route again
     ECO: after repair, extracted parasitics: worst slack max 20.5, min 5.1

Hold buffers beside the gated entry registers took away the access point of a neighbouring flop's
scan enable pin, and the incremental router stopped, as it had on csp_tracker-route-7's first ECO
start. The tracker therefore mends hold without moving a cell: a path within 10 ps of a miss takes
the next slower flavour of its logic cells and of its launching register (SLVT to LVT, LVT to RVT,
never to SLVT for a register), one step at a time, and a step is kept only while the worst setup path
through the cell keeps 20 ps. The margin covers what sign-off's derates add, since the flow read the
worst miss as -2.1 ps where sign-off read -4.2 ps. The scan links mostly took an RVT launching
register, and the inputs an RVT buffer or AO21 in front of the entry register.

Each corner was read in a session of its own on the final database and its SPEF:

=====================  =============  ======================  ========  ==========
run                    setup SS (ps)  hold FF (ps)            router    slew pins
=====================  =============  ======================  ========  ==========
csp_tracker-route-7    +21.4          -2.1 (-4.2 sign-off)    0         0
csp_tracker-eco-3      +20.5          +5.1                    0         0
=====================  =============  ======================  ========  ==========

Hold is met at every corner (+5.1 ps fast, +17.5 typical, +21.9 slow), setup too (+20.5 slow, +135.0
typical, +172.8 fast), with no slew or capacitance pin and the routing of csp_tracker-route-7 as it
was. Utilisation 54.3% (5,277 of 9,711 um2), SLVT 6.3% with no SLVT register or clock cell
(``check-utilisation-csp_tracker``, ``check-slvt-csp_tracker``). The picture of csp_tracker-route-7
stands for this layout, since no cell or wire moved.

Sign-off
--------

``signoff run signoff/csp_tracker.toml --record -j 5`` on this layout, in a checkout of commit be079b4,
4,880 s:

::

   PASS  lock, placement, grid, size, structure, design, lvs, equiv, crossings, parasitics, electrical,
         slack, corners, macros, exceptions, clocks, constrained, sdc, power, routing, bench (12 of 12),
         ir, coverage, drc, gatesim, rtl, mutants, goals
   figures: die_area_um2=13358 cell_area_um2=5276.8 power_mw=24.341 setup_slack_ns=0.021406
            hold_slack_ns=0.001099 timed_endpoints=25422 synth_cells=28641
   SIGNOFF PASS csp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads hold at +1.1 ps with its own extraction and derates, where the flow read +5.1 ps, so
the 10 ps margin of the flavour steps was needed. The mutants check passed with four survivors in the
tracker's entry and install logic (signoff/pending). The bench ran on the RTL of commit be079b4; on
the RTL of commit bbad4ae the coherence run fails at ``upgrade_beside_decline``, as signoff/pending
lists.


The same run again on commit 74342fa, with the stash counters of commit f00d2f4 in the top's RTL
and the case ``upgrade_beside_decline`` in the bench (``signoff run signoff/csp_tracker.toml
--record -j 4`` in a checkout of that commit, beside the bank's full run, 11,267 s):

::

   PASS  lock, placement, grid, size, structure, design, lvs, equiv, electrical, parasitics, corners,
         slack, exceptions, clocks, constrained, sdc, crossings, macros, bench (12 of 12), routing,
         power, coverage, ir, rtl, gatesim, drc, mutants, goals
   SIGNOFF PASS csp_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure is the one above. The bench of that commit lacks the cases added later
(``upgrade_beside_refusal`` and the survivors' cases), and its mutants check drew the same survivors.
