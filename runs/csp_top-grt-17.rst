csp_top-grt-17: the floorplan drawn from the bus plan, global route stopped
============================================================================

The first trial of the top laid out from its bus plan (the plan, Floorplan, Top): banks MX, R180, R0
and MY with every pin edge facing the 10.8 um row channel, the tracker at the top of the middle
column between two 10.8 um channels, the request registers and the line select fenced in the centre
region level with the row channel, and the memory write buffer in its south-west corner. Core
562.356 x 336.96 um, die 564.516 x 339.12 um (191,439 um2 against 195,000). The partitions' views
come from their clock tree databases in this round (bank core 129.168 x 138.24 um, tracker 141.804 x
95.85 um), and the top's netlist is the synthesis of the RTL before the upgrade path change (commit
fdf0bc3's flow, THREADS=4).

::

   top core 562.356 x 336.960 um, die 191439 um2: side columns 68.688, middle column 164.484,
     host strip 25.920, engine strip 21.600, channels 10.800
   pass 1, bank pins at 248.4 ps: trunk_u_bank0 248/248 trunk_u_bank1 248/248 trunk_u_bank2 247/248
     trunk_u_bank3 247/248 trunk_tracker 318/311 trunk_divider 461/308
   [INFO RSZ-0032] Inserted 4968 hold buffers.
   cts final: worst slack max -2585.20
   cts final report_clock_skew: clk 505.34 at memwr_b_id[0], cfg_clk 894.33 at u_cfg.aw_offset[4]
   global route, congestion iteration 5 of 10: 20,000 grid cells reported (the report's limit),
     horizontal 33,175, vertical 19,526 (csp_top-grt-16: 55,780 and 30,350)

.. image:: csp_top-grt-17-overflow.png

The trunk reached every bank pin in 248 ps and the tracker's within 7 ps of its target, inside the
plan's 300 ps with placement parasitics. The global route did not converge and was stopped at its
fifth congestion iteration. Its overflow has two parts, neither of which the bus plan's table shows
above 70%. Vertically it stands in the row channel at every bank's pin edge and under the tracker,
where all four banks' 1,124 pins and the tracker's south pins meet one 10.8 um channel: the wires
leave the M5 pins downward into the channel before they can climb to M7 and M6, so the channel, not
the layers over the banks, takes them. Horizontally it covers both bank columns, where M6 is the
only horizontal layer of the top: every bank's lines run on M6 over the bank toward the centre, and
the global router does not spread them over the bank's height as the plan's cut through the bank
assumes. The plan's cuts therefore need the pin edges counted as the channel's own demand (the
wires' first turn stands in the channel) and the M6 cuts counted over the span that the wires use,
before the next trial. Setup after the tree is also far from met (-2,585 ps), and `cfg_clk` reaches
894 ps against 700.
