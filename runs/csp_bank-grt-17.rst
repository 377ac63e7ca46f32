csp_bank-grt-17: wider channels and shorter bands, global route
===============================================================

In csp_bank-grt-16 the channels' vertical tracks (M3 at 91%) held most of the overflow. This trial
widens the core to 146.88 um and shortens it to 112.32 um (bands of 78 and 26 rows), still within
16,800 um2 of die (147.96 x 113.4 um), with the control column between the macro pairs as in
csp_bank-grt-16: the channels are 24.8 um wide against 21.7. Settings otherwise as csp_bank-grt-16
(BANK_CORE_WIDTH, BANK_BAND_ROWS and BANK_SOUTH_ROWS on make's command line), THREADS=4.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              241994        175928           72.70%             5 /  1 / 8834
   M3              343167        299323           87.22%             2 /  6 / 6134
   M4              266510        156006           58.54%             6 /  2 / 3642
   M5              250515        160437           64.04%             2 /  4 / 1961
   Total          1102186        791694           71.83%            15 / 13 / 20571
   Total wirelength: 593819 um
   worst slack max -529.9
   worst slack min -69.4

.. image:: csp_bank-grt-17-overflow.png

=================  ==================  ========  ========  ========  ==========
run                core (um)           rows      vertical  total     wirelength
=================  ==================  ========  ========  ========  ==========
csp_bank-grt-16    139.536 x 118.26    90 + 36     25,241    37,984  630,038 um
csp_bank-grt-17    146.88 x 112.32     78 + 26      8,095    20,571  593,819 um
=================  ==================  ========  ========  ========  ==========

The wider channels cut the vertical overflow by two thirds, and the shorter bands then overflowed
horizontally (M2 8,834). With the die held to 16,800 um2 every gain on one axis was lost on the
other: three floorplans at 52% missed global route by 20,000 to 38,000, so the bank is built at
csp_bank-route-5's die area (18,068 um2, 46.4%) in a shape that the compact top takes, 141.912 x
125.28 um with wider channels than csp_bank-route-5 and bands of 112 and 40 rows (csp_bank-route-6).
