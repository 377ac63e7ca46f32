csp_top-gp-2: first top floorplan and placement
===============================================

This run fixed the top's outline and placed its own cells for wirelength around the five
partitions. The bank abstract came from csp_bank-gp-1 and the tracker abstract from a
floorplan-stage tracker database (see csp_top-gp-1), so every figure below is an estimate.

.. image:: csp_top-gp-2.png
   :width: 640

Floorplan
---------

The floorplan script reads the partitions' outlines from their abstracts and sizes the west column
and the two strips from the share of the top's registers in their units, at 35% utilisation. The
outline then grows to 5:3::

   top core 406.080 x 243.540 um: column 18.144, host strip 23.760, engine strip 15.120, channels 10.800
   [INFO MPL-0035] Macro u_bank0 placed. Bounding box (19.248um, 124.740um), (154.032um, 220.860um). Orientation R0
   [INFO MPL-0035] Macro u_tracker placed. Bounding box (164.832um, 123.936um), (261.600um, 220.866um). Orientation R0

==================  ======================
item                value
==================  ======================
die                 408.240 x 245.700 um
core                406.080 x 243.540 um
bank outline        134.784 x 96.120 um
tracker outline     96.768 x 96.930 um
channels            10.8 um beside the tracker, 12.42 um between the bank rows
free core area      31,484 um2
==================  ======================

The supply grid checked connected on both nets, with every partition's supply pins joined::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Placement
---------

Setup after global placement, slow corner, placement parasitics, before any buffering::

   worst slack max -1589.7
   tns max -6007811.5
   u_bank0/req_data[102] (csp_bank)     1063.49 2653.16 -1589.67 (VIOLATED)
   u_bank2/req_data[485] (csp_bank)     1038.10 2535.79 -1497.70 (VIOLATED)

The worst path leaves the ingress read select, passes nine gates of steering logic and then drives
57 fF of unbuffered wire into bank 0's request data. A repair_design pass in a scratch session
inserted 14,840 buffers and left::

   worst slack max -884.4
   tns max -2400209.5
   worst slack min -21.6
   host_d2h_data_poison$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1104.52 1988.92 -884.40 (VIOLATED)
   u_tracker/brsp_id[4] (csp_tracker)    735.36 1468.88 -733.52 (VIOLATED)

Paths into the partitions are held to the abstracts' input setup, which counts the partitions' own
logic behind each pin, because the views come from unrepaired placement. Logic depth in the ingress
and the response routing is the first thing to pipeline.

========================  ==============
figure                    value
========================  ==============
setup WNS, slow           -1.590 ns
setup TNS                 -6,008 ns
after repair_design       -0.884 ns
hold WNS                  -0.022 ns
density overflow          0.100
cells, taps excluded      36,868
standard-cell area        5,805 um2
========================  ==============

The channel between the bank rows came out 12.42 um, over the specification's 12 um, because the
rows were spaced by the taller tracker (96.93 um against the banks' 96.12 um). The floorplan now
spaces the bank rows by the channel alone and lets the tracker reach down into the centre region
(csp_top-gp-3).

A global route for congestion was stopped after four minutes without a result, so congestion rests
on the placer's estimate in csp_top-gp-1. Not run: timing-driven placement, the clock tree and
routing. The tracker outline will change with the tracker's own floorplan.
