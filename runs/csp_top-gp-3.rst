csp_top-gp-3: bank rows one channel apart
=========================================

csp_top-gp-2 spaced the bank rows by the tracker's height, which left 12.42 um between bank 0 and
bank 2. This run spaces the rows by the 10.8 um channel alone, and the tracker, 0.81 um taller than
a bank, reaches down into the centre region. The abstracts are those of csp_top-gp-2, so the
figures remain estimates.

.. image:: csp_top-gp-3.png
   :width: 640

::

   top core 406.944 x 244.080 um: column 19.008, host strip 25.920, engine strip 15.120, channels 10.800
   [INFO MPL-0035] Macro u_bank0 placed. Bounding box (20.112um, 123.120um), (154.896um, 219.240um). Orientation R0
   [INFO MPL-0035] Macro u_bank2 placed. Bounding box (20.112um, 16.200um), (154.896um, 112.320um). Orientation MX
   [INFO MPL-0035] Macro u_tracker placed. Bounding box (165.696um, 122.352um), (262.464um, 219.282um). Orientation R0
   worst slack max -1702.1
   tns max -5363519.5

================================  ===============  ===============
figure                            csp_top-gp-2     csp_top-gp-3
================================  ===============  ===============
die, um                           408.2 x 245.7    409.1 x 246.2
channel between bank rows, um     12.42            10.80
channels beside the tracker, um   10.80            10.78 to 10.80
setup WNS, slow, ns               -1.590           -1.702
setup TNS, ns                     -6,008           -5,364
hold WNS, ns                      -0.022           -0.022
density overflow                  0.100            0.100
================================  ===============  ===============

The taller rows pushed the strips out by 2.16 um to keep the outline 5:3, and the worst path, the
unbuffered request data into bank 0, grew by 112 ps. Both supply nets checked connected again.
Timing is read before any buffering, so the change of worst slack says little. Not run: buffering,
the clock tree, routing and a global route for congestion.
