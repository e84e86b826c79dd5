R13: make signoff on a clean clone in one sitting, all three releases
=====================================================================

``make -j3 signoff SIGNOFF_LANES=3 SIGNOFF_JOBS=4 THREADS=4`` ran on a clean clone of commit
1f6a010 with an empty build folder and ``CI`` unset, at a lower priority (``nice -n 10``),
started at 10:28:47 UTC. Commit 1f6a010 holds the same flow, sources and recorded figures as
run R12's commit b11d73d; the commits between them change records, docs and the pending list's
text only. For its first 1 h 30 min it ran beside the second sitting of run R12 and the top's
fourth DRC draw of run D3 (12 threads at normal priority), so its times are those of a loaded
machine.

The clone's folder had no locked copy of the limits beside it, so sign-off's ``lock`` check
found nothing to compare and reported itself not applicable (N/A) at every level: this run does
not show the lock check. Run R12,
whose clone had the locked copy beside it, passed ``lock`` at all seven levels, and the project's
copy of the locked limits did not change between the two commits.

Rebuild
-------

The layouts of all three releases took 20 min 53 s (build/signoff/steps created at 10:49:40).
Their files compare with earlier builds as follows (SHA-256 of each file, ``sha256sum -c``
against the lists taken in earlier runs):

- release 1.0 and 1.1: the 52 final DEFs, netlists and parasitics of loader, smem, glu and
  glu_eco1 and their sixteen views equal, byte for byte, those of the working build at the start
  of run R10 (= run R9's committed views) and of run R12;
- release 2.0: the 36 DEFs, netlists and views of loader_8533, smem_8533 and glu_8533 equal
  those of layout e's working build (run R11) and of run R12.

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
     - SIGNOFF PASS, 28 checks (lock not applicable), record 19 of 19; +38.5 / +10.7 ps
     - 4,249
   * - smem
     - SIGNOFF PASS, 29 checks (lock not applicable), record 19 of 19; +102.6 / +13.9 ps
     - 5,934
   * - glu
     - SIGNOFF PASS, 30 checks (lock not applicable), record 20 of 20; +88.9 / +12.5 ps
     - 3,246
   * - loader_8533
     - SIGNOFF PASS, 29 checks (lock not applicable), record 19 of 19; +39.6 / +10.8 ps
     - 4,323
   * - smem_8533
     - SIGNOFF PASS, 30 checks (lock not applicable), record 19 of 19; +48.8 / +14.3 ps
     - 3,389
   * - glu_eco1
     - SIGNOFF PASS, 31 checks (lock not applicable), record 20 of 20; +88.9 / +12.5 ps
     - 3,492
   * - glu_8533
     - SIGNOFF PASS, 31 checks (lock not applicable), record 20 of 20; +73.3 / +13.5 ps
     - 3,455
   * - the project's 31 other steps (flat timing, clock targets, targets, scan shift and port
       budgets of 1.0, 1.1 and 2.0, the mutant comparison, the four-state cross-checks, every
       selftest, the ECO's equivalence and points selftests, and the pending list)
     - all passed
     - 0 to 180 each

Setup is at SS and hold at FF, both from sign-off's figures line.

make ended at 14:20:52 UTC with ``38 passed, 0 failed``: 13,925 s (3 h 52 min) from the start,
the layouts included, in one sitting. All seven levels gave SIGNOFF PASS under ``--release``
with the same figures as their recorded whole runs (runs R9, R10 and R11), from one clean clone
and an empty build folder. What this run does not show is sign-off's lock check, which run R12
shows.
