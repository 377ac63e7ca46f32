csp_top-grt-40: csp_top-grt-27's floorplan through the tree on the final partitions, stopped
==============================================================================================

csp_top-grt-27's floorplan (commit 7c9f1a0) taken through placement repair, the top's trunk and tree
and timing repair, then globally routed (``make grt-csp_top THREADS=8``, flow of commit bf6ef10), with
the views of csp_bank-eco-3 and csp_tracker-eco-3. The trunk's offsets come from those partitions'
insertion (tracker pin with the bank pins, the top's registers 230 ps after them). A first start
with the earlier offsets (tracker 63 ps later, registers 185 ps) was stopped in the tree step.

::

   [INFO RSZ-0038] Inserted 11261 buffers in 4859 nets.              (placement repair, 4,868 slew pins)
   trunk hub x 284.9 y 186.7, clock pin x 212.9
   41 register taps
   pass 1, bank pins at 274.8 ps: trunk_u_bank0 271/275 trunk_u_bank1 289/275 trunk_u_bank2 288/275
     trunk_u_bank3 270/275 trunk_tracker 279/275 trunk_divider 430/380 (taps 492 to 517 against 505)
   repair_timing final: WNS -81.269 ps, 675 violating endpoints, worst u_host_tx.hold_valid
   [INFO RSZ-0032] Inserted 251 hold buffers.   (then 22 more)
   Total cells: 63054

.. csv-table:: Tree step on the row floorplan
   :header: "", "csp_top-grt-24", "csp_top-grt-40"

   "partitions", "csp_bank-route-8, csp_tracker-route-6", "csp_bank-eco-3, csp_tracker-eco-3"
   "bank pins, tracker pin (ps, slow corner, placement parasitics)", "254 to 261, 337", "270 to 289, 279"
   "setup after the tree and repair", "-305.6 ps, 2,262 endpoints", "-81.3 ps, 675 endpoints"
   "hold buffers", "5,725", "273"

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Report of iteration", "Horizontal", "Vertical"

   "2", "16,718", "3,568"
   "3", "15,197", "3,338"
   "4", "12,070", "3,100"
   "5", "10,858", "2,778"

.. image:: csp_top-grt-40.png

.. image:: csp_top-grt-40-overflow.png

With the final partitions the tree step came out far better than on csp_top-grt-24: setup -81.3 ps
after repair and 273 hold buffers in place of 5,725. The global route fell by about 10% an iteration
at two minutes each, which would have left about a thousand at its thirtieth, so it was stopped after
the fifth and read.

Two places hold the overflow. The channel between banks 1 and 2 held 1,257 cells, nearly all of them
input buffers of the engine ports (``input288`` and on, BUFx2), which the placement repair's port
buffering put midway between their pins on the south edge and their registers in the spine. The
lines converging on that 5.4 um column overflowed the horizontal tracks over both banks (about 3,000
of the horizontal total between y 40 and 140 um). The global route of a global placement, which the
floorplan trials used, has no port buffers and could not show it. The rest lies at cut TW, the spine
under the tracker's west end, where the trials left it, now with the repair buffers among the
registers (13,228 cells between x 200 and 270 um in the spine), spilling over the tracker's west end,
and in a band of vertical overflow along the tracker's south edge between x 240 and 330 um.

The next run cuts every row out of the channels between the banks (``MACRO_ROWS_HALO_X`` 2.8 um), so
that the ports' buffers stand in the engine strip or the spine. Cut TW is the floorplan trials' work.
