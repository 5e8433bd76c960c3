CCA engine
==========

The preamble-detect clear-channel assessment engine of the quad-radio Wi-Fi 7
access-point chip, in ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   engine
   sizing
   verification
   design_review
   integration
