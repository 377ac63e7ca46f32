csp_top-grt-43: the ingress over the centre group, stopped after placement
==========================================================================

The row floorplan of csp_top-grt-41 with the two fences of the spine in the other order: the ingress
under the tracker's clear band and the centre group under it, over the request and pair bands
(``INGRESS_ABOVE_CENTRE``). In csp_top-grt-41, 3,643 ``grant_req_data`` and 2,657 pair-line nets
crossed the ingress between the centre group and the banks; in this order only the tracker's line
wires cross it. Top netlist of commit 08cda73 (40,299 cells, with the stash counters and the owned
install marks), partitions csp_bank-eco-3 and csp_tracker-eco-3, ``make grt-csp_top THREADS=8``
and ``make grt-repaired-csp_top THREADS=4`` on a copy of its placement.

::

   fence centre: 14684 registers, 2485.6 um2 of 5141.0 um2, (187.920 169.290) to (382.212 195.750)
   fence ingress: 3455 registers, 1259.3 um2 of 2622.9 um2, (187.920 197.910) to (382.212 211.410)
   global placement, top-level group: 330 | 0.4519 | 1.681001e+06 ... 430 | 0.0996 | 3.767947e+06
   [INFO RSZ-0034] Found 10239 slew violations.
   [INFO RSZ-0038] Inserted 33866 buffers in 9921 nets.

.. csv-table:: Global placement and repair against csp_top-grt-41
   :header: "", "csp_top-grt-41", "csp_top-grt-43"

   "half-perimeter wire at the end of global placement", "1.73 m", "3.77 m"
   "cells west of the tracker above the spine (x < 180, y 225 to 320 um)", "974", "7,696"
   "cells east of the tracker above the spine (x > 400)", "19", "5,595"
   "slew violations before repair", "4,863", "10,239"
   "repair buffers", "11,237", "33,866"

.. image:: csp_top-grt-43.png

.. image:: csp_top-grt-43-overflow.png

The fences' groups converged first. While the memory write buffer's group was still at an overflow of
0.17, the other cells' wire grew by 28%, 39% and 21% in three steps of ten iterations, and 12,000 of
them left the spine for the regions beside the tracker, most of them logic between csp_host_tx's
registers in the host strip and the memory write table (its in-flight and stash checks). Repair then
buffered their nets, and the trial global route on the repaired placement overflowed by 72,459 at its
third iteration, over the tracker and the host strip. It was stopped there, and the flow's run was
stopped in the tree step. The order of the fences was not judged by this run.
