partitions-rebuild-1: both partitions from a new machine, and their sign-off runs
================================================================================

A new machine with every build folder gone, so make-signoff-2's build could not be resumed. The
partitions were made by ``make -j4 final-views-csp_bank final-views-csp_tracker THREADS=4``, the
targets through which ``make signoff`` builds them, started at 22:25 on 2026-12-31 on commit 014fe55;
during their ECO the checkout moved to commit 54eebe5 (then ad04057), whose changes touch no partition
recipe or source and add the tracker's detailed M6 obstruction to its abstract. ``make synth-csp_top``
made the top's netlist beside them (43,945 cells, as before). Three trial global routes of the top
ran beside them (csp_top-grt-55 to -57).

::

   22:25 to 02:57   csp_bank to GDS and its views: csp_bank-eco-8 again (first ECO pass 83
                    instances and 119 nets routed again, in two attempts on DRT-1231; third pass 55
                    instances, 96 nets; read after it setup +0.4 ps, hold +1.6 ps)
   22:25 to 03:52   csp_tracker to GDS and its views: csp_tracker-eco-7 again (first ECO pass in
                    four attempts on DRT-1231, as in make-signoff-1; swap pass read -18.6 ps setup
                    and +4.2 ps hold before it and -7.0 ps setup after, the flow's extraction); its
                    abstract's M6 obstruction from 8,202 of its own shapes
   02:58 onwards    make -j2 signoff-csp_bank signoff-csp_bank-revb THREADS=4 (commit ad04057):
                    signoff-csp_bank to 03:53: SIGNOFF OPEN, 28 passed, open mutants alone (slack
                    36 of 36, lvs, equiv, electrical, routing, drc, bench, coverage, power, ir,
                    gatesim and rtl pass); revision B's ECO added 169 cells with repair, as
                    csp_bank-revb-6
   03:52 onwards    make signoff-csp_tracker and make grt-csp_top (THREADS=4), on the final views

Own checks on the bank's final database, by hand: ``scan-shift-csp_bank`` PASS (8 chains over 6,382
flops, 0 faults), ``four-state`` PASS (17 control outputs, RTL), ``check-utilisation-csp_bank`` PASS
(53.4%), ``check-slvt-csp_bank`` PASS (3.0%, no register or clock cell).

Not finished when the session ended, and stopped with it: revision B's ECO flow after its route and its sign-off run, the tracker's sign-off run, the
top's floorplan to global route on these views with M6 over the tracker open, and everything after.
No ``make signoff`` ran this session: the partitions alone took five and a half hours beside the
trials, and a whole run from a clean checkout (partitions, the top's flow, its detailed route, and
the two top sign-off runs in turn at over two hours each) is longer than a session.
