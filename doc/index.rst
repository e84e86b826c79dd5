======================
Gather-load unit (GLU)
======================

The GLU reads rows of a banked shared memory by index and sends them to the
tensor cores of one shader core as 16-row tiles.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release
