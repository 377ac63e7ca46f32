csp_bank-eco-2: repair and touched-net reroute on the routed bank
=================================================================

The ECO stage (flow/common/eco.tcl and eco_reroute.tcl, commit 349ef33) ran on the routed and filled
database of csp_bank-route-5 at THREADS=4, followed by the flow's finishing steps. It repairs against
the extracted layout, legalises with every unchanged cell locked, and routes again only the nets that
the repairs touched, with net ``_01036_`` and the six north pin nets of the M5 markers added by
ECO_REROUTE_NETS. The LEF written from the result is byte for byte csp_bank-route-5's.

Why the reroute exploded
------------------------

The ECO used to extract the parasitics in its own session. OpenRCX rewrites every net's wires in its
own order as it extracts, and the database written afterwards holds them so. The router reads those
wires as shorts to the rails, spacing and minimum-area errors everywhere: on the tracker's first
swap-only ECO ``drt::check_drc`` found 53,413 markers in a 30 um square where csp_tracker-route-5 has
none. A bank with that in every square gives the million violations of the first iteration and the
broken nets (``clk`` among them) that the router stopped on. Clock nets, fill cells and the order of
the wire deletion were not the cause: the same edits from a separately extracted database routed as
below. The extraction now runs in a session of its own (eco_extract.tcl), and the patched database
keeps every untouched net's wires (29,255 of 31,231 nets identical to csp_bank-route-5).

Three reroutes were tried on the same 841 edited instances and 1,722 nets:

=============================================  =================================================
try                                            detailed route
=============================================  =================================================
extraction in session, guides of untouched     1,775,411 violations after the first iteration,
nets cleared                                   5,234 nets broken, stopped
separate extraction, guides of untouched       15,221 after the first, 624 after the 20th,
nets cleared                                   unrouted nets left, no database
separate extraction, every guide kept          12,438 after the first, 18 at the 16th, 70 after
                                               the 20th (this run; one earlier try was ended by
                                               the machine's memory limit in the 9th)
=============================================  =================================================

Results
-------

=====================================  ======================  ==============================
figure                                 csp_bank-route-5        csp_bank-eco-2
=====================================  ======================  ==============================
repair, extracted parasitics           setup -365.7 ps,        setup -120.4 ps (541 resized,
                                       hold -73.4 ps           16 cloned), 93 slew buffers,
                                                               284 hold buffers
router violations (flow)               16                      70 (67 M4 shorts)
final, slow corner setup (flow)        -365.7 ps, TNS -20.0 ns -255.8 ps, TNS -22.6 ns,
                                                               342 endpoints
final, hold (flow)                     -77.7 ps, 68 endpoints  0 violations
final, electrical (flow)               619 slew, 14 cap pins   370 slew, 14 cap pins
=====================================  ======================  ==============================

Sign-off's layout and timing checks on the result (``signoff run --only lvs,routing,drc,slack,
electrical,equiv,placement,structure,size,clocks,power,ir,parasitics,corners,constrained,sdc,exceptions,
macros,grid``, -j 4, 2,059 s) pass drc, equiv, clocks, power (42.9 mW) and ir, and meet hold at every
corner. The run is no sign-off: bench, coverage, mutants, gatesim, rtl and crossings were not run, for
want of the 3.3 hours that a full run takes before the session's close.

::

   FAIL  drc          3 of 4 items passed   (only the pending row, now removed)
   OPEN  routing      77 M4 shorts, 2 M4 spacing, 1 V4 cut spacing; no M5 marker at the north pins
   OPEN  lvs          1 shorts: VDD to VSS to _01036_ to _01662_
   OPEN  slack        setup/func/SS: -0.25577 ns, data_wdata[254]$_DFFE_PP_/QN to u_sram_check.u_macro/wd_in[30];
                      344 of 14061 endpoints miss; setup/func/TT: -0.08489 ns, 2 endpoints
   OPEN  electrical   370 slew pins at SS (worst _23348_/A 1.191 ns), 14 capacitance pins (wire7596/Y 44.89 fF)
   SIGNOFF FAIL csp_bank (not signed off): 14 passed; failed: drc; open: routing, lvs, slack, electrical

