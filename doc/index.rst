Fulnek-AQM
==========

Fulnek-AQM tracks the occupancy and sojourn time of every queue of a 4.8 Tb/s switch and returns an admit, drop or ECN-mark verdict for each enqueued packet. Eight copies of the hardened slice ``aqm_slice``, one for each 600 Gb/s egress pipe, sit in two rows around the spine of the top level ``aqm_top``. The block runs at 1.0 GHz on ASAP7, with about 204,000 placed cells and 80 SRAM macros. A PI controller updates the drop probability of every queue each 8 us, and a pool term is added when a class or the whole buffer passes its threshold.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
