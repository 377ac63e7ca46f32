csp_top-grt-9: the top's own clock trunk, through global route
==============================================================

The placement of csp_top-route-1 was taken through the clock tree and global route on the flow of
commit 42b2acc (the top's own trunk, hold repair on), at THREADS=3.

The trunk is an H from a root under the clock pin to drivers beside the four bank pins, with the
tracker's pin off its hub, and a copy of it with 67 taps for groups of the top's registers and one for
the divider's gate; the tree builder grows only the leaves below the taps, and pad buffers after it
balance them. At the clock-tree stage (placement estimates, slow / fast corner):

==============================  ===================  ===================
sinks                           slow (ps)            fast (ps)
==============================  ===================  ===================
bank pins                       333.5 to 333.9       244.3 to 244.6
tracker pin                     405.4                271.6
top registers                   475 to 604 (130)     336 to 422 (85)
cfg_clk registers               570 to 585           417 to 427
==============================  ===================  ===================

The stock tree of csp_top-route-1 clocked the bank pins 1,302 to 1,382 ps after the clock pin at the
slow corner. Hold repair met 6,308 endpoints (11,177 on the stock tree) and cleared them with 6,523
delay cells. Global route: overflow 1,362, estimates setup -1,559.5 ps (-2,636.1 ps on the stock tree),
hold -101.4 ps.

::

   worst (ps)  endpoints  start -> end
     -1394.0        512   u_bankN/rsp_type[] -> shared_data[]
      -453.8        910   u_ingress.empty -> bank_req_data[]
      -807.6        130   u_bankN/rsp_type[] -> split clock gate enables
      -294.7        256   u_eng_if.out_slot_high[] -> eng_rsp_data[]
      -354.1        146   u_tracker/eng_fill_valid -> u_eng_if.slot_inverted[][]

Still over at the tree stage: the trunk to the bank pins (334 ps against 300), the top registers'
spread (130 against 100) and the latest top register (604 against 590). The banks' response type into
the shared bus is the RTL change the top still calls for. This database was not detailed-routed.
