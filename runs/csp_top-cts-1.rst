csp_top-cts-1: scan chains stitched again by clock leaf after the tree
======================================================================

csp_top-grt-44's placement through the tree again, with the top's scan chains stitched a second time
after the tree is built and before timing repair (``SCAN_RESTITCH_CTS``,
``scan_restitch_by_leaf`` in ``flow/common/scan.tcl``). Stitched by location after global
placement, neighbours in a chain often hang on different leaves of the trunk's taps, and 5,442 of
csp_top-grt-44's 7,603 hold buffers drive scan inputs (counted on its tree database). Here the
registers of each leaf follow one another, the leaves follow a serpentine of their centres, and the
eight chains keep their ports and lengths. ORFS's ``do-cts`` on a copy of csp_top-grt-44's placed
database, eight threads, commit d7b21e5 with the change.

::

   scan: 13657 flops on 1502 leaves stitched again in 8 chains, 73 buffers removed
   repair_timing final: WNS -55.277 ps, 706 violating endpoints, worst _56387_/ENA
   [INFO RSZ-0046] Found 2125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2562 hold buffers.

.. csv-table:: The tree step against csp_top-grt-44's
   :header: "", "csp_top-grt-44", "csp_top-cts-1"

   "hold endpoints before repair", "7,054", "2,125"
   "hold buffers (counted in the database)", "7,603", "2,562"
   "of them on scan inputs", "5,442", "514"
   "setup after repair", "-55.7 ps over 684 endpoints", "-55.3 ps over 706 endpoints"

Hold repair now takes a third of the buffers, and those left are mostly on functional paths into the
host flit registers (527) and the snoop unit (423). Setup is unchanged. The chains' shift was
simulated on the new tree database:

::

   openroad -python -exit -no_splash scripts/scan_shift.py --level csp_top --odb .../4_cts.odb
   csp_top scan shift: PASS, chains 40 to 47 shifted, 8 chains over 13657 flops, scan controls held 8 core
     cycles before an edge, 1707 to 1708 flops a chain, chains 0 to 39 checked only as connections through
     the 5 partition instances, which are black boxes here, 0 faults (4_cts.odb)

The global route of this tree with the configuration's reserve is csp_top-grt-52.
