csp_tracker-eco-5: the tracker's ECO with delay cells sized to the slack they move
==================================================================================

csp_tracker-eco-4's routed database (5_3_fillcell.odb of csp_tracker-route-8, copied to a trial build
folder) taken through the ECO of commit 1000726 (flow/common/eco_reroute.tcl, ECO_DELAY_LADDER) and
the finishing steps, THREADS=4.

Cause read before the change (sign-off of csp_tracker-eco-4, one corner a session, own queries of the
sign-off's database and parasitics): the 43 setup misses at SS are entry registers (``no_install``,
``have_go``, ``install_attr``) whose clocks arrive up to 53 ps before the input ports' reference
register, with 19 to 50 ps of hold at FF on their D pins and 63 ps or more of setup on the paths they
launch; the 70 hold misses at FF are fill and allocation inputs with 46 to 123 ps of setup at SS.

The ladder puts a hold buffer in front of each such register's clock pin, the smallest whose rising
delay at SS (least figure) covers the miss plus 5 ps and whose delay at FF (most figure) leaves every
data pin 4 ps of hold, and in front of a data pin whose hold would fall short (the scan input, in the
flow's timing with scan enable free) a data cell of its own; and in front of each hold miss the smallest
data cell that covers it within 5 ps of setup. The delays come from the kit's Liberty
(``scripts/ladder_delays.py``), since the timer cannot read new nets while the incremental global route
is open.

::

   ladder:                 51 clock delay cells, 82 data delay cells (one register, ins_valid, none)
   reroute:                135 instances added, resized or moved, 237 nets, 0 violations
   finished (6_report):    worst slack max -17.43 ps, tns max -69.19 ps (-57.10 and -1,016.8 in
                           csp_tracker-eco-4), hold violation count 0
   check-utilisation:      55.4% against 54.0% to 55.5%: PASS
   check-slvt:             8.9% (3,740 of 41,853 cells), 0 registers and clock cells: PASS

.. image:: csp_tracker-eco-5.png

Sign-off
--------

``signoff run signoff/csp_tracker.toml --only routing,drc,lvs,equiv,parasitics,slack,clocks,electrical,sdc,constrained``
(commit 1000726, -j 8):

::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.013045 ns (at least 0), go_state[1] to g_entry[19].u_entry.no_install$_SDFFCE_PN1P_/D; 5 of 11110 endpoints miss, by 0.04006 ns in all
         fail hold/func/FF: -0.001111 ns (at least 0), pf_alloc_addr[10] to entry_addr[42]$_DFFE_PP_/D; 3 of 11110 endpoints miss, by 0.002782 ns in all
         fail hold/shift/FF: the same 3 endpoints
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed

Against csp_tracker-eco-4's -52.5 ps over 43 endpoints and -27.4 ps over 70. The worst register took
only an HB2 on its clock, the most that the hold margin of its data pins allowed; the three hold
misses are allocation address inputs that the ECO's own timing read as met. The function checks
were not run on this database, and the top's views still come from csp_tracker-eco-4.

Not met
-------

Setup where the clock cell that hold allows does not cover the miss.
