csp_top-grt-21: the ingress against the host strip, the memory write buffer in the spine, stopped
===================================================================================================

The floorplan of csp_top-grt-20 with two fences moved (commit 3fc5604): the ingress in the upper half
of the east region against the host strip, and the memory write buffer with csp_mem_wr's table in
the spine west of the centre group. Same partitions, netlist and trial as csp_top-grt-18, THREADS=8.

::

   fence ingress: 3455 registers, 1259.3 um2 of 5021.3 um2, (358.452 270.810) to (462.348 319.140)
   fence memory_buffer: 1293 registers, 471.3 um2 of 1880.1 um2, (182.250 163.620) to (215.568 220.050)
   global placement: worst slack max -1185.3 ps (no repair)

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Congestion iteration", "Horizontal", "Vertical"

   "2", "26,801", "1,629"
   "3", "22,087", "1,622"

.. image:: csp_top-grt-21.png

.. image:: csp_top-grt-21-overflow.png

The select's line no longer crosses the tracker (236 of the listed gcells against 7,837 in
csp_top-grt-20). The flit line now takes most of the horizontal overflow: it runs from host_rx's
registers over the tracker's north pins about 100 um east along the host strip to the ingress,
whose entries it feeds bit by bit, in 14,482 listed gcells of the host strip and 4,561 over the
tracker. In the spine the overflow lies east of the centre group, where the ingress head comes down
beside banks 2's and 3's request and response lines (``grant_req_data`` and ``bank_rsp_data``). The
run was stopped after its third iteration. The next trial puts the ingress in the spine under the
tracker, above the centre group, so that the flit line drops to it over the tracker on M7 as the
bus plan counts it, and runs on the merged RTL with the pair stages.
