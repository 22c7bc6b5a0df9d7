Muhabura-XPT
============

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI broadcast router chip, in ASAP7 at 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
