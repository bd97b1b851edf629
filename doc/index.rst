Yeppoon-T2G
===========

Yeppoon-T2G is a four-pipe DVB-T2 gateway scheduler on IHP SG13G2. It
adapts and queues four transport streams, packs them into baseband frames,
allocates every interleaving frame among the pipes, and streams the result
to a T2 modulator at a 115 MHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   floorplan
   clocking
   units
   interface
   integration
   pad_list
   test
   design_review
