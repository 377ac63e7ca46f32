csp_tracker-eco-4: the tracker with the stash match finished at the plan's port budgets
=======================================================================================

csp_tracker-route-8's tracker made again from a clean build folder (flow and sources of commit
b41ea73, THREADS=4) and finished with the ECO. The routed database is the same as csp_tracker-route-8's
(the detailed route's violations went 25,448, 7,994, 7,799, 900, 121, 17, 6, 6, 0 in both, 50.5 minutes
here).

The first ECO, with the resizer's hold buffers of commit b41ea73, routed at its third attempt, once the
nets at two DRT-1231 pins had been routed again (``entry_addr[389]`` and ``fill_in_data[164]`` SE, on
scan enable nets). Its 4 hold buffers put an HB4 of 151.8 ps on ``fill_data[56]``, whose input delay counts
from a reference register's clock, 263 ps after the clock pin, and the finished tracker
read -72.38 ps of setup (TNS -4,127.9 ps) and -20.47 ps of hold. The resizer had judged the buffer
against a new net without parasitics. The ECO of commit 9239f38 takes no hold buffers and sizes up the
drivers on what the swaps leave failing.

::

   ECO, extracted, before repair:     worst slack max -57.6, min -25.7
   flavour swaps:                     720 logic cells to SLVT in eight rounds, 14 hold buffer steps,
                                      576 flavour steps for hold
   sizing (ECO_SETUP_REPAIR):         Resized 2 instances: 2 up (69 endpoints, WNS -57.6 ps)
   reroute:                           2 instances, 6 nets, 0 violations
   finished database (6_report):      worst slack max -57.10, tns max -1016.82, hold -19.64
   check-utilisation-csp_tracker:     55.3% against 54.0% to 55.5%: PASS
   check-slvt-csp_tracker:            SLVT 9.0% (3740 of 41720 cells), 0 registers and clock cells: PASS

.. image:: csp_tracker-eco-4.png

Paths
-----

Read in the finishing step's report on the extracted final database, slow corner for setup and the
fast corner for hold:

- ``go_state[1]`` to ``g_entry[19].u_entry.no_install``, -57.1 ps, the path of csp_tracker-route-8:
  nine levels of SLVT logic from the pin to every entry's flag, since the stash match counts a GO in
  the stash's cycle as earlier. Sizing found two cells to take up and no gain.
- ``fill_data[41]`` into ``fill_in_data[41]``, hold -19.6 ps: the fill data registers are clocked 70 ps
  after the ports' reference, and the flavour steps on the path reach RVT without closing it.

=================  ==========================  ==========================  ========================
                   first ECO (hold buffers)    ECO of commit 9239f38       csp_tracker-eco-3 (776)
=================  ==========================  ==========================  ========================
setup (6_report)   -72.38 ps                   -57.10 ps                   +21.4 ps (sign-off)
TNS                -4,127.9 ps                 -1,016.8 ps
hold (6_report)    -20.47 ps                   -19.64 ps                   +1.1 ps (sign-off)
router             0 violations                0 violations                0
=================  ==========================  ==========================  ========================

Not met
-------

Setup and hold at 841 ps outside each pin.

Sign-off
--------

``signoff run signoff/csp_tracker.toml --only`` every check but bench, coverage, mutants, gatesim, rtl,
power, ir and the project checks that need a whole run (commit 9239f38, -j 3):

::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.052455 ns (at least 0), go_state[1] to g_entry[19].u_entry.no_install$_SDFFCE_PN1P_/D; 43 of 11110 endpoints miss
         fail hold/func/FF: -0.027419 ns (at least 0), fill_data[41] to fill_in_data[41]$_DFF_P_/D; 70 of 11110 endpoints miss

A full run on the same database was started for the function checks and had not finished its
testbench compilation when the session ended.
