csp_top-grt-2: global route trial with the shared bus register
===============================================================

The top's RTL of commit 14bbe86 (shared response bus registered beside its select) was synthesised
(39,079 cells, 6,558 um2), floorplanned on the partitions' abstracts of the placed bank at 44% and
tracker at 42% (core 486.0 x 291.6 um, host strip 56.2 um, engine strip 32.4 um, west column 15.1
um) and placed globally without routability mode. Global route ran on M2 to M7 with the platform's
adjustment of 0.25, two congestion iterations and congestion allowed. Timing was not read.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1818841        863633           47.48%            39 /  1 / 61222
   M3             2363987        952820           40.31%             4 / 12 / 99777
   M4             1809096        883059           48.81%            51 /  1 / 51789
   M5             1743605        648810           37.21%             2 /  8 / 78640
   M6             1775975        687145           38.69%            15 /  1 / 39612
   M7             2358689        450126           19.08%             1 /  7 / 61123
   Total         11870193       4485593           37.79%            112 / 30 / 392163

.. image:: csp_top-grt-2.png

The map (scripts/congestion_map.py over the congestion report, which stops at 20,000 cells; red
horizontal, blue vertical) puts the vertical overflow over the whole tracker and the horizontal
overflow in the host strip above it and the banks' pin edges beside it. A count of the nets with
pins both north and south of the tracker within 60 um of its column gave 2,173, against about 1,340
M7 tracks over it at this adjustment. The largest named groups were the install line to the south
row's arbiters (300 nets at the tracker's pins, more as buffered pieces) and the shared bus (172).
In the host strip the overflowing cells carry the north banks' response and request lines, the
arbiters' outputs and the install line, which all meet at the tracker's north edge, where its
1,536 line pins stand.

A second placement in routability mode, with per-layer adjustments of 0.1 on M6 and M7, diverged
(GPL-0305) after the routability iterations reached a weighted congestion of 1.75.

Changes that followed (commit f7de6e1): the tracker drives its install line on both edges
(ins_data_south), its outline is sized at 34% for more M7 tracks over it, and the top's global
route keeps a tenth of M6 and M7 in reserve.
