R8: make signoff on a clean clone of the release commit 4f1512d
===============================================================

Run R6 signed off commit 280929e; the release commit 4f1512d differs from it in records, notes,
pictures and an empty ``signoff/pending`` alone, with every file that the flow reads unchanged.
R8 repeats the whole release run on a clean clone of 4f1512d, so that the release commit itself
has one.

``make signoff`` ran on a clean clone of 4f1512d with an empty build folder and an empty HOME
(``CI`` unset, no ``--record``). It rebuilt every level from synthesis to GDS with its views, ran
the whole sign-off of loader, smem and glu, then the project's checks and their selftests. It
took 5,241 s and all 15 steps passed (``15 passed, 0 failed``). Each whole run's record check
compared its figures with R6's in ``runs/signoff.csv`` and passed (loader 19 of 19, smem 19 of
19, glu 20 of 20).

The final DEFs, the netlists with and without physical cells and the twelve views of every level
were identical, byte for byte, to those of R6 (compared with ``cmp``). The project's checks gave
the same figures as in R6: the last lines of the flat timing, clock target, target, port budget
and scan shift logs were equal to R6's.

``signoff run --release`` then ran at each level on R8's build, from the same clone of 4f1512d,
three cores a run, one after another:

=======  ===============  =======================  =========================  ========
Level    Verdict          Checks passed            Setup SS / hold FF (ps)    Time (s)
=======  ===============  =======================  =========================  ========
loader   SIGNOFF PASS     29 (record 19 of 19)     +38.5 / +10.7              1,218
smem     SIGNOFF PASS     30 (record 19 of 19)     +102.6 / +13.9             2,115
glu      SIGNOFF PASS     31 (record 20 of 20)     +88.9 / +12.5              2,353
=======  ===============  =======================  =========================  ========

The ``rebuilt`` check passed at every level (the committed LEF and Liberty equal the rebuild).
The figures are those of R6 and are not recorded again.

Not done in R8: the project's own checks were not run a second time under ``--release`` (they do
not belong to the sign-off command); the GDS streams differ from R6's in their date stamps and
were not compared.
