csp_top-grt-11: frozen RTL, east scan pins, through global route
================================================================

The top of commit fa09fd5's RTL (the frozen RTL) was run from synthesis through global route on the
flow of commit 64e1449, at THREADS=6, on the views of csp_bank-route-5 and csp_tracker-route-5. The
only flow change from csp_top-grt-10 is the east partitions' scan pins: the chains of banks 1 and 3
and of the tracker enter and leave on the east edge beside them, where csp_top-grt-10 had every scan
pin on the west edge.

.. image:: csp_top-grt-11-overflow.png

Overflow after global route by region (scripts/top_overflow.py; red horizontal, blue vertical):

::

   region                               M2       M3       M4       M5       M6       M7     total
   tracker                               0        0        1        0      176        0       177
   bank2                                 3        5       22        1        7        5        43
   channel west of the tracker           0        0        2        0       27        0        29
   row channel                           2        1        1        2        1        5        12
   engine strip                          2        0        4        0        1        0         7
   total                                 8        6       32        3      212       10       271

======================================  ===================  ===================
figure                                  csp_top-grt-10       csp_top-grt-11
======================================  ===================  ===================
synthesis (cells)                       37,174               37,113
global route overflow                   171                  278
setup at global route (slow)            -1,227.2 ps          -581.1 ps
violating endpoints, their sum          5,144, -655.0 ns     4,533, -437.6 ns
worst scan port group                   -1,227.2 ps (24)     -469.3 ps (7)
hold at global route                    -152.2 ps            -177.4 ps
hold repair at the tree stage           6,059 endpoints      6,014 endpoints, 6,429 cells
======================================  ===================  ===================

Groups at global route (slow corner, propagated clocks), by worst slack:

::

   worst (ps)  endpoints  start -> end
      -581.1        202   u_bankN/rsp_data[] -> u_mem_port.wait_data[]
      -524.1          1   memwr_b_id[] -> memwr_wait_clear
      -469.3          7   scan_in[] -> u_bankN/scan_in[]
      -468.1         94   memwr_line_valid -> clock gate enables of u_mem_port.wait_data
      -375.8        368   u_bankN/rsp_data[] -> u_host_tx.data_inverted[]
      -318.3      1,551   u_bankN/rsp_data[] -> u_eng_if.slot_inverted[][]
      -271.9      1,104   flit_stash -> bank_req_data[]
      -258.7        251   u_eng_if.out_slot_high[] -> eng_rsp_data[]

The scan ports left the top of the list. The largest groups are now the bank lines into the
consumers' registers in the cycle after the grant and the host header into the bank request
registers, which csp_top-grt-10 traced to unbuffered partition output pins, a line select in the
middle of the die and weak drivers on the request select. The overflow over the tracker rose from 95
to 176 on M6 in this placement; its cause was not examined. This database was not detailed-routed.
