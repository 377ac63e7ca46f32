csp_bank-grt-6 and -7: placement regions for the two halves of the line and the control
=========================================================================================

The bank of commit 1fb4baf (core 143.0 x 116.6 um, band of 120 rows) was placed with the placement
regions of flow/csp_bank/regions.tcl and routed globally with 30 congestion iterations and congestion
allowed (the trial script, THREADS=8), without a clock tree.

In csp_bank-route-1 the placer had put about 800 cells of the high half in the control column and
about 750 control cells in each channel; a net between two cells on either side of a data macro can
only run up to the band and back, so the router sent such nets straight over the macros. Every cell is
now given an owner (low half, high half or control) by the registers, macros and ports in its fan-in
cone, and placed in the macro-free rectangles of its owner.

======  ============================================================  ==========  ===============
run     owners                                                        overflow    wirelength (um)
======  ============================================================  ==========  ===============
grt-6   check macro's write data owned by the control                 57,533      595,798
grt-7   check bits' encoders owned by their half                      30,735      547,158
======  ============================================================  ==========  ===============

In grt-6 the SEC-DED encoders, whose sink is the check macro at the east end, were given to the
control, and 512 line bits crossed the macros to reach them. In grt-7 each encoder belongs to the half
whose words it encodes; the overflow halved, but the channels were now full (channel A 781 of 821 um2
of cells at the placement density) and the error flags of each word, reduced from syndromes computed
in the channel, still ran to the control column (145 and 158 nets crossing from the channels).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              250268        169631           67.78%             7 /  2 / 14661
   M3              352032        295270           83.88%             1 /  7 / 8398
   M4              272578        138296           50.74%             5 /  2 / 6121
   M5              256164        126576           49.41%             2 /  4 / 1555
   Total          1131042        729773           64.52%            15 / 15 / 30735

.. image:: csp_bank-grt-7.png

The map is grt-7's (scripts/congestion_map.py; red horizontal, blue vertical); grt-6's report was
overwritten by grt-7's. Next (csp_bank-grt-8): control cells fed by one half only go with that half,
and the channels get the room that the control column no longer needs.
