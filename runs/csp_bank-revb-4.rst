csp_bank-revb-4: revision B's ECO on csp_bank-eco-6
==================================================

``make eco-revb`` on the base bank csp_bank-eco-6, with the patch of eco/revb.patch synthesised as
before, THREADS=4.

The first attempt stopped in the repair after the patch's routing, where the resizer buffered while the
incremental global route was open (RSZ-0074 on ``u_queue.after[0]``); that repair now sizes only
(flow/common/eco_functional.tcl). A second attempt, with the sizing-only option put on the repair at
placement by mistake, stopped on overlaps of resized base cells (DPL-0033); the placement repair is as
before.

::

   patch:                  166 cells, 169 with repair; 559 nets routed, then 17 after the repair on
                           extracted parasitics; 0 router violations
   eco-check:              0 points differ, 0 unpaired: PASS
   eco-disturbance:        173 cells added or moved against at most 200: PASS; clock tree changes 0: PASS
   finished (6_report):    worst slack max -4.10 ps, tns -8.28 ps, hold violation count 62
   check-utilisation:      53.6% against 52.0% to 53.5%: FAIL, above the band (53.8% on csp_bank-revb-3)
   revb-cone-check:        24 of 24 registers proved: PASS

.. image:: csp_bank-revb-4.png

Full sign-off run
-----------------

``signoff run signoff/csp_bank.toml -D variant=revb --record`` (-j 8):

::

   SIGNOFF FAIL csp_bank-revb (not signed off): 20 passed; failed: electrical; open: bench, coverage,
   mutants, gatesim, equiv, power, ir, slack
   FAIL  electrical   fail pending/*: nothing fails under the pending row csp_bank-revb:electrical
   OPEN  slack        setup -3.8 ps at SS (2 endpoints), hold -23.6 ps at FF (81 endpoints)
   OPEN  equiv        13 of 6382 registers' next states undecided
   OPEN  bench        12 of 13 (workload at 999 stash lines per kcycle)

The one failure is the stale row, removed with this record, so the run stands OPEN on its listed
misses: the base bank's timing, the prover's limit on 13 SEC-DED registers (all 24 of the three lists
proved by the cone check), and the workload run with the checks that need every run to pass. Frozen
passes. The top of revision B has not been laid out.
