Bradawl-CSP
===========

Bradawl-CSP is a coherent stash port and 64 KB device cache for one host link of a DPU, in ASAP7
at 850 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol
   integration
   verification
   design_review
