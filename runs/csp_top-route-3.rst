csp_top-route-3: detailed route of csp_top-grt-14 (new grid and line select fence)
================================================================================

csp_top-grt-14's global route (flow of commit 7cf8816: the line select fence, the rows 1.08 um from
the partitions and the denser supply mesh; overflow 786) was routed in detail on the flow of commit
b209284, which allows twenty iterations, with csp_bank-eco-2's and csp_tracker-eco-2's views and GDS
copied into its build folder.

Three starts were ended by the kernel's out-of-memory killer, the router being the process that a
guard script had marked to go first (21 GB resident): at 6 threads beside the top's full sign-off run
(during iteration 3, after 1 h 31 min; the sign-off run's ir solve was loaded), at 8 threads beside
the same run's routing tiles (27 min), and at 12 threads beside sign-off's lvs on csp_top-route-2 (17
min; 18 GB). The fourth start, at 12 threads with nothing else of that size on the machine, ran from
04:49 UTC on 2026-12-26 through thirteen iterations (0 to 12) and was stopped at 06:57, in iteration
13: the seven iterations left, at 6 to 12.5 minutes each, with the finishing steps after them, would
not have ended before the session's landing, and the router keeps no checkpoint, so no routed
database was written. The router's log is not committed; its counts are below.

Violations after each iteration, against csp_top-route-2 (from csp_top-grt-11, overflow 278):

==========  ================  ================
iteration   csp_top-route-2   csp_top-route-3
==========  ================  ================
0           47,680            44,647
1           17,746            21,570
2           17,453            21,498
3           5,796             8,908
4           3,721             6,836
5           3,021             5,755
6           2,627 (last)      5,209
7                             4,811
8                             4,425
9                             3,562
10                            2,819
11                            2,115
12                            1,798 (last)
==========  ================  ================

From the fourth iteration on, this route stays about 1.5 to 2 times route-2's count at the same
iteration; route-2 started from a global route overflow of 278, this one from 786, most of it on M6
around the tracker (csp_top-grt-14). Whether the new mesh's denser M6 straps are the cause was not
measured. Iterations 9 to 11 took 6, 10 and 9 minutes at 12 threads, with 20 to 26 minutes of CPU
each, so that only two to three threads were busy on average.

Iteration 12 took 12.5 minutes beside a CI dry run. The next start should run alone on the machine
with the twenty iterations, about 2 h 30 min at 12 threads, and be followed by the top's ECO and
finishing steps before any sign-off run.
