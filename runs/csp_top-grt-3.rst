csp_top-grt-3: placement and global route trial with the install line on both tracker edges
=============================================================================================

The top's RTL of commit f7de6e1 (38,990 cells synthesised) was floorplanned on the abstracts of the
bank with its band of 80 rows (157.5 x 105.8 um core, from its floorplan) and the tracker sized at
34% (144.9 x 95.9 um, from its global placement): top core 500.7 x 300.2 um, host strip 47.5 um,
engine strip 28.1 um, west column 16.0 um. It was placed with repair_design and detailed placement,
without scan insertion at the top and without a clock tree, and routed globally with M6 and M7 at an
adjustment of 0.1 and two congestion iterations.

Setup at the slow corner after placement, worst slack per endpoint group (ps):

=============================================  ========  ===========
endpoint group                                 WNS       endpoints
=============================================  ========  ===========
csp_mem_wr state from ``mem_wready``           -536      16
``mem_wvalid``, ``mem_awaddr`` registers       -468      40
bank request line registers                    -422      1,743
csp_mem_wr write data                          -408      512
engine response data registers                 -362      485
bank request set, tag and id                   -346      143
bank ``rsp_ready`` pins                        -313      2
shared response bus register                   -204      289
tracker input pins                             -147      3
=============================================  ========  ===========

WNS -535.9 ps, TNS -523.3 ns over 3,379 violating endpoints. The memory write master's ports stand
on the west edge, but its 1,800 flops do not fit the 16 um column and spread toward the centre; the
request line registers by the south banks' pins take their line from arbiters beside the ingress.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1858934        868137           46.70%            21 /  1 / 104517
   M3             2435594       1092085           44.84%             2 / 14 / 127822
   M4             1864436        901786           48.37%            17 /  1 / 77586
   M5             1801290        703411           39.05%             2 / 11 / 61764
   M6             2233222        878230           39.33%            14 /  1 / 68614
   M7             3226630        577487           17.90%             1 /  7 / 59586

.. image:: csp_top-grt-3.png

Overflow rose to 499,889. Nets crossing the tracker's column with pins on both sides fell from 2,173
to 1,155, yet the router's guides put 1,955 nets over the tracker after two iterations: 1,054 between
the host strip and the south, and 590 between the host strip and the channels or banks beside the
tracker, which pass over it horizontally where it leaves no horizontal layer. The host strip, 8.6 um
lower than in csp_top-grt-2 since the taller banks fixed the 5:3 outline's height, carries the
tracker's 1,536 north line pins and every north bank's line.

Next: a host strip of at least 80 um and a west column of at least 70 um, with the outline about 5:3
around them, and global route with the flow's 30 congestion iterations.
