csp_top-grt-10: the registered response path, through global route
==================================================================

The top of commit 02ad1df's RTL was run from synthesis through global route on the flow of commit
b96f9c3, at THREADS=6, on the views of csp_bank-route-5 and csp_tracker-route-5: the top's own trunk
with hold repair, timing repair on every endpoint (it had worked on the worst tenth), and the memory
port's waiting line registers out of the west-edge fence. The RTL change releases a bank a cycle after
its shared-bus grant, selects the 512-bit line from the bank pins by the grant register, and takes
stash accepts at once into a two-entry queue per bank, so no bank's rsp_ready waits for the banks'
response types any more. The accept's turn fix of commit fa09fd5 came after this run.

.. image:: csp_top-grt-10-overflow.png

Overflow after global route by region (scripts/top_overflow.py; red horizontal, blue vertical):

::

   region                               M2       M3       M4       M5       M6       M7     total
   tracker                               0        0        0        0       95        0        95
   bank2                                 2        2       14        1        2        1        22
   channel west of the tracker           0        0        0        0       19        0        19
   engine strip                          5        0        9        0        3        0        17
   row channel                           2        2        2        1        1        2        10
   total                                 9        4       26        2      123        3       167

======================================  ===================  ===================
figure                                  csp_top-grt-9        csp_top-grt-10
======================================  ===================  ===================
synthesis (cells)                       37,342               37,174
global route overflow                   1,362                171
setup at global route (slow)            -1,559.5 ps          -1,227.2 ps
hold at global route                    -101.4 ps            -152.2 ps
violating endpoints                     3,239                5,144
hold repair at the tree stage           6,308 endpoints      6,059 endpoints, 6,387 cells
======================================  ===================  ===================

Groups at global route (slow corner, propagated clocks), by worst slack:

::

   worst (ps)  endpoints  start -> end
     -1227.2         24   scan_in[] -> u_bankN/scan_in[]
     -1026.8          8   scan_in[] -> u_tracker/scan_in[]
      -624.2        188   memwr_line_valid -> clock gate enables of u_mem_port.wait_data
      -446.8        361   u_bankN/rsp_data[] -> u_host_tx.data_inverted[]
      -418.3        152   u_bankN/rsp_data[] -> u_mem_port.wait_data[]
      -403.8        424   u_arb2.engine_valid -> bank_req_data[]
      -385.8      1,092   flit_stash -> bank_req_data[]
      -309.0      1,372   u_bankN/rsp_data[] -> u_eng_if.slot_inverted[][]
      -279.6        165   u_bankN/rsp_data[] -> u_tracker/brsp_data[]
      -230.0          1   u_bankN/rsp_type[] -> u_bankN/rsp_ready (at placement)

The banks' response type no longer reaches the shared bus or any bank's rsp_ready in the same
cycle: the -1,559.5 and -1,394.0 ps groups of csp_top-grt-9 are gone, and the overflow fell from
1,362 to 171, 95 of it on M6 over the tracker. What remains is physical. The scan ports keep every
port's 470 ps budget in func mode and stood on the west edge, 600 um from bank 3's chains (moved to
the east edge in commit 576449e). The line now runs from the bank pins to each consumer's register
within the cycle after the grant, and those paths lose their time on the way out of the bank and on
the wire: a bank's rsp_data pin drives 45.5 fF unbuffered (485.7 ps, where the bank's view assumes a
10 fF load), and the two levels of the select stand in the middle of the die, so a north bank's line
to csp_host_tx in the north strip goes south to the select and back (1,240 ps from the pin against
the 793 ps left). The request path from the ingress and the arbiters into the bank request registers
is the other large group. The waiting line registers, out of their fence, spread over the west half,
and the enables of their 188 split clock gates arrive late.

This database was not detailed-routed: timing is far from met. Not measured here: the flat clock
figures of the trunk (taken in csp_top-grt-9), the fast corner.
