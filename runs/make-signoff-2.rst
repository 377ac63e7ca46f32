make-signoff-2: make signoff on commit 014fe55, resumed from make-signoff-1's build folder
========================================================================================

``make -j4 signoff THREADS=4`` on commit 014fe55 (twelve congestion iterations for the top's global
route, a 12-thread detailed route, the two top sign-off runs in turn), started at 07:00 on
2026-12-31 in the build folder that make-signoff-1 had left: both partitions finished and the top
at its tree. The checkout's files were dated before the build, so make went on from each level's
last finished stage; this is not a run from a clean checkout.

::

   07:00 to 07:01   partitions found up to date, their GDS merged again; views newer than
                    6_final.odb, so not written again
   07:01 to 07:35   signoff-csp_tracker:     SIGNOFF PASS, 29 passed (csp_tracker-eco-7)
   07:01 to 07:41   signoff-csp_bank:        SIGNOFF OPEN, 28 passed; open mutants alone
                                             (csp_bank-eco-8; setup and hold pass)
   07:01 to 07:45   layout-csp_bank-revb:    eco-revb made again: 169 added, 4 moved, 4 resized
                                             (177 of 200: PASS), clock tree 0 changes (PASS),
                                             eco-check 7,657 points, 0 differ (PASS); the same
                                             database as csp_bank-revb-6
   07:45 to 08:23   signoff-csp_bank-revb:   SIGNOFF OPEN, 27 passed; open mutants (22 of 30),
                                             equiv (the same 13 undecided registers), slack
                                             (setup -0.005 ps at SS, req_valid into req_room)
   07:02 to 07:52   csp_top global route (csp_top-route-4): twelve iterations, 37 min 44 s;
                    total overflow 4,486
   07:55 onwards    csp_top detailed route, 12 threads

The top's detailed route reported these violation counts at the end of its iterations: 116,448;
67,052; 67,352; 39,744; 33,149; 29,211; 26,920; 25,275 (the eighth, at about 10:20), and 24,632 at
60% of the ninth at 10:30, about ten minutes an iteration with about 15 GB in use. The session ended
during the detailed route, which keeps no checkpoint, so nothing after the global route remains.

Not run: the top's detailed route to its end and its finishing steps, ``signoff-csp_top``,
``layout-csp_top-revb``, ``signoff-csp_top-revb``, the own checks and the closing table. The build
folder did not come back in the next session (a new machine), so this run cannot be resumed.
