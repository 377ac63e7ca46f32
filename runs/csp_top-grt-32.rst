csp_top-grt-32: the shared centre fence at 58%, placement diverged
==================================================================

The floorplan of csp_top-grt-31 with the shared fence of the centre group and the ingress filled to
58% in place of 63% (commit 4ea5223). Same partitions, netlist and trial as csp_top-grt-28,
THREADS=4. Coordinates are die microns.

::

   fence centre: 19110 registers, 3837.2 um2 of 6593.1 um2, (215.298 164.160) to (354.834 211.410)
   Automatically adjusting to uniform density 0.6200.                     (region centre)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The fence came out 139.5 um wide, 2.6 um beyond each end of the line pins. The memory write
buffer's fence stalled at an overflow of 0.134 and the placer stopped at iteration 2,570, as in
csp_top-grt-30 and -31, so the shared fence's density does not set it off. That fence converged
only narrowly in csp_top-grt-28 and -29 too, at its 340th and 360th iterations with a last overflow
of 0.105 and 0.102 against the 0.10 the placer stops at. Nothing was routed. csp_top-grt-33 keeps
the shared fence at 63% and leaves the memory write buffer and the table of ``csp_mem_wr`` unfenced.
