csp_top-grt-46: global placement stopped at an overflow of 0.3, stopped
=======================================================================

csp_top-grt-45's floorplan with ``GLOBAL_PLACEMENT_ARGS = -overflow 0.3``, so that global placement
ends before the spread of csp_top-grt-43 and -45 and legalisation places the rest.

::

   global placement, top-level group: 340 | 0.4302 | 1.672454e+06 ... 363 | 0.2982 | 1.693784e+06
   [INFO RSZ-0034] Found 3947 slew violations.
   [INFO RSZ-0038] Inserted 8992 buffers in 3920 nets.
   repair_timing final: WNS -195.333 ps, 2192 violating endpoints, worst host_d2h_req_addr[24]$_DFFE_PP_/D

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-44 (H and V)"

   "2", "21,602", "1,019", "17,063 and 244"
   "3", "16,529", "3,184", "10,971 and 506"

.. image:: csp_top-grt-46-overflow.png

Placement kept 1.69 m of wire and repair took the fewest buffers of these runs (8,992). At the fences'
fill of 48%, the horizontal overflow in and around the centre group was half as large again as
csp_top-grt-44's at 40%, and a vertical band came back at the line between the centre group and the
ingress, so the run was stopped in its fourth iteration. Setup after the tree was -195.3 ps, worst
at csp_host_tx's request address register, whose take path now also reads the stash counters and the
owned install marks; the paths were not read further.
