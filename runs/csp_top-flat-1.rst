csp_top-flat-1: flat timing of csp_top-route-2 with the ECO'd partitions
=========================================================================

``scripts/flat_sta.py timing`` was run one mode and corner at a time on csp_top-route-2 with
csp_bank-eco-2 and csp_tracker-eco-2, each level read from its flow's final netlist and SPEF and every
partition copy at its instance path (commits 101f264 and 3eb6a08). Three faults of the check itself were
found and fixed. The design was not changed.

Scan inputs in func
-------------------

The worst func setup path at the slow corner ran from a scan input port into the first flop of one of
bank 2's chains:

::

   470.0 1130.4 v input external delay
    37.7 1168.2 v scan_in[20] (in)
    49.7 1306.6 v input1339/Y (BUFx16f_ASAP7_75t_SL)
   454.7 1761.3 v u_bank2/hold3686/A (HB4xp67_ASAP7_75t_R)        slew 1370.5
   512.6 2273.9 v u_bank2/hold3686/Y (HB4xp67_ASAP7_75t_R)
    87.2 2361.1 v u_bank2/scan_in_4_buffer/Y (BUFx4_ASAP7_75t_R)
    25.8 2387.0 v u_bank2/u_slice_high.entry_data[1][35]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  -697.2   slack (VIOLATED)

The flop's SE (net ``u_bank2/scan_en_tree_131``) reads 0, since func holds scan_en at 0. The kit's
SDFH cells have three setup and three hold groups on SI. Two of each carry a when condition (D*SE and
!D*SE), and OpenSTA disables those by the constant. The third has no condition, and OpenSTA keeps it, so
SI was timed against the core period. With SE at 0 the flop's next state (SE*SI + !SE*D) is D alone, so
no path into SI is functional in func. The flat session now cuts SI on every scan flop whose SE reads 0
with scan_en at 0 and 1 when scan_en is set to 1 for the test. That covers all 43,301 scan flops, and
only their SI pins. D pins keep their checks, and shift mode times SI.

The top's net from ``input1339`` to ``u_bank2/scan_in[4]`` has 75 fF and resistors that add up to
14.0 kohm in the top's SPEF. Sign-off at the top times it against the bank view's scalar setup on that
pin (slack -220.9 ps in func at SS), but does not see the 1,370 ps slew that it gives the bank's hold
buffer, whose delay is then read well past the last slew of its table. In shift the path meets setup.

The flow SDC was left as it is. Sign-off times the same SI checks in func through the same Liberty arc,
so its func hold (-236.6 ps at SS, -232.1 ps at FF, ``flit_data[443]`` into
``u_host_tx.data_inverted[98]/SI``) is the same figure that its shift run reports. Its func setup is
unaffected, because the scan paths into the partitions' scan_in pins are not its worst.

Clock gates in shift
--------------------

Shift holds scan_en at 1, and so every clock gate's SE. The ICG cells' unconditioned arc from CLK to
GCLK then gives way to the conditioned arc (ENA + !ENA*SE), which has a falling edge only. OpenSTA
therefore passed no rising edge through any of the 4,658 gates, and 34,071 of the 43,331 registers were
left out of the shift figures. The flat session now takes a gate's SE or ENA as unknown where it is held
at 1, which keeps the unconditioned arc. The shift figures now equal sign-off's within 4 ps, on the
same paths. The check also fails where a register gets no active clock edge, which the case
``top_closed_gates.json`` shows (``34071 registers get no active clock edge``).

Drivers without parasitics
--------------------------

The 2,035 drivers that OpenSTA reports without parasitics all lack a wire, and no driver is partly
annotated. Every net of the three SPEF files was found by name.

=====================================  =======  ================================================
class                                  drivers  cells
=====================================  =======  ================================================
output or input port on no net         1,957    1,927 clkload outputs (629 top, 271 per bank copy,
                                                214 tracker), 30 unused input bits
                                                (cfg_wdata[31:5], cfg_wstrb[3:1])
net with a driver and no load          78       68 top clock buffers (clkbuf_*_trunk_tap*,
                                                trunk_registers_u_bank*_2, trunk_tap15),
                                                clkbuf_leaf_132_clk in each bank copy,
                                                6 tracker leaf buffers
with a wire, no parasitics             0
=====================================  =======  ================================================

The 78 buffers drive nets that hold only their driver in the databases as well. Any other driver
without parasitics, and any SPEF line that matches nothing in the netlist, now stops the check before
it reports a figure. Read without its SPEF, u_bank2 left 30,063 drivers missing and 1,165 partly
annotated. The case ``top_swapped_parasitics.json`` reads the tracker's SPEF in its place, where
net names such as ``_21958_`` also exist, and is refused with 2,313 drivers missing, 28,899 partly
annotated and 691,911 SPEF lines that match nothing.

Figures
-------

=================  ===========================  ===========================  =================
figure             before                       csp_top-flat-1               sign-off
=================  ===========================  ===========================  =================
func setup, slow   -697.2 ps (scan_in[20])      -638.0 ps                    -626.9 ps
func hold, slow    -236.6 ps (SI)               -208.6 ps                    -236.6 ps (SI)
func setup, fast   -379.9 ps                    -243.0 ps                    -236.5 ps
func hold, fast    -232.1 ps (SI)               -225.3 ps                    -232.1 ps (SI)
shift setup, slow  +8,323.8 ps                  +7,762.8 ps                  +7,759.3 ps
shift hold, slow   -223.8 ps                    -236.6 ps                    -236.6 ps
shift setup, fast  +8,676.3 ps                  +8,318.5 ps                  +8,314.9 ps
shift hold, fast   -222.4 ps                    -232.1 ps                    -232.1 ps
=================  ===========================  ===========================  =================

The before column is the flat run of csp_top-route-2's record, and for shift setup the same scripts at
commit 101f264, whose change applies to func only. The sign-off column is the full run on
csp_top-route-2 (commit 3c7538f), with the partitions by their Liberty views. The worst func setup path
is ``u_bank1/rsp_data[72]`` into ``u_host_tx.data_inverted[72]/D`` at the slow corner and
``u_bank1/rsp_data[499]`` into ``u_mem_port.wait_data[499]/D`` at the fast one. The worst func hold
paths are the host flit registers into ``u_ingress`` (``flit_addr[19]`` into ``addr_q[1][13]`` at
slow, ``flit_uqid[6]`` into ``uqid_q[1][6]`` at fast).

The clock check gave the same figures as csp_top-route-2's run (clk insertion 845.0 ps, skew
383.5 ps). ``make flat-case`` passed, with its four cases each refused (11 minutes). The typical
corner is not part of the flat check and was not run, and ``make flat-timing`` was run one mode and
corner at a time rather than as its two parallel sessions.
