csp_top-grt-34: the table in the host fence, placement diverged
===============================================================

The floorplan of csp_top-grt-33 with the memory write buffer fenced again, the fence holding the
waiting line alone, and the table of ``csp_mem_wr`` in the host fence (commit 7d3a8c4). Same
partitions, netlist and trial as csp_top-grt-28, THREADS=4. Coordinates are die microns.

::

   fence centre: 19110 registers, 3837.2 um2 of 6055.5 um2, (217.890 166.320) to (352.188 211.410)
   fence host: 2811 registers, 1024.6 um2 of 3417.1 um2, (185.976 321.300) to (383.724 338.580)
   fence memory_buffer: 557 registers, 203.0 um2 of 808.8 um2, (136.998 164.160) to (151.470 220.050)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The top level, the centre fence and the host fence converged, the host fence at its 290th iteration.
The memory write buffer's fence, now with the 557 registers of the waiting line alone, stalled at an
overflow of about 0.265 and the placer stopped at iteration 2,550. The placement's wirelength came
out at 3.55e6 um of half-perimeter against 1.58e6 to 1.73e6 in csp_top-grt-28, -29 and -33. So the
stall does not come from the table and the waiting line pulling one fence two ways, and what holds
the waiting line's cells was not found. Nothing was routed. The branch's floorplan goes back to that
of csp_top-grt-33.