=====================================  ======================  ==============================
sign-off check                         csp_bank-route-5        csp_bank-eco-2
=====================================  ======================  ==============================
setup at SS                            -365.7 ps, 310 ends     -255.8 ps, 344 ends, 23.7 ns
hold at FF                             -73.4 ps, 56 ends       met (+9.8 ps)
output setup                           -313.4 ps               met
slew pins at SS, capacitance pins      619, 14                 370, 14
router violations                      18                      80
drc                                    4 markers (M5.S.1-2)    0
lvs                                    1 short (_01036_)       1 short (_01036_, _01662_)
=====================================  ======================  ==============================

The worst path is now ``data_wdata[254]`` through the SEC-DED encoder into the check macro's
``wd_in[30]``: the register's output carries 27.8 fF at 362 ps of slew into a new hold buffer
(240 ps), and the encoder's output a second hold buffer and an HB1xp67 in a wire buffer's place that
drives 38 fF with 754 ps of slew. The ECO left 15 of its wire buffers as HB1xp67 delay cells. The
repair's own figure (-120.4 ps) did not hold once the touched nets were routed, since the rerouted
nets and the new cells were estimated, not extracted, when it was made.

The router's last iterations went from 18 violations back to 70. All of them are M4 shorts of five
nets (``_01036_`` again, ``_07879_``, ``_09176_``, ``_01662_``, ``_01570_``) across data macros 2 and 3,
whose M4 obstruction the incremental global route, run with congestion allowed, crossed. The north
pin markers are gone from the router's report: the six pin nets now drop from M5 to M4 inside their
pins (``req_data[112]`` at y 139.164 um, ``req_data[418]`` at 139.212 um), where csp_bank-route-5 took
them down to 138.972 and 139.068 um beside the straps' ends at 139.008 um.

Full sign-off run
-----------------

``signoff run signoff/csp_bank.toml --record -j 3 --out /var/cache/so-bank-eco2`` on this layout
(commit b209284's checkout, both modes, 11,672 s at three cores beside the top's runs), its report
then put under build/signoff/csp_bank, where the top's levels and power checks look for it. The
figures it recorded replace csp_bank-route-5's in runs/signoff.csv.

::

   PASS  lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement,
         macros, grid, power (42.9 mW), ir (VDD 0.55%, VSS 0.71%), drc (37 of 182 windows),
         corners, parasitics, clocks, sdc, constrained, exceptions
   OPEN  mutants      22 of 30 caught (73.3%, at least 85); control 19 of 20
   OPEN  routing      80: Short/M4 77, Metal_Spacing/M4 2 (_01036_ and _01570_ to data macro 3),
                      Lef58CutSpacingTable/V4 1; 9 shorts in the trace (VDD to _09176_, _01662_ to
                      data_wdata[388], VDD to _01036_ ...)
   OPEN  lvs          1 short: VDD to VSS to _01036_ to _01662_
   OPEN  slack        setup/func/SS -255.8 ps (data_wdata[254] to u_sram_check.u_macro/wd_in[30], 344 of
                      14,061 endpoints, 23.71 ns), setup/func/TT -84.9 ps (2 endpoints); hold met
                      (+9.8 ps)
   OPEN  electrical   370 slew pins at SS (worst _23348_/A 1.191 ns), 14 capacitance pins
   SIGNOFF OPEN csp_bank (not signed off): 22 passed; open: mutants, routing, lvs, slack, electrical

Every miss stands in signoff/pending. With this run under build/signoff, the top's levels check
(``--only levels`` on csp_top-route-2) reads the bank's run as OPEN, not as missing.
