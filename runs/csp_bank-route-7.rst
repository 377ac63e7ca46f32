csp_bank-route-7: the bank at 130.2 x 139.3 um, routed clean
=============================================================

The rebuilt bank (the RTL of csp_bank-route-6) at the outline derived at 52% over its placeable core:
core 129.168 x 138.24 um, die 130.248 x 139.32 um (18,146 um2), bands of 160 and 40 rows and channels
of about 17 um, as csp_bank-route-5. Each half's 512 line pins spread over 50 um of M5, clear of the
straps (54% of the free tracks). The tree takes LVT buffers and LVT gate copies on the nets above the
leaves. Global route holds back 15% of M3 to M5 and runs through the flow's own step, with its repair
and a slew pass bounded to failing pins. Commit 35eb52a's flow with the later flow fixes named below,
on csp_bank-route-6's synthesis, THREADS=6.

::

   global route (first start, a quarter held back): 4,915, 1,620, 1,309, 1,174 overflows after 5 to 20
     congestion iterations, 920 horizontal across the data macros; stopped (csp_bank-grt-18)
   global route: 1,572 and 66 after 5 and 10 iterations, then
   Total          1355143        599431           44.23%             0 /  0 /  0
   global route estimates after repair: setup -78.5 ps, 52 slew pins, of which one pass left 0
   detailed route (25 min, 10 iterations): 20,686, 6,177, 5,958, 741, 167, 50, 6, 3, 3, 0 violations
   extracted, before the ECO: setup -85.1 ps, hold -113.0 ps on 1,001 endpoints, 83 slew pins
   ECO, repair and reroute (hold allowed to spend setup): 1,126 cells, 2,253 nets, 23 router
     violations, setup -918.4 ps
   ECO, repair and reroute (hold not allowed to): 758 cells, 1,495 nets, 32 router violations,
     setup -327.4 ps, hold 589 endpoints
   ECO, flavour swaps: 331 logic cells to SLVT; finish: setup -59.5 ps (TNS -114 ps), hold 626
     endpoints, worst -112.6 ps, 277 slew pins, 0 capacitance pins, 0 router violations
   check_layout.py: csp_bank utilisation 55.4% against 52.0% to 53.5% (5271 of 9509 um2 placeable)

.. image:: csp_bank-route-7.png

=================  ==================  ===========  ========  ==========  =============  =============
run                core (um)           rows         overflow  router      setup (ps)     hold (ps)
=================  ==================  ===========  ========  ==========  =============  =============
csp_bank-route-6   141.912 x 125.28    112 + 40        2,392  443         -623.6         -284.1
csp_bank-route-7   129.168 x 138.24    160 + 40            0  0           -59.5          -112.6
=================  ==================  ===========  ========  ==========  =============  =============

The bank routes: no global route overflow, and the detailed router ended at 0 violations in ten
iterations, with no wire over a macro on M4 visible in the picture. With a quarter of every layer
held back, about 30 nets of the bands had spilled across the data macros at their middle, most of
them check bits between the channels and the check macro's west pins; 15% held back left room for
them in the bands.

Timing is not closed, and its cause is the clock tree. The registers behind gate copies are clocked
up to 180 ps after the register that the input ports are referred to (fast corner, extracted:
``req_data[129]`` into ``u_slice_low.entry_data[0][129]`` misses hold by 101.6 ps), because the gate
copies hang on nets above the leaves that the tree builder never saw: those nets carry the copies'
load (82 fF on ``clkbuf_5_0__f_clk``) and reach them over long wires, about 110 ps at the fast corner
to the copy's output. Paths into those registers then carry both the hold misses and setup misses,
so the ECO's hold repair put delay cells on setup paths (five of 120 ps into ``data_wdata[243]``) and
its reroutes of 1,495 to 2,253 nets left 23 and 32 router violations. The bank was finished with
flavour swaps alone. The tree's latency is 477.8 ps at the slow corner against the plan's 250 ps.
Two trials of the tree on this placement (gates on the leaves, and smaller leaf clusters) gave 234
to 365 ps and 231 to 358 ps with placement parasitics, against 255 to 379 for the run's tree, so
neither setting alone closes it.

The cell area grew from 4,158 um2 after placement to 5,271 um2, of which 622 um2 are 6,605 hold
buffers (404 um2 in csp_bank-route-6), which puts the bank at 55.4% of its placeable core, above
the band. A tree without the gate copies' skew needs fewer hold buffers.

Sign-off
--------

``signoff run signoff/csp_bank.toml --only layout,timing,decks,goals,structure,size -j 4`` on this
layout (commit 7e6e033's checkout, 1,365 s). The checks that read only the RTL and the synthesised
netlist (bench, coverage, mutants, equiv, rtl, gatesim, crossings) were not run on it.

::

   PASS  placement, grid, size, structure, parasitics, corners, exceptions, constrained, sdc, power
         (44.3 mW), drc
   FAIL  lvs, routing, goals: only their pending rows, which nothing fails under any more (removed)
   FAIL  ir       drop/VSS: 1.0534 % (at most 1), 7.37 mV at clkbuf_5_5__f_clk (31.644, 64.8)
   FAIL  clocks   port_skew/func/SS/clk: 0.13624 ns (at most 0.0588); 670 of 5690 port registers over
   OPEN  slack    setup/func/SS -0.014864 ns, 16 of 14171 endpoints; output_setup -0.046461 ns, 4 of 584;
                  hold/func/FF -0.1069 ns, 578 of 14171 endpoints
   OPEN  electrical  slew/func/SS: 277 pins over; worst _39091__copy11/SE 0.4211 ns (at most 0.32)
   figures: die_area_um2=18146 cell_area_um2=5270.8 power_mw=44.273 setup_slack_ns=-0.046461
            hold_slack_ns=-0.1069

The routing, drc and lvs rows of csp_bank-eco-2 (80 router violations, M4 shorts across data macros
2 and 3, one short in lvs) are closed on this layout, and so is the die goal. Slack, port skew,
electrical and the VSS drop remain, each in the pending list.
