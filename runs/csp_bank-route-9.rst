csp_bank-route-9: the bank at 127.44 um with its clock pin over the tree's root
=================================================================================

The synthesis of csp_bank-route-8 taken through the whole flow again on a core of 127.44 x 138.24 um
(die 128.52 x 139.32 um), with the clock pin moved, a scan_mode tree of its own for the gate copies and
slew repair at global route held 30% below the limit. Flow of commit 3319956, THREADS=5.

::

   bank core 127.44 x 138.24 um
   clk on M5 at 54.684 um, 9.6 um from the core's centre line
   gate test pins: 0 old buffers removed, 90 buffers in 2 levels under net578
   tree with placement parasitics: 185.5 to 275.1 ps, 27.3 ps from the port (clkbuf_0_clk at 61.7, 96.8 um)
   first global route, 15% of M3 to M5 in reserve:  Total  1334090  623406  46.73%  1 / 2 / 10
   global route, 12% in reserve:                    Total  1364778  592406  43.41%  0 / 0 / 0
   repair_design -verbose -slew_margin 30: 211 slew violations, 340 buffers in 158 nets
   slew pass 1: 21 slew and 0 capacitance pins, none after it
   detailed route (33 min, 20 iterations): 21,950, 8,310, 7,243, 1,346, 469 ... 11, 9, 2, 1 violations
   extracted, before the ECO: setup +7.5 ps, hold -27.9 ps
   ECO: 6 logic cells to SLVT; setup +21.0 ps, hold -27.9 ps
   finish: clock latency up to 285.1 ps, 0 slew pins, 0 capacitance pins, 10 hold endpoints
   check_layout.py: csp_bank utilisation 53.1% against 52.0% to 53.5% (4920 of 9270 um2 placeable)
   check_layout.py: csp_bank SLVT 2.9% (889 of 30343 cells), SLVT registers and clock cells: 0

.. image:: csp_bank-route-9.png

Outline
-------

The cells of csp_bank-route-8 (4,872 um2) would stand at 52.6% of the 9,270 um2 that a 127.44 um core
leaves beside the macros and halos. The width comes off the two channels, which are 16.6 um wide
against 17.5. The north band is 1.7 um shorter for the same cells, and the first global route kept
10 overflows of one track each after 30 iterations, 8 of them on M4 in the band above channel B. With 12% of
M3 to M5 held back at global route instead of 15% (placement was judged with 15%), the route had no
overflow after 10 iterations. The routed cells take 4,920 um2, 48 um2 more than csp_bank-route-8's,
most of them from the slew repair below (4,790 against 4,785 um2 at the tree). That is 53.1%, inside
the band but above the aim of 52.3% to 53.0%.

Clock pin
---------

In csp_bank-route-8's tree the root buffer stood at (63.1, 96.8) um, the middle of its four branches,
and the clock pin at the west end of the control pins, (107.8, 139.2) um. The pin now stands on the
free M5 track nearest to the core's centre line that lies outside both line spans (54.684 um), and the
root came to (61.7, 96.8) um, 49 um from it. The way from the port to the root fell from 50.5 to
27.3 ps at the tree and from 45.1 to 21.2 ps on the extracted layout. The routed tree still ends 23 ps
above 250 ps, and its earliest sink, a data macro, came 35 ps earlier than before, so the spread grew
from 70 to 87 ps.

Slew
----

Every scan_mode pin of the gate copies hung on one net behind the port's buffer. Synthesis gave the
bank 11 clock gates, so placement built no scan_mode tree, and the copies made at the clock tree (697
in csp_bank-route-8) were buffered by repair after the tree with placement estimates. The routed nets
reached 354 ps at 16 of the SE pins. The copies' SE pins are now grouped by location when the gates are split, at most 24 within
20 um, each group on a BUFx4 at its centre and the groups again at twice the span, which gave 70.4 ps
at the tree against 158.5 ps.

The other 74 pins of csp_bank-route-8 lay on ordinary signal nets: the INVx1 drivers of the low
slice's check bits (``check_wdata``) into long-wire buffers, BUFx2 from synthesis driving 10 loads
over about 100 um, and single loads such as ``_35058_/B`` reached over 168 um of routed wire for an
HPWL of 54 um. Repair after global route had passed all of them. Against a fresh global route of that
layout the extracted slews read 12% higher at the median and 46% higher at the 99th percentile, and
all but one of its 90 failing pins read 211 to 423 ps there. Slew repair at global route now stops 30% below the
limit. No pin fails at the slow, typical or fast corner, each read in a session of its own on the
final database and its SPEF.

Open
----

Hold misses by 27.9 ps at the fast corner, 18.3 ps at the typical and 5.1 ps at the slow one, on the
eight ``u_queue.entry_set[*][1]`` registers fed by ``req_set[1]`` and, at the fast corner, on two
inputs of the tag macro. These registers are clocked 56 ps after the mean arrival that the port
budgets count from, behind ``clkbuf_leaf_83_clk``, whose input wire from ``clkbuf_3_7_0_clk`` (18
loads, 64 fF) took 38 ps with 115 ps of slew at the fast corner. Repair at global route left 10
endpoints. Its hold buffer on ``req_set[1]`` also drives two gates of the lookup logic, and that repair
keeps 100 ps of setup margin. The ECO, flavour swaps only, adds no delay. csp_bank-route-8 held every
hold path at +3.6 ps or more.

One M3 spacing marker between ``_01129_`` and VDD at (33.48, 114.75) um stayed after the router's 20
iterations. The bank's ECO does not route the nets of the last violations again.

======================  ===========  ========  ===========  =========  ==========  ============  ===========
run                     overflow     router    setup (ps)   hold (ps)  slew pins   insertion     cells (um2)
======================  ===========  ========  ===========  =========  ==========  ============  ===========
csp_bank-route-8        0            0         +21.2        +3.6       90          220.3-290.2   4,872
csp_bank-route-9        0            1         +21.0        -27.9      0           185.7-273.0   4,920
======================  ===========  ========  ===========  =========  ==========  ============  ===========

Setup and hold are the ECO's, on the extracted layout with derates. Slew pins are those of csp_bank-route-8's
sign-off at the slow corner and of this run's corner sessions. Insertion is nominal, from
scripts/clock_tree.tcl at the slow corner on the extracted layout, SRAMs included. The die is
17,905 um2 against 18,146 um2.

Not checked
-----------

Sign-off was not run on this layout, so port register skew, which the late ``u_queue.entry_set``
registers may fail, the equivalence of the new scan_mode tree and the IR drop with the moved pin are
unjudged. The views (LEF and Liberty at three corners) were written, and the top was not rerun with
the clock pin at 54.684 um. Revision B was not applied.
