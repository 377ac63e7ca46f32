csp_bank-eco-6: the ECO with hold swaps, delay ladder and a swap pass, on csp_bank-route-11
========================================================================================

csp_bank-route-11's routed database through the ECO of commit f225c2b with ``ECO_HOLD_SWAPS`` added
(flow/csp_bank/config.mk) and its second, swap-only pass, then the finishing steps, THREADS=4.

A first attempt without hold swaps put 288 ladder data cells in (112 of them for hold within the 4 ps
margin) and routed 397 nets again; the reroute ran some nets round the channels (req_data[315]'s gate
drove 43.8 fF over a 35 um span) and the swap pass read -169.6 ps before and -92.4 ps after its swaps.
It was not signed off. With slower flavours on the short paths first:

::

   first pass:             363 flavour steps for hold, logic sized, 2 clock and 144 data delay cells;
                           156 instances, 210 nets routed again (DRT-1231 on a line register's D,
                           routed on attempt 2), 0 violations
   swap pass:              -32.6 ps before, 241 cells to SLVT, 29 hold steps; -27.7 ps after
   finished (6_report):    worst slack max -27.73 ps, tns max -383.48 ps, hold violation count 0
   check-utilisation:      53.4% against 52.0% to 53.5%: PASS (53.6% on csp_bank-eco-5)
   check-slvt:             3.7% (1,122 of 30,673 cells), 0 registers and clock cells: PASS

.. image:: csp_bank-eco-6.png

Sign-off
--------

``signoff run signoff/csp_bank.toml --only routing,drc,lvs,equiv,parasitics,slack,clocks,electrical,sdc,constrained,macros,grid``
(commit f225c2b, -j 6):

::

   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.003713 ns, req_data[166] to data_wdata[166]; 2 of 14182 endpoints miss
         fail hold/func/FF: -0.023387 ns, rst_n to req_room_install; 83 of 14182 endpoints miss,
              by 0.4097 ns in all (the same in shift; one endpoint at TT, -13.1 ps)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row csp_bank:electrical: remove the row
   PASS  grid, equiv, parasitics, lvs, macros, clocks, constrained, sdc, routing, drc

Against csp_bank-eco-5: setup -3.7 ps on 2 endpoints against -48.7 ps on 74 (no gate enable among
them now), slew met (30 pins over before), utilisation within the band, but hold -23.4 ps on 83
endpoints against -5.4 ps on 50. The hold misses, listed from the sign-off database with an own
query, are input ports into their first registers: req_id into the queue's entry_id (46), req_data into
the line registers (21), req_set, req_valid and req_op into the queue (10), req_set into the tag
macro's address (4), and rst_n into req_room and req_room_install (-23.4 and -9.9 ps), whose 34.6 ps
of setup at the ECO admitted no ladder cell. The flow's finishing report counts no hold miss, and its
ECO read them within the margin, so the ECO's extraction reads these short paths longer than
sign-off's. The row csp_bank:electrical is removed with this record.

Not run: the function checks, power and IR of a full sign-off run.
