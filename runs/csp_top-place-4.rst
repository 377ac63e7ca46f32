csp_top-place-4: a request register in front of each bank
=========================================================

csp_top-place-1 to -3 showed that the bank request paths cannot close by placement alone: each
ran from the ingress head through the arbiter's same-cycle grant and up to 400 um of wire into a
bank's request pins, and the loops back to the ingress pop and the tracker's prefetch allocation
were as long. This run places the RTL of commit e1918d4: a request register per bank by its pin edge,
arbiters granting from room flags registered once more, and the d2h response channel's turn decided
a cycle ahead so that the banks' rsp_ready no longer waits on a same-cycle chain. It uses the flow
of csp_top-place-1 (repair_design and detailed placement, without scan insertion) and the same
partition views, in a build folder of its own.

Setup at the slow corner, with placement parasitics, worst slack per group in ps:

===============================================  ===============  ===============
path group                                       csp_top-place-1  csp_top-place-4
===============================================  ===============  ===============
worst of all (WNS)                               -1,055           -638
TNS, ns                                          -2,699           -1,686
into bank request pins                           -1,055           +227
into the new request registers                                    -212
bank rsp_ready                                   -403             -84
into the tracker                                 -605             -511
shared response bus to csp_host_tx's line reg.   -634             -638
engine ports out                                 -266             -307
memory ports                                     -41              -70
synthesised top cells                            33,569           38,090
===============================================  ===============  ===============

The stash and snoop responses now reach the pins in cycle 7 (testbench latency run), within the
specification's 8 and 9. The workload run still measures 1,000 stashes per kcycle. The worst path
is now the shared response bus: csp_mem_wr's ready and the snoop head pointer run through the
route's request and round robin, fan out to select the 512-bit bus and cross about 400 um to
csp_host_tx's line register and the tracker's brsp pins. A register stage on that bus is the next
change. Not run: scan insertion at the top, the clock tree and routing. No picture was made, since
the partitions' outlines are those of csp_top-place-1.
