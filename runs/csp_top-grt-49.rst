csp_top-grt-49: a fill of 34%, stopped
======================================

csp_top-grt-48's configuration with ``CENTRE_FENCE_FILL`` at 0.34, so that the centre group and the
ingress take 274 um of the spine and their own wiring less of the tracks under the tracker's west
end. The memory write buffer moves west of the wider centre fence.

::

   fence centre: 14684 registers, 2485.6 um2 of 7258.5 um2, (147.906 169.290) to (422.226 195.750)
   held: 1293 registers in 188 rows and 7 columns, 5.238 um apart, (108.756 169.290) to (145.692 220.050)
   [INFO RSZ-0038] Inserted 9124 buffers in 3906 nets.
   repair_timing final: WNS -187.713 ps, 2413 violating endpoints

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-48 (H and V)"

   "2", "18,993", "624", "19,096 and 965"
   "3", "13,205", "1,896", "13,005 and 2,133"
   "4", "10,103", "2,053", "9,897 and 2,293"
   "5", "7,383", "1,634", ""

.. image:: csp_top-grt-49-overflow.png

The lower fill changed nothing that the iterations show, so the horizontal overflow under the
tracker's west end does not come from the fences' own density. The run was stopped in the sixth
iteration.
