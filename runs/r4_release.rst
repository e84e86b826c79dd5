R4: make signoff on a clean clone of the release commit
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit d702279 with an empty
build folder and an empty HOME. It rebuilt every level from synthesis to GDS with its views, ran
the whole sign-off of loader, smem and glu one after another, then the project's checks and
their selftests. It took 5,324 s and ended with one failing step:

::

    signoff: run-loader passed
    signoff: run-smem passed
    signoff: run-glu passed
    signoff: flat-timing passed
    signoff: clock-targets passed
    signoff: targets passed
    signoff: scan-shift passed
    signoff: port-budgets failed
    signoff: mutant-compare passed
    ...
    14 passed, 1 failed

The final DEFs and the views of every level were identical, byte for byte, to those of the
working build of run T4 (``views/`` equals the rebuild, which the ``rebuilt`` check confirmed
at glu, loader and smem). The GDS files differ only in the stream's date stamps.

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
     - +84.3 / +10.6
     - +97.6 / +5.8
     - +75.1 / +13.4
   * - Static IR drop
     - 0.20%
     - 0.31%
     - 1.45%
   * - Power (mW)
     - 4.26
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
   * - Placed cells / cell area (um2)
     - 19,877 / 3,554
     - 43,701 / 6,134
     - 21,487 / 2,928
   * - Die area (um2), goal of the lock
     - 5,617 (5,606 to 5,629)
     - 54,083 (53,975 to 54,191)
     - 89,281 (89,100 to 89,460)

The failing step is ``make port-budgets``, which stands in ``signoff/pending`` (run B1). The
mutant survivors that sign-off lists are glu 7 and 91, loader 93 and 96 and smem 15, which
``make mutant-compare`` shows change no output. Excerpts of the three whole runs are in
``runs/signoff/``, and the figures of every level in ``runs/signoff.csv``.

``signoff run --release`` was not used: the port budget item is open at every level.
