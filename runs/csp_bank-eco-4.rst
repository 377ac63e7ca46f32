csp_bank-eco-4: the bank finished at the plan's port budgets
============================================================

csp_bank-route-10's bank made again from a clean build folder (flow and sources of commit b41ea73,
whose bank files are those of commit e8ddd2e, THREADS=4), then finished with the ECO. The routed
database is the same as csp_bank-route-10's: the same 1 router violation and the same extracted
figures before repair (-110.1 ps setup, -12.0 ps hold). Its first ECO, flavour swaps and hold cells as
committed then, routed at the second attempt, once the net at the DRT-1231 pin had been routed again
(``u_slice_high.entry_data[1][52]`` D, net6278), and finished at -69.6 ps. The ECO of commit 9239f38 also
sizes up the drivers on what the swaps leave failing, and finished at -52.0 ps.

::

   detailed route (1 h 00 min):             23,530, 8,671 ... 2, 1 violation (M4 spacing at data macro 3)
   ECO, extracted, before repair:           worst slack max -110.1, min -12.0
   flavour swaps:                           198 cells to SLVT, 40 hold buffer steps
   sizing (ECO_SETUP_REPAIR):               Resized 34 instances: 27 up, 0 up match, 0 down, 7 VT
                                            71 endpoints, WNS -44.4 ps (_39091__copy12/ENA) by its estimate
   hold cells at pins:                      73 (HB2xp67)
   reroute:                                 210 instances, 371 nets, 20 iterations, 1 violation left
   finished database (6_report):            worst slack max -51.97, tns max -1680.80, hold -0.50

.. image:: csp_bank-eco-4.png

Paths
-----

Read in the finishing step's report on the extracted final database, slow corner:

- ``req_valid`` to the tag macro's ``ce_in``: the pin's buffer, a wire buffer, an OA21 and an OR3 make
  ``tag_enable``, and the HB2 hold cell that the ECO puts in front of the macro pin (106.6 ps) brings it
  to the macro 52.0 ps after its setup time. The hold cell answers the macro's 50 ps hold time against
  the request ports, placed without a timing read, since the timer stops on new nets while the
  incremental global route is open. At 776 ps outside the pin the same cell left 12 ps of setup.
- ``rsp_data`` outputs and ``rsp_ready`` into the response register's gate enables, the paths of
  csp_bank-route-10, are now within the worst: sizing took the ECO's estimate from -69.9 to -44.4 ps
  before the reroute.

=================  ======================  ======================  ======================
                   swaps and hold cells    with sizing             csp_bank-eco-3 (776 ps)
=================  ======================  ======================  ======================
outside each pin   841 ps                  841 ps                  776 ps
setup (6_report)   -69.59 ps               -51.97 ps               +5.9 ps (sign-off)
TNS                -1,765.6 ps             -1,680.8 ps
hold (6_report)    -2.40 ps                -0.50 ps                +2.6 ps (sign-off)
router             1 violation             1 violation             0
=================  ======================  ======================  ======================

Not met
-------

Setup at 841 ps outside each pin, and the router's one M4 spacing violation beside data macro 3
(net ``_06577_``), which every reroute of this database has kept, and six SLVT registers and clock
cells that the sizing chose (``check-slvt-csp_bank``). A full sign-off run on this database was started
and had not finished its testbench compilation when the session ended; csp_bank-eco-5 replaced it.
