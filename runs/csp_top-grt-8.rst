csp_top-grt-8: the top on the routed partitions' views, placement and global route trial
=========================================================================================

The netlist of csp_top-grt-6 was floorplanned (commit 0362186, tracker on the north row's bottom edge
with its routing view) on the views of the routed bank (csp_bank-route-4, 128.5 x 138.2 um) and tracker
(csp_tracker-route-4), placed (THREADS=3) and routed with the two-iteration trial. The taller bank raises
the partition block to 287.2 um, and the 5:3 outline then gives a core of 695.1 x 416.9 um with a west
column of 261.4 um (141.3 um in csp_top-grt-7).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             5564202       1322947           23.78%             6 /  1 / 1378
   M3             7113076       1408453           19.80%             1 /  5 / 13180
   M4             5451356        925589           16.98%             6 /  0 / 2737
   M5             5250404        606766           11.56%             0 /  4 / 10683
   M6             5445407        815567           14.98%             7 /  0 / 8455
   M7             6851890        690079           10.07%             1 /  3 / 5989
   Total overflow 42,422 (86,637 in csp_top-grt-7)

.. image:: csp_top-grt-8.png

Red is horizontal overflow, blue vertical, partitions in green (scripts/top_overflow.py). 31,537 of it
stands over the tracker (M3 13,019, M5 10,579, M7 5,919), 5,072 over bank 0 (M6) and 1,983 over bank 2.

Setup after placement: WNS -1,297.8 ps, TNS -339.4 ns. The groups, by total:

=================================================  ==========  =========  ==========
start -> end                                       worst (ps)  endpoints  total (ns)
=================================================  ==========  =========  ==========
host flit header -> ``bank_req_data``                  -263.6      1,420      -129.1
``memwr_port_ready`` -> ``shared_data``                -327.4        512      -112.8
``u_eng_if`` -> ``eng_rsp_data``                       -154.5        340       -22.4
host flit header -> clock gate enables                 -403.9         34       -11.4
``memwr_port_ready`` -> ``u_bank2/rsp_ready``         -1297.8          1        -1.3
``scan_in`` -> ``u_bank3/scan_in`` (unbuffered)        -794.7          8        -5.6
=================================================  ==========  =========  ==========

The memory port's ready register, now at the far side of a wider column, selects the shared response
bus and gates the banks' ``rsp_ready`` in the same cycle; with the flit header into the request
registers it is the RTL change that the top still calls for. The wide column is area that the 5:3
outline adds around the taller bank, not area that the column's logic needs.
