csp_top-route-2: the frozen RTL routed
======================================

The top of the frozen RTL (commit fa09fd5) was run on from csp_top-grt-11's global route (flow of
commit 64e1449, the top's own trunk, hold repair at the tree) through detailed routing and the
finishing steps on the flow of commit d40428c, at THREADS=8, with the views and GDS of
csp_bank-route-5 and csp_tracker-route-5. Detailed routing was allowed seven iterations. A first
start with eleven allowed was stopped by the kernel's out-of-memory killer in its second iteration
(18.0 GB resident while other runs shared the machine) and was started again.

.. image:: csp_top-route-2.png

======================================  ===================  ===================
figure                                  csp_top-route-1      csp_top-route-2
======================================  ===================  ===================
RTL                                     before the response  frozen (fa09fd5)
                                        path change
clock tree                              stock                own trunk
global route overflow                   1,261                278
detailed route violations by iteration  50,734, 22,737,      47,680, 17,746,
                                        22,090, 11,909       17,453, 5,796, 3,721,
                                                             3,021, 2,627
detailed route time                     1 h 42 min (6 thr.)  1 h 8 min (8 thr.)
setup WNS, TNS (flow's final report)    -2,704.4 ps,         -623.5 ps,
                                        -5,321.6 ns          -1,130.5 ns
setup, hold violations (same report)    6,318, 8,083         6,157, 2,892
slew and capacitance pins (same)        5,891, 124           5,336, 3
flat insertion of clk, skew             1,686.3 ps,          845.0 ps, 383.5 ps
                                        1,072.3 ps
cfg_clk insertion                       1,589.7 ps           509.9 ps (limit 700)
trunk to the bank pins                  1,351 to 1,407 ps    392.5 to 473.8 ps
======================================  ===================  ===================

The router converged steadily after its third iteration, at about 3 minutes an iteration, so the
2,627 violations left are a matter of iterations allowed, not of congestion that it could not
resolve. The trunk's arrival at the bank pins is over its 300 ps budget by 92 to 174 ps and the top's
registers spread by 383.5 ps: the trunk was balanced against placement estimates, and no post-route
clock or timing repair runs at the top (its repair waits for an ECO stage that the flow does not yet
have), which also leaves the 5,336 slew pins.

The project's own checks on this layout (`make check-layout`, flat-timing, flat-clock): channel
10.848 um against 12, SLVT share 4.4% of the top's cells and 2.9% flat, clock pins without an SDC
slew limit. Flat timing over the three databases: func setup -697.3 ps at the slow corner (scan_in[20]
into bank 2's chain) and -379.7 ps fast, func hold -236.6 ps slow and -232.1 ps fast (a host flit
register into a scan input of ``u_host_tx``), shift setup met and hold -223.1 ps (a host port into
the flit registers); 2,035 drivers without parasitics.

Sign-off
--------

``signoff run --only layout,timing,lvs,structure,size,crossings`` on this layout (commit d3cdb53's
checkout, -j 6), with the bumps written from this database (one 20 um pad a bump, ``make bumps``).
drc, the bench, coverage, mutants, gatesim, equiv and rtl were left out for the session's time, so
this is no full sign-off run and wrote no record.

::

   PASS  size, structure, placement, crossings, grid, parasitics, corners, exceptions, constrained, sdc, power
   FAIL  macros       11 of 12: only its stale pending row (the LEF differences of csp_top-route-1 are gone)
   OPEN  slack        setup -623.5 ps at SS (u_bank1/rsp_data[72] to u_host_tx.data_inverted[72], 5,669 endpoints),
                      output setup -241.4 ps, hold -236.6 ps at SS and -232.1 ps at FF (flit_data into scan inputs)
   OPEN  electrical   5,336 slew pins at SS (worst 1.964 ns), 3 capacitance pins
   OPEN  clocks       port register skew 222.9 ps at SS, clock pin slew 168.7 ps at TT on 37 pins
   OPEN  lvs          167 shorts, VDD to VSS among them
   OPEN  ir           VDD 16.6% at (506.8, 294.0), VSS 28.4% at (695.5, 336.4)
   OPEN  routing      2,681 violations, 1,522 in the row channel under the tracker (y 180 to 200 um)
                      and 753 in the band just above it (y 290 to 310 um)
   SIGNOFF FAIL csp_top (not signed off): 11 passed; failed: macros; open: routing, ir, lvs, slack, clocks, electrical

The ir figures leave the partitions out: the run's build folder held no partition sign-off reports,
so sign-off gave the banks and the tracker no power (48.8 mW in all, against 248 mW in the run on
csp_top-route-1). Both worst points lie on the rails without M5 vias that csp_top-ir-1 traced, which
this layout still has, since its floorplan predates the new grid.

Full sign-off run
-----------------

``signoff run signoff/csp_top.toml --record -j 10`` on this layout (commit 3c7538f's checkout, both
modes, 8,245 s), with csp_tracker-eco-2's full run under build/signoff, so that the tracker counted
with its own run's 26.75 mW; the bank's only run under build/signoff was csp_bank-route-5's, on
another GDS, so the banks counted with what their Liberty states, which is no power (75.5 mW in all).
The 23 figures it recorded are in runs/signoff.csv. A detailed route of csp_top-grt-14 that ran beside
it was ended twice by the out-of-memory killer (the run's own process held 12 GB, its ir step 7 GB and
each routing tile 4 GB, the router 21 GB), and a third time beside the lvs run below (18 GB); the
sign-off runs were not disturbed.

::

   PASS  lock, design, bench (12 of 12), coverage, mutants, gatesim (18 of 18), size, equiv, rtl,
         structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained,
         exceptions, goals
   OPEN  routing      2,681 router violations (Short/M6 368, Lef58EolKeepOut/M2 534, Short/M2 243 ...),
                      618 shorts in the trace
   OPEN  ir           drop/VDD 16.735% at wire8490 (506.844, 294.03); drop/VSS 28.453% at output3104
                      (694.305, 336.42)
   OPEN  drc          gds/cells: csp_tracker and csp_bank are not drawn as in their libraries;
                      197 markers in 11 rules on 588 of the die's 2,940 windows: M4.S.2 98, M5.S.2 24,
                      M6.AUX.3 24, V4.S.1-2-3 13, M4.AUX.3 12, V6.S.1-2-3 8, M5.S.1 6, M4.S.1 4,
                      V5.S.1-2-3 4, M6.S.2 2, M7.S.1 2
   OPEN  lvs          gds/cells as in drc; the connections were not traced
   OPEN  slack        setup/func/SS -626.9 ps (u_bank1/rsp_data[72] to u_host_tx.data_inverted[72], 5,677 of
                      31,685 endpoints, 1,096 ns); TT -363.1 ps; FF -236.5 ps; output setup -241.4 ps at SS;
                      hold -236.6 ps SS, -230.5 TT, -232.1 FF (flit_data[443] into u_host_tx's scan input,
                      2,778 endpoints at FF); output hold -48.5 ps at FF (mem_wdata)
   OPEN  clocks       port skew 222.9 ps at SS (2,096 of 4,455 port registers), clock pin slew 168.7 ps at TT
                      on 37 pins
   OPEN  electrical   5,323 slew pins at SS (worst _50614_/B2 1.964 ns), 2,145 at TT, 1,695 at FF;
                      3 capacitance pins at SS
   FAIL  levels       csp_bank: no run of its own has judged this GDS
   SIGNOFF FAIL csp_top (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs, slack,
   clocks, electrical

The layout was made in a build folder of its own, whose copies of the partitions' GDS were
csp_bank-route-5's and csp_tracker-route-5's; the ECOs since (csp_bank-eco-2, csp_tracker-eco-2) changed
both, and sign-off compares the top's GDS with the partitions' current GDS, hence gds/cells. The GDS was
then merged again with the current partition GDS (the flow's gds step alone, 34 s) and lvs run on it
(``--only lvs``, 1,323 s): the cells now agree, and 167 shorts remain, VDD to VSS among them, the same
count as the earlier --only run. drc was not run again on the merged GDS; its 197 markers lie in the
top's own cell, which the merge does not change. The drc markers sit where the router's violations are:
the row channel under the tracker (y 187 to 193 um), the band just above it (y 298 to 302 um), and the
tracker's west edge at x 403 um (M6, V6).

Flat timing and clock with the ECO'd partitions
-----------------------------------------------

``scripts/flat_sta.py timing -j 2`` and ``clock`` on this layout with csp_bank-eco-2 and
csp_tracker-eco-2 (each read from its flow's final netlist and SPEF, every copy by its instance path):

::

   func  slow setup FAIL worst slack   -697.2 ps, clk: scan_in[20] to u_bank2/u_slice_high.entry_data[1][35]/SI
   func  slow hold  FAIL worst slack   -236.6 ps, clk: flit_data[443] to u_host_tx.data_inverted[98]/SI
   func  fast setup FAIL worst slack   -379.9 ps
   func  fast hold  FAIL worst slack   -232.1 ps
   shift slow hold  FAIL worst slack   -223.8 ps, clk: host_h2d_req_addr[31] to flit_addr[31]/D
   shift fast hold  FAIL worst slack   -222.4 ps
   clk insertion 845.0 ps (590), skew 383.5 ps (100); cfg_clk 509.9 ps (700), 13.9 ps: pass
   trunk to u_bank0..3 474.5, 419.0, 406.2, 393.2 ps, to u_tracker 452.8 ps (300)
   banks' own insertion 259.1 to 259.8 ps (250), tracker's 204.7 ps

The partitions' ECOs moved the flat figures by under 2 ps against the run with csp_bank-route-5 and
csp_tracker-route-5; 2,035 drivers are without parasitics in both.
