csp_top-grt-30: the ingress in the centre fence, fan-in eight deep, placement diverged
=====================================================================================

The floorplan of commit c2f2b47: the ingress shares the centre fence, which stands under the span of
the tracker's south line pins at 63%, and the fence takes its members' fan-in eight cells deep in
place of four. Same partitions, netlist and trial as csp_top-grt-28, THREADS=4. Coordinates are die
microns.

::

   fence centre: 20364 registers, 3943.5 um2 of 6236.8 um2, (217.890 164.970) to (352.188 211.410)
   fence memory_buffer: 1293 registers, 471.3 um2 of 1880.3 um2, (117.828 164.160) to (151.470 220.050)
   Automatically adjusting to uniform density 0.6800.                     (region centre)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The fence holds 3,943.5 um2 against the 3,805.4 of csp_top-grt-29's two fences. The global placement
of the top level and of the centre fence converged, but the memory write buffer's fence, the same as
in csp_top-grt-29, stalled at an overflow of about 0.133 from its 1,000th iteration while its
density penalty grew to 8e32, and the placer stopped at its 2,570th iteration. In csp_top-grt-29
that fence reached 0.10 at its 360th iteration. The nets between the memory write buffer's fence and
the centre fence number 514, against 528 in csp_top-grt-29, so the deeper fan-in did not tie the two
closer, and the cause of the stall was not found. Nothing was routed.

csp_top-grt-31 takes the fan-in four cells deep again and keeps the shared fence.
