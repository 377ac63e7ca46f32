csp_top-grt-7: the tracker's routing view and position, placement and global route trial
=========================================================================================

The overflow of csp_top-grt-6 was counted again from its global route database by gcell
(scripts/top_overflow.py, which the congestion report's 20,000-cell cap does not limit): 294,804 of
396,096 stood over the tracker (M3 111,752, M5 61,391, M7 61,211) and 75,841 in the host strip above
it. Over the tracker the global router had used every M7 track of each gcell before any wire. Trials on
a one-net design with the tracker's abstract showed the rule: the layer above a block's top obstruction
loses about half its tracks, and all of them when that layer is the top's highest routing layer. The
tracker's abstract carries M6, the top routes to M7, so the one layer that the plan leaves the top over
the tracker had no capacity, and every crossing counted as overflow. The rule was found by these
trials, not read in the router's source.

About 1,320 nets cross the tracker north to south: the engine write data to the request registers of
banks 0 and 1 (26%), the host flit data and ingress to those of banks 2 and 3 (24%), the shared
response bus to the host transmitter, the engine port, the memory port and the tracker (23%), the
responses of banks 2 and 3 (10%) and the memory write select (4%). East to west, the responses of
banks 0, 1 and 3 to the shared bus meet at the tracker's north edge, which holds 1,536 line pins within
88 um.

Two floorplan changes (flow/csp_top/floorplan.tcl, commit of this record):

- the tracker stands on the north row's bottom edge, which leaves a 20.8 um band between it and the
  host strip;
- the tracker is read again without its M6 obstruction, and the same rectangle is put on the top's
  block, which keeps detailed routing off M6 there while global routing sees M7.

On csp_top-grt-6's placement, the second change alone took the overflow to 167,524. The netlist and
views of csp_top-grt-6 were then placed again (THREADS=4) and routed with the same two-iteration trial.

==============================  ==================  ==================
figure                          csp_top-grt-6       csp_top-grt-7
==============================  ==================  ==================
overflow M2 / M3 / M4           65,120 / 113,648 /  13,572 / 9,626 /
                                49,289              10,046
overflow M5 / M6 / M7           62,228 / 43,594 /   11,421 / 29,431 /
                                62,217              12,541
overflow total                  396,096             86,637
placed WNS, TNS                 -468.2 ps, -101.8   -667.3 ps, -257.6
                                ns                  ns
after global route, estimates   -733 ps, -661 ns    -724 ps, -568 ns
==============================  ==================  ==================

.. image:: csp_top-grt-7.png

Red is horizontal overflow, blue vertical, partitions outlined in green (scripts/top_overflow.py, 2 um
bins, shade relative to the worst bin). What remains stands over the tracker (50,616, where the north to
south demand of about 2,030 crossings exceeds its 1,980 M7 tracks), in the host strip above it
(10,371), in the new band (7,554, mostly M2) and around bank 1 (about 10,000).

Timing moved rather than improved: the placer put the request registers of banks 0 and 1 into the new
band, and the flit header to request register paths grew to 1,153 endpoints at -273 ps (``flit_op``)
and 512 at -348 ps (``flit_addr``). The worst path is still the unbuffered ``scan_in`` wire into bank 3.

Not checked: detailed routing with the obstruction on the top's block (its effect on the router and
pin access at the tracker's pins), the clock tree, the GDS merge and the sign-off checks with the second
``csp_tracker`` master that the routing view brings, the power grid, and a full 30-iteration global
route. Moving the banks' M5 obstruction the same way took the overflow to 69,094 but would cover the
banks' M5 pins on their north edges, so it was not kept. Closing the rest needs the request registers
of each bank placed in its own column, so that the crossings use the banks' free M7, which in turn
needs the header decode registered in the RTL.
