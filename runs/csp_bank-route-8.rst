csp_bank-route-8: the bank with its tree built to the gate copies, routed and timed clean
==========================================================================================

csp_bank-route-7's floorplan and placement with the clock tree of csp_bank-cts-3: the tree is built
to the gate copies' clock pins alone, the free registers on BUFx8 buffers of their own that then
join the nearest net driving copies (``CLOCK_GATE_TAP = sink``), and repair after the tree leaves
the tree's buffers alone and uses no SLVT register or gate. The rest of the flow as csp_bank-route-7
(global route holding back 15% of M3 to M5, ECO of flavour swaps). Commit 5177797, THREADS=6.

::

   tree with placement parasitics: 229.5 to 295.1 ps (csp_bank-cts-3; 251.1 to 424.6 before)
   Total          1355141        589002           43.46%             0 /  0 /  0
   global route estimates after repair: setup met, 0 hold violations
   detailed route (20 min, 9 iterations): 17,015, 4,414, 4,399, 355, 24, 6, 6, 5, 0 violations
   extracted, before the ECO: setup +17.5 ps, hold +3.6 ps
   ECO: 13 logic cells to SLVT; setup +21.2 ps, hold +3.6 ps, TNS 0
   finish: clock latency up to 304.5 ps (slow corner), 90 slew pins, 0 capacitance pins
   check_layout.py: csp_bank utilisation 51.2% against 52.0% to 53.5% (4872 of 9509 um2 placeable)
   check_layout.py: csp_bank SLVT 2.8% (843 of 29805 cells), SLVT registers and clock cells: 0

.. image:: csp_bank-route-8.png

=================  ==========  ==========  =============  =============  ==========  ===========
run                overflow    router      setup (ps)     hold (ps)      slew pins   cells (um2)
=================  ==========  ==========  =============  =============  ==========  ===========
csp_bank-route-7   0           0           -59.5          -112.6         277         5,271
csp_bank-route-8   0           0           +21.2          +3.6           90          4,872
=================  ==========  ==========  =============  =============  ==========  ===========

With the registers behind the gate copies no longer clocked late, the hold misses and the fight
between hold and setup repair are gone: the bank meets setup and hold on its extracted layout with
13 flavour swaps, and the hold buffers fall from 622 to 342 um2. That takes the cell area below the
band: 51.2% against 52.0% to 53.5%, so the outline is now about 1 um too wide (a core width of
about 128.1 um would hold these cells at 52%). The routed latency of 304.5 ps is over the plan's
250 ps, about 100 ps of it between the clock pin on the north edge and the first branch.

Sign-off
--------

``signoff run signoff/csp_bank.toml --only layout,timing,decks,goals,structure,size -j 4`` on this
layout (commit 5177797's checkout, 1,370 s). The checks that read only the RTL and the synthesised
netlist (bench, coverage, mutants, equiv, rtl, gatesim, crossings) were not run on it.

::

   PASS  placement, grid, size, structure, lvs, parasitics, corners, routing, macros, power, exceptions,
         constrained, sdc, drc, goals
   FAIL  slack, clocks, ir: only their pending rows, which nothing fails under any more (removed)
   OPEN  electrical  slew/func/SS: 90 pins over; worst _35058_/B 0.424 ns (at most 0.32)
   SIGNOFF FAIL csp_bank (not signed off): 15 passed; failed: ir, slack, clocks; open: electrical

Setup, hold, port register skew and the IR drop, which failed on csp_bank-route-7, pass here.
