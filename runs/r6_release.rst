R6: make signoff on a clean clone of the release commit
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 280929e with an empty
build folder and an empty HOME (``CI`` unset, since sign-off refuses ``--record`` under it). It
rebuilt every level from synthesis to GDS with its views, ran the whole sign-off of loader, smem
and glu one after another, then the project's checks and their selftests. It took 5,965 s and
every step passed:

::

    signoff: run-loader passed
    signoff: run-smem passed
    signoff: run-glu passed
    signoff: flat-timing passed
    signoff: clock-targets passed
    signoff: targets passed
    signoff: scan-shift passed
    signoff: port-budgets passed
    signoff: mutant-compare passed
    ...
    15 passed, 0 failed

The final DEFs of every level and the twelve committed views were identical, byte for byte, to
those of step B2h of run B2 (the ``rebuilt`` check confirmed the views at glu, loader and smem).
The run's ``--record`` figures are committed in ``runs/signoff.csv``. ``signoff run --release``
then ran at each level on R6's build against that record (run R7), from the commits that
recorded each level's figures (ea96b75, 9f9eb0f and 6945bfb, which differ from 280929e in records
and an empty ``signoff/pending`` alone): SIGNOFF PASS at loader (29 checks passed), smem (30)
and glu (31), each with its figures within the record. A first ``--release`` run of the loader,
from commit 25ef641 before R6's figures were recorded, failed its record check against R4's
figures (setup 38.5 ps recorded as 84.3 ps, wire length 149,300 against 153,560 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - loader
     - smem
     - glu
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS / hold at FF (ps)
     - +38.5 / +10.7
     - +102.6 / +13.9
     - +88.9 / +12.5
   * - Static IR drop
     - 0.16%
     - 0.53%
     - 1.45%
   * - Power (mW)
     - 4.28
     - 142.2
     - 177.3
   * - Mutants caught, all / control
     - 100% / 90%
     - 96.7% / 100%
     - 96.7% / 95%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - Routed cells / cell area (um2)
     - 20,766 / 3,618
     - 44,529 / 6,211
     - 22,586 / 2,926
   * - Die area (um2), goal of the lock
     - 5,617 (5,606 to 5,629)
     - 54,083 (53,975 to 54,191)
     - 89,281 (89,100 to 89,460)

The project's checks in the same run: flat setup +45.9 ps at SS and hold +13.0 ps at FF; taps
within 2.9 ps, insertion 438.0 ps and skew 78.8 ps at SS; hold cells 5.95%, 2.29% and 7.70% of
the levels' cell areas (5.21% of the block); scan shift through all 23 chains of the top with
no mismatch; the port budgets at all four placements with 23.4 ps (setup) and 15.7 ps (hold) to
spare; the argued mutants (glu 7 and 91, loader 93 and 96, smem 15) change no output. The
sign-off drc check ran its deck on 36 of 63, 116 of 576 and 188 of 936 windows; the further
draws of run D1 were on the layouts of R4 and were not repeated. Excerpts of the three whole runs
are in ``runs/signoff/``.
