csp_top-grt-51: a tenth of M4 and M5 in reserve, stopped after twelve iterations
================================================================================

The global route of csp_top-grt-44's tree database again, with ``LAYER_ADJUSTMENTS`` at a tenth on
M4 and M5, as on M6 and M7, in place of the quarter that ``fastroute.tcl`` keeps on M2 to M7. The
layer adjustments are stored with the floorplan, so the project's global route step now sets them
again from the configuration (``global_route_congested.tcl``). Twelve congestion iterations, four
threads (``RUN_SCRIPT`` run of the flow on a copy of csp_top-grt-44's build, configuration of commit
df4b213 with that one change, which is committed after it).

::

   M4         Horizontal    3932348       3286497          16.42%      (2919746, 25.75%, in csp_top-grt-44)
   M5         Vertical      3780602       3163437          16.32%      (2806596, 25.76%)
   [INFO GRT-0096] Final congestion report:
   M2             2965830        607927           20.50%             2 /  1 / 365
   M4             3286497        777925           23.67%             2 /  0 / 320
   M6             3032644        480469           15.84%             2 /  0 / 366
   Total         20459916       3631709           17.75%             8 /  4 / 1087
   worst slack max -516.1
   worst slack min -234.0

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-44 (H and V)"

   "2", "9,074", "93", "17,063 and 244"
   "4", "3,139", "143", "8,950 and 664"
   "6", "2,134", "83", "5,944 and 344"
   "8", "1,617", "57", "4,590 and 201"
   "9", "2,089", "54", "5,062 and 171"
   "11", "1,119", "29", ""
   "13", "905", "25", ""

.. image:: csp_top-grt-51-overflow.png

M4 is the spine's second horizontal layer and carries few pins there, so the reserve that suits M2
and M3 under the rows only took tracks from the buses. With 12% more M4 capacity the overflow from the
fourth iteration on is about a third of csp_top-grt-44's, and the final report keeps 1,087 (the router's own total)
in the same column under the tracker's west end, still falling by 14% in the last iteration. The
setup figures are on global-route parasitics with no repair after the tree's, since the top's repair
waits for the ECO on the routed database. A run of thirty iterations with eight threads on the same
tree is the next step, and detailed routing waits for its result.
