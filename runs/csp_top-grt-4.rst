csp_top-grt-4: the top on the least strip and column widths, placement and global route trial
===============================================================================================

The top's netlist of csp_top-grt-3 (no RTL change since) was floorplanned with the least widths of
commit a0c0662 (host strip 82.1 um, engine strip 45.4 um, west column 148.2 um, channels 10.8 um;
core 622.9 x 373.7 um) on the views of the bank's placement of csp_bank-grt-8 (153.6 x 117.7 um) and of
the tracker's routed layout of csp_tracker-eco-1, placed with repair_design and detailed placement,
and routed globally with two congestion iterations (the trial script, 4 threads).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4013382        966575           24.08%            24 /  2 / 86612
   M3             5143746       1219598           23.71%             2 / 12 / 117232
   M4             3946405       1009268           25.57%            18 /  2 / 62299
   M5             3798222        750826           19.77%             1 / 10 / 59571
   M6             4113414        857060           20.84%            17 /  0 / 62625
   M7             5175916        559597           10.81%             1 /  8 / 63771
   Total overflow 452,110

.. image:: csp_top-grt-4.png

Red is horizontal overflow, blue vertical (scripts/congestion_map.py). Nearly all of it stands over the
tracker, where only M7 crosses north to south, and in the host strip above it, which the tracker's
missing horizontal layers funnel every east-west line through. The nets crossing the tracker were the
engine write data going up to the arbiters beside the ingress (395), the shared response bus going
up to the host transmitter (364) and the responses of banks 2 and 3 going up to the response register
above the tracker (231).

Setup at the slow corner after placement: WNS -1,115.8 ps, TNS -862.1 ns over 3,925 endpoints. The
groups: the memory write master's outputs (-1,116 ps) and ``mem_awready`` into its write data (-720
ps, 512 endpoints), since the 148 um column holds only 10 um2 of cells and the master sits in the
centre, 300 to 500 um from its ports; the engine allocation into the bank request registers (-469 ps,
1,805); ``eng_rsp_data`` (-435 ps, 512); ``inject_mode`` into banks 2 and 3 (-649 ps); the reset fan-out
(-532 ps).

Fences tried next (csp_top-grt-5) showed that these are single-cycle loops between regions that the
plan keeps apart, so floorplan changes alone cannot close them.
