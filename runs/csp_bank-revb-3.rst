csp_bank-revb-3: revision B's ECO on this round's base bank
===========================================================

``make eco-revb THREADS=4`` on csp_bank-eco-5, the base bank finished at 841 ps outside every pin,
with the flow of commit 0c13c3b. The patch is the one of csp_bank-revb-2 (``eco/revb.patch``, applied to
the mended RTL), placed, repaired on placement parasitics and routed, then extracted, repaired and
routed again.

::

   ECO patch: 2 changed points: reg:stage_line, reg:stage_type[0]
   ECO patch: 166 cells and 0 flops added, 124 database nets reused, 0 cells left without loads removed
   ECO: 533 nets to route again          [INFO DRT-0199] Number of violations = 1655 (then 149, 68, 2, 2, 0)
   ECO: 4 cells added or resized on extracted parasitics, 169 cells added in all
   ECO: 14 nets to route again           [INFO DRT-0199] Number of violations = 326 (then 44, 38, 18, 1, 1, 0)
   ECO check: 0 points differ, 0 unpaired: PASS
   csp_bank cells added or moved 176 against at most 200: PASS
   csp_bank clock tree changes beyond new flops on its leaf nets 0: PASS
   finished database (6_report):        worst slack max -50.39, tns max -1579.58, hold -5.47
   csp_bank utilisation 53.8% against 52.0% to 53.5%: FAIL, above the band
   csp_bank SLVT 3.9% (1205 of 31029 cells), 0 registers and clock cells: PASS

.. image:: csp_bank-revb-3.png

Sign-off
--------

``signoff run signoff/csp_bank.toml -D variant=revb --only`` every check but bench, coverage, mutants,
gatesim, rtl, power and ir (their compilations take hours, and revision B's bench passed on earlier
sources, csp_bank-revb-bench-1):

::

   PASS  frozen       5 of 5 items passed
   PASS  goals        2 of 2 items passed     (eco_cells_added_or_moved=171)
   OPEN  equiv        5 of 6 items passed     15 of 6382 registers' next states are undecided
   FAIL  slack        33 of 36 items passed   setup -0.050099 ns, req_valid to u_sram_tag.u_macro/ce_in
   FAIL  electrical   11 of 13 items passed   27 slew pins over at SS, worst _25615_/B1 0.3559 ns
   SIGNOFF FAIL csp_bank-revb (not signed off): 18 passed; failed: slack, electrical; open: equiv

The timing and slew misses are the base bank's (csp_bank-eco-5 reads -48.7 ps and 30 pins in the same
checks). The equivalence check, tried again as the pending list asks, leaves 15 registers of the
SEC-DED and response logic undecided at the prover's limit (10 on csp_bank-revb-2, partly others).
``make revb-cone-check`` with both lists proves all 18 registers' cones equal with ABC's cec.

Not run
-------

Revision B's bench, coverage, mutants and gatesim on this round's sources, and its top.
