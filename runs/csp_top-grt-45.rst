csp_top-grt-45: the memory write buffer's registers held in place, stopped after placement
==========================================================================================

csp_top-grt-43's floorplan with the memory write buffer's 1,293 registers spread over the fence's box
(7 columns, 188 rows) and held there through global placement in place of a fence
(``MEMORY_BUFFER_FENCE = place``), since that group had converged last in csp_top-grt-43 and diverged
in csp_top-grt-30 to -32 and -34. The macro placer refuses a fixed standard cell (MPL-0050), so the
registers are placed in the floorplan and made FIRM before global placement
(``pre_global_place.tcl``), then released after it (``post_global_place.tcl``).

::

   held: 1293 registers in 188 rows and 7 columns, 5.238 um apart, (114.480 169.290) to (151.470 220.050)
   global placement, top-level group: 341 | 0.0994 (centre) | 1.688693e+06 ... 372 | 0.0882 | 3.193883e+06

The top-level group blew up all the same, from 1.69 m of wire at iteration 341, where the centre group
converged, to 3.19 m at 372, with 6,410 cells west of the tracker and 3,355 east of it. The memory
write buffer's group was therefore not the cause. The cells outside the fences have room (2.2% of the
core), but little of it near the centre group, and the last iterations to the stock overflow of 0.1
spread them out of the spine. The run was stopped after placement.
