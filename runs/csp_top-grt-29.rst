csp_top-grt-29: the centre group and the ingress under the span of the line pins, stopped
========================================================================================

The floorplan of commit c12331b, run on commit a67e610: the centre group and the ingress fill their
fences to 63% and so stand under the span of the tracker's south line pins, the request and pair
bands hold their registers at 45% in place of 25%, and the select's output registers,
``snoop_bank_valid`` and the engine's allocation registers join the centre fence. Same partitions,
netlist and trial as csp_top-grt-28, THREADS=4. Coordinates are die microns.

::

   fence request_u_bank1: 1132 registers, 231.1 um2 of 495.5 um2, (154.278 153.360) to (268.974 157.680)
   fence pair_west: 625 registers, 87.8 um2 of 168.8 um2, (154.332 160.110) to (258.552 161.730)
   fence centre: 15012 registers, 2546.1 um2 of 4024.9 um2, (217.890 181.440) to (352.188 211.410)
   fence ingress: 3455 registers, 1259.3 um2 of 1958.1 um2, (217.890 164.430) to (352.188 179.010)
   Automatically adjusting to uniform density 0.7300.                     (region centre)
   Automatically adjusting to uniform density 0.5800.                     (region ingress)

The bands came out 4.32 and 1.62 um deep (7.83 and 3.24 in csp_top-grt-28), and the two fences
134.3 um wide against 194.2. On the global placement the nets across TW fell from 2,819 to 2,460 and
across TE from 2,277 to 1,594. Inside the span of the pins the spine still carries 2,700 to 2,950
nets, where the bus plan counts about 2,100.

.. csv-table:: Nets across the spine on the global placement
   :header: "x (um)", "csp_top-grt-28", "csp_top-grt-29"

   "200", "2,450", "2,143"
   "217.6 (TW)", "2,819", "2,460"
   "235", "3,003", "2,710"
   "255", "3,088", "2,950"
   "284.9 (C)", "2,747", "2,758"
   "320", "2,418", "2,346"
   "352.2 (TE)", "2,277", "1,594"
   "365", "1,948", "1,439"

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-28 (H and V)"

   "2", "14,776", "8,748", "13,971 and 174"
   "3", "5,714", "6,882", "3,912 and 42"
   "4", "4,354", "5,646", "2,461 and 23"
   "5", "3,521", "4,488", "2,150 and 48"

.. image:: csp_top-grt-29.png

.. image:: csp_top-grt-29-overflow.png

The vertical overflow lies in one band across the fences, from y 175 to 185 and x 230 to 340, on
the line between the ingress and the centre group. Counted on the placement, 8,747 nets cross that
line within the fences' span: 3,399 from the ingress's entries up to cells of the centre fence, the
request lines (2,264), the pair lines (1,024) and the engine lines (about 1,100). The centre
fence's fan-in had taken the ingress's head select and bypass, so all six entries of each bit met
the centre fence there, not only the head. csp_top-grt-28 has the same count on that line (8,662),
spread over 194 um, and no vertical overflow. On 134 um it asks 65 tracks per um, where global
route offers about 51 (29 in a 0.57 um gcell).

West of the centre fence, 300 unfenced cells stood against its edge (x 205 to 218), 171 of them
logic between ``csp_eng_if``'s registers and the fence's cells and 46 the select's ``shared_id``
logic. About 180 of their nets cross TW. Of these cells 235 lie within eight cells of the fence's
members, and one within four.

The run was stopped in its sixth iteration, at 3.6 times the overflow of csp_top-grt-28 at the fifth
(8,009 against 2,198), since the cause was plain. Setup was not measured. csp_top-grt-30 puts the
ingress into the centre fence and takes the fan-in eight cells deep.
