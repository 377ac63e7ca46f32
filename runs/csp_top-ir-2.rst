csp_top-ir-2: the top's grid on the row floorplan, with grids of their own over the banks
=========================================================================================

On the placed row floorplan (569.70 x 341.82 um, the flow's ``3_place.odb`` on commit 5295c6d) the
grid of csp_top-ir-1 read 2.46 to 2.76% of static drop at the bank pin nodes, against the top's 2%.
The top's own cells and the tracker stayed under it. Each bank now has a grid of its own, with M6
pairs across the points where the analysis draws the bank's current and an M7 pair over every pin
pair outside the span of the engine pins. The banks read 0.68 to 1.16%, the worst cell of the top
1.29% and the tracker 0.48%.

Method
------

Every figure comes from the steps of ``make grid-drop`` (``scripts/grid_trial.tcl``,
``scripts/grid_drop.tcl``), run with one thread for each net on copies of the placed database.
``make grid-drop THREADS=2`` gave the same figures for the grid after. For
the grid before, the database's own grid was kept and the 11,261 cells that placement and repair had
added were connected to the supply nets (``DROP_GRID=``). For the grid after, the database's supply
wiring was removed and ``flow/csp_top/power.tcl`` was built on it by pdngen. Each net was then
analysed by analyze_power_grid with the sheet and cut resistances that sign-off sets, and fed at the
modelled bumps of ``scripts/bumps.py``, each feed point a square of its strap's width. The powers
were:

* each bank 40.73 mW, its own sign-off run's (csp_bank-eco-3)
* the tracker 24.34 mW, its own sign-off run's (csp_tracker-eco-3)
* the top's cells 48.77 mW in all, the top's part of sign-off's power on csp_top-route-2 (75.52 mW
  less the tracker's 26.75). Each cell takes that run's power for the cell of its name (50,012
  cells), else the mean of its master there (16,823) or of its cell in another threshold flavour
  (1,007, masters that run did not use), and the sum is scaled by 2.33, which stands for the clock
  tree and repair still to come. No filler or decap cell was placed.

That is 236.0 mW in all. Drop is in % of the 0.7 V supply. The analysis reports a partition as one
node, whose voltage is the figure for its pins.

Bank pin nodes
--------------

A bank's supply pins are full-height M5 straps, 0.12 um wide (3.9 ohm/um), about 22 on each net,
each closed at both ends by a 24 nm piece. The current file of the same analysis on the floorplan
database, with the partitions alone drawing power, shows the bank's current entering each pin at its
south end, at its middle and, on some pins, at its north end, and almost none between. The top's M6
pairs at 10.8 um met the pins 2.0 um above their south ends, 2.8 um below their middles and 7.7 um
below their north ends. On the pin at x = 31.56 um in bank 0, 0.88 mA entered at the south end, 0.65
and 0.37 mA at the middle from below and above, and 0.46 mA at the north end, and the 2.0 um to the
south end alone put 6.9 mV (1.0%) on the pin.

Each bank's grid (``flow/csp_top/power.tcl``) has the following.

* M6 pairs of 0.288 um straps at a 24th of the bank's height, 5.805 um, from 0.048 um below the
  south ends, so that one pair crosses the south ends and one the middles. The ground strap of the
  first pair overlaps the pins by 0.096 um, and at 0.048 um pdngen placed no via (PDN-0110). The
  last of the 24 pairs stops 5.5 um short of the north ends, where the bank's signal pins stand.
* An M7 pair of 0.544 um straps over every pin pair, 5.4 um apart, from the pins' own positions in
  the upright and the mirrored banks. Under the engine pins (x = 220.32 to 349.37 um), where the
  engine lines rise on M7 over banks 1 and 2, the pairs keep the top's positions, 21.6 um apart.
* Vias from M5 to M6, from M6 to M7 and from M7 to M8, the last two at the top's cut pitch of 0.078
  um.

Results
-------

Worst drop by region, in % of 0.7 V. The partitions are their pin nodes, the regions the top's own
cells:

::

   region               before VDD   before VSS   after VDD   after VSS
   u_bank0                    2.58         2.56        0.68        0.71
   u_bank1                    2.76         2.56        1.06        1.11
   u_bank2                    2.68         2.60        1.08        1.16
   u_bank3                    2.71         2.46        0.78        0.78
   u_tracker                  0.45         0.48        0.45        0.48
   engine strip               0.88         1.00        0.63        0.43
   beside the banks           1.36         1.43        0.97        1.17
   spine                      1.26         1.29        1.24        1.29
   beside the tracker         0.65         0.62        0.65        0.62
   host strip                 1.05         0.87        1.05        0.87

.. image:: csp_top-ir-2.png

The picture is drawn by ``scripts/drop_summary.py`` from the voltage files of the grid after, each
bin coloured by its worst cell and each partition by its node.

The worst cell of the top, 1.29% on ``VSS``, is wire7211 at (236.09, 217.62) in the spine's top row
under the tracker, with the same figure on both grids. Banks 1 and 2 read 0.3 to 0.5% more than
banks 0 and 3, since half of each lies under the engine pins and keeps the sparse M7.

Cost in tracks
--------------

Over a bank the M6 pairs block 12 of 90.7 tracks in each 5.805 um, 13.2% against 7.1% before, and
the bus plan counts no M6 over the banks. The M7 pairs outside the engine pins block 20 of 84.4
tracks in each 5.4 um, 23.7% against 5.9%, where no bus of the plan crosses. Under the engine pins
M7 is as before, so the plan's cut H0 over banks 1 and 2 stays at 55% (``make bus-plan``). The
bank grids' ``VDD`` M7 straps reach 1.2 um into the spine and 1.5 um into the engine strip to meet
the M8 straps there.

Floorplan
---------

pdngen built the grid on the flow's ``2_3_floorplan_tapcell.odb`` of the same floorplan in 7.4
minutes with no error, and check_power_grid found both nets in one piece. It gave the same 182
PDN-0195 warnings as the grid before, each the removal of the M2 to M5 vias at one rail of the rows
beside the tracker on the ``VDD`` M5 strap at x = 568.57 um, which ends 0.012 um beyond the core's
east edge. Their cause was not traced further. The rows and halos needed no change.

Not checked
-----------

No layout was routed with this grid, so neither the router's use of the remaining M6 and M7 tracks
nor drc on the new straps and vias has been run, and sign-off's ir has not judged it. The top's cell
power is an earlier netlist's, scaled, on a placement without the clock tree, and the partitions'
own 1% was not analysed again. The modelled bumps in ``signoff/csp_top.bumps.toml`` were written
from the database of this run, and sign-off's ir was not run with them.