csp_top-grt-47: a taller spine with the ingress over the centre group, stopped
==============================================================================

csp_top-grt-45's floorplan (the ingress over the centre group at a fill of 48%, the memory write
buffer's registers held) with csp_top-grt-42's strips: engine strip 5.4 um, host strip 16.2 um and
spine 81.81 um. csp_top-grt-42 had halved the horizontal overflow at TW with the taller spine and
failed on the vertical overflow across the ingress, which the order of the fences now removes. The
first global placement blew up as in csp_top-grt-45 (3.91 m of wire) and was stopped; the run was
taken again from global placement with ``GLOBAL_PLACEMENT_ARGS = -overflow 0.3`` (csp_top-grt-46).

::

   top core 567.540 x 339.660 um: engine strip 5.400, bank row 139.320, spine 81.810, tracker row 96.930, host strip 16.200
   fence centre: 14684 registers, 2485.6 um2 of 5125.5 um2, (208.494 163.890) to (361.584 197.370)
   fence ingress: 3455 registers, 1259.3 um2 of 2604.1 um2, (208.494 199.800) to (361.584 216.810)
   [INFO RSZ-0038] Inserted 9219 buffers in 4027 nets.
   repair_timing final: WNS -142.260 ps, 1053 violating endpoints

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-46 (H and V)"

   "2", "19,745", "3,848", "21,602 and 1,019"
   "3", "16,701", "6,535", "16,529 and 3,184"
   "4", "13,627", "8,243", ""

With the taller spine the two fences came out 153 um wide, and the vertical overflow between them
rose with every iteration, while the horizontal overflow stayed where csp_top-grt-46's was. The run
was stopped in the fifth iteration and the strips stay at 10.8 and 21.6 um.
