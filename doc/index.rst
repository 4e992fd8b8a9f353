Katydid-TDR
===========

Katydid-TDR is the mixture-of-experts token dispatch router of one quadrant of
the inference accelerator. It ranks each token's gating scores, grants expert
slots in a fixed token order so that the four routers of the chip agree, and
delivers each token's payload with its descriptors to the slices that own the
granted experts. It is built in ASAP7 at 850 MHz as eight placements of one
hard slice around a spine that holds the allocator and the crossbar.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model
   protocol_models
   integration
   design_review
