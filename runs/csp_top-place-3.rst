csp_top-place-3: request logic fixed at the bank pins
=====================================================

This run repeated csp_top-place-1 with each bank's request logic placed by script before global
placement. The 5,192 logic cells up to four levels back from a bank's request pins that feed no
other bank (1,316 for banks 0 and 2, 1,280 for banks 1 and 3) were placed under the mean of their
loads, in the strip just outside the bank's pin edge, and fixed. Global placement then placed the
rest of the top around them, and they were released before repair_design and detailed
placement::

   fixed 5192 request cells at their banks' pin edges
   released 5192 request cells
   [INFO RSZ-0038] Inserted 14902 buffers in 3945 nets.

Result
------

Timing got worse on every group that crosses the die::

   worst slack max -1337.6
   tns max -4574063.5

==================================  ================  ================
path group, WNS in ps               csp_top-place-1   csp_top-place-3
==================================  ================  ================
into bank request pins              -1,055            -1,104
into the tracker                    -605              -1,338
bank rsp_ready                      -403              -878
engine ports out                    -266              -200
memory write ports                  -309              -342
request pins below -500 ps          324               602
==================================  ================  ================

The multiplexers now sit at the pins, but the grant that selects them is computed in the same
cycle from four places: the ingress head in the host strip, the engine request in the centre
region, the tracker's install and the bank's own room flag. Placing the grant at the bank lengthens
its way back to the ingress, which pops on any bank's grant and tells the tracker that a prefetch
has taken its entry in that same cycle. The worst path now runs from the engine request flag
north to the ingress, south to bank 3 and back::

   49.82 v eng_alloc_write$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_L)
   724.00 ^ load_slew9171/Y (BUFx16f_ASAP7_75t_R)
   1604.01 v _39090_/Y (BUFx2_ASAP7_75t_L)
   1931.16 ^ u_bank3/req_data[46] (csp_bank)
   -313.50  827.50   library setup time
   1347.03 v u_tracker/pf_alloc_valid                (csp_top-place-1; -1,338 ps here)

The path has 19 to 26 cells and two or three crossings of 200 to 400 um whatever the
placement, at about 1 ps a micron with repeaters at the slow corner, against 830 to 860 ps left by
the bank's own setup. Placement alone cannot close it.

RTL change
----------

The stash path has three spare cycles (on the pins in cycle 5, against the specification's 8). The change
proposed for the bank and top owners uses one of them:

* A request register per bank in the top, in the strip along the bank's pin edge, holds
  {req_valid, req_op, req_set, req_tag, req_id, req_attr, req_data} (566 flops, only req_valid
  reset) and drives the bank's request port. It keeps the arbiter's grant order, so the rule that
  an install granted before a snoop is ahead of it holds unchanged.
* The four arbiters move beside the ingress at the north centre, so that the grant, the ingress
  pop and the tracker's prefetch allocation stay within about 50 um. Each bank's req_room and
  req_room_install are registered once more beside the arbiters (8 flops).
* The bank must then count three requests in flight, not one: the one granted in each of the last
  three cycles in which req_room_install was high. req_room stays high while the count and those
  in flight come to at most 6, and req_room_install at most 7. Usable depth for stashes falls from
  6 to 4, which raises the chance of a full bank per stash from about 3 x 10^-6 to about 2 x 10^-4;
  a queue of 10 entries (two more, about 1,130 flops a bank) would keep it.
* A stash's accept or decline and a snoop's response header reach the pins in cycle 6, against
  the specification's 8 and 9.

The long path then runs from the arbiter's output to the request register with nothing behind
it: about 50 ps of clock to output, 280 ps of head, grant and multiplexer, and up to 400 um of
repeated wire, about 750 ps against 1,115 ps, where it now has 860 ps for the same work and more
(estimate from the segments of this run's paths). The grant path no longer crosses the die. The
four request registers add about 2,300 flops, about 830 um2 as scan flops, in the strips.

The script was dropped, and the configuration is back to that of csp_top-place-1. Hold read
-8,204 ps in this run on one path of the ``cfg_clk`` group (scan_mode to cfg_rst_q_n), with ideal
clocks, against -21 ps in csp_top-place-1. It was not examined further.

======================  ===============  ===============
figure                  csp_top-place-1  csp_top-place-3
======================  ===============  ===============
setup WNS, slow, ns     -1.055           -1.338
setup TNS, ns           -2,699           -4,574
cells, taps excluded    46,511           51,685
buffers                 15,989           21,163
standard-cell area      8,370 um2        10,277 um2
======================  ===============  ===============
