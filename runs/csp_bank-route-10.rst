csp_bank-route-10: the bank at the plan's port budgets
======================================================

The bank taken through the whole flow again with 841 ps outside every pin, so that 300 ps of the cycle
stand inside the partition beside the 35 ps of uncertainty, as the specification divides it (Timing
budgets between levels). csp_bank-route-9 and csp_bank-eco-3 were closed at 776 ps. Flow and sources
of commit e8ddd2e, which are the bank's on main since (no file that the bank reads changed), THREADS=4,
beside the tracker's runs and eight bench builds.

::

   tree, repair with placement parasitics:  WNS -22.5 ps (req_room, _39091__copy10/ENA), 903 endpoints
   global route repair:                     WNS -35.3 ps (stage_valid), 4,021 endpoints, overflow 0
   detailed route (2 h 05 min under load):  1 violation left
   ECO, extracted, before repair:           worst slack max -110.1, min -12.0
   ECO: round 0, 198 cells to SLVT          51 endpoints still below zero, worst rsp_data[296] -69.9 ps
   ECO reroute:                             [ERROR DRT-1231] Pin u_slice_high.entry_data\[1\]\[52\]$_DFFE_PP_/D
                                            does not have access point

.. image:: csp_bank-route-10.png

Paths
-----

Two groups of paths miss, read by OpenSTA on the routed database with the extraction of the ECO's
input (5_4_eco_input.spef) at the slow corner:

- ``rsp_ready`` to the enables of the response register's clock gates: the pin's buffer, an OR2 and
  four wire buffers reach ``_39091__copy12/ENA`` at 230 ps, and the gate copy's clock comes 73 ps
  before the mean arrival that the budget counts from, so the gating check misses by 47.4 ps. At
  776 ps the same path had 65 ps more.
- ``rsp_data`` outputs: the response register drives a long wire to its pin, 218.5 ps in the output
  buffer (``output803``, BUFx3 SLVT) for ``rsp_data[296]``, which misses by 78.7 ps.

Both are wire delay between pins on the bank's edge and registers placed across the core. Neither can
be met by the ECO's flavour swaps, which took the worst from -110.1 to -69.9 ps.

Not reached
-----------

The ECO's reroute stopped on a pin that the ECO did not touch (DRT-1231), so there is no finished
database, GDS, views or sign-off run of this bank. csp_bank-eco-3 (at 776 ps) stays the bank whose
figures the README gives, marked with the budget it was closed at.

=================  =====================  ============================
                   csp_bank-route-9       csp_bank-route-10
=================  =====================  ============================
outside each pin   776 ps                 841 ps
extracted setup    +7.5 ps                -110.1 ps
extracted hold     -27.9 ps               -12.0 ps
after swaps        +21.0 ps               -69.9 ps (51 endpoints)
=================  =====================  ============================
