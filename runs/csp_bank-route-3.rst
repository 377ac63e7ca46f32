csp_bank-route-3: the 160-row bank in detailed routing
======================================================

The bank of csp_bank-grt-12 (160-row band, overflow 1,479 after the clock tree) went on to the flow's
detailed routing at THREADS=5. The violations fell from 12,439 in the first iteration to 297 by the
tenth and then wandered (514, 414, 386 in iterations 17 to 19), so the run was stopped after 19
iterations, with the south band of csp_bank-grt-14 giving a lower overflow. No routed database was
kept.
