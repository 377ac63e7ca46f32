csp_bank-grt-10: the bank with ungated port registers, global route
======================================================================

Synthesis left every register that takes a port's data or drives a port without a clock gate (its
enable as a mux, by dffunmap ahead of clockgate in flow/common/synth.tcl), so that the port registers
sit at the mean clock arrival. The bank was floorplanned, placed and taken through its clock tree and
the project's global route step (30 congestion iterations) at THREADS=5 and 6.

==========================================  ===================================================
figure                                      value
==========================================  ===================================================
synthesised cells                           36,338 (23,139 with the port registers gated)
core                                        176.0 x 116.6 um (152.5 x 116.6)
clock gates after splitting                 84 (692 with the port registers gated)
hold after the tree, placement parasitics   -40.0 ps, 28 endpoints (tag SRAM address from the
                                            request port), 11 hold buffers
setup after the tree, placement parasitics  -6.2 ps (rsp_ready into the response registers)
global route overflow                       8,235 (M2 5,949, M4 2,074)
setup after global route, estimates         -1,415.7 ps
==========================================  ===================================================

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              355011        177517           50.00%             5 /  1 / 5949
   M3              483985        315678           65.22%             1 /  2 / 168
   M4              374628        136767           36.51%             7 /  1 / 2074
   M5              354676        109287           30.81%             1 /  1 / 44
   Total          1568300        739249           47.14%            14 /  5 / 8235

.. image:: csp_bank-grt-10.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py). It stands over the second and
third data macros and the fourth, in full height columns. 899 signal nets cross x = 80 um (between
the first and second macros), 500 of them from buffers, 146 from the upper half's entry registers and
155 into clock gate enables; the enables' muxes of the ungated registers spread their selects over both
channels. The clock and hold figures were the best so far, but the overflow doubled, so the bank keeps
its port registers gated (UNGATED_PORT_REGISTERS = 0) and the tracker, whose global route had no
overflow, takes the ungated form.
