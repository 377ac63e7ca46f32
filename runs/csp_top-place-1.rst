csp_top-place-1: placement with buffering on the current partitions
=====================================================================

This run placed the top on new partition views and carried placement through the flow's buffering
(3_4, repair_design) and detailed placement (3_5). The bank views were written from the bank's
global placement (build/csp_bank/3_3_place_gp.odb) and the tracker views from its latest global
placement, built in a separate folder and copied to build/csp_tracker/3_3_place_gp.odb before
``make views-csp_bank views-csp_tracker``. Both rest on unrepaired placement, so the partitions'
pin budgets in their timing views are estimates. Scan insertion was left out of this run
(PRE_FLOORPLAN_TCL empty, POST_GLOBAL_PLACE_TCL on connect.tcl), because its scripts were still
changing. The stages are those of ``make placed-csp_top``, run as::

   make -f $FLOW_HOME/Makefile (the Makefile's variables for csp_top) \
     PRE_FLOORPLAN_TCL= POST_GLOBAL_PLACE_TCL=flow/common/connect.tcl build/csp_top/3_5_place_dp.odb

.. image:: csp_top-place-1.png
   :width: 640

Floorplan
---------

The bank has grown from 134.78 to 142.99 um and the tracker has shrunk from 96.77 to 88.34 um.
The floorplan script derives the outline from the abstracts, so the arrangement is unchanged::

   top core 414.072 x 248.400 um: column 18.144, host strip 28.080, engine strip 17.280, channels 10.800
   [INFO MPL-0035] Macro u_bank0 placed. Bounding box (19.248um, 125.280um), (162.240um, 221.400um). Orientation R0
   [INFO MPL-0035] Macro u_bank3 placed. Bounding box (272.184um, 18.360um), (415.176um, 114.480um). Orientation R180
   [INFO MPL-0035] Macro u_tracker placed. Bounding box (173.088um, 124.608um), (261.432um, 221.538um). Orientation R0

==============================  ===============  ===============
figure                          csp_top-gp-3     csp_top-place-1
==============================  ===============  ===============
die, um                         409.1 x 246.2    416.2 x 250.6
bank outline, um                134.78 x 96.12   142.99 x 96.12
tracker outline, um             96.77 x 96.93    88.34 x 96.93
channels beside tracker, um     10.78 to 10.80   10.75 to 10.85
channel between bank rows, um   10.80            10.80
==============================  ===============  ===============

Detailed placement first failed on one repair buffer that repair_design had put over bank 3,
32 um inside its outline, beyond the placer's default reach of 100 rows::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire6020
   [ERROR DPL-0036] Detailed placement failed.

The top's configuration now sets DETAIL_PLACEMENT_ARGS to a larger reach, and the largest move
was then 52.8 um.

Timing
------

Setup at the slow corner with placement parasitics, after repair_design and detailed
placement::

   worst slack max -1055.4
   tns max -2698759.2
   worst slack min -21.3

==================================  ==========  ===============================================
path group                          WNS, ps     worst path
==================================  ==========  ===============================================
into bank request pins              -1,055      eng_alloc_write to u_bank3/req_data[174]
into the tracker                    -605        eng_alloc_write to u_tracker/pf_alloc_valid
bank rsp_ready                      -403        u_host_tx data credit to u_bank1/rsp_ready
memory write ports                  -309        mem_wready to u_mem_wr write data register
engine ports out                    -266        u_eng_if return slot to eng_rsp_data[502]
engine ports in                     -260        eng_rsp_ready to u_eng_if.done_count
host link ports                     +302        d2h outputs
``cfg_clk`` domain                  +545        scan_mode to cfg_rst_q_n
==================================  ==========  ===============================================

Of the 2,264 request pins of the four banks, 321 miss by 500 to 750 ps and 1,610 by 250 to 500 ps.
The worst path starts at the engine request flag in the centre region, runs north to the
ingress's grant logic, then south and west to the bank 3 request multiplexer, which wirelength
placement had put in the west column at (2.8, 104.2) um, and finally east across the die to the
pin at (379, 18.4) um::

   1355.67 ^ wire6139/Y (BUFx24_ASAP7_75t_R)                       91.62 fF
   560.17 1915.84 ^ u_bank3/req_data[174] (csp_bank)
   -280.60  860.40   library setup time

The bank's view asks for 281 ps of its own behind the pin, which leaves the top 860 ps from the
launching flop. Flat placement for wirelength has no reason to keep a bank's 566 request
multiplexers beside that bank: they read the ingress head, the engine data and the install data,
which are all shared, so their cost is nearly flat across the die. The arbiters' logic keeps no
unit name after synthesis, so a region on names cannot hold it (csp_top-place-2 tried regions on
connectivity).

==============================  ===============  ===============
figure                          csp_top-gp-3     csp_top-place-1
==============================  ===============  ===============
stage                           3_3              3_5
setup WNS, slow, ns             -1.702           -1.055
setup TNS, ns                   -5,364           -2,699
hold WNS, ns                    -0.022           -0.021
cells, taps excluded            36,868           46,511
buffers                                          15,989
standard-cell area, um2         5,805            8,370
==============================  ===============  ===============

Not run: scan insertion, timing repair, the clock tree and routing.
