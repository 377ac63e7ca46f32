csp_tracker-eco-6: delay cells upstream of a register's data pin, hold read within its margin
============================================================================================

csp_tracker-route-8's routed database (5_3_fillcell.odb, as for csp_tracker-eco-5) taken through the
ECO of commit f225c2b and the finishing steps, THREADS=4.

Cause, read from csp_tracker-eco-5's sign-off database with own queries: the worst register,
``g_entry[19]``'s ``no_install`` flag, took only an HB2 on its clock, since the least hold on its D pin
(34.4 ps at FF before the ECO) came from the entry's ``superseded`` flag through the third input of the
flag's last gate, and D itself, being on the failing setup path, could take no data cell. The three
hold misses of csp_tracker-eco-5 read +0.9 to +1.0 ps in the ECO's own timing and -1.1 ps in sign-off.

Changes: where a data pin cannot take a data cell, each path that the clock cell would leave short of
hold takes one at its first gate input whose setup allows it (here ``_37883_/A3`` and ``_37880_/A1``),
and hold ends are read within the ladder's hold margin of 4 ps. Two faults in the new code were found
on the way and fixed before this run: ``find_timing_paths`` takes ``-slack_max`` in ps, not seconds,
and the path ends of one search must be read out before the next (the session crashed otherwise).

::

   ladder:                 52 clock delay cells (HB4 on g_entry[19].no_install), 109 data delay cells
   reroute:                163 instances, 292 nets, DRT-1231 at three scan and enable pins, routed on
                           attempts 2 to 4; 0 violations
   finished (6_report):    worst slack max -13.29 ps, tns max -16.29 ps, hold violation count 0

Sign-off ``--only routing,drc,lvs,equiv,parasitics,slack,clocks,electrical,sdc,constrained``:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.009026 ns (at least 0), fill_data[41] to fill_in_data[41]$_DFF_P_/D;
         1 of 11110 endpoints miss
   (every other group passes; hold slack +0.8 ps)

The one miss is a fill input whose HB3 data cell, chosen for hold, read 97.9 ps at SS with 60 ps of
input slew and 4 fF of load, against 63.7 ps in the ladder's table (20 ps and 1.44 fF), behind a
115 ps HB4 that the tree stage's hold repair had put at the port. csp_tracker-eco-7 takes this
database through a second, swap-only pass.
