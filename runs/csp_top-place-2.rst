csp_top-place-2: placement regions diverged
===========================================

This run tried to hold the top's units to their parts of the floorplan with placement regions
(odb groups of type INCLUSIVE) on the database of csp_top-place-1. The arbiters' logic keeps no
unit name after synthesis, so each bank's group was found by connectivity: the logic cells up to
four levels back from the bank's request pins that feed no other bank. Registers gave the other
groups.

=====================  =======  =====================================================
group                  cells    region
=====================  =======  =====================================================
u_bank0_request        1,316    host strip over bank 0, 8.1 um deep
u_bank1_request        1,280    host strip over bank 1, 8.1 um deep
u_bank2_request        1,316    engine strip under bank 2, 8.1 um deep
u_bank3_request        1,280    engine strip under bank 3, 8.1 um deep
ingress                3,412    host strip over the tracker
engine                 2,726    lower half of the centre region
west                   1,924    west column (``u_mem_wr``, ``u_cfg``)
=====================  =======  =====================================================

Cause
-----

A first attempt gave each bank's group the whole depth of its strip. The placer keeps every cell
outside a group out of that group's region, and the regions with the soft-blocked channels left
1,060 um2 for 3,358 um2 of cells::

   [INFO GPL-0019] Utilization:                   315.964 %
   [ERROR GPL-0301] Utilization 315.964 % exceeds 100%.

With the shallow regions of the table the top level was at 23% and the placer started, but it
counted the channel blockages against every region, reported a negative utilisation in six of
the seven, and the density overflow of the small regions never fell::

   [INFO GPL-0014] Region name: west.
   [INFO GPL-0019] Utilization:                   -77.521 %
         490 |   1.2854 |  2.841779e+06 |   +0.00% |  4.63e-01 |  (u_bank2_request)
         490 |   7.8758 |  2.841779e+06 |   +0.00% |  2.99e+01 |  (west)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Fix
---

The regions were dropped. The request logic of each bank is now placed by script under the bank
pins that it drives and fixed for global placement, which places the rest of the top around it
(csp_top-place-3). The ingress, the engine interface and the west column units are left to the
placer, which put their registers' centres at (165, 235), (238, 70) and (200, 86) um in
csp_top-place-1. The first two are where the floorplan wants them. The memory write master
belongs in the west column and stands in the centre region instead.

======================  ===============  ===============
figure                  csp_top-place-1  csp_top-place-2
======================  ===============  ===============
global placement        finished         diverged
density overflow        0.100            1.23 to 7.88
======================  ===============  ===============
