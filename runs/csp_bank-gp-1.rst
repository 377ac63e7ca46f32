csp_bank-gp-1: first bank placement
===================================

The first bank run went through synthesis, the macro-row floorplan and global placement with
``make place-csp_bank``. It fixed the bank's outline, which the top's floorplan and the partition
abstracts now read.

.. image:: csp_bank-gp-1.png
   :width: 480

Floorplan
---------

The floorplan script derived the core from the data macros' height, a band of 40 rows along the
north edge and the utilisation target::

   bank core 133.704 x 95.04 um
   [INFO ODB-0303] The initial 352 rows (871552 sites) were cut with 6 shapes for a total of 984 rows (303766 sites).

The die is 134.784 x 96.12 um. The standard cells fill 51.9% of the core less its macros at the
floorplan and 53% after placement buffering.

Placement
---------

Setup after global placement, at the slow corner with placement parasitics::

   worst slack max -233.0
   tns max -10640.2
   u_sram_tag.u_macro/addr_in[0] (fakeram7_128x64) 1091.00 1323.96 -232.96 (VIOLATED)
   u_sram_check.u_macro/wd_in[8] (fakeram_256x64) 1091.00 1316.35 -225.35 (VIOLATED)

The worst path runs from the queue head pointer through five levels of BUFx2 fan-out to the tag
macro's address. One NOR2x1 drives 55 fF with an 863 ps slew, so the queue's read select is the
first thing to restructure. The check-bit write data comes next.

The placer's routability mode stopped at a weighted congestion of 1.33 and reverted to its best
iteration::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3311

Results
-------

========================  ==========
figure                    value
========================  ==========
setup WNS, slow           -0.233 ns
setup TNS                 -10.64 ns
hold WNS, both corners    -0.005 ns
placer overflow           0.099
cells, taps excluded      21,363
standard-cell area        3,208 um2
========================  ==========

Not checked in this run: the clock tree, routing and every sign-off figure. The congestion figure is
the placer's estimate, not a global route.
