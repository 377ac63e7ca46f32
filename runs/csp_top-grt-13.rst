csp_top-grt-13: line select fence, through global route
=======================================================

The top of the frozen RTL (commit fa09fd5) was run from its synthesised netlist (that of
csp_top-grt-11) through global route on the flow of commit 5f73f3a, at THREADS=4, on the views of
csp_bank-route-5 and csp_tracker-route-5. The only change from csp_top-grt-11 is a fence for the line
select: the driver of each ``shared_data`` bit and the memory port's 512 ``wait_data`` registers,
1,024 cells, are held in a 152.9 x 43.7 um box in the centre below the tracker during global
placement, and the fence is dropped before the clock tree.

In csp_top-grt-11 the select's last stage sat beside the south banks (``_31116_`` at 434.7, 54.3 um),
so a north bank's line ran down to it and back up to the host port, and the waiting registers were
strewn from x 52 to 435 um between the select and the west edge, the worst path ending with a
BUFx24 that drove 400 um of wire (575 ps). A first try kept the fence through the clock tree, and the
legaliser could not move the gate copies and leaf buffers that the tree put inside it (DPL-0036 on 49
cells); dropping the fence before the tree cured that.

.. image:: csp_top-grt-13-overflow.png

======================================  ===================  ===================
figure                                  csp_top-grt-11       csp_top-grt-13
======================================  ===================  ===================
setup after the tree's repair           -293.9 ps, 1,961     -272.7 ps, 437
                                        endpoints            endpoints
setup at global route (slow)            -581.1 ps            -499.1 ps
violating endpoints, their sum          4,533, -437.6 ns     3,337, -369.9 ns
hold at global route                    -177.4 ps            -253.7 ps
global route overflow                   278                  565
======================================  ===================  ===================

Groups at global route (slow corner, propagated clocks), by worst slack:

::

   worst (ps)  endpoints  start -> end
      -499.1          5   rst_n -> region_rst_n[]
      -494.6         11   scan_in[] -> u_bankN/scan_in[]
      -472.2        218   u_bankN/rsp_data[] -> u_host_tx.data_inverted[]
      -419.9          1   u_tracker/ins_valid -> bank_req_attr[]
      -401.5          6   host_d2h_data_crd -> u_host_tx.data_credits[]
      -348.9         60   u_bankN/rsp_data[] -> u_tracker/brsp_data[]
      -338.4      1,025   u_bankN/rsp_data[] -> u_eng_if.slot_inverted[][]
      -334.7        513   u_ingress.read_sel[] -> bank_req_data[]

The memory port's groups (the bank lines into ``wait_data``, -581.1 ps over 202 endpoints, and its
clock gate enables, -468.1 ps over 94) are gone, and the engine port's group fell from 1,551 to 1,025
endpoints. The host port's group is worse (-472.2 ps against -375.8): its lines now cross the tracker
from the fence to the host strip. Overflow by region (scripts/top_overflow.py):

::

   region                               M2       M3       M4       M5       M6       M7     total
   tracker                               0        1        6       11      233       14       265
   channel west of the tracker           0       32        7       26       44       20       129
   row channel                           3       12        2       24        6       18        65
   bank0                                 0        0       38        3        7        8        56
   beside the tracker                    6        4        3        2        6        3        24
   bank2                                 2        2        8        2        6        1        21
   engine strip                          2        0        2        0        1        0         5
   total                                13       51       66       68      303       64       565

The fence is kept for its timing. The overflow it adds lies over the tracker's north-west quarter and
in the channel west of it, where the select's outputs climb to the host strip; that and the host
port's group are the next items. This database was not detailed-routed.
