csp_tracker-gp-1: tracker placement with scan, line buses on one edge each
==========================================================================

The first tracker placement with scan insertion ran the committed RTL (24 entries) and floorplan
through synthesis, placement, repair_design and detailed placement with
``make placed-csp_tracker THREADS=4``. The two buffer macros stand on the west edge facing east,
u_tbuf.u_low at the bottom and u_tbuf.u_high on top. Each line bus arrived whole at one edge (fills
north, bank responses, snoop data and engine fills south, installs east), so half of every line
had to cross the other macro's rows.

.. image:: csp_tracker-gp-1.png
   :width: 480

Floorplan
---------

Scan flops moved the outline from 87.3 x 95.9 um to 95.7 x 95.9 um::

   tracker core 95.688 x 95.850 um, cells 3270.7 um2, 54.0% of the area beside the macros
   625 pins on the north edge on M5, 625 of 1149 free tracks
   1788 pins on the south edge on M3/M5, 1788 of 2827 free tracks
   512 pins on the east edge on M4/M6, 512 of 3195 free tracks

Placement
---------

The placer could not reach its congestion target, with a quarter of its tiles over capacity in a
band across the middle::

   [INFO GPL-0042] Number of overflowed tiles: 6698 (23.31%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3840

Setup after detailed placement, at the slow corner with placement parasitics::

   worst slack max -369.2
   tns max -154004.4
   ins_id[0] (output)                    365.00  734.17 -369.17 (VIOLATED)
   ins_data[205]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1109.26 1436.65 -327.39 (VIOLATED)

Each input port carries 776 ps of external delay, which leaves about 325 ps inside the tracker
before setup. The 844 failing endpoints fall into 88 groups by start and end, of which these were
the worst:

=========  =========  ============================================================
slack, ps  endpoints  path
=========  =========  ============================================================
-369.2     4          ``ins_id`` register to its port, behind five BUFx2 of the id's select fan-out
-327.4     512        ``ins_ready`` through the grant to the install data register's enable
-282.8     100        ``rst_n`` to the synchronous resets of the control registers
-206.7     8          ``fill_cqid`` through a 24-way select of engine tags to ``eng_fill_tag``
-186.7     124        ``pf_alloc_valid`` and ``eng_alloc_valid`` to the entries' state and field enables
-85.8      58         ``go_cqid`` to the entries' install attribute enables
=========  =========  ============================================================

A global route trial on the placed database (``global_route -allow_congestion``) overflowed on
every layer from M2 to M6, mostly on the vertical layers that the crossing halves use::

   M3              214220        201457           94.04%             2 /  4 / 2701
   M5              191054        159239           83.35%             2 /  4 / 3842
   [INFO GRT-0018] Total wirelength: 519338 um

Results
-------

==========================  ===============
figure                      value
==========================  ===============
setup WNS, slow             -0.369 ns
setup TNS                   -154.0 ns
placer overflow             0.100
weighted congestion         1.38
tiles over capacity         23.3%
global route overflow       8,048
cells, taps excluded        25,947
standard-cell area          3,505 um2
==========================  ===============

The pins were then split by half and the pin-driven paths taken off the wide enables, in
csp_tracker-gp-2. Not run here: the clock tree, hold and every sign-off figure.
