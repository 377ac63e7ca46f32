csp_bank-pl-1: placed with scan flops and repair
================================================

The first bank placement with every stage that placed timing is judged on: scan flops swapped in
before the floorplan (so the outline is sized with them), chains stitched after global placement,
repair_design and detailed placement (``make placed-csp_bank THREADS=4``, commit 913c9bf, in a build
folder of its own). The outline grew from 133.7 to 151.2 um of core width with the scan flops, close
to the plan's first estimate of 150 x 95 um.

.. image:: csp_bank-pl-1.png
   :width: 480

Setup at the slow corner after detailed placement, with placement parasitics, 35 ps uncertainty and
5% derates::

   worst slack max -56.7
   tns max -160.3
   rsp_status[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1112.57 1169.22  -56.65 (VIOLATED)
   skid_status[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.57 1169.00  -56.43 (VIOLATED)
   err_corr$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1111.52 1154.69  -43.16 (VIOLATED)

=========================  ===============  ===============
figure                     csp_bank-gp-2    csp_bank-pl-1
=========================  ===============  ===============
stage                      global place     detailed place
scan flops                 no               6,314 on 8 chains
die, um                    142.99 x 96.12   152.28 x 96.12
setup WNS, slow, ps        -33.4            -56.7
setup TNS, ns              -0.10            -0.16
placed cells               23,115           24,678
standard-cell area, um2    3,208            4,142
=========================  ===============  ===============

The worst path is the check macro's read data through the syndrome, the status table and the
merge of the two halves' status into the response register: 240 ps in the macro, 430 ps of XOR and
decode, and 370 ps of wide OR and AND-OR gates driving a long wire. It is within the 59 ps that the
trial netlist allows (5% of the period). The placer's routability mode ended at a weighted
congestion of 1.26 with 43.7% of its tiles over, so global route of the bank (which shows R9) is the
next risk. Not run: the clock tree, global and detailed route.
