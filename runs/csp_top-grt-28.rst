csp_top-grt-28: csp_top-grt-27's floorplan on the final partitions, terminated
=============================================================================

The floorplan of csp_top-grt-27, unchanged on commit 5295c6d, on the final partitions csp_bank-eco-3
and csp_tracker-eco-3, with the netlist that synthesis makes of that commit. Thirty congestion
iterations, ``make grt-placed-csp_top THREADS=4``. Coordinates below are die microns.

The final bank is 128.52 um wide and the final tracker 137.808 um, against 130.248 and 142.884 um
in csp_top-grt-27, and the tracker has no north install pins. Its south line pins spread over 134.4
um of its edge (x 217.8 to 352.2) among its south control pins, where the previous tracker had them
over 112 um.

::

   fence centre: 14674 registers, 2484.1 um2 of 5138.1 um2, (187.974 184.950) to (382.158 211.410)
   fence ingress: 3455 registers, 1259.3 um2 of 2569.1 um2, (187.974 169.290) to (382.158 182.520)
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density 0.5600.                     (region centre)

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-27 (H and V)"

   "2", "13,971", "174", "11,067 and 440"
   "3", "3,912", "42", "3,860 and 214"
   "4", "2,461", "23", "1,954 and 29"
   "5", "2,150", "48", "1,634 and 23"
   "6", "1,609", "44", "1,149 and 15"
   "7", "1,371", "45", "1,080 and 13"
   "8", "1,229", "32", "936 and 13"
   "9", "1,188", "39", "845 and 15"
   "10", "774", "33", "570 and 14"
   "11", "639", "32", "448 and 12"
   "12", "591", "27", "391 and 10"
   "13", "655", "23", "355 and 11"
   "14", "782", "24", "290 and 6"

.. image:: csp_top-grt-28.png

.. image:: csp_top-grt-28-overflow.png

The overflow fell to 618 at the twelfth iteration and rose to 678 and 806 at the next two, above
csp_top-grt-27 from the fourth iteration on. The run was terminated in its fifteenth iteration by a
signal from outside the trial, after the overflow had risen twice, where it would have been stopped
anyway. The floorplan of csp_top-grt-27 therefore does not route without overflow on the final
partitions. No layer totals were printed and setup was not measured. The picture of the overflow
is that of the twelfth iteration.

At the twelfth iteration 440 of the 591 horizontal lie in the spine, 382 of them between the west
end of the line pins and the middle of the die (x 217.6 to 285), mostly at x 240 to 260. Another
103 lie over the tracker's west end, where the select's line turns toward the memory write buffer
(``shared_data`` in 60 of those gcells), and 44 in the tracker's row beside it. A net is counted
across x below when its pins stand on both sides.

.. csv-table:: Nets across the spine on the global placement
   :header: "x (um)", "Nets", "Where"

   "200", "2,450", ""
   "217.6", "2,819", "TW, west end of the line pins"
   "235", "3,003", ""
   "255", "3,088", ""
   "284.9", "2,747", "C, middle of the die"
   "320", "2,418", ""
   "352.2", "2,277", "TE, east end of the line pins"
   "365", "1,948", ""

Across TW the buses that the bus plan counts make up about 1,620 of the 2,819: bank 0's requests
(520), the select's line to the memory write buffer (425), bank 1's requests (250), the west pair
line (212) and bank 0's responses to the pair stage (210). The other 1,200 come from the centre
fence's ends and from unfenced cells. The fence stood 194.2 um wide against the pins' 134.4 um,
about 30 um beyond each end, and the cells of the bits there took their tracker lines across TW (225
nets), and with them the east pair line (89), the request muxes of banks 2 and 3 (80), the engine
pins' lines (69), the flit line (66) and 226 of the centre's own nets. The select's output registers
other than its line (38 of ``shared_addr`` among them) stood between the bands, ``snoop_bank_valid``
between the ingress and the centre fence, and the engine's 47 allocation registers in the clear band
under the tracker, since synthesis names all of them after their nets. The bus plan counted 2,173
wires at TW and 2,056 once its shares were set to the final partitions' pins.

The request and pair bands hold registers at a quarter of their area, so they stood 11.1 um deep
under the centre group, three quarters of it closed to every other cell. csp_top-grt-29 takes the
centre group and the ingress under the span of the line pins, the bands at 45% and the named
registers into the centre fence.
