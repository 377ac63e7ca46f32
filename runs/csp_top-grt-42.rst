csp_top-grt-42: a taller spine from thinner strips, stopped
============================================================

csp_top-grt-41's run with the strips thinned for the spine: engine strip 5.4 um (10.8), host strip
16.2 um (21.6) and spine 81.81 um (71.01), the die unchanged at 569.70 x 341.82 um. Top netlist of
commit 26241fc, with the stash counters of commit f00d2f4 (``make grt-csp_top THREADS=8`` on
commit 26241fc's configuration with those three values changed, not committed). Same partitions
and trunk offsets.

::

   top core 567.540 x 339.660 um, die 194735 um2: engine strip 5.400, bank row 139.320, spine 81.810,
     tracker row 96.930, host strip 16.200
   fence centre: 14662 registers, 2482.6 um2 of 5161.3 um2, (208.602 183.060) to (361.530 216.810)
   fence ingress: 3455 registers, 1259.3 um2 of 2560.0 um2, (208.602 163.890) to (361.530 180.630)
   repair_timing final: WNS -156.331 ps, 1620 violating endpoints, worst _55102__copy2/ENA
   [INFO RSZ-0032] Inserted 48 hold buffers.   (then 10 more)
   Total cells: 66252

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-41 (H and V)"

   "2", "3,674", "11,483", "13,240 and 2,479"
   "3", "2,780", "9,782", "9,167 and 2,373"
   "4", "2,249", "7,453", "6,093 and 2,151"
   "5", "2,106", "6,230", "4,964 and 1,917"
   "6", "2,038", "5,724", "4,432 and 1,769"
   "7", "2,148", "5,159", "4,022 and 1,666"
   "8", "2,101", "4,837", "3,691 and 1,612"

.. image:: csp_top-grt-42.png

.. image:: csp_top-grt-42-overflow.png

The taller spine halved the horizontal overflow at TW, but the host strip at 16.2 um overflowed
horizontally west of its middle, and the vertical overflow along the line between the ingress and
centre fences tripled. With more height the two fences came out 152.9 um wide in place of 193.8 um,
so the same lines from the centre group to the banks crossed the ingress on a fifth fewer vertical
tracks. The total at the eighth iteration was 6,938 against 5,303, so the run was stopped there and
the change is not kept. Setup after the tree was -156.3 ps (csp_top-grt-41: -51.7 ps); its paths were
not read.

The line between the fences is now the floorplan's limit: about 3,400 lines leave the centre group
downward (four request buses of 566 and the two pair lines) and cross the ingress's band, whose
vertical tracks scale with its width. The next floorplan keeps the ingress out of their way, beside
the centre group or split on either side of it, rather than taller strips.
