R12: make signoff on a clean clone, all three releases
======================================================

``make -j3 signoff SIGNOFF_LANES=3 SIGNOFF_JOBS=4 THREADS=4`` ran on a clean clone of commit
a9e2f88 with an empty build folder and ``CI`` unset, started at 05:19 UTC. Commit a9e2f88 holds
layout e's flow (run R11) and smem_8533's recorded figures. At 06:29, before any step of the
tops had started, the clone was fast-forwarded to commit b11d73d, which adds glu_8533's recorded
figures to ``runs/signoff.csv`` with the run's excerpt, layout e's pictures and flat excerpts,
and a correction of run R10's record; no other file that the build or a check reads changed, and
glu_8533's whole run then ran with ``--release`` against its record. The glu_8533 DRC draws of
run D3 and a CI run ran beside it.

Rebuild
-------

The layouts of all three releases took about 22 minutes (1.0's partitions, then 1.0's top with
the ECO of 1.1 beside the grade). Their files compare with earlier builds as follows (SHA-256 of
each file):

- release 1.0 and 1.1: the 52 final DEFs, netlists and parasitics of loader, smem, glu and
  glu_eco1 and their sixteen views equal, byte for byte, those of the working build at the start
  of run R10, whose views equal the committed ones of run R9;
- release 2.0: the 36 DEFs, netlists and views of loader_8533, smem_8533 and glu_8533 equal
  those of layout e's working build, from which the grade's committed views and recorded whole
  runs come.

Steps
-----

Every whole run carried ``--release``, since ``signoff/pending`` names no level, and its record
check compares the run's figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - loader
     - SIGNOFF PASS, 29 checks, record 19 of 19
     - 2,792
   * - smem
     - SIGNOFF PASS, 30 checks
     - 4,945
   * - glu
     - SIGNOFF PASS, 31 checks
     - 3,981
   * - loader_8533
     - SIGNOFF PASS, 30 checks
     - 2,913
   * - smem_8533
     - SIGNOFF PASS, 31 checks
     - 4,355
   * - glu_eco1
     - SIGNOFF PASS, 32 checks, record 20 of 20 (second sitting, see below)
     - 5,605
   * - glu_8533
     - SIGNOFF PASS, 32 checks, record 20 of 20 (second sitting, see below)
     - 5,546
   * - the project's 31 other steps (flat timing, clock targets, targets, scan shift and port
       budgets of 1.0, 1.1 and 2.0, the mutant comparison, the four-state cross-checks, every
       selftest, the ECO's equivalence and points selftests, and the pending list)
     - all passed
     - 0 to 209 each

The first sitting ran from 05:19 UTC. By its end, 36 of the 38 steps had passed and none had
failed; the whole runs of glu_eco1 and glu_8533 had started at 08:11, and were killed with every
other run of the session when the session ended (make: ``signoff-step-run-glu_eco1 ... Killed``),
so make wrote no summary line.

Second sitting. In the next session the same clone, at the same commit and with the same build
folder, ran the two missing steps from the start with the command that each step runs: ``make
signoff-run-glu_eco1 SIGNOFF_JOBS=4 THREADS=4`` and ``make signoff-run-glu_8533 SIGNOFF_JOBS=4
THREADS=4``, side by side from 10:26 UTC, beside a DRC draw of run D3 and the clean-clone run
R13 at a lower priority. Both gave SIGNOFF PASS with ``--release`` and their record checks
passed (glu_eco1: +88.9 ps setup at SS, +12.5 ps hold at FF, 177.3 mW; glu_8533: +73.3 / +13.5
ps, 201.3 mW, as recorded in run R11).

With both sittings, all 38 steps passed and every one of the seven levels gave SIGNOFF PASS
under ``--release`` from this one clean clone. Its time is not one figure: the first sitting took
3 h 50 min until it was killed (the layouts about 22 minutes of it), and the second 1 h 34 min
for the two tops alone. A run of the whole target without a break is run R13.
