csp_top-grt-31: the ingress in the centre fence, placement diverged again
========================================================================

The floorplan of csp_top-grt-30 with the fan-in taken four cells deep again (commit 9bb9abc). Same
partitions, netlist and trial as csp_top-grt-28, THREADS=4. The configuration is no dependency of
the flow's stages, so the first start reused csp_top-grt-30's floorplan. It was stopped in its
global placement, and the floorplan and placement databases were removed before the run below.

::

   fence centre: 19110 registers, 3837.2 um2 of 6055.5 um2, (217.890 166.320) to (352.188 211.410)
   Automatically adjusting to uniform density 0.6800.                     (region centre)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The memory write buffer's fence stalled again, at an overflow of about 0.137, and the placer stopped
at the same iteration, 2,570. Its cells stood spread over the fence, with no pile against an edge.
With the fan-in four cells deep as in csp_top-grt-29, which placed at the same fill and width, the
difference from that trial is that the centre group and the ingress share one fence. Nothing was
routed.
csp_top-grt-32 lowers the shared fence's fill to 58%.
