csp_top-grt-27: the engine's fan-in fenced and the hold address in the host fence, stopped
=========================================================================================

The floorplan of csp_top-grt-26 with the corrections that its placement showed (commit 7c9f1a0).
The centre fence also takes the fan-in of the engine's registers and of the drivers of its response
pins, four cells deep like the rest. The host fence also takes the 38 registers of ``csp_host_tx``'s
hold address, which synthesis names after their net (``request_hold_addr``). The centre group and
the ingress fill their fences to 48% in place of 45%. Same partitions, netlist and trial as
csp_top-grt-26, THREADS=6.

::

   fence centre: 14692 registers, 2486.7 um2 of 5128.1 um2, (174.420 184.950) to (368.226 211.410)
   fence ingress: 3455 registers, 1259.3 um2 of 2616.4 um2, (174.420 169.020) to (368.226 182.520)
   fence host: 2075 registers, 756.3 um2 of 3011.9 um2, (183.438 321.300) to (386.262 336.150)
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density 0.5600.                     (region centre)

The centre fence took 3,449 more cells, 364 um2, and came out 193.8 um wide against 186.7 um.
Unfenced cells in the clear band under the tracker (y above 211.4 um, x 178 to 365 um) fell from
3,508 (377 um2) to 1,254 (130 um2), and the hold address stands in the host strip. The nets across
the spine hardly changed: 2,946 at x 225, 3,021 at x 255 and 2,370 at x 335 (2,983, 3,028 and
2,406 in csp_top-grt-26). The global placer raised the centre region's density to 0.56 by itself
and converged.

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-26 (H and V)", "csp_top-grt-25 (H and V)"

   "2", "11,067", "440", "17,336 and 662", "19,135 and 1,291"
   "3", "3,860", "214", "8,253 and 467", "14,152 and 540"
   "4", "1,954", "29", "5,183 and 95", "12,798 and 255"
   "5", "1,634", "23", "4,356 and 54", "11,493 and 180"
   "6", "1,149", "15", "3,772 and 52", "9,008 and 147"
   "7", "1,080", "13", "2,494 and 28", "4,881 and 120"
   "8", "936", "13", "", "3,501 and 102"
   "9", "845", "15", "", "3,576 and 132"
   "10", "570", "14", "", "1,917 and 54"
   "11", "448", "12", "", "1,678 and 45"
   "12", "391", "10", "", "1,465 and 40"
   "13", "355", "11", "", "1,250 and 34"
   "14", "290", "6", "", "1,805 and 46"

.. image:: csp_top-grt-27.png

.. image:: csp_top-grt-27-overflow.png

The overflow fell in every iteration, to 296 at the fourteenth (290 horizontal, 6 vertical), the
lowest of any top so far and less than a quarter of csp_top-grt-25's best (1,284 at its
thirteenth). It still fell by 17% in the last. The run was stopped in the fifteenth iteration, so
it has not been shown to finish without overflow, and no layer totals were printed. The picture of
the overflow is that of the fourteenth iteration.

Over the tracker the stripes are gone. At the fifth iteration the net of the unfenced
``snoop_bank_valid`` register (pins from x 20 to 385 um) still crossed it. What is left at the
fourteenth lies in the spine between x 215 and 327 um (185 of the 290 horizontal, 158 of it west of
x 271) and at the tracker's west end. At the ninth iteration the report listed there the two pair
lines, the request lines to the request registers, the select's line, and the engine fill and
install lines of the bits that stand beyond the pins' end. This is cut TW, which the bus plan counts
at 62%, and which the placement crosses with about 3,000 nets. Setup was not measured on this
placement.
