csp_top-route-4: the top of commit 014fe55 to global route, in make-signoff-2
=============================================================================

The top on the current RTL (sources unchanged since commit 265d816) and the final views of
csp_bank-eco-8 and csp_tracker-eco-7, in make-signoff-2 (``make -j4 signoff THREADS=4`` on commit
014fe55), from the tree that make-signoff-1 had built (setup -161.7 ps after the tree's repair over
2,095 endpoints, ``u_host_tx.req_credits[4]``; 2,517 hold buffers). Global route by
``global_route_congested.tcl`` with twelve congestion iterations.

::

   global route:           07:02 to 07:52, runtime 37:44, twelve iterations
   total overflow:         4,486 (M6 2,579, M4 907, M2 775, M3 106, M5 79, M7 40)
   congestion report:      horizontal 4,087 in 3,562 gcells, vertical 215 in 154; worst bin 30
   on the global route:    worst setup -703.5 ps, worst hold -170.4 ps (estimates)
   detailed route:         12 threads; 116,448 violations after the first iteration, 25,275 after
                           the eighth, 24,632 at 60% of the ninth; stopped with the session

Where: the same column beside and under the tracker's west end as csp_top-grt-54 (960 after thirty
iterations on the RTL of commit b41ea73), and a band from it down the spine to banks 0 and 1. Twelve
iterations on this RTL leave about twice the markers that csp_top-grt-54 had at its thirteenth
(3,092 against 1,551).

The overflow picture was made in the build folder and was lost with the machine before it was
committed. Not reached: the end of the detailed route, the top's finishing steps and sign-off.
