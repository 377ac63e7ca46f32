csp_bank-eco-7: port budgets against sign-off's reference, and a third ECO pass
==============================================================================

The bank made again from its sources on a new machine (commit 3194036, bank sources unchanged since
commit 0c13c3b), through floorplan, placement, tree and routing with THREADS=4. The routed database
reproduces csp_bank-route-11: global route -86.13 ps at 0 overflow, 5 router violations. Its ECO
then ran in three passes and the finishing steps: the first two with the ECO scripts of commit
31bf74b, the third with those of commit 9607384, which also give a hold end that cannot take a cell
of its own cells upstream. The first pass read req_room_install (-19.4 ps) and req_room (-5.9 ps) as
such ends and left them; a rebuild from this commit would put upstream cells there in the first pass,
so it would not repeat this database exactly (not run).

Cause, from csp_bank-eco-6: the SDC sets the ports' budgets against the register nearest the mean
clock arrival. The ECO chose that register with both corners loaded and before its parasitics were
read, while sign-off reads one corner at a time, so the ECO read 83 input-to-register hold paths at
+5 to +11 ps that sign-off read down to -23.4 ps. With ``ECO_PORT_BUDGET`` each pass finds sign-off's
register at each corner and sets the port delays again against the SDC's register, shifted by the
difference (5.8 ps at the fast corner in the first pass, -22.0 ps in the second and third, whose SDC
took another register). The third pass (``ECO_LADDER_PASS``) repairs what the second pass still reads
as failing.

::

   routed (csp_bank-route-11 again):  global route -86.13 ps, 0 overflow; 5 router violations
   first pass (5_4_eco):   185 cells to SLVT, 223 flavour steps for hold, 2 clock and 69 data delay
                           cells; 81 instances, 115 nets routed again (DRT-1231 on a line register's
                           D, routed on attempt 2), 0 violations
   swap pass (5_5_eco):    -5.1 ps setup, -21.2 ps hold before and after (15 cells to SLVT,
                           46 hold steps)
   third pass (5_6_eco):   1 clock and 50 data delay cells, among them two upstream of req_room's
                           input; 56 instances, 98 nets routed again, 0 violations
   finished (6_report):    worst slack max +0.32 ps
   check-utilisation:      53.4% against 52.0% to 53.5%: PASS
   check-slvt:             3.0% (914 of 30,649 cells), 0 registers and clock cells: PASS

.. image:: csp_bank-eco-7.png

Sign-off
--------

``signoff run signoff/csp_bank.toml -j 6 --record`` (commit 9607384), a full run:

::

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.008676 ns, rst_n to req_room_install$_SDFF_PN0_/D; 1 of 14182 endpoints
         fail hold/shift/FF: the same
   OPEN  mutants      22 of 30 caught (73.3%, at least 85), 18 of 20 in control
   PASS  bench, coverage, gatesim, power (40.7 mW), ir (0.48%), drc, lvs, equiv, routing, electrical,
         clocks, sdc, constrained, corners, parasitics, and the rest: 26 checks
   SIGNOFF OPEN csp_bank (not signed off): 26 passed; open: mutants, slack

A first full run after the first two passes (commit 3194036) read setup -3.7 ps at SS (req_data[166]
into data_wdata[166]) and hold -19.7 ps at FF on 3 endpoints, against -3.7 ps and -23.4 ps on 83
in csp_bank-eco-6; its coverage, gate-level simulation, power and IR passed, now that the workload run
passes, and their pending rows are removed.

The one path left runs from rst_n through the port buffer, a hold buffer, the third pass's HB1 and an
AND3 into req_room_install, whose clock arrives 66.5 ps after the reference register (its leaf buffer
takes 84.7 ps). The third pass read it at -21.2 ps with 26.8 ps of setup, which admitted no cell on
the register's input; the HB1 that it put upstream for req_room sits on this path too and covers part
of it. The mutant survivors are the SEC-DED decoder terms that INJECT cannot reach, as before, and two
control mutants that change no required behaviour (Verification, Mutants without a test).
