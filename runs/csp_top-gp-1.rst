csp_top-gp-1: routability-driven placement diverged
===================================================

The first top run placed the five partitions as fixed macros from their abstracts and ran global
placement in the platform's routability mode at a target density of 0.5. The bank abstract came
from the bank's global placement (csp_bank-gp-1). No tracker placement existed yet, so the tracker
abstract came from a floorplan-stage database of the tracker with its pins spread over every M5
track of the north and south edges and the install data on the east edge.

Cause
-----

The first routability iteration estimated a weighted congestion of 3.45, with 38% of the tiles
over capacity. The placer inflated the top's cells from 5,759 to 15,742 um2 over eight iterations,
reached a minimum of 1.43 and reverted to that snapshot. The density overflow then stayed at 0.147,
above the 0.1 target, while the penalty grew without bound::

   [INFO GPL-0042] Number of overflowed tiles: 118042 (38.25%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 3.4538
   [INFO GPL-0056] Minimum observed routing congestion: 1.4302
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        4270 |   0.1475 |  2.748011e+06 |   +0.07% |  7.12e+31 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Fix
---

The top is placed for wirelength alone (GPL_ROUTABILITY_DRIVEN = 0 in its configuration) until its
512-bit buses are planned onto M6 and M7 over the partitions. Inflating cells cannot relieve a
congestion that comes from buses crossing the partitions, which block M1 to M5 (banks) and M1 to M6
(tracker). The next run is csp_top-gp-2.

======================  ===============  ===========
figure                  csp_top-gp-1     csp_top-gp-2
======================  ===============  ===========
placement               diverged         finished
density overflow        0.147            0.100
weighted congestion     1.43 (minimum)   not run
======================  ===============  ===========
