R9: make signoff of release 1.1 on a clean clone
================================================

Release 1.1 adds the ECO of the configuration slave (run C1) to release 1.0, and ``make
signoff`` now builds both releases and signs off four levels. R9 runs it on a clean clone of
commit 33cebe1, which holds the ECO, its sign-off configuration and its recorded figures. Later
commits add records, notes, pictures, the DRC window script of run C2 and its make include;
none of them changes a file that ``make signoff`` reads to build or judge a layout.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran with an empty build folder and an
empty HOME, ``CI`` unset, eight cores for each whole run and four threads for the flow. It
rebuilt loader, smem and glu from synthesis to GDS with their views, then synthesized the 1.1
RTL, ran the ECO stages on glu's final database and built 1.1's GDS and views. It then ran
every whole sign-off under ``--release``, the project's checks on both tops and their
selftests. It took 5,789 s and all 27 steps passed (``27 passed, 0 failed``).

=========  ============  ========  ================  =========================
Level      Verdict       Checks    Record check      Setup SS / hold FF (ps)
=========  ============  ========  ================  =========================
loader     SIGNOFF PASS  29        19 of 19          +38.5 / +10.7
smem       SIGNOFF PASS  30        19 of 19          +102.6 / +13.9
glu        SIGNOFF PASS  31        20 of 20          +88.9 / +12.5
glu_eco1   SIGNOFF PASS  32        20 of 20          +88.9 / +12.5
=========  ============  ========  ================  =========================

Each run was a release run (``--release``), so nothing was open, and its record check held its
figures to ``runs/signoff.csv``: R6's for the three levels of 1.0 and C1's for ``glu_eco1``.
The ``rebuilt`` check passed at every level, so the committed LEF and Liberty of both tops and
both partitions equal the rebuild.

Byte for byte (``cmp``):

- The final DEFs and netlists of loader, smem and glu, glu's parasitics and the twelve views of
  1.0 equal those of run R8, and so those of R6.
- The 1.1 synthesized netlist, final DEF, netlist, parasitics and four views equal those of run
  C1.

The project's steps on 1.1 passed with C1's figures: flat timing (+45.9 ps setup at SS, +13.0
ps hold at FF), clock targets (2.9, 438.0 and 78.8 ps), targets (the top's hold cells 7.69%),
scan shift through 23 chains with chain 22 at 105 flops, the port budgets and the four-state
run of the 1.1 RTL. The 1.0 steps and all selftests passed too.

Not done in R9: the GDS streams carry date stamps and were not compared; the DRC draws beyond
the whole runs' own are those of runs D2 (1.0) and C2 (1.1), on layouts equal to these.
