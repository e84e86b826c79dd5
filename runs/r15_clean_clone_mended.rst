R15: make signoff on a clean clone of the mended release 2.0
============================================================

``make -j3 signoff SIGNOFF_LANES=3 SIGNOFF_JOBS=4 THREADS=4`` ran on a clean clone of commit
19b8d88 with an empty build folder and ``CI`` unset, at a lower priority (``nice -n 10``), with
the locked copy of the limits beside the clone. It started at 01:15:43 UTC and ran beside the
whole run of glu_8533 in the working build and one CI run of commit 1028b90 for about its first
hour. Commit 19b8d88 holds the sources, views and recorded figures of run R14; the commits after
it change records and documents only.

Rebuild
-------

The 98 final DEFs, netlists, parasitics and views of all seven levels (loader, smem, glu,
glu_eco1, loader_8533, smem_8533 and glu_8533) equal, byte for byte, those of run R14's working
build (``cmp`` of each file), so 1.0 and 1.1 are as in run R9 and 2.0 is layout e's partitions
with layout f's top.

Steps
-----

Every whole run carried ``--release`` and its record check compared its figures with
``runs/signoff.csv``. Sign-off's lock check passed at every level.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - loader
     - SIGNOFF PASS, 29 checks, record 19 of 19; +38.5 / +10.7 ps
     - 2,546
   * - smem
     - SIGNOFF PASS, 30 checks, record 19 of 19; +102.6 / +13.9 ps
     - 3,498
   * - glu
     - SIGNOFF PASS, 31 checks, record 20 of 20; +88.9 / +12.5 ps; crossings with the 112
       named ``req_mask`` bits
     - 2,971
   * - loader_8533
     - SIGNOFF PASS, 30 checks, record 19 of 19; +39.6 / +10.8 ps
     - 4,225
   * - smem_8533
     - SIGNOFF PASS, 31 checks, record 19 of 19; +48.8 / +14.3 ps
     - 4,548
   * - glu_eco1
     - SIGNOFF PASS, 32 checks, record 20 of 20; +88.9 / +12.5 ps; crossings as at glu
     - 3,645
   * - glu_8533
     - SIGNOFF PASS, 32 checks, record 20 of 20; +44.1 / +13.4 ps (layout f)
     - 3,938
   * - the project's 32 other steps (flat timing, clock targets, targets, scan shift and port
       budgets of 1.0, 1.1 and 2.0, the mutant comparison, the three four-state runs, every
       selftest, the ECO's equivalence and points selftests, and the pending list)
     - all passed
     - 0 to 132 each

Setup is at SS and hold at FF, both from sign-off's figures line. make ended with ``39 passed,
0 failed`` at 04:36 UTC, about 3 h 21 min after the start, in one sitting.

Not shown
---------

- DRC beyond each whole run's own draw was not run.
