csp_bank-eco-5: the bank's ECO with registers and clock cells held from sizing
==============================================================================

The ECO of commit 0c13c3b on csp_bank-eco-4's routed database (the same 5_3_fillcell.odb, THREADS=4).
``check-slvt-csp_bank`` refused csp_bank-eco-4 with six SLVT registers and clock cells, which the
ECO's sizing had chosen: four clock buffers (``clkbuf_0_clk``, ``clkbuf_2_2_0_clk``,
``clkbuf_3_4_0_clk``, ``clkbuf_leaf_96_clk``), the gate copy ``_39091__copy50`` and the register
``rsp_data[296]``. Sizing now runs with every register, clock gate and clock buffer set dont_touch, so
it takes only logic cells.

::

   ECO, extracted, before repair:     worst slack max -110.1, min -12.0
   flavour swaps:                     198 logic cells to SLVT, 40 hold buffer steps
   sizing:                            Resized 36 instances: 33 up, 0 up match, 0 down, 3 VT
   hold cells at pins:                78 (HB2xp67)
   reroute:                           209 instances, 358 nets (second attempt, net6278 at the DRT-1231 pin
                                      u_slice_high.entry_data[1][52] D), 0 violations
   finished database (6_report):      worst slack max -47.98, tns max -1491.70, hold -2.60
   check-slvt-csp_bank:               SLVT 3.8% (1185 of 30860 cells), 0 registers and clock cells: PASS
   check-utilisation-csp_bank:        53.6% against 52.0% to 53.5%: FAIL, above the band

.. image:: csp_bank-eco-5.png

Paths
-----

The worst setup path is now ``rsp_ready`` into the gate enable ``_39091__copy12/ENA``: the pin's buffer,
an OR2 and four wire and load buffers, all SLVT and sized up, reach the enable at 1,314.3 ps, and the
gate copy's clock comes 71 ps before the reference register's, so the gating check misses by 48.0
ps. The hold misses are ``req_set[4]`` into ``u_queue.entry_set[1][4]`` at the fast corner (-2.6 ps).
The reroute of this ECO also cleared the M4 spacing violation beside data macro 3 that every earlier
reroute of this database kept.

=================  ======================  ======================  ======================
                   csp_bank-eco-4 first    csp_bank-eco-4          csp_bank-eco-5
=================  ======================  ======================  ======================
ECO                swaps, hold cells       and sizing              sizing of logic only
setup (6_report)   -69.59 ps               -51.97 ps               -47.98 ps
TNS                -1,765.6 ps             -1,680.8 ps             -1,491.7 ps
hold (6_report)    -2.40 ps                -0.50 ps                -2.60 ps
router             1 violation             1 violation             0
SLVT clock, regs   0                       6                       0
utilisation        53.6%                   53.6%                   53.6%
=================  ======================  ======================  ======================

Not met
-------

Setup and hold at 841 ps outside each pin, and utilisation 0.1% above the band, from the ECO's hold
cells (53.4% routed before the ECO). The sign-off run below left out the function checks, power
and IR drop.

Sign-off
--------

``signoff run signoff/csp_bank.toml --only`` every check but bench, coverage, mutants, gatesim, rtl,
power, ir and the project checks that need a whole run (commit 0c13c3b, -j 4):

::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.048672 ns (at least 0), rsp_ready to _39091__copy12/ENA; 74 of 14179 endpoints miss
         fail hold/func/FF: -0.005425 ns (at least 0), req_set[4] to u_queue.entry_set[1][4]$_DFFE_PP_/D; 50 of 14179 endpoints miss
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 30 pins over; worst _25615_/B1 0.3656 ns (at most 0.32)
   SIGNOFF FAIL csp_bank (not signed off): 17 passed; failed: slack, electrical

A full run on csp_bank-eco-4 (the same routed database before the last ECO) was started for the
function checks, whose testbench compilations take over an hour each at sign-off's -O1, and had not
finished when the session ended.
