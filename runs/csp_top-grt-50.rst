csp_top-grt-50: the tracker 29.4 um east of the middle, stopped
===============================================================

csp_top-grt-48's configuration with the tracker moved 29.376 um east (``TRACKER_SHIFT``) and the
centre group kept centred on the die, so that the centre group's west part has the open region above
it. On csp_top-grt-44's tree database 3,111 nets cross the line x = 240 um within the spine (2,278
of them longer than 40 um), against about 2,700 horizontal tracks that global routing counts there,
and every cut under the tracker's west end carries about as many. The nets were counted from their
pins' positions on that database by a one-off query, which the repository does not keep. The host
lines, the clock pin and the engine pins move with the tracker.

::

   fence centre: 14684 registers, 2485.6 um2 of 6169.7 um2, (168.480 169.290) to (401.652 195.750)
   [INFO RSZ-0038] Inserted 9243 buffers in 3855 nets.
   repair_timing final: WNS -344.008 ps, 2106 violating endpoints

.. csv-table:: Overflow in the gcells that the congestion report lists
   :header: "Report of iteration", "Horizontal", "Vertical", "csp_top-grt-48 (H and V)"

   "2", "22,147", "191", "19,096 and 965"
   "3", "19,076", "448", "13,005 and 2,133"
   "4", "18,710", "589", "9,897 and 2,293"
   "5", "16,150", "456", ""

.. image:: csp_top-grt-50.png

.. image:: csp_top-grt-50-overflow.png

The column of horizontal overflow moved east with the tracker's west edge and grew: in the spine
under it and over the tracker itself, where no horizontal track exists, the engine fill line
(``eng_fill_data``, 1,687 of the nets listed over the tracker) and the request and pair lines take
detours. The shift is not kept. The limit is the spine's horizontal capacity under the tracker's
west end, wherever that end stands, for the lines between the centre group and everything west of it.
