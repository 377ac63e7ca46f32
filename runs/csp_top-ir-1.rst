csp_top-ir-1: the top's static IR drop on csp_top-route-1, and a new grid
==========================================================================

Sign-off's ir check on csp_top-route-1 read 49.8% of drop on ``VDD`` and 28.3% on ``VSS``, against
the top's 2%. Every figure below comes from analyze_power_grid on copies of csp_top-route-1's
6_final.odb with its signal wiring removed. Each trial grid was built by pdngen on such a copy, on
csp_top-route-1's placed instances. The instance powers are those of sign-off's ir script for that
run (its workload activity, 42.6 mW for each bank, 26.8 mW for the tracker, 248 mW in all), the
layer and via resistances are the ones sign-off sets, and each feed point becomes a square of its
strap's width, as sign-off makes it. The trials ran without the 661,875 filler and decap cells,
which draw nothing. On csp_top-route-1's own grid that copy read every instance within 0.14% of the
supply of sign-off's figure, except on the rails without vias described below, where the fillers'
pins evidently carry part of the rail's current (50.7% against 49.8% on ``VDD``, 33.9% against
28.3% on ``VSS``). The
final grid was analysed with the fillers.

Rails along the partitions
--------------------------

The rows were cut 0.54 um from each partition, and the partition grids keep the top's straps 0.54
um away too. pdngen ends each M5 strap at its last via, so the rail that lies on the halo's edge
gets no via to M5. There are five such rails. The ``VDD`` rail at y = 294.03 above the tracker has
via stacks only at the four full-height straps in the channels (156.6 um between them), and the
``VSS`` rails at y = 45.90, 186.30, 196.02 and 336.42 have none over any bank (266.4 um at the east
end). They gave sign-off's worst points, 0.351 V at clkbuf_6_33_0_clk_regs (474.93, 294.03) and
28.3% at _48157_ (690.58, 336.42). With ``MACRO_ROWS_HALO_Y`` = 1.08 the rows stop a row pair
further out, and no rail of either net has more than 11 um between stacks. In the trial the cells
of the two lost rows were moved 0.54 um away from the partition.

Partition pins, bumps and the mesh
----------------------------------

The solver hangs a partition's current on the centre of each of its supply pin shapes. A bank pin is
a full-height M5 strap, 0.12 um wide, with a 24 nm piece that closes it at one end, at the bottom of
an upright bank and at the top of a mirrored one. csp_top-route-1's M6 met the pins 2.7 um from the
middle node in the north banks and 8.8 um from the end node in the south banks. M5 of that width is
3.9 ohm/um, and sign-off's own current file shows 2.25 mA on the 2.7 um to bank 0's middle node and
1.1 mA on the 8.8 um to the end of a bank 2 pin. That put 7.1 to 10.4% on the bank pins. The
bumps added most of the rest. A single feed point drew a whole bump through one 1.2 um square of
M9, 18.2 mA at (620.98, 132.5) beside bank 3. The densest rows of the top, along the tracker's
north edge, had their first M6 pair 12.5 um above the edge, so their current ran that far on M5.

The new grid in flow/csp_top/power.tcl does the following.

* Each bank grid has its own M6 pairs, 22.992 um apart, with one pair on the pin ends and one across
  the middle. Upright and mirrored banks get their own offsets, VDD lies within 0.13 um of its
  nodes on one line and VSS on the other, and the other net is 0.38 to 0.52 um away.
* The tracker grid has its own M7 pairs, 19.032 um apart, on both pin ends and beside the middle.
* The bank grids carry M7 of 0.544 um at 10.8 um pitch, and the top carries M7 of 0.544 um at 21.6 um.
* The top's M6 runs at 10.8 um pitch, offset so that a pair lies on the first rows above the tracker
  and above the north banks.
* M8 and M9 are 1.6 um straps at 5.4 um pitch. No signal is routed above M7, so they take no tracks.
* The vias from M6 to M7 and from M7 to M8 are cut at 0.078 um pitch, and those from M8 to M9 at
  0.114 um, which meets the deck's 45 nm V6 and V7 and 57 nm V8 spacing.
* Each bump is a 20 um pad feeding every strap of its net under it (Integration notes, Power).

