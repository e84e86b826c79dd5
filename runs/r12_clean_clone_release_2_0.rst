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
     - started at 08:11, not ended when this record was written
     - n/a
   * - glu_8533
     - started at 08:11, not ended when this record was written
     - n/a
   * - the project's 31 other steps (flat timing, clock targets, targets, scan shift and port
       budgets of 1.0, 1.1 and 2.0, the mutant comparison, the four-state cross-checks, every
       selftest, the ECO's equivalence and points selftests, and the pending list)
     - all passed
     - 0 to 209 each

At the time of writing, 36 of the 38 steps had passed and none had failed; the whole runs of the
two ECO and grade tops were still going, so this run does not yet show SIGNOFF PASS at all seven
levels from one clean clone. Each of those two levels has its own recorded whole run with SIGNOFF
PASS on a byte-identical build (glu_eco1 in run R9, glu_8533 in run R11).
