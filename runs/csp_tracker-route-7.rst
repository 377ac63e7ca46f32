csp_tracker-route-7: the tracker with one install line, routed at 13,358 um2
============================================================================

The tracker's RTL without the north copy of the install line (commit d5e3fd8) at core 136.728 x
95.85 um, die 137.808 x 96.93 um (13,358 um2). The install header stands with its line on the south
edge, the clock pin on the south edge under the middle of the logic, and hold repair after the tree
keeps 10 ps at every endpoint and 20 ps at the inputs. THREADS=5 for every flow run.

::

   route-6's placement, tree built again without timing repair, hold at FF against a 20 ps margin:
     buffer macro inputs   worst  -9.9 ps,   256 pins under the margin
     input-fed registers   worst -64.4 ps, 1,785 endpoints
     scan inputs           worst -39.7 ps, 3,577 endpoints (940 under a 10 ps margin)
   route-6's tree: u_tbuf.u_high/clk 207.3 ps at FF, its launching register hold_data[256] 183.5 ps
   hold buffers on route-6's placement after the tree: 640 um2 (20 ps margin), 348 um2 (10 ps, inputs 20)
   cells after the tree: 5,289 um2 at 140.022 um, 5,183 um2 at 138.888 um, 5,207 um2 at 136.728 um
   tree: 181.4 to 262.9 ps (4_cts_final report_clock_skew), hold buffers 308 um2
   Total          1476748        853105           57.77%             0 /  0 /  0
   global route estimates after repair: setup +10.5 ps, TNS 0; slew pass 1: 0 pins
   detailed route: 22,249, 6,986, 5,979, 445, 86, 15, 5, 5, 0 violations (29.5 min at 5 threads)
   ECO, extracted: setup -34.9 ps, hold -2.1 ps before; 257 logic cells to SLVT and 1 hold buffer
     step, 0 nets to route again; first start stopped in the router, DRT-1231 at
     g_entry[10].u_entry.allocated$_SDFF_PN0_/SE; second start without the router
   finish: setup +21.4 ps, TNS 0, 0 slew and capacitance violations, clock latency up to 291.0 ps
     (6_finish report_clock_skew)
   check_layout.py: csp_tracker utilisation 54.3% against 54.0% to 55.5% (5277 of 9711 um2 placeable): PASS
   check_layout.py: csp_tracker SLVT 6.4% (2504 of 39328 cells), SLVT registers and clock cells: 0

.. image:: csp_tracker-route-7.png

Hold
----

