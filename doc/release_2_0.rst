===========
Release 2.0
===========

Release 2.0 is the GLU for the memory system's 8533 MT/s grade, whose core clock, the data rate
divided by eight, runs at 1066.7 MHz (937.5 ps). It has the register map of release 1.1 and its
function cycle for cycle outside the clock-domain crossings, which it mends, and ID reads
0x474C0104 at ``LANES = 4``. Its outline, pins, partitions,
SRAMs, H-tree and routing layers are those of release 1.0, so it takes 1.0's place in the shader
core. :doc:`plan` gives its budgets and targets in its section on release 2.0, and
:doc:`integration` its clock, port budgets, views and hand-off.

Every level is laid out again from synthesis at the new period, as ``loader_8533``,
``smem_8533`` and ``glu_8533``. Releases 1.0 and 1.1 are built from the same checkout and keep
their RTL, constraints, settings and build folders.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0
   * - Core clock
     - 937.5 ps (1066.7 MHz), from 1066.7 ps
   * - RTL and testbench
     - those of release 1.1 with both clock-domain crossings mended, in the copy
       ``build/src_8533`` that ``eco/glu_8533.mk`` writes. ``eco/glu_8533_rtl.patch`` changes
       ``glu_ctrl_cdc`` and ``glu_status_cdc`` only: after a reset of its receiving side a crossing
       acknowledges a pending round without capturing it, and SYNCED also needs the round in
       flight to carry CTRL (:doc:`interface`, Registers). The test list is 1.1's, and
       ``eco/glu_8533_tb.patch`` makes its core_reset, fabric_reset and enable runs go on with
       the three crossing tests of ``tb/glu_tb.sv``.
   * - Core port budgets
     - those of release 1.0 scaled by 937.5/1066.7 and rounded up: 370 ps at the index ports,
       414 ps at the tile ports, 453 ps at the fill port, 330 ps at the pass-through, 234.4 ps
       at the core scan ports in functional mode. AHB-Lite and scan shift budgets as before.
   * - Crossings and ``rst_n``
     - bounded by 937.5 ps, from 1 ns
   * - Partition budgets
     - the LOADER's west edge is the top's scaled budget plus 1.0's allowance for the top's
       buffers and wires, ``idx_ready`` holds 30 ps after the mean clock arrival, and the
       LOADER's scan data pins have 600 ps. Every other budget, and every SMEM budget, is 1.0's.
   * - Constraints and settings
     - ``constraints/*_8533_*.sdc`` and ``flow/grade_8533.mk``, read when ``GRADE`` is 8533.
       Synthesis reads the grade's functional constraints.
   * - Layouts
     - every level again from synthesis, on 1.0's outline, partition outlines, pins, SRAM
       placement and H-tree script, in ``build/loader_8533``, ``build/smem_8533`` and
       ``build/glu_8533``
   * - Views
     - ``views/loader_8533/``, ``views/smem_8533/`` and ``views/glu_8533/``
   * - Sign-off configurations
     - ``signoff/loader_8533.toml``, ``signoff/smem_8533.toml`` and ``signoff/glu_8533.toml``,
       with the grade's limits and a ``[frozen]`` table that keeps 1.0's ports, pins, pin order
       and outline
   * - Software
     - nothing changes, since the registers and ID are 1.1's. SYNCED = 1 now also means that no
       round in flight carries another value.

Targets
=======

The targets are those of release 1.0 at the new period. The measured figures of the grade stand
in its run records in runs/ and in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Target
     - Limit
     - Check
   * - Whole sign-off of every level
     - SIGNOFF PASS at loader_8533, smem_8533 and glu_8533
     - ``make signoff``
   * - Setup / hold at SS and FF, both modes
     - 0 ps, with a core period of 937.5 ps
     - whole sign-off runs
   * - Flat setup at SS / hold at SS and FF across both levels
     - 0 ps
     - flat timing of the grade
   * - Partition port budgets at the four LOADER placements, both modes
     - every pin within its budget
     - port budget check of the grade
   * - Tap spread / insertion delay / skew at SS
     - 20 / 595 / 100 ps
     - clock targets of the grade
   * - Hold cells, share of cell area
     - under 8% at each level
     - targets script of the grade
   * - SLVT share of cells
     - at most 28% at each level
     - targets script of the grade
   * - Starting utilization on 1.0's core
     - 58% LOADER, 52% SMEM
     - floorplan check, targets script
   * - Placed utilization
     - 56% to 64% LOADER, 50% to 58% SMEM
     - floorplan check, in CI on SMEM
   * - Static IR drop, SRAMs at 5.69 mW
     - 2.0% top, 1.0% each partition
     - whole sign-off runs
   * - Die area
     - 89,100 to 89,460 um2, 1.0's outline
     - whole sign-off run of glu_8533
   * - Sustained / peak cycles per 100 tiles, latency
     - 500 / 400 cycles, 30 cycles
     - testbench
   * - Scan shift through all 23 chains
     - no mismatch or unknown
     - scan shift of the grade

Results
=======

The grade closed at 937.5 ps with no RTL change for timing (runs P2, B4, R10 and R11). Its RTL
differs from 1.1's only in the mended crossings, whose tests fail on 1.1's RTL at every level of
the grade (run R14). Every level gave SIGNOFF PASS with ``--release`` in run R14:
``loader_8533`` (+39.6 ps setup at SS, +10.8 ps hold at FF) and ``smem_8533`` (+48.8 /
+14.3 ps) on the partitions of layout e, and ``glu_8533`` (+44.1 / +13.4 ps, IR drop 1.65% of
2.0%) on layout f, the top laid out again from the mended RTL. Synthesis and timing-driven
placement at the new period closed every path inside the partitions, with SLVT at 3.6% to 4.6%
of the cells at each level against 28%. The LOADER's budgets at the west edge were re-split so
that ``idx_ready`` holds 30 ps after the mean clock arrival and the top needs no hold cells
ahead of that port, and the top's repair keeps 25 ps of setup in hand. Two settings came from
layout e: the partitions' ECO stage buffers every input that repair left meeting logic directly
(three of SMEM's), and the top's global routing holds back 15% of M7, without which layout d's
top stalled in detailed routing on pass-through bus nets sharing M7 tracks over ``u_loader3``.
Layout f needed no ECO or metal change. On the final layouts the flat timing of the block reads
+32.5 ps setup at SS and +11.1 ps hold at FF, the H-tree's taps lie within 8.3 ps with
414.1 ps of insertion and 81.7 ps of skew, the partition budgets hold at all four LOADER
placements (least margin 17.1 ps, in hold), and the hold cells take 6.76%, 2.40% and 7.08% of
the cell area of LOADER, SMEM and the top. The README's table gives every figure beside 1.0's.

Run R14 started from an empty build folder: every level of the three releases was rebuilt from
the committed files with its committed views byte for byte, before the grade's top was laid out
again. A clean clone of commit 19b8d88 then ran ``make -j3 signoff`` in one sitting (run R15):
every level rebuilt byte for byte as in R14, ``39 passed, 0 failed``, with SIGNOFF PASS under
``--release`` at all seven levels and sign-off's lock check passing. The whole runs' DRC draws and four further draws at each level of the grade found no
marker beyond the stock rules on layout e (run D3: 95.2%, 43.9% and 46.8% of the windows of
loader_8533, smem_8533 and glu_8533). On layout f only the whole run's own draw has run (188 of
the top's 936 windows, no marker).

Open
====

``signoff/pending`` is empty.

The open items of release 1.0 also hold here. The SRAM model has typical timing views only, so
SMEM's SRAM paths, its power and the IR drop are estimates. The DRC deck samples windows, and
LVS traces metal and vias to the cells' pins. The mutant runs of the grade pass their bars with
survivors listed (a LOADER slot's clock gate with its clock inverted, ``dup_load`` stuck at 1,
one request valid bit of SMEM's queue 3 stuck at 0); the testbench was locked while the grade
closed, so no test was added for them. The top's detailed route on M7 is sensitive: a change of
a few picoseconds in SMEM's views stalled it until M7 was held back, and why it stalled is not
known (run R11). Layout f routed clean with the same setting.

Rebuilding
==========

All three releases are built from one checkout. ``make layouts`` builds release 1.0, then the
ECO of release 1.1, then the grade (``make layouts-8533``). The grade builds in its own folders
and leaves the files of the earlier releases as they are, so a rebuild must give 1.0's DEFs,
netlists and views byte for byte as in run R9, and 1.1's as in run C1. The run records of the
grade name the run that checked this. ``make signoff`` signs off loader, smem, glu and glu_eco1
with ``--release``, then the levels of the grade, and runs the project's checks on every top;
``SIGNOFF_LANES=3`` runs its steps side by side.

To rebuild and sign off all three releases from a clean clone, with ``CI`` unset:

.. code-block:: sh

   make signoff
   make handoff
   make handoff-8533

Release 1.0 alone is ``make final-glu views-glu`` and the runs of loader, smem and glu, release
1.1 is ``make final-glu_eco1 views-glu_eco1`` on top of it, and release 2.0 is
``make layouts-8533``, or a level at a time with targets such as ``make final-loader_8533
views-loader_8533``. The project's checks of the grade take the suffix ``-8533`` (``make
flat-timing-8533``, ``make targets-8533`` and the like), and ``make handoff-8533`` writes the
grade's hand-off folder, ``build/handoff_8533``, with its manifest, once the grade's flat timing
and clock targets have run.
