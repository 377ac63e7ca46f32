csp_top-grt-6: the top with registered boundaries and port fences, placement and global route trial
=====================================================================================================

The top of commit 98f5a5a (registered memory write port, per-bank offer flops, per-consumer response
valids, a second read select in the ingress, reset copies per region; 35,032 own cells by sign-off's
size check) was floorplanned as in csp_top-grt-4 (core 622.9 x 373.7 um, west column 141.3 um, host
strip 82.1 um, engine strip 45.4 um, channels 10.8 um), with fences for the memory and engine port
registers along their edges (3,255 and 1,128 registers), on views of the bank (csp_bank-grt-11's
placement, 152.5 x 116.6 um) and of the tracker's placement of this session. It was placed with
repair_design and detailed placement (THREADS=2) and routed globally with two congestion iterations
(THREADS=3).

Setup at the slow corner after placement: WNS -468.2 ps, TNS -101.8 ns over 1,470 endpoints, against
-1,115.8 ps and -862.1 ns in csp_top-grt-4. The groups (by start and end, worst first):

=========================================================  ==========  =========
start -> end                                               worst (ps)  endpoints
=========================================================  ==========  =========
``scan_in`` -> ``u_bank3/scan_in`` (unbuffered 2.6 ns wire)    -468.2          8
host receive register -> ``host_h2d_req_crd``                  -394.8          1
``memwr_line_valid`` -> ``u_bank2/rsp_ready``                  -369.0          1
host receive register -> ``u_tracker/eng_alloc_valid``         -343.3          1
``u_tracker/scan_out`` -> ``scan_out``                         -323.1          5
host receive register -> ``bank_req_data``                     -247.1        546
host receive register -> clock gate enables                    -229.7         20
``memwr_line_valid`` -> ``shared_data``                        -165.1        352
``u_eng_if`` -> ``eng_rsp_data``                               -150.5        311
=========================================================  ==========  =========

The memory write port now meets timing at its pins. The scan paths are long wires to and from the
partitions' pins that repair_design does not buffer, since the partitions' views set no transition
limit; the top's SDC sets none either. The engine allocation into the bank request registers and the
response ready paths are still single-cycle paths across regions.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3995029       1215735           30.43%            19 /  2 / 65120
   M3             5121708       1439407           28.10%             1 / 11 / 113648
   M4             3929056        926501           23.58%            11 /  1 / 49289
   M5             3781716        681926           18.03%             1 / 12 / 62228
   M6             4096741        798573           19.49%            14 /  1 / 43594
   M7             5159936        598841           11.61%             2 /  8 / 62217
   Total overflow 396,096 (452,110 in csp_top-grt-4)

.. image:: csp_top-grt-6.png

The report lists at most 20,000 overflowing cells, so the picture is not complete. What it shows stands
over the tracker, where only M7 crosses, and in the host strip above it, as in csp_top-grt-4. R8 is not
shown closed.
