===========
Release 1.0
===========

Release 1.0 of the GLU is the RTL of commit bbcfdfa (frozen) laid out by the flow of commit
280929e. ``make signoff`` on a clean clone of that commit rebuilds the three levels to GDS with
their views, runs the whole sign-off of each level and the project's own checks. That run (R6 in
the table of runs) gave SIGNOFF PASS at loader, smem and glu, and every one of its 15 steps
passed, the partition port budget check among them. ``signoff/pending`` lists nothing.
``signoff run --release`` then ran at each level on R6's build against R6's recorded figures
(run R7, from the commits that recorded each level's figures, ea96b75, 9f9eb0f and 6945bfb,
which differ from 280929e in records and ``signoff/pending`` alone) and gave SIGNOFF PASS at
loader, smem and glu. Run R8 repeated ``make signoff`` on a clean clone of commit 4f1512d, which
states this release: it rebuilt R6's DEFs, netlists and views byte for byte, passed all 15 steps
with each level's figures equal to R6's record, and ``signoff run --release`` on its build gave
SIGNOFF PASS at every level. Later commits change records, notes and the CI script, and add
release 1.1 (:doc:`release_1_1`) beside this release without changing a file that it is built
from; run R9 rebuilt this release's DEFs, netlists and views byte for byte.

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
     - R6, 280929e; R8, 4f1512d (with ``--release``)
   * - Setup / hold at SS and FF, both modes
     - loader +38.5 / +10.7 ps, smem +102.6 / +13.9 ps, glu +88.9 / +12.5 ps
     - R6, 280929e
   * - Partition port budgets at the four LOADER placements, both modes
     - every pin within its budget; least margin 23.4 ps (setup), 15.7 ps (hold)
     - R6 (``make port-budgets``); B2
   * - Flat setup at SS / hold at FF across both levels
     - +45.9 / +13.0 ps
     - R6 (``make flat-timing``)
   * - Tap spread / insertion delay / skew at SS
     - 2.9 / 438.0 / 78.8 ps (limits 20, 595, 100)
     - R6 (``make clock-targets``)
   * - Hold cells, share of cell area
     - loader 5.95%, smem 2.29%, glu 7.70%, whole block 5.21%
     - R6 (``make targets``)
   * - SLVT share of cells
     - loader 1.68%, smem 2.58%, glu 4.76%
     - R6 (``make targets``)
   * - Scan shift through all 23 chains of the top
     - 160,086 bits, no mismatch or unknown
     - R6 (``make scan-shift``)
   * - Mutant survivors
     - glu 11 caught by the CSR run; glu 7, glu 91, loader 93, loader 96 and smem 15 change no
       output (``make mutant-compare``)
     - R6
   * - DRC beyond the sampled windows
     - no marker in the whole run's draw and four further draws at every level on the layouts
       of R6; the union covers loader 98.4%, smem 46.4% (55.7% with eight further draws), glu
       46.3%
     - D2, 280929e (D1 on the layouts of R4)

Open
====

Nothing is open in ``signoff/pending``. Limits of the figures:

- The SRAM model has typical timing views only, so paths into the SRAMs, their power and the IR
  drop are estimates.
- The DRC deck samples windows. The further draws of run D2 on R6's layouts cover less than the
  two thirds aimed at for SMEM (55.7%) and the top (46.3%); each further draw adds fewer new
  windows.
- The thinnest margins are the port budget of ``idx_ready`` at ``u_loader2`` (23.4 ps), the top's
  own hold cells (7.70% of its cell area against 8%) and, in the top's layout stages, the
  budget-timed test pins, which sign-off holds by case analysis (run B2).

Known faults
============

The clock-domain crossings of this release carry three faults, which release
2.0 mends in its RTL:

* A CTRL write made during a long core reset can reach the core only one
  handshake round after the release, so the LOADERs first run with the enables
  from before the write.
* After a long fabric reset, STATUS, TILES and FILLS first show counts from
  before the reset, until the next status round replaces them.
* SYNCED can read 1 while a CTRL round in flight carries another value, so the
  LOADERs can run with that value after the read although CTRL is unchanged.

:doc:`interface` gives the behaviour of each release.

Sizes
=====

The requirements plan about 112,000 cells. At ``LANES = 4`` the three levels synthesize to
104,248 cells (run S1) and route to 150,179 (20,766 a LOADER, 44,529 in SMEM, 22,586 in the top;
run R6). The specification's table of levels gives the synthesized and placed counts. Most of
the excess lies in SMEM, which synthesizes to 34,087 cells against 20,000 planned, and in the top,
whose count includes a buffer at each of about 4,555 ports, 1,632 buffers of the pass-through bus
and 3,083 hold cells. Routing adds scan, taps, the clock trees, hold cells and repair to the
synthesized counts.

Rebuilding and signing off
==========================

On a machine with the installed tools and ``signoff``, run from a clean clone, with ``CI`` unset
(sign-off refuses ``--record`` under it):

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record

It builds every level into ``build/`` and writes ``build/signoff/summary``. ``make handoff``
then gathers the hand-off views with their manifest into ``build/handoff``, and ``make
drc-seeds`` draws the further DRC windows. The committed LEF and Liberty of every level are in
``views/``, and each level's sign-off checks that they equal a rebuild.
