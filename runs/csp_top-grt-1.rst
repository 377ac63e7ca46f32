csp_top-grt-1: trial global route of the top
=============================================

The placement of csp_top-place-1 was routed globally on M2 to M7 (clock nets M4 to M7) with the
platform's layer adjustment of 0.25, to see where the top's buses cross the partitions (design
review, R8). The run allowed congestion and stopped after one iteration of congestion repair. A
first attempt with 30 iterations took about two minutes an iteration and was stopped after three.
Timing was not read.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1112296        775238           69.70%            19 /  1 / 164452
   M3             1413805        737230           52.15%             1 / 13 / 110202
   M4             1083833        702498           64.82%            17 /  1 / 128193
   M5             1044635        463284           44.35%             1 / 13 / 48559
   M6             1205873        732849           60.77%            13 /  1 / 105953
   M7             1705388        545586           31.99%             1 /  8 / 40730
   Total          7565830       3956685           52.30%            52 / 37 / 598089
   [INFO GRT-0018] Total wirelength: 2390433 um

Where
-----

The congestion report stops at 20,000 overflowing cells, about a sixth of the total overflow, so
the shares below come from that sample.

=========================  =======================  =====================
area                       horizontal overflow      vertical overflow
=========================  =======================  =====================
over the tracker           19,706                   30,957
host strip                 20,692                   274
over bank 0                4,420                    3,062
over bank 1                2,714                    6,508
over bank 2                3,024                    95
over bank 3                882                      105
channels beside tracker    246                      5,795
engine strip               2,153                    21
centre region              452                      421
channel between the rows   16                       75
=========================  =======================  =====================

Half of the sampled overflow lies over the tracker and in the host strip above it. The tracker
blocks M1 to M6, so only vertical M7 crosses it, yet the router is left with east-west demand in
its column from y 100 um to the north edge, 9,800 cells' worth between y 200 and 220 um. That is
the crossing that the design review (R8) moved out of the tracker's column: the buses between the
ingress in the host strip and bank 1, and between bank 1 and the west column, have no route past
the tracker but the 28 um host strip. Vertical overflow over the tracker comes from the ingress
feeding the south banks and from the centre region's units feeding the host strip, all on M7.
The centre region itself, which the plan keeps for east-west buses, is nearly clear.

Cause and next step
-------------------

The placement puts every 512-bit bus where wirelength wants it and none of it follows the plan's
routes. Two changes are expected to remove most of it, and neither was run: the RTL stage of
csp_top-place-3, which moves the arbiters next to the ingress and puts a request register at each
bank's pin edge, so that the south banks' requests cross the north row on M7 over the banks
rather than in the tracker's column; and the memory write master held in the west column, so
that bank 1's declines run west through the centre region.

Not run: timing after global route, and routing with more congestion iterations.
