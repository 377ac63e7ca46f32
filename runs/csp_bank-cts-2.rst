csp_bank-cts-2: clock gates hung one level above the leaves
==============================================================

The bank of commit 98f5a5a (netlist unchanged since csp_bank-route-2, placement with the regions) was
taken through its clock tree with two changes to flow/common/clock_util.tcl: each clock gate clocked
its registers from the net above the leaf that clocks most of them, in place of the leaf itself, and
each SRAM clock pin joined the net above its nearest leaf. Gate groups were also cut to a span of
20 um. THREADS=6.

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
gate copies                                 692 (at most 12 registers, 20 um half perimeter)
hold endpoints found by the repair          8,432
hold after repair, placement parasitics     -56.1 ps; 1,242 endpoints short, all fed by ports
gate delay (slow corner)                    85 to 91 ps, against 42 to 43 ps on a leaf
loads on the nets above the leaves          39 to 54 pins, 70 to 125 fF
==========================================  ===================================================

::

   Startpoint: req_data[453] (input port clocked by clk)
   Endpoint: u_slice_high.entry_data[5][197]$_DFFE_PP_
     54  125.5   95.7   62.2  238.5 ^ clkbuf_5_31__f_clk/Y (BUFx24_ASAP7_75t_L)
      9    8.8   42.1   90.7  329.1 ^ _38623__copy62/GCLK (ICGx4_ASAP7_75t_R)
                             -56.1   slack (VIOLATED)

The gates took the place of leaf buffers, but the nets above the leaves then carried 30 or more gates
each, and the gates' input slew of about 95 ps made them twice as slow as on a leaf. The gated
registers stayed about 90 ps after the mean arrival, no better than before. The gates went back to the
leaves. The SRAM clock pins on the net above the nearest leaf cleared most of the SRAMs' 50 ps hold
needs, but one such pin stood 72 ps of wire from its driver with 166 ps of slew (csp_bank-grt-10's
tree), so the SRAMs now join the net of that level whose driver stands nearest.
