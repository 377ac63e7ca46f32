csp_bank-route-4: the bank to GDS, 160 + 40 rows
================================================

The bank of commit 91b09cf's flow (160 rows along the north edge and 40 along the south, core 128.5 x
138.2 um, clock nets held from the post-tree repair) was taken from the placement of csp_bank-grt-14
through the clock tree, the project's global route step, detailed routing capped at 20 iterations
(DETAILED_ROUTE_END_ITERATION) and the flow's finishing steps, at THREADS=4. The ECO stage, which
``make final-csp_bank`` runs before finishing, was left out of this layout so that its sign-off run
could start, and was run on a copy (csp_bank-eco-1). The clock tree took 2 minutes, global route 8 and
detailed routing 58.

.. image:: csp_bank-route-4.png

=====================================  ==========================================================
stage                                  figure
=====================================  ==========================================================
clock tree                             703 gate copies for 714 gates; hold after repair -19.8 ps
                                       (placement parasitics, the tag macro's address)
global route, 30 iterations            overflow 475 (M2 177, M3 70, M4 145, M5 83); estimates
                                       setup -603.2 ps, hold -101.4 ps, before any repair
detailed route                         19,745 violations after the first iteration, 97 after 20
                                       (70 shorts, 16 spacing, 10 end-of-line, 1 cut spacing), on
                                       the band rows (y 120 to 140 um) and low in the channels
                                       (y 40 to 80 um). An uncapped run from the same database held
                                       at 52 to 53 from its 40th iteration and was stopped.
final, slow corner setup               WNS -570.4 ps, TNS -73.2 ns, 707 endpoints
final, hold                            359 endpoints, worst -72.8 ps (``data_addr`` to the check
                                       macro)
final, electrical                      2,121 slew, 18 capacitance
utilisation (check_layout.py)          44.3% against 52%
SLVT share (check_layout.py)           0.9% of 29,820 cells
clock (flat_sta.py clock, own level)   insertion 340.1 ps against 250, skew 154.7 ps against 100
scan shift (scan_shift.py)             8 chains of 789 to 790 flops, 0 faults
=====================================  ==========================================================

::

   Startpoint: stage_from_macro$_DFFE_PP_
   Endpoint: u_slice_low.skid_data[3]$_DFF_P_
        8   47.58  317.15   81.51  494.38 ^ _21866_/Y (BUFx2_ASAP7_75t_L)
       10   54.92  371.00  115.57  646.26 ^ _22422_/Y (BUFx2_ASAP7_75t_L)
       10   49.30  414.49  182.19  835.17 ^ _29979_/Y (BUFx2_ASAP7_75t_R)
       10   55.65  469.60  180.57 1018.15 ^ _30704_/Y (BUFx2_ASAP7_75t_R)
        1   65.00  538.33  228.25 1424.07 ^ _30729_/Y (OA211x2_ASAP7_75t_R)
                 1090.62  344.95 1769.02 ^ _30730_/B (AO21x1_ASAP7_75t_R)
                               -570.40   slack (VIOLATED)

The worst paths are the line selects, a control register fanned out to both halves of the line through
chains of BUFx2 with 300 to 470 ps of slew, and unbuffered nets of up to 65 fF. The bank is not repaired
after global route (its global route keeps the overflow, and every incremental pass stopped on it), so
these wait for the ECO stage; a copy of the select register for each half would shorten them in the RTL.

A full ``signoff run --record signoff/csp_bank.toml`` (-j 6, 1 h 39 min) on this layout ended FAIL with
16 checks passing (lock, design, bench, coverage, gatesim, size, equiv, structure, crossings,
placement, macros, grid, corners, sdc, constrained, exceptions). Its figures are in runs/signoff.csv.

::

   FAIL  mutants      19 of 30 caught (63.3%, at least 85); 19 of 20 in control (95%)
   FAIL  rtl          512 of 6315 registers' next states differ from the RTL: u_slice_low.entry_data[1][0] ...
                      105 of 705 macro inputs are undecided (u_sram_tag.u_macro/ce_in, wd_in[39] ...)
   FAIL  routing      123 router violations; 22 shorts: VSS to _15047_ on M4 at 5.466 54.396 um ...
   FAIL  drc          M5.S.1 and M5.S.2, 2 each, at the north pins (37 of 182 windows)
   FAIL  lvs          2 shorts: VDD to VSS to _01371_ to _01503_, req_data[221] to rsp_data[221]
   FAIL  parasitics   16 of 30758 loaded nets have no or partial parasitics: scan_in[2], scan_in[3] ...
   ERROR power, ir    the parasitics do not fit the layout (net scan_in\[7\]_buffer not found)
   FAIL  slack        setup/func/SS -0.5704 ns, 705 of 14043 endpoints; hold/func/FF -0.066769 ns,
                      data_addr[3] to u_sram_check.u_macro/addr_in[3], 278 endpoints
   FAIL  clocks       port_skew/func/SS 82.4 ps (at most 58.8), 149 of 5689 port registers
   FAIL  electrical   slew/func/SS 2120 pins over; worst _38632_/SE 17.33 ns (at most 0.32)

Eight of the eleven surviving mutants sit in the SEC-DED decoder's correction terms and two in the tag
parity and valid terms: the bench injects no memory errors, so no test reads a corrected word or a
tag with bad parity. The eleventh is the reset term of ``room``. The SE slew comes from the split clock
gates, whose 703 copies all hang on the original gates' scan_mode net, unbuffered since the tree step
does no design repair; the flow repairs it from commit 729923f on, not yet run. The rtl check's
difference is on the low slice's entry data: synthesis stored that memory, 8 words of 256 bits in the
RTL, as 2 words of 1,024 bits (the final netlist holds entry_data[0][0] to entry_data[1][1023]), so the
registers' names no longer match the RTL's, while equiv, gatesim and the bench pass on the same
netlist. Synthesis has to keep the words as written; that change is not made yet.
