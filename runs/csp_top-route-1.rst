csp_top-route-1: the top's first routed layout
==============================================

The top of commit 0a28afd's RTL (memory write room registered beside the router, flit class and bank
decoded ahead of the host input registers) was run from synthesis to GDS on the flow of commit
abb79d7, at THREADS=6: placement on the routed views of csp_bank-route-4 and csp_tracker-route-4, the
stock clock tree, setup repair on the worst tenth of the endpoints and no hold repair, the project's
global route with ten congestion iterations, and detailed routing stopped after its fourth iteration
(DETAILED_ROUTE_END_ITERATION = 3). Before the finishing steps the partitions' views and GDS were
replaced by those of csp_bank-route-5 and csp_tracker-route-5, whose outlines and pins are the same.

.. image:: csp_top-route-1-overflow.png

Overflow after global route by region (scripts/top_overflow.py; red horizontal, blue vertical):

::

   region                               M2       M3       M4       M5       M6       M7     total
   tracker                               0        1        3        1      443        1       449
   row channel                          17       99       37       76       16      119       364
   bank2                                 6        3        9        0      245        6       269
   centre                                0       21        0       20        0       17        58
   channel west of the tracker           2        0        4        7       42        0        55
   total                                29      124       61      106      791      143      1254

======================================  =====================================================
stage                                   figure
======================================  =====================================================
synthesis                               37,342 cells (37,785 before the RTL change)
placement (3_place)                     WNS -1,372.0 ps, TNS -281.7 ns
clock tree (16 min)                     stock tree, 580 to 875 ps of insertion to the top's
                                        registers at the fast corner; setup repair on 639 of
                                        6,398 endpoints
global route (10 iterations)            overflow 1,261 (42,422 with two iterations in
                                        csp_top-grt-8); estimates setup -2,636.1 ps, hold
                                        -1,068.9 ps
detailed route (1 h 42 min)             50,734, 22,737, 22,090 and 11,909 violations after
                                        iterations 0 to 3
final (flow's report, slow corner)      setup WNS -2,704.4 ps, TNS -5,321.6 ns; hold WNS
                                        -1,082.5 ps, 8,083 endpoints
standard cells                          14,081 um2 (5,055 um2 of it repair buffers)
======================================  =====================================================

The rip-up iterations took the overflow from 42,422 to 1,261: the router found room for the north-row
crossings over the banks, and what remains over the tracker is on M6, which the tracker's obstruction
holds. Placement groups, by total negative slack:

::

   worst (ps)  endpoints  start -> end
      -713.4        412   u_bankN/rsp_type[] -> shared_data[]
      -475.5        100   u_bankN/rsp_valid -> shared_data[]
      -556.9         38   u_bankN/rsp_type[] -> shared_addr[]
      -162.7        197   u_eng_if.out_slot_high[] -> eng_rsp_data[]
      -124.1        211   u_ingress.empty -> bank_req_data[]
     -1372.0          1   u_bankN/rsp_type[] -> u_bankN/rsp_ready

The memory port's ready (-1,297.8 ps in csp_top-grt-8) is gone from the list, and the host header into
the bank request registers fell from 1,420 endpoints at -264 ps to 211 at -124 ps. What remains first is
the bank responses: the router's grant waits for every bank's response type from across the die, then
selects the 512-bit shared bus and returns rsp_ready in the same cycle. At global route the stock tree's
skew added tracker outputs into the engine interface's slots and the bank request registers (-966 and
-1,166 ps); on the top's own trunk those fall to -354 and -495 ps (csp_top-grt-9).

Hold repair was left out because the stock tree's skew put 11,177 endpoints in it; the flow-only
multicycle on scan_en and scan_mode into cfg_clk had its hold counted in launch cycles (-9,176.8 ps at
cfg_rst_q_n) and is corrected. This layout is a first pass: its detailed route is not clean, and its
timing and hold are those of a stock clock tree.
