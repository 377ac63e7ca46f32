csp_top-trunk-1: the partition trunk in LVT, timed alone
========================================================

The top's trunk was built from ``BUFx12f_ASAP7_75t_SL``, and its tree builder had no buffer list,
so check-slvt-csp_top fails on any top built with it. To choose LVT cells without a layout run, the
partition trunk that ``flow/csp_top/clock.tcl`` builds on the row floorplan was copied into a small
netlist: the root 5 um under the clock pin (x 212.9 um), the feed down beside the tracker to the
spine's middle (y 186.7 um) and east to the hub (x 284.85 um), the drop to 2.5 um above the bank
pins and one arm to each bank pin (x 74.39, 208.31, 361.39 and 495.31 um), and the tracker's branch
to its south pin. Buffers stand where ``trunk_path`` puts them for each step, and the register
copy's first buffer loads the root. Each bank pin loads 14 fF. OpenROAD timed it at the slow corner
with the platform's SS Liberty, ``flow/common/rc.tcl`` (clock wires at M5's resistance and
capacitance), placement parasitics, the SDC's 5% derates and its ``BUFx4_ASAP7_75t_R`` driving cell
on ``clk``, as ``trunk.tcl`` times the built trunk. Figures are the latest bank pin.

.. csv-table::
   :header: "Trunk buffer", "Step", "Bank pins", "Tracker pin, before pads"

   "``BUFx12f_ASAP7_75t_SL``", "110 um", "275.8 ps (csp_top-grt-44: 275.0 ps)", "173.1 ps"
   "``BUFx12f_ASAP7_75t_L``", "110 um", "321.6 ps", "201.4 ps"
   "``BUFx16f_ASAP7_75t_L``", "110 um", "333.6 ps", "210.8 ps"
   "``BUFx12f_ASAP7_75t_L``", "112 um", "305.8 ps", "185.5 ps"
   "``BUFx16f_ASAP7_75t_L``", "112 um", "315.0 ps", "192.1 ps"
   "``BUFx24_ASAP7_75t_L``", "112 um", "340.9 ps", "209.2 ps"
   "``BUFx12f_ASAP7_75t_R``", "112 um", "372.0 ps, with a drop buffer for each side", ""

The copy of the SLVT trunk lands within 1 ps of the trunk that csp_top-grt-44 built, so the copy
stands for the flow's own estimate. At 110 um the feed's 222 um end in two buffers 2 um apart, and
112 um removes that stage. In ASAP7 ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` share an input of about
2.3 fF, so the larger ones only add delay on a 112 um segment. The trunk is now
``BUFx12f_ASAP7_75t_L`` at 112 um, and the leaves below the taps are built from
``BUFx24_ASAP7_75t_L``, with SLVT barred from the tree and its repair as in the partitions. A
1,000-flop cluster of 170 by 100 um built that way took no SLVT cell and 228 to 248 ps, against
257 to 282 ps with the buffers that the tree builder chose itself, 36 of them SLVT.

A trunk stage of ``BUFx12f_ASAP7_75t_L`` takes about 35 ps through the cell and 22 ps of wire over
112 um, so the tap estimate in ``clock.tcl`` counts 28 ps a stage beside its 0.27 ps/um.

The trunk at 306 ps leaves the latest bank register at 579 ps (csp_bank-route-9's 273.0 ps) and the
top's registers, aimed 230 ps after the bank pins with about 50 ps of spread, near 586 ps, against
590 ps, on placement parasitics. The trunk of csp_top-route-2, balanced on placement parasitics,
reached the bank pins in 393 to 474 ps routed, so this margin does not cover the route. Timed the
same way, a drop buffer for each side gives 296.7 ps, and with it the trunk's nets at M7's
resistance and capacitance 248.1 ps, or at half M5's resistance and a quarter more capacitance
(twice the width, assumed) 266.6 ps, and without it a clock pin over the hub with the feed straight
down over the tracker 278.1 ps. None of these is in the flow yet. The top was not built with the
change.