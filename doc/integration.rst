Integration notes
=================

``csp_top`` is delivered as a hard block, one for each host link of the DPU. It contains four
instances of the bank partition and one tracker partition, and its outline is about 440 x 265 um,
an estimate until the first scan-inserted synthesis sets it. The ports and their behaviour are
given in Interface.

Clocking
--------

The core clock enters on ``clk`` at the centre of the north edge. Insertion inside the block is at
most 590 ps to any flop or SRAM clock pin, and at most 700 ps in the divided domain, with skew
within 100 ps. The DPU's clock spine balances the block against the host link layer and the packet
engines, using the block's insertion from its Liberty view.

The AXI4-Lite clock ``cfg_clk`` (425 MHz) is made inside the block by gating ``clk``. The chip
provides only its phase on ``clk_div_phase``, which the DPU's clock controller drives high in each
core cycle that starts a period of the 425 MHz clock it gives the AXI4-Lite master. The block's
``cfg_clk`` then rises on the same core edges as the master's clock. ``clk_div_phase`` must be
valid whenever ``clk`` runs, including during either reset, and is ignored when ``scan_mode`` is 1.
Scan shift runs at 100 MHz on ``clk``, and ``cfg_clk`` then follows ``clk``.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the AXI4-Lite domain. Both are active low and
may be asserted at any time, with no relation to a clock, and each is released synchronously
inside the block. ``clk`` must run during either reset. The minimum lengths are in Interface,
Resets. The DPU resets its host link layer and memory write fabric with ``rst_n`` and its AXI4-Lite
master with ``cfg_rst_n``. The two resets may be asserted and released in any order, and the block
raises ``READY`` once the tag sweep after ``rst_n`` has finished.

Host link
---------

The DPU's host link layer must keep the host obligations given in Interface, Host obligations.
Some of them order the host's own messages for one line, so they bind the host's home agent as
well as its link layer.

Scan
----

``scan_en`` selects shift, and ``scan_mode`` is held at 1 through a scan test and at 0 in
functional mode. In ``scan_mode`` the reset pins act directly on the block and every clock gate is
open. The 48 chains are ``scan_in[47:0]`` and ``scan_out[47:0]``, with bits [8b+7:8b] for bank b,
[39:32] for the tracker and [47:40] for the top's own flops. The chains of banks 1 and 3 and of the
tracker have their pins on the east edge, from south to north, and the others on the west edge with
the control pins. Chain lengths are reported with the hand-off views.

Port timing
-----------

External delays are measured from the clock at the DPU's flops, which the spine aligns with the
block's insertion, and minimum delays are 0 ps. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs load 10 fF.

.. csv-table::
   :header: "Interface", "Ports", "Clock", "External delay, in and out", "Left inside the block"

   "host link", "``host_*``", "``clk``, 1,176 ps", "470 ps", "671 ps"
   "engine port", "``eng_*``", "``clk``", "590 ps", "551 ps"
   "memory write", "``mem_*``", "``clk``", "530 ps", "611 ps"
   "AXI4-Lite", "``cfg_*``", "``cfg_clk``, 2,352 ps", "1,060 ps", "1,257 ps"
   "phase", "``clk_div_phase``", "``clk``", "470 ps", "671 ps"

The last column is the period less the external delay and 35 ps of setup uncertainty.

Pins
----

.. csv-table::
   :header: "Interface", "Edge", "Layer"

   "``clk``", "north, centre", "M7"
   "host link", "north", "M7"
   "engine port", "south", "M7"
   "memory write, AXI4-Lite", "west", "M6"
   "``clk_div_phase``, resets, scan", "west", "M6"

Hand-off views
--------------

Make builds these views for each level, from the block's own checkout. Revision B has its own set
for the bank and the top, and the tracker is shared by both revisions.

.. csv-table::
   :header: "View", "Contents"

   "GDS", "layout of the level, with the partitions' layouts merged into the top"
   "LEF", "abstract with pins, blockages and supply pins"
   "Liberty", "timing model at the slow (SS, 0.63 V, 100 C) and fast corners"
   "netlist", "routed Verilog netlist with scan inserted"
   "SPEF", "extracted parasitics of the routed level"
   "SDC", "constraints for the functional and scan shift modes"

Power
-----

The block has one supply, ``VDD``, with ``VSS``. The top's M8 and M9 mesh is fed from power bumps
on M9. For the IR-drop analysis the bumps are modelled on a 50 um grid over the die. Columns stand
at x = 20 + 50i um and rows at y = 32.5 + 50j um, measured from the die's south-west corner, for
every position inside the die, with ``VDD`` where i + j is even and ``VSS`` where it is odd. On the
697 x 419 um die of the first routed top this is 14 columns and 8 rows, 56 bumps on each rail.
Each bump stands on a 20 um square pad, which meets every M9 strap of its net lying wholly under it.
A bump at this pitch is about 25 um across, and its pad is taken a little smaller than the bump.
Sign-off sees a pad as points along those straps, one strap width apart, written by ``make bumps``
from the routed top, so they are written again after each route. With one point on the nearest strap
for each bump, the model drew a bump's whole current through one square of M9. On the grid of
csp_top-route-1, with its rows cut 1.08 um from the partitions, the worst bank read 10.5% that way and
6.8% with the pads (csp_top-ir-1). The pitch and the pad are planned values until the package is
chosen. The block's static IR drop stays within 3% of the supply from its bumps, 2% in the top and 1%
in each partition, so the chip's drop above the bumps is outside this budget.
