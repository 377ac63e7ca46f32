csp_tracker-eco-2: flavour swaps on the routed tracker
=====================================================

The ECO stage (flow/common/eco.tcl with ECO_SWAP_ONLY, commits ba342c2 and 22f36e0) ran on the
routed and filled database of csp_tracker-route-5 at THREADS=3, followed by the flow's finishing
steps. It reads the layout's parasitics from an extraction in a session of its own and mends the
setup misses by threshold flavour alone: every logic cell on a path under 20 ps goes to SLVT, and the
hold buffers on the input ports that still miss step one flavour faster while the endpoint keeps
10 ps of hold. A flavour swap keeps the cell's footprint and pins, so no cell moved and no wire
changed, and the LEF written from the result is byte for byte the one that the top is routed on.

=====================================  ==========================================================
step                                   figure
=====================================  ==========================================================
before, extracted parasitics           setup WNS -45.9 ps, 19 endpoints; hold +6.8 ps
logic cells to SLVT                    375 in one round (the second found none left to swap)
hold buffers one flavour faster        7, on fill_data[0], [7], [22], [25], [31], [39] and [41]
after, extracted parasitics            setup WNS +20.2 ps, TNS 0; hold +6.8 ps
final, slow corner setup               WNS +20.19 ps, 0 violations
final, hold                            +7.03 ps, 0 violations
final, electrical                      0 slew, 0 capacitance, 0 fanout violations
wires against csp_tracker-route-5      identical on all 41,458 nets, 382 masters changed
SLVT share (check_layout.py)           7.5% of 39,919 cells (6.5% before)
LEF (make views-csp_tracker)           identical to csp_tracker-route-5's
=====================================  ==========================================================

The worst path ran from the fill_in_cqid[4] register through INVx1, AND3x1, AND5x1 and OR5x1
cells into the buffer macro's ``ce_in``, and the next ones from check_valid into the spare and
upgrade address registers. With their logic in SLVT, the last two misses were input ports behind two
HB4xp67 hold buffers in series (fill_data[39] at -17.6 ps), whose hold had 78 to 88 ps to spare, so
the second buffer of each went from RVT to LVT.

The first try wrote the database from the session that had extracted it. OpenRCX had rewritten every
net's wires in its own order, the merged GDS came out 4.8 MB smaller, and ``drt::check_drc`` found
53,413 markers (shorts to the rails, spacing, minimum area) in a 30 um square that has none on
csp_tracker-route-5. The sign-off run started on it was stopped. The extraction now runs in a session
of its own, and the patched database keeps the router's wires exactly (0 markers in the same square).
The same rewrite made the earlier ECO reroutes explode (csp_tracker-eco-1, the bank's ECO on
csp_bank-route-5), see csp_bank-eco-2.

Sign-off
--------

``signoff run --record`` on this layout (commit e1ad96b's checkout, -j 4, 10,791 s) passes every
check, the first full sign-off of a level of this design. Setup is +26.3 ps at SS, +118.4 ps at TT
and +155.7 ps at FF; hold +6.8 ps at FF; electrical, drc (36 of 160 windows), lvs, routing (0
violations), equiv, gatesim, the bench and the mutants (27 of 30, 19 of 20 in control) pass; power is
26.7 mW and IR drop 0.52%. The pending row csp_tracker:slack was removed before the run.

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS csp_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ======================  ==============================
sign-off figure                        csp_tracker-route-5     csp_tracker-eco-2
=====================================  ======================  ==============================
setup at SS                            -45.9 ps, 18 ends       +26.3 ps
hold at FF                             met                     +6.8 ps
power                                  26.75 mW                26.75 mW
verdict                                FAIL (slack open)       PASS
=====================================  ======================  ==============================

The drc check draws 36 of the 160 windows, so most of the GDS was not run through the deck; only the
implant layers of the 382 swapped cells changed against the GDS that csp_tracker-route-5's run judged.

The Liberty views written by ``make views-csp_tracker`` differ from csp_tracker-route-5's in the input
ports whose hold buffers were swapped and in the paths through the swapped logic; the top should read
the new ones.
