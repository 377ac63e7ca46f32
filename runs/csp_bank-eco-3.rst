csp_bank-eco-3: the bank's ECO with hold cells and a mirrored flop
==================================================================

The routed csp_bank-route-9 kept ten hold misses at the fast corner and one router violation after
its ECO of flavour swaps. The ECO stage on the same routed database now also inserts hold buffers
where hold still fails after the swaps, puts a hold cell straight in front of each pin that the
resizer leaves, mirrors the cell beside a strap at the router's last supply marker, and routes the
touched nets again. Flow of commit d286fd2 (``ECO_HOLD_REPAIR``, ``ECO_HOLD_CELL``, ``ECO_DRC_FLIP``
and ``ECO_REROUTE_DRC`` in the bank's configuration), THREADS=5.

::

   ECO: before repair                 worst slack max 7.5, min -27.9
   ECO: 6 logic cells to SLVT
   [INFO RSZ-0046] Found 133 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: hold cell at u_sram_tag.u_macro/addr_in[0]
   ECO: hold cell at u_sram_tag.u_macro/ce_in
   ECO: hold cell at u_sram_tag.u_macro/addr_in[1]
   ECO: rsp_data\[244\]$_DFFE_PP_ mirrored from R0 to MY, its pin 0.123 um from the marker on _01129_
   ECO: 109 instances added, resized or moved, 218 nets to route again
   detailed route: 539, 117, 109, 47, 46, 46, 3, 3, 2, 2, 2, 2, 2, 0 violations

.. image:: csp_bank-eco-3.png

Hold
----

The resizer's hold repair, held to the setup it may not spend, took the eight ``entry_set[*][1]``
registers behind ``req_set[1]`` from -27.9 ps to met with two buffers, and stopped on the tag macro's
``addr_in[0]``, ``addr_in[1]`` and ``ce_in`` at -11.0, -4.0 and -5.6 ps. These inputs come from the
request ports in the cycle that the queue is bypassed, and the macro asks 50 ps of hold after its clock
pin, which its own buffer (``clkbuf_memory_5``) clocks 23 ps after the registers that the port budgets
count from. Trials on the finished database with a hold cell in front of each pin gave, at the fast
corner's hold and the slow corner's setup:

======================  ==================  ==================  ==================
cell                    ``addr_in[0]``      ``ce_in``           ``addr_in[1]``
======================  ==================  ==================  ==================
HB2xp67 (taken)         +16.5 / +39.0 ps    +24.4 / +19.7 ps    +23.4 / +12.2 ps
HB3xp67                 +25.4 / +13.6 ps    +32.8 / -8.1 ps     +32.4 / -10.2 ps
HB4xp67                 +34.5 / -15.6 ps    +42.1 / -38.1 ps    +41.5 / -39.3 ps
======================  ==================  ==================  ==================

The script inserts the cell in front of every non-port endpoint that still fails hold after the
resizer. It reads no timing between the edits, since the timer stopped on the new nets with the
incremental global route open (signal 11 in the first two trials).

Router marker
-------------

The marker was an M3 spacing between ``_01129_`` and VDD, 0.123 um from the QN pin of the flop
``rsp_data[244]`` under the M3 strap. Routing the net again put it back in the same place (the first
ECO trial, 1 violation after 20 iterations). Moving the flop 8 sites west left an overlap that the
legaliser could not clear among the held cells (DPL-0033). Mirrored in its own footprint, the flop's
QN stands at the cell's other edge, and the reroute ended with no violation.

Result
------

Each corner was read in a session of its own on the final database and its SPEF (``6_final.spef``).

=================  ================  ================  ==============  ==========
run                setup SS (ps)     hold FF (ps)      router          slew pins
=================  ================  ================  ==============  ==========
csp_bank-route-9   +21.0             -27.9             1               0
csp_bank-eco-3     +4.4              +4.9              0               0
=================  ================  ================  ==============  ==========

Hold is met at every corner (+4.9 ps fast, +14.0 ps typical, +22.1 ps slow) and setup at every corner
(+4.4 ps slow, +89.0 typical, +123.1 fast), with no slew or capacitance pin. The setup figure fell
from +21.0 to +4.4 ps in the first trial's reroute, before the hold cells. Utilisation is 53.2%
(4,931 of 9,270 um2, ``check-utilisation-csp_bank``), SLVT 2.9% with no SLVT register or clock cell
(``check-slvt-csp_bank``).

Sign-off
--------

``signoff run signoff/csp_bank.toml --record -j 6`` on this layout, in a checkout of commit d644df8
(the flow of d286fd2 and the bench of that commit), 4,504 s:

::

   PASS  placement, grid, size, structure, design, lvs, equiv, crossings, electrical, parasitics,
         corners, slack, exceptions, constrained, clocks, sdc, routing, bench (13 of 13), macros,
         power, coverage, ir, drc, gatesim (20 of 20), rtl, goals, lock
   OPEN  mutants      22 of 30 caught (73.3%, at least 85), its pending row
   figures: die_area_um2=17905 cell_area_um2=4930.8 power_mw=40.73 setup_slack_ns=0.005912
            hold_slack_ns=0.002635 timed_endpoints=29526 bench_upgrades_per_kcycle=279
   SIGNOFF OPEN csp_bank (not signed off): 27 passed; open: mutants; not applicable: frozen,
         antenna, rebuilt, levels, faults, record

Every check passes but the mutants, whose eight survivors are syndrome terms of the SEC-DED decoder
that the ``INJECT`` register cannot reach (signoff/pending). Sign-off reads setup at +5.9 ps and hold
at +2.6 ps with its own extraction and derates. The bench ran on the RTL of commit d644df8; the
testbench case ``upgrade_beside_decline`` and the top's partial fix for it came later (commit
bbad4ae), and on that RTL the coherence run fails at every level, as signoff/pending lists.

The same run again on commit 74342fa, with the stash counters of commit f00d2f4 in the top's RTL and
the case ``upgrade_beside_decline`` in the bench (``signoff run signoff/csp_bank.toml --record -j 4``
in a checkout of that commit, beside the tracker's full run, 11,494 s):

::

   PASS  lock, placement, grid, size, structure, design, lvs, electrical, parasitics, corners, slack,
         crossings, equiv, exceptions, clocks, constrained, sdc, macros, routing, bench (13 of 13),
         rtl, coverage, power, ir, gatesim, drc, goals
   OPEN  mutants      1 of 2 items passed: 22 of 30 caught (73.3%, at least 85), 19 of 20 in control
   SIGNOFF OPEN csp_bank (not signed off): 27 passed; open: mutants

Every recorded figure is the one above. The bench of that commit lacks the cases added later
(``upgrade_beside_refusal`` and the tracker survivors' cases).