Worst drop by region, in % of 0.7 V, over the logic cells and partitions that sign-off judges. The
left columns are sign-off's on csp_top-route-1, and the right ones are this grid with the fillers:

::

   region                        route-1 VDD  route-1 VSS   new VDD   new VSS
   above the tracker                   49.82         6.76      1.69      1.63
   channel between bank rows            6.23        26.66      1.83      1.55
   channels beside the tracker          5.22         5.14      1.00      1.04
   engine strip                         4.37        28.32      0.95      0.94
   host strip                           4.22        28.34      0.85      0.74
   west column                          3.28         3.53      0.60      0.61
   u_bank0 pins                         7.09         7.12      1.67      1.63
   u_bank1 pins                         8.25         8.15      1.77      1.59
   u_bank2 pins                         8.98         8.28      1.50      1.71
   u_bank3 pins                        10.44         9.04      1.60      1.65
   u_tracker pins                       4.31         4.66      0.70      0.32

The worst points on the new grid are 12.8 mV (1.83%) at delaybuf_11_clk (317.47, 195.21) on ``VDD``,
in the top row of the channel under bank 0, and 12.0 mV (1.71%) at u_bank2 on ``VSS``. Worst
``VDD`` drop in 50 um bins, first on csp_top-route-1 (sign-off) and then on the new grid:

::

   y\x      0    50   100   150   200   250   300   350   400   450   500   550   600   650
    400  0.25  0.38  0.63  0.91  1.41  1.58  1.74  1.77  1.90  1.67  1.68  1.36  1.18  0.95
    350  0.39  0.37  0.38  0.76  1.05  1.47  1.97  2.37  2.79  3.01  2.88  2.39  1.76  1.44
    300  0.44  0.24  0.46  0.85  1.22  2.01  2.75  4.00  5.65  6.12  5.86  4.29  2.40  2.10
    250  0.37  0.24  0.48  0.90  2.07  2.94     .  4.30 42.88 49.82 46.68 11.94     .     .
    200  0.43  0.28  0.54  0.85  2.74  2.49  7.09  4.32  4.25  4.31     .  4.89  8.25     .
    150  0.59  0.49  0.63  1.34  2.83  4.75  5.46  5.04  5.79  6.23  5.98  5.04  5.69  5.40
    100  0.41  0.35  0.60  1.15  2.43  3.28  8.98  3.89  3.42  3.36  3.55  4.01 10.44     .
     50  0.40  0.34  0.46  0.82  1.80  2.38     .  3.26  3.15  2.70  3.23  3.43     .     .
      0  0.24  0.36  0.60  0.99  1.73  2.71  3.50  3.28  3.11  3.22  3.48  4.25  4.37  4.23

   y\x      0    50   100   150   200   250   300   350   400   450   500   550   600   650
    400  0.08  0.15  0.34  0.35  0.60  0.59  0.54  0.48  0.42  0.25  0.31  0.20  0.05  0.03
    350  0.20  0.15  0.12  0.19  0.29  0.20  0.38  0.34  0.43  0.58  0.51  0.29  0.07  0.05
    300  0.22  0.02  0.14  0.11  0.20  0.39  0.65  0.66  1.15  1.40  1.14  1.00  0.43  0.33
    250  0.18  0.01  0.12  0.11  0.15  0.37     .  0.71  1.31  1.69  1.59  0.79     .     .
    200  0.19  0.02  0.07  0.02  0.17  0.14  1.67  0.71  0.69  0.70     .  1.00  1.77     .
    150  0.30  0.20  0.14  0.18  0.29  1.18  1.83  1.23  1.65  1.61  1.50  0.50  0.58  0.30
    100  0.18  0.01  0.03  0.03  0.10  0.14  1.50  0.69  0.43  0.47  0.42  0.59  1.60     .
     50  0.16  0.00  0.00  0.01  0.05  0.14     .  0.36  0.31  0.26  0.37  0.44     .     .
      0  0.01  0.00  0.00  0.00  0.09  0.42  0.95  0.71  0.70  0.65  0.74  0.82  0.72  0.40

The changes one at a time, ``VDD`` only, on the copy without fillers. Each row adds its change to
the one above, except the two marked alone, which each add theirs to the second row, and the last
five, which change the grid they name:

