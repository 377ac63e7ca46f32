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