The buffer macros' inputs were not where the hold buffers went. Their clock pins arrive about 24 ps
after the registers that launch their inputs (207.3 against 183.5 ps at FF on route-6's tree), since
each macro's own clock buffer stands beside the tree buffer that it copies and drives 25 fF of clock
pin over 25 to 34 um of wire. The launching register's clock-to-output and the write-data gate take
about 75 ps at FF and cover most of the 50 ps hold time: with every hold buffer taken out of
route-6's tree database the worst macro input was 7.3 ps short. On route-6's routed layout two hold
chains end at a macro pin (0.1 um2), and the chains that end at any gate, where the rest of the
macros' share must lie, take 75 um2. Of its 666 um2 of hold buffers (instances named ``hold<N>``),
354 um2 stood on 3,487 links between registers, nearly all scan links whose hold slack was a few ps
short of the 20 ps margin, and 220 um2 between the input ports and their registers, whose hold counts
from the mean clock arrival.

Trials of the tree on route-6's placement moved the macros' clocking without gaining area: the
macros' own buffers placed at their clock pins came 5 to 7 ps earlier, copies of the buffer one level
further up came 90 ps early, which costs the macro inputs' setup, the input registers hung on the
nets above the leaves came up to 100 ps late on those nets' long wires, and smaller sink clusters
(25 um, 12 sinks) changed nothing.

The margin is now 10 ps at every endpoint and 20 ps at the inputs, whose budget the repair after
the tree reads 10 ps earlier until it is done (``PORT_HOLD_MARGIN``). The 20 ps came from an input
port that sign-off found 1.8 ps short with the flow at 10 (csp_tracker-route-4). One scan link of
this layout misses by 2.1 ps at FF in sign-off (below). On route-6's placement the hold buffers after the tree fell
from 640 to 348 um2, and this layout has 308 um2 after its tree.

Outline and clock
-----------------

The outline is derived from the new netlist's own cells after the tree, with the 140 um2 that
global route's repairs added on route-6, at 54.75% of the placeable core. The first start at
140.022 um held 5,289 um2 after its tree and the second at 138.888 um 5,183 um2, which would have
stood at 53.7%, so the core is 136.728 um wide.

The clock pin stood on the south edge at 26.4 um, over the lower buffer macro, 111 um of wire from
the root buffer, and the clock took 63.8 ps at the slow corner to reach the root buffer's input. At
the middle of the logic (86.1 um, on M3) the registers' arrivals at the slow
corner fell from 250.0 to 311.8 ps (mean 283.3) on route-6's tree to 182.0 to 254.9 ps (mean 224.2)
on this one, midway between early and late as sign-off counts them.

The layout routes clean in 9 iterations, and its global route has no overflow at 57.8% of the
tracks. Cells grew from 5,207 um2 after the tree to 5,277 um2, 54.3% of the placeable core, inside
the band. With the north install register path gone, setup is met at global route (+10.5 ps, where
route-6 had -107.7 ps) and on the extracted layout (+21.4 ps after 257 flavour swaps). The own
insertion is 291.0 ps against route-6's 321.2 ps and the plan's guide of 250 ps. The routed
layout's hold buffers take 330 um2, against 666 um2 on route-6.

.. csv-table::
   :header: "", "csp_tracker-route-6", "csp_tracker-route-7"

   "core (um)", "141.804 x 95.85", "136.728 x 95.85"
   "die (um2)", "13,850", "13,358"
   "line and control pins, north and south", "1,744 and 1,693", "1,185 and 1,740"
   "hold buffers after the tree (um2)", "640", "308"
   "cells after the tree (um2)", "5,683", "5,207"
   "global route overflow, tracks used", "0, 67.2%", "0, 57.8%"
   "setup at global route", "-107.7 ps", "+10.5 ps"
   "cells, routed (um2)", "5,823", "5,277"
   "utilisation", "57.1%", "54.3%"
   "hold buffers, routed (um2)", "666", "330"
   "router violations", "0 (after the ECO's reroute)", "0"
   "setup, flow's final report", "-54.6 ps", "+21.4 ps"
   "sign-off setup, worst corner (output ports too)", "-50.0 ps (``ins_data[85]``)", "+21.4 ps (SS)"
   "sign-off hold, worst corner", "met", "-4.2 ps (FF), 12 endpoints"
   "slew and capacitance pins", "0", "0"
   "own insertion (finish report_clock_skew)", "321.2 ps", "291.0 ps"
   "SLVT", "8.9%", "6.4%"

Sign-off
--------

``signoff run signoff/csp_tracker.toml --only slack,electrical,clocks -j 2`` on this layout (commit
a1437a3's checkout).

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
         hold/func/FF: -0.004171 ns (at least 0), eng_alloc_addr[7] to entry_addr[761]$_DFFE_PP_/D;
         12 of 11027 endpoints miss, by 0.02242 ns in all; hold/shift/FF alike
   PASS  clocks       10 of 10 items passed
   SIGNOFF PARTIAL csp_tracker (not signed off): 2 passed; open: slack

Setup is met at every corner, output ports included (SS +21.4 ps, TT +135.7 ps, FF +177.6 ps), and
hold at SS (+17.7 ps) and TT (+11.4 ps). At FF 12 endpoints miss hold by up to 4.2 ps: inputs into
the gated entry registers (``eng_alloc_addr``, ``eng_alloc_write``, ``pf_alloc_addr`` into
``entry_addr`` and ``write_origin``) and one scan link into them (``pf_alloc_id[4]`` to
``g_entry[5].u_entry.write_origin``). The inputs keep their 20 ps only in the repair after the
tree. Global route's repair and the ECO hold them to the level's 10 ps, and the ECO, which only
swaps flavours, could not mend them (-2.1 ps before and after it on its own extraction). These
registers are clocked through gate copies on nets above the leaves whose clock pins stand up to
48 ps of wire from their driver (``_48016_/CLK``, 146.7 ps of slew at FF).

Unchecked
---------

The other sign-off checks (routing, drc, lvs, ir, power, goals, the layout checks and those that read
the RTL) were not run on this layout. Nothing of the hold misses above is repaired here.