::

   grid                                                      worst   banks  above tracker  channel
   rows cut at 1.08 um, route-1 grid, one point a bump       10.45   10.45       7.20        6.29
   + 20 um pads                                               6.80    6.80       5.04        3.97
   + top M7 0.544, M8 and M9 1.6, via pitches (alone)         5.91    5.91       4.19        3.49
   + partition grids' M6 and M7 on the pin nodes (alone)      4.84    4.55       4.84        3.79
   + both                                                     4.14    3.21       4.14        3.42
   + top M6 pair on the rows above the tracker                3.21    3.21       2.83        2.94
   + bank M7 0.544 at 10.8 um                                 2.84    2.51       2.84        2.26
   + top M6 at 10.8 um                                        2.51    2.51       2.21        2.26
   + M8 and M9 at 5.4 um (the new grid)                       1.83    1.77       1.71        1.83
   new grid, bank M7 0.288 at 10.8 um                         2.62    2.62       1.71        1.69
   new grid, no bank M7 (top's 0.544 at 21.6 um)              2.24    2.24       1.71        2.10
   new grid, top M6 pairs centred in the bank row channel     1.94    1.77       1.94        1.65
   new grid, top M6 pairs 2.16 um higher (VSS 1.76)           1.77    1.77       1.59        1.71
   25 um pads in place of 20 on the sixth row                 2.99    2.99       2.53        2.77

On the seventh row's grid the banks read 2.08 to 2.51%. With M8, M9, V7 and V8 of no
resistance they read 1.15 to 1.45%, with M6 of none 1.45 to 1.83%, and with V5 of none 1.97 to
2.38%.

Tracks that the supply straps block, as a share of the layer's tracks over each partition (route-1,
new grid): M6 over a bank 3.5% and 3.5%, M7 over a bank 3.3% and 11.3%, M7 over the tracker 3.2% and
4.1%. Over the host strip above bank 0 M6 goes from 3.7% to 6.4% and M7 from 2.9% to 5.1%. The bank
M7 is the largest cost, 162 more of the 2,025 M7 tracks across each bank.

Tapcell at the new halo and this power.tcl, run on csp_top-route-1's 2_2_floorplan_macro.odb as the
flow runs them, built the same grid without a warning, check_power_grid found both nets in one piece,
and no rail was left without vias.

Not checked. No layout was built with this grid, so neither the router's use of the remaining M6 and
M7 tracks nor drc on the new vias and straps has been run. Only the deck's spacing rules were read.
The power is csp_top-route-1's, on its netlist and placement, and the cells of the lost rows were
moved by hand, not placed. The single changes were run on ``VDD`` only, and the partitions' own 1%
was not analysed again. The margin under 2% is small (0.17% on ``VDD``). The bumps file
in signoff/ is written from csp_top-route-1's M9 (1.2 um at 10.8 um pitch), and on the new mesh it
would feed only half the straps under each pad, so ``make bumps`` has to run on the next routed top
before sign-off.

Grid adopted
------------

The flow takes the rows at 1.08 um, the pads, the top's M6 at 10.8 um pitch with its offset, M7 of
0.544 um at 21.6 um, M8 and M9 of 1.6 um at 5.4 um and the via pitches, but not the partition grids'
own straps on the pin nodes. Those lower the drop only at the two points where the solver hangs each
pin's current, while a bank draws its current along the whole length of its pins, so they would
improve the analysis more than the supply. The partition grids keep their plain connections (M5 to M6
over a bank, M6 to M7 over the tracker). On the same copy without fillers this grid reads:

::

   net    worst                          top's own cells   north bank pins   south bank pins
   VDD    4.81% at u_bank3 (633.20, 148.87)     1.80%          2.80, 2.99        4.65, 4.81
   VSS    4.63% at u_bank3 (633.39, 148.87)     1.61%          2.52, 2.67        4.52, 4.63

Every logic cell of the top stays under 2%, and the four bank pin nodes do not: 2.5 to 4.8%, against
2.1 to 2.5% with the pin-node straps. The south banks' nodes lie at the closed end of their pins, 8.8
um along 0.12 um of M5 from the nearest top M6 strap in csp_top-route-1's placement. Whether a
partition's current should be drawn at its pin nodes or along its pins is a question about sign-off's
model of a hard partition; until it is settled the top's ir row stays open with these figures. The
grid was then built through the flow in csp_top-grt-14 to judge its cost in routing.
