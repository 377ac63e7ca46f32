csp_tracker-eco-7: a flavour-swap pass on the ECO's result
=========================================================

csp_tracker-eco-6's ECO result (5_4_eco.odb) taken through the second ECO pass of commit f225c2b
(``ECO_SWAP_PASS``, 5_5_eco: extraction of the first pass's wires, then flavour swaps only, so no cell
or wire moves) and the finishing steps, THREADS=4.

::

   swap pass:              before -18.6 ps setup, +4.2 ps hold (flow's extraction); 159 cells to
                           SLVT, 37 flavour steps for hold; after -7.0 ps setup, +4.8 ps hold
   finished (6_report):    worst slack max -7.01 ps, tns max -62.01 ps, hold violation count 0
   check-utilisation:      55.4% against 54.0% to 55.5%: PASS
   check-slvt:             9.3% (3,884 of 41,881 cells), 0 registers and clock cells: PASS

.. image:: csp_tracker-eco-7.png

Sign-off
--------

``signoff run signoff/csp_tracker.toml --only routing,drc,lvs,equiv,parasitics,slack,clocks,electrical,sdc,constrained``
(commit f225c2b, -j 6):

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row csp_tracker:slack: remove the row
   PASS  lvs, equiv, routing, drc, clocks, constrained, sdc
   figures: setup_slack_ns=0.002537 hold_slack_ns=0.000831 timed_endpoints=25588

Setup +2.5 ps at SS (go_cqid[4] to g_entry[15].u_entry.have_go) and hold +0.8 ps at FF
(fill_data[84] to fill_in_data[84]) at 841 ps outside every pin: the tracker meets timing at the
specification's split. The row csp_tracker:slack is removed with this record. The flow's own report
reads -7.0 ps where sign-off reads +2.5 ps, as on the earlier runs (its extraction reads longer wires).

Not run: the function checks (bench, coverage, mutants, gatesim, rtl), power and IR of a full
sign-off run; the tracker's views of this database are made after this record.

Made again on a new machine
---------------------------

The tracker was made again from commit 3194036's sources (tracker sources unchanged since commit
964060d) through routing, the ECO and the swap pass, THREADS=4, and reproduced this record: 52 clock
and 109 data delay cells (DRT-1231 at the same three scan and enable pins), -18.6 ps before the swap
pass and -7.0 ps after it in the flow's extraction, utilisation 55.4%, SLVT 9.3%. Its full sign-off
run, ``signoff run signoff/csp_tracker.toml -j 6 --record`` on commit 9607384, passed every check
now that the workload run passes (bench, coverage 99.6% of lines and 99.5% of branches, mutants 26
of 30 and 20 of 20 in control, gate-level simulation, power 26.8 mW, IR 0.51%, slack +2.5 ps setup
and +0.8 ps hold), and failed only on the five pending rows that held those checks back, which are
removed with this note.

After the bench's cases for the tracker's four mutant survivors (commits 983ebc3 and 9df1ab1) the
full run on commit 9df1ab1 (``--record``) reads SIGNOFF PASS, 28 checks: mutants 29 of 30 and 20 of
20 in control, the survivor (entry 20's ``pending`` in ``wait_class``) changing no value.
