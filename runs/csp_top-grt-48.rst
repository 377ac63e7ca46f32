csp_top-grt-48: held memory write buffer and an overflow target at a fill of 40%, stopped
=========================================================================================

csp_top-grt-46's configuration (held memory write buffer, global placement to an overflow of 0.3)
with the centre group and the ingress at a fill of 40%, as in csp_top-grt-44, whose own placement
had ended by the placer's divergence check.

::

   fence centre: 14684 registers, 2485.6 um2 of 6169.7 um2, (168.480 169.290) to (401.652 195.750)
   global placement, top-level group: 365 | 0.2955 | 1.706512e+06
   [INFO RSZ-0038] Inserted 9115 buffers in 3930 nets.
   repair_timing final: WNS -262.447 ps, 2402 violating endpoints, worst _56392__copy3/ENA

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-44 (H and V)"

   "2", "19,096", "965", "17,063 and 244"
   "3", "13,005", "2,133", "10,971 and 506"
   "4", "9,897", "2,293", "8,950 and 664"

At the same fill the run fell behind csp_top-grt-44 in both directions and in setup after the tree
(-262.4 ps against -55.7 ps), so the held registers and the overflow target are not kept. The run
was stopped in the fifth iteration.
