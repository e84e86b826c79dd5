======================
Gather-load unit (GLU)
======================

The GLU reads rows of a banked shared memory by index and sends them to the
tensor cores of one shader core as 16-row tiles.

These documents describe release 1.1, which changes only the AHB-Lite
configuration slave, and give the behaviour of release 1.0 wherever it differs.
Release 2.0 has the function of release 1.1 at a core clock of 1066.7 MHz, for
the 8533 MT/s memory grade, and the plan and the integration notes give its
clock, budgets and views. Each release has its own release note.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release
   release_1_1
   release_2_0
