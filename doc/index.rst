Ironstone-XPMC
==============

Ironstone-XPMC is the cross-phase modulation canceller of a 200G coherent
DSP, eight hardened subcarrier partitions under one top level in ASAP7 at
1.0 GHz.

Both levels run from synthesis through routing, an ECO on the routed top
and GDS. The partition gives SIGNOFF PASS; the top is not signed off yet,
and the README lists what is open. Measured figures are given in the
specification, section Sizes, next to the planned ones, each naming its run.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
