csp_top-grt-26: the centre group and the ingress under the tracker's line pins, stopped
=======================================================================================

The floorplan of commit e52abe0: the centre group and the ingress stand one over the other under the
tracker's south line pins (x 215.0 to 327.4 um), centred on them and as wide as their cells need
at 45% between the bands over the bank pins and the clear band under the tracker. The memory write
buffer stays west of bank 1. Same partitions, netlist and trial as csp_top-grt-25, with thirty
congestion iterations, THREADS=6.

::

   fence centre: 11243 registers, 2122.5 um2 of 4687.5 um2, (177.984 186.300) to (364.662 211.410)
   fence ingress: 3455 registers, 1259.3 um2 of 2772.2 um2, (177.984 169.020) to (364.662 183.870)

In csp_top-grt-25 the centre fence ran from x 151.9 to 417.8 um, 266 um against the pins' 112 um,
and the cells of more than a quarter of the bits on each side stood beyond the pins' ends. Every
line between those cells and the tracker's pins, the ingress or the far banks crossed the spine
there. Counted net by net on the global placement (a net crosses x when its pins stand on both
sides), the spine carried 3,196 nets at x 225 and 2,889 at x 335. Across the tracker's width the
top has no horizontal track, so all of them crossed in the spine's 71 um, where 3,496 tracks were
counted. The bus plan had no cut at either end of the pins. It now has TW (x 213.9) and TE
(x 326.3), at 2,173 wires (62%) and 1,595 (46%).

.. csv-table:: Nets across the spine on the global placement
   :header: "x (um)", "csp_top-grt-25", "csp_top-grt-26"

   "200", "2,840", "2,621"
   "225", "3,196", "2,983"
   "255", "3,002", "3,028"
   "284", "2,507", "2,738"
   "320", "2,827", "2,577"
   "335", "2,889", "2,406"
   "365", "2,124", "2,061"

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-25 (H and V)"

   "2", "17,336", "662", "19,135 and 1,291"
   "3", "8,253", "467", "14,152 and 540"
   "4", "5,183", "95", "12,798 and 255"
   "5", "4,356", "54", "11,493 and 180"
   "6", "3,772", "52", "9,008 and 147"
   "7", "2,494", "28", "4,881 and 120"

.. image:: csp_top-grt-26.png

.. image:: csp_top-grt-26-overflow.png

The overflow fell faster than in csp_top-grt-23 and -25, to 2,522 at the seventh iteration against
5,001 in csp_top-grt-25. The column under the east end of the pins is gone. Of the 2,494 horizontal,
581 is in the spine, 518 of it under the west end of the pins (x 215 to 271), where the westbound
lines gather (bank 0's requests, the select's line to the memory write buffer, both pair lines).
Another 1,904 lies in the tracker's row, nearly all of it over the tracker, where the top has no
horizontal track. The report lists a net of the hold address of ``csp_host_tx`` in 1,007 of those
1,765 gcells (1,106 of the overflow), bits of the select's line in 430 of the others and the scan
enable tree in 251. Synthesis names the hold address's 38 registers after their net
(``request_hold_addr``), so the host fence, which takes the unit by its prefix, missed them. They
stood against the tracker's east edge (x 357 to 360 um), their loads stood west of it (x 176 to 181
um), and the 38 nets ran straight across.

Two more findings came from the placement. Of the 4,054 cells in front of the engine's registers
and response pins, 2,326 stood in the clear band under the tracker's pins and 783 beside the centre
fence, since the fence took the fan-in of the muxes and the select only. The vertical overflow (28
at the seventh iteration) lies in that band. csp_top-grt-27 takes both corrections. The run was
stopped in the eighth iteration, while the overflow still fell, because most of what was left
came from the hold address. Setup was not measured on this placement.
