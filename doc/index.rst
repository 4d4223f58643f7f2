========
tuba-sfg
========

tuba-sfg is the scintillation fading generator strip of the GNSS array channel
emulator, in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   generator
   top_logic
   interpolator
   design_review
   integration
