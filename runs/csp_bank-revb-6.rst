csp_bank-revb-6: revision B's ECO on csp_bank-eco-8, in make signoff
====================================================================

``make -j3 signoff`` on commit 53a87c9 (THREADS=4) ran ``make eco-revb`` on the base bank
csp_bank-eco-8: eco/revb.patch applied to a copy of the RTL, synthesised on its own, and the logic
that differs copied into the routed bank, then routed and finished in build/csp_bank-revb.

::

   eco-disturbance:        169 cells added, 4 moved, 4 resized in place, 0 removed: 177 added or
                           moved against at most 200: PASS; clock nets 933 in the base and the ECO,
                           0 new flops on existing leaf nets: PASS
   eco-check:              7,657 points, 0 differ, 0 unpaired: PASS
   detailed route:         0 violations
   check-utilisation:      53.6% (4,969 of 9,270 um2) against 52.0% to 53.5%: FAIL, above the band
   revb-cone-check:        24 of 24 registers proved: PASS

.. image:: csp_bank-revb-6.png

Sign-off
--------

``signoff run signoff/csp_bank.toml -D variant=revb -j 4 --out build/signoff/csp_bank-revb`` in
``make signoff`` (commit 53a87c9, after ``make revb-sources``), a full run:

::

   OPEN  slack        35 of 36 items: setup -0.005 ps at SS in func, req_valid to req_room
                      (1 of 14,182 endpoints); hold met (+1.6 ps at FF)
   OPEN  equiv        13 of 6,382 registers' next states undecided (tool: row; the same 13 as
                      csp_bank-revb-4 and -5, proved by make revb-cone-check)
   OPEN  mutants      22 of 30, 18 of 20 in control (the base bank's SEC-DED survivors)
   PASS  frozen, bench, coverage (100%), gatesim, power (40.7 mW), ir (0.48%), drc, lvs, routing,
         record, and the rest
   SIGNOFF OPEN csp_bank-revb (not signed off): 27 passed; open: mutants, equiv, slack

The run matched the setup miss to the pending row of csp_bank-revb-5's hold miss, which the
pending list now states with this run's figure and cause: sign-off times the ports against the
register nearest the mean clock arrival, which with revision B's registers is one clocked 0.7 ps
later, and the worst input edge now falls, 1.5 ps slower through the same cells; the base bank
meets the same path by 2.0 ps. ``--only slack,record --record`` on the same database recorded setup
-0.005 ps and hold +1.6 ps. Revision B's top has not been laid out.
