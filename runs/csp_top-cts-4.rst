csp_top-cts-4: the top on the mended RTL and the final partitions, to the tree
==============================================================================

The top from synthesis of commit 3194036's sources (the response router of commit 265d816 among
them; 43,945 cells, THREADS=2) through floorplan, placement and the tree with the flow of commit
9607384, THREADS=6, on the views of csp_bank-eco-7 and csp_tracker-eco-7, each corner written in a
session of its own. A trial: its global route was not started, since the congested step took over
three hours on csp_top-grt-54 and would not end within the session.

::

   floorplan to the tree:        04:52 to 05:40
   placement repair:             Inserted 9724 buffers in 3959 nets (9,364 in csp_top-grt-54)
   trunk, pass 1:                bank pins 299 to 308 ps against 305, tracker 293, taps 520 to 544
                                 against 535, divider 479 against 410 (placement parasitics)
   repair after the tree:        final WNS -259.3 ps, 2,558 endpoints (_62466_/ENA)
   hold repair:                  Inserted 2167 hold buffers (964 in csp_top-grt-54)

.. image:: csp_top-cts-4.png

The worst endpoint is the enable of the clock gate over csp_host_tx's 525 forwarded-line registers
(``u_host_tx.data_send``, the snoop pass decision); csp_top-grt-54's worst, the send decision into
``req_credits``, was the repair's worst endpoint in 34 of its iterations, beside the engine port's
response gate (_62464_, 153) and ``cfg_rdata`` (218). The divider's tap is 69 ps late against its
target, where csp_top-grt-54 met it. The router's request counts of commit 265d816 were the worst
endpoint in no iteration. Not reached: global and detailed route, the ECO and sign-off of the top.
