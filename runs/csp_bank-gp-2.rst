csp_bank-gp-2: registered stall and lookup paths
================================================

The first bank placement (csp_bank-gp-1) missed by 233 ps at the slow corner. Its worst paths ran
from the queue head pointer to the tag macro's address, from the queue data through the SEC-DED
encoder to the check macro's write data, and from the rsp_ready input to the data macros' enables.
Five placements of the same floorplan followed, each with one RTL change, all with
``make place-csp_bank THREADS=4``. Figures are read at global placement, before any buffering.

.. image:: csp_bank-gp-2.png
   :width: 480

===  ==================================================  ========  ========  ======
run  change                                              WNS, ps   TNS, ns   cells
===  ==================================================  ========  ========  ======
r0   RTL of csp_bank-gp-1                                -233.0    -10.64    20,206
r1   skid register, tag address register, check bits     -267.7    -80.07    18,388
     encoded as a line enters the queue
r2   encoder after a registered one-hot select           -284.2    -8.11     17,810
r3   line register selected by the lookup pointer        -195.8    -11.28    20,907
r4   lookup fields and line loaded with the tag read     -100.7    -0.36     23,087
r5   data enable from flops and hit, precomputed hit     -33.4     -0.10     23,115
     parity, skid enable
===  ==================================================  ========  ========  ======

Encoding the check bits at the request port (r1) failed because the port's 776 ps input budget left
about 315 ps for an XOR tree that needs about 580. The encoder now runs from the lookup line
register, which is loaded with the tag read. The skid register takes rsp_ready off the macro
enables, and the tag address comes from a register loaded a cycle ahead. r5 is the committed RTL::

   worst slack max -33.4
   tns max -103.2

The remaining misses are the bypass path from ``req_data`` to the lookup line register, placed far
from its pin (-33 ps), and the check macro's read data through the syndrome to the response status
(-31 to -7 ps). Placement-stage timing has no buffering, so both are wire-driven. The cell count grew
by 2,900 over r0 (the skid and the lookup line register add 1,081 flops, with inverters for the
QN-only flops). Not run: scan insertion, buffering, the clock tree and global route.
