csp_bank-grt-4: the bank's global route with a band of 120 rows
================================================================

The bank of commit a682704 (band of 120 rows, core 143.0 x 116.6 um, chains in column bands) went
through placement, the clock tree and timing repair (setup met at the tree, hold -10.4 ps left on one
scan input) and stopped in the flow's global route (GRT-0116) after 30 congestion iterations.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              249402        124471           49.91%             2 /  1 / 3193
   M3              352032        242914           69.00%             1 /  3 / 413
   M4              272578        105358           38.65%             5 /  1 / 1140
   M5              256164         91330           35.65%             1 /  3 / 145
   Total          1130176        564073           49.91%             9 /  8 / 4891

.. image:: csp_bank-grt-4.png

The overflow fell to 4,891, with a worst cell 5 over. What is left is horizontal over the macros
beside the control column and vertical at the mouth of channel B under the band. The same database
was then routed with congestion allowed, for detailed routing to take up the rest
(csp_bank-route-1).
