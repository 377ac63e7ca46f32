csp_bank-revb-5: revision B's ECO on csp_bank-eco-7
===================================================

``make eco-revb`` (commit 9607384, THREADS=4) on the base bank csp_bank-eco-7: eco/revb.patch applied
to a copy of the RTL, synthesised on its own, and the logic that differs copied into the routed bank,
then routed and finished in build/csp_bank-revb.

::

   eco-disturbance:        169 cells added, 4 moved, 2 resized in place, 0 removed: 175 added or
                           moved against at most 200: PASS; clock nets 933 in the base and the ECO,
                           no new flop on an existing leaf net: PASS
   eco-check:              0 points differ, 0 unpaired: PASS
   detailed route:         0 violations
   check-utilisation:      53.6% (4,969 of 9,270 um2) against 52.0% to 53.5%: FAIL, above the band
   revb-cone-check:        24 of 24 registers proved: PASS

.. image:: csp_bank-revb-5.png

Sign-off
--------

``signoff run signoff/csp_bank.toml -D variant=revb -j 6 --record`` (commit 9df1ab1, after
``make revb-sources``; a first run on the new machine failed on the missing revision B sources):

::

   OPEN  slack        hold -7.954 ps at FF in both modes, rst_n to req_room_install (1 endpoint);
                      setup +1.0 ps
   OPEN  equiv        13 of 6,382 registers' next states undecided (tool: row, tried again)
   OPEN  mutants      22 of 30, 18 of 20 in control (the base bank's SEC-DED survivors)
   PASS  frozen, bench, coverage, gatesim, power (40.7 mW), ir (0.48%), drc, lvs, routing, and the rest
   SIGNOFF OPEN csp_bank-revb (not signed off): 26 passed; open: mutants, equiv, slack

Against csp_bank-revb-4 on csp_bank-eco-6: hold on one endpoint at -8.0 ps against 81 at down to
-23.6 ps, and the function checks held back by the workload run now pass. The 13 undecided registers
are those of csp_bank-revb-4, and the project's cone check proves all 24 that it lists. Revision B's
top has not been laid out.
