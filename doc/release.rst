===========
Release 1.0
===========

Release 1.0 of the GLU is the RTL of commit bbcfdfa (frozen) laid out by the flow of commit
d702279. ``make signoff`` on a clean clone of that commit rebuilds the three levels to GDS
with their views, runs the whole sign-off of each level and the project's own checks. That run
(R4 in the table of runs) gave SIGNOFF PASS at loader, smem and glu. One item is open, so the
design is not signed off: the partition port budgets do not all hold at the four LOADER
placements.

Closed
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Run and commit
   * - Whole sign-off of every level
     - SIGNOFF PASS at loader, smem and glu
     - R4, d702279
   * - Setup / hold at SS and FF, both modes
     - loader +84.3 / +10.6 ps, smem +97.6 / +5.8 ps, glu +75.1 / +13.4 ps
     - R4, d702279
   * - Flat setup at SS / hold at FF across both levels
     - +75.5 / +9.6 ps
     - T4 (``make flat-timing``), 1dab4a8
   * - Tap spread / insertion delay / skew at SS
     - 12.1 / 406.8 / 42.4 ps (limits 20, 595, 100)
     - T4 (``make clock-targets``), 1dab4a8
   * - Hold cells, share of cell area
     - loader 4.43%, smem 1.61%, glu 6.11%, whole block 3.90%
     - T4 (``make targets``), 1dab4a8
   * - SLVT share of cells
     - loader 1.40%, smem 1.76%, glu 0.89%
     - T4 (``make targets``), 1dab4a8
   * - Scan shift through all 23 chains of the top
     - 160,086 bits, no mismatch or unknown
     - T4 (``make scan-shift``), 1dab4a8
   * - Mutant survivors
     - glu 11 caught by the CSR run; glu 7, glu 91, loader 93, loader 96 and smem 15 change no
       output (``make mutant-compare``)
     - 2927a7e
   * - DRC beyond the sampled windows
     - no marker in four further draws at every level; the union covers loader 98.4%, smem 42.2% (54.2% with eight draws), glu 40.8%
     - D1, d702279

Open
====

The partition port budgets do not all hold (run B1): the valid bits of the request and return
stations, the LOADER tile and index pins, the scan pins in the func mode, SMEM's fill pins and
one ``cfg_enable`` take more of the period outside the partition than their budgets give, and
output hold at the stations misses by up to 16 ps once the top's clock spread at the partition
pin is charged. Flat timing, which times these paths whole, passes. ``signoff run --release``
was not used, since this item is open at every level.

The SRAM model has typical timing views only, so paths into the SRAMs, their power and the IR
drop are estimates. The DRC deck samples windows; the union of four further seeds covers the share of each die given
above, short of the two thirds aimed at for SMEM and the top (run D1).

Sizes
=====

The requirements plan about 112,000 cells. At ``LANES = 4`` the three levels synthesize to
104,248 cells and route to 144,696 (19,877 a LOADER, 43,701 in SMEM, 21,487 in the top). The
specification's table of levels gives the synthesized and placed counts. Most of the excess lies
in SMEM, which synthesizes to 34,087 cells against 20,000 planned, and in the top, whose count
includes a buffer at each of about 4,555 ports, 1,632 buffers of the pass-through bus and 2,294
hold cells. Routing adds scan, taps, the clock trees and repair to the synthesized counts.

Rebuilding and signing off
==========================

On a machine with the installed tools and ``signoff``, run from a clean clone:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record

It builds every level into ``build/`` and writes ``build/signoff/summary``. ``make handoff``
then gathers the hand-off views with their manifest into ``build/handoff``, and ``make
drc-seeds`` draws the further DRC windows. The committed LEF and Liberty of every level are in
``views/``, and each level's sign-off checks that they equal a rebuild.
