csp_top-grt-24: the row floorplan through the tree, global route stopped
========================================================================

The floorplan of csp_top-grt-23 (commit 7ac9e60) taken through the flow's placement repair, the
top's trunk and tree and timing repair, then globally routed with thirty congestion iterations
(``make grt-csp_top THREADS=8``, commit fbbf703). Partitions csp_bank-route-8 and csp_tracker-route-6,
netlist of merge commit 11989a4.

::

   [INFO RSZ-0038] Inserted 10467 buffers in 4498 nets.               (placement repair, 4,503 slew pins)
   trunk hub x 284.8 y 186.7, clock pin x 210.4
   38 register taps
   pass 2, bank pins at 263.6 ps: trunk_u_bank0 261/264 trunk_u_bank1 254/264 trunk_u_bank2 254/264
     trunk_u_bank3 260/264 trunk_tracker 337/327 trunk_divider 346/324 (taps 434 to 462 against 449)
   cts final: worst slack max -1007.11 (before the pads and repair)
   repair_timing final: WNS -305.614 ps, 2262 violating endpoints, worst eng_rsp_data[266]
   [INFO RSZ-0032] Inserted 5725 hold buffers.
   4_1_cts                          539           2075

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Report of iteration", "Horizontal", "Vertical"

   "2", "20,237", "5,284"
   "3", "16,095", "7,864"
   "4", "14,050", "7,198"
   "5", "11,765", "5,776"
   "6", "10,685", "5,005"
   "7", "9,953", "4,337"

.. image:: csp_top-grt-24.png

.. image:: csp_top-grt-24-overflow.png

The trunk from the spine's centre reaches the four bank pins in 254 to 261 ps at the slow corner
with placement parasitics (264 ps aimed), within the plan's 300 ps, and the tracker's pin within
10 ps of its target. The divider's gate comes 22 ps late. The tree and its repair took 9 minutes at
eight threads. Setup after the tree is -305.6 ps over 2,262 endpoints, most of them engine response
outputs and bank request registers, against -2,585 ps in csp_top-grt-17, and hold is met with 5,725
buffers.

The global route started higher than the trial on the same floorplan, since the placement repair,
the tree and the hold repair added 16,000 cells, and its overflow fell by 10 to 17% an iteration
while each iteration took longer (about 4.5 minutes at the seventh). It was stopped in the eighth,
so setup at global route was not measured. The horizontal overflow lies where csp_top-grt-23 left
it, at the tracker's west edge in the spine. The vertical overflow is new: a band across the
spine just under the tracker, where the ingress fence stood against the tracker's south pins. The
tracker's 1,536 line wires, the flit line and the select's line to the snoop unit cross that band
vertically, and the ingress's cells, with the repair and hold buffers placed among them, took its
M3 and pin access. The next trial keeps the spine under the tracker's pins clear and puts the
ingress under the centre group.
