csp_bank-eco-8: the bank from a clean checkout, the ECO of three passes as committed
====================================================================================

The bank made from nothing on a new machine by ``make final-csp_bank`` (THREADS=4) on commit 805d1a7,
whose bank sources and flow scripts equal those of ``make signoff`` on commit 53a87c9, which then
found every stage up to date and ran the full sign-off run below. The routed database reproduces
csp_bank-route-11 (5 router violations at the end of detailed routing). Against csp_bank-eco-7, the
first ECO pass now also puts cells upstream of a hold end that cannot take one of its own (commit
96d39f9): it read req_room_install at -19.4 ps with 30.5 ps of setup and put an HB2 on the AND
gate's input (``_39042_/B``), and two HB1 for req_room (-5.9 ps, 3.9 ps of setup).

::

   first pass (5_4_eco):   sign-off's reference 4.1 ps (slow) and 5.8 ps (fast) from the SDC's;
                           17 registers and clock cells to LVT, 185 cells to SLVT, 2 clock and 71
                           data delay cells; 83 instances, 119 nets routed again (DRT-1231 on
                           u_slice_high.entry_data[7][7]'s D, routed on attempt 2), 0 violations
   swap pass (5_5_eco):    setup -5.1 ps, hold -2.5 ps as read after it; 58 flavour steps for hold
   third pass (5_6_eco):   1 clock and 49 data delay cells (data_wdata[166]'s setup, five
                           u_queue.entry_set[*][2] hold ends); 55 instances, 96 nets routed again,
                           0 violations; read after it: setup +0.4 ps, hold +1.6 ps
   finished (6_report):    worst slack max +0.36 ps, tns 0
   check-utilisation:      53.4% against 52.0% to 53.5% (4,949 of 9,270 um2): PASS
   check-slvt:             3.0% (907 of 30,650 cells), 0 registers and clock cells: PASS

.. image:: csp_bank-eco-8.png

Sign-off
--------

``make -j3 signoff`` on commit 53a87c9 ran ``signoff run signoff/csp_bank.toml -j 4``, a full run:

::

   PASS  slack        every corner and mode met: setup +2.0 ps at SS (req_valid into req_room),
                      hold +2.9 ps at FF (req_attr[1] into u_queue.entry_attr[0][1]), output
                      setup +23.6 ps, 29,532 timed endpoints; one item failed: the pending row
                      csp_bank:slack, under which nothing fails any more
   OPEN  mutants      22 of 30 caught (73.3%, at least 85), 18 of 20 in control
   PASS  bench, coverage (100% of lines and branches), gatesim, power (40.7 mW), ir (0.48%), drc
         (0 violations), lvs, equiv, routing (0 router violations), electrical, clocks (skew
         78.8 ps, port register skew 52.4 ps), record, and the rest: 27 checks
   SIGNOFF FAIL csp_bank (not signed off): 27 passed; failed: slack; open: mutants

With the rows csp_bank:slack and bank_port_budgets removed from the pending list,
``signoff run signoff/csp_bank.toml --only slack,record --record`` on the same database reads
``PASS  slack  36 of 36 items passed`` and wrote setup +2.0 ps and hold +2.9 ps to runs/signoff.csv.
The other figures equal the recorded ones (the full run's record check passed). The bank is then
open on its mutants alone, the SEC-DED terms that INJECT cannot reach (csp_bank:mutants); a full run
with the shortened list has not run.
