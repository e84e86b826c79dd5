======================
Gather-load unit (GLU)
======================

The GLU reads rows of a banked shared memory by index and sends them to the
tensor cores of one shader core as 16-row tiles.

These documents describe release 1.1, which changes only the AHB-Lite
configuration slave, and give the behaviour of release 1.0 wherever it differs.
Each release has its own release note.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release
   release_1_1
