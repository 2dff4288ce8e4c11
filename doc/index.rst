===========
Junagadh-MC
===========

Junagadh-MC is an MPEG-5 EVC main-profile inter-prediction unit for an 8K TV
decoder, built in ASAP7 for 1.0 GHz. It turns decoded motion and reference
windows into bi-predicted 10-bit 4:2:0 samples with eight identical
prediction partitions along a central spine.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   own_checks
   constraints
