csp_bank-route-11: rsp_ready beside the clock pin
================================================

The bank from its synthesis of commit 0c13c3b (sources unchanged) through floorplan, placement, tree,
global and detailed route with the floorplan and tree stage of commit f225c2b, THREADS=4.

Cause, from the sign-off of csp_bank-eco-5 and an own query of its database: 51 of its 74 setup misses
(-48.7 ps at SS) were the clock gate copies of the response register, whose enable ``rsp_take`` is
``!rsp_valid || rsp_ready``. The pin stood at the east end of the control pins (x = 117.3 um), the
OR gate beside it, and the 91 gate copies in both channels and the north band, so the enable ran
through four wire buffers, about 170 um, to copy12 at (29.6, 56.8) um, 160 ps of its 127 ps budget.

Change: ``BANK_CENTRE_PINS = rsp_ready`` puts the pin on the free M5 track next to ``clk``, over the
middle of the line (x = 54.5 um), and the tree stage moves the port buffer and the enable's gate to it
once the gates are split, so that the tree repair builds the enable from there.

::

                               csp_bank-route-10/-eco-5   csp_bank-route-11
   after the tree (flow)       -117.7 ps                  -79.0 ps, tns -5.21 ns
   global route (flow)         -322.2 ps, tns -0.63 ns    -86.1 ps, tns -0.23 ns, 0 overflow
   detailed route              1 violation                5 violations (routed again by the ECO)
   gate copies' ENA, ECO       -48.7 ps (sign-off)        +18 to +20 ps after the swaps (flow)

The worst paths left at global route are request line bits into the line registers, whose gates sit
far from the register in the channel (req_data[285] to data_wdata[285]).
