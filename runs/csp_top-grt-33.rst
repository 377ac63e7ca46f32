csp_top-grt-33: the shared centre fence with the memory write buffer unfenced, stopped
======================================================================================

The floorplan of commit 6a7730c: the centre group and the ingress share one fence at 63% under the
span of the tracker's south line pins, the fan-in four cells deep, and the memory write buffer and
the table of ``csp_mem_wr`` have no fence. Same partitions, netlist and trial as csp_top-grt-28,
THREADS=4. Coordinates are die microns.

::

   fence centre: 19110 registers, 3837.2 um2 of 6055.5 um2, (217.890 166.320) to (352.188 211.410)
   Automatically adjusting to uniform density 0.6800.                     (region centre)

The global placement converged. Unfenced, the 736 registers of the table went to the east region
against the host strip (x 340 to 420, y 280 to 320), pulled by the host side's addresses as in
csp_top-grt-19, and the 557 of the waiting line spread over the west region and the spine west of
bank 1 (x 0 to 220). Inside the fence no line between two fences crosses it any more: the nets
across y 172, 180 and 190 number 4,050, 3,172 and 2,980, against 8,747 on the line between the two
fences of csp_top-grt-29.

.. csv-table:: Nets across the spine on the global placement
   :header: "x (um)", "csp_top-grt-28", "csp_top-grt-29", "csp_top-grt-33"

   "200", "2,450", "2,143", "1,962"
   "217.6 (TW)", "2,819", "2,460", "2,464"
   "235", "3,003", "2,710", "2,546"
   "255", "3,088", "2,950", "2,760"
   "284.9 (C)", "2,747", "2,758", "2,716"
   "320", "2,418", "2,346", "2,407"
   "352.2 (TE)", "2,277", "1,594", "1,752"
   "365", "1,948", "1,439", "1,544"

.. csv-table:: Horizontal overflow in the gcells that the congestion report lists, by region
   :header: "Iteration", "Spine", "Over the tracker", "Host strip", "All (H and V)", "grt-28 spine", "grt-28 all"

   "2", "1,714", "15,558", "0", "18,133 and 1,425", "6,606", "14,145"
   "3", "549", "14,665", "2", "15,379 and 227", "2,887", "3,954"
   "4", "392", "12,696", "5", "13,154 and 26", "1,676", "2,484"
   "5", "363", "10,200", "52", "10,664 and 1", "1,138", "2,198"
   "6", "352", "8,944", "141", "9,479 and 5", "898", "1,653"
   "7", "186", "5,256", "508", "5,980 and 3", "850", "1,416"
   "8", "190", "428", "614", "1,236 and 2", "848", "1,261"
   "9", "245", "629", "621", "1,514 and 10", "825", "1,227"
   "10", "113", "583", "735", "1,441 and 8", "537", "807"
   "11", "71", "611", "797", "1,485 and 3", "481", "671"

.. image:: csp_top-grt-33.png

.. image:: csp_top-grt-33-overflow.png

The spine, where every earlier trial overflowed, fell to 71 at the eleventh iteration, against 481
in csp_top-grt-28 at the same iteration and 417 at its best. The rest lies over the tracker and in
the host strip, mostly at the tracker's east end (x 340 to 360), and comes from the unfenced memory
write buffer: the select's line to the waiting line and the table's lines between the east region,
the host strip and the west edge cross the tracker, where the top has no horizontal track. The total
fell to 1,238 at the eighth iteration and rose to 1,524, 1,449 and 1,488, so the run was stopped in
its twelfth. The picture of the overflow is that of the eighth iteration. Setup was not measured.

The shared fence therefore clears the spine, and the memory write buffer needs its fence back. With
the shared fence that fence's global placement diverged (csp_top-grt-30 to -32), and that is open.
