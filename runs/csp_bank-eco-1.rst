csp_bank-eco-1: the ECO stage on csp_bank-route-4
=================================================

The project's ECO stage (flow/common/eco.tcl) was run on a copy of csp_bank-route-4's routed database
at THREADS=4: repair against extracted parasitics, then a detailed route of every signal net.

::

   ECO: before repair
   worst slack max -570.4
   worst slack min -66.8
   [INFO RSZ-0038] Inserted 175 buffers in 238 nets.
       final |       0 |     832 |        0 |     22 |     0 |    +0.1% | -385.764 |     -528.3 |    -3968.3 |     39 | _38632__copy53/ENA
   [INFO RSZ-0032] Inserted 790 hold buffers.
   ECO: 1604 instances added, resized or moved

The repair took setup from -570.4 to -385.8 ps and met hold at its margin, with the worst path now on
``rsp_ready`` into the split clock gates' shared enable. Its reroute of every net went from 21,768
violations to 491 by the 17th iteration and then wandered (1,915, 617, 526); it did not take the run's
cap of 20 iterations, since the variable does not reach the ECO script through the flow's make, and was
stopped after 20. No patched database was kept. The repair touched 1,604 instances of about 30,000, so
rerouting only their nets is the next change to this stage.
