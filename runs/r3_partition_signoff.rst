R3: the partitions' whole sign-off runs
=======================================

R3 rebuilt both partitions from a clean build folder with the flow of commit 29ba6a7 (RTL as at
commit bbcfdfa) and ran ``signoff run`` on each, whole. Both gave SIGNOFF PASS. Excerpts of the
reports are in ``runs/signoff/``, and the recorded figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - LOADER
     - SMEM
   * - Setup slack at SS / hold slack at FF
     - +84.3 ps / +10.6 ps
     - +97.6 ps / +5.8 ps
   * - Clock latency / skew
     - 162 ps / 12.5 ps
     - 198 ps / 28.3 ps
   * - Static IR drop (limit 1.0%)
     - 0.20%
     - 0.31%
   * - Power of the workload
     - 4.26 mW
     - 142.2 mW (the SRAMs at 5 mW each)
   * - Cells / cell area
     - 19,877 / 3,554 um2
     - 43,701 / 6,134 um2

The two failures of the LOADER's first whole run (R1) are gone: gate-level simulation passes
without the state assertions, and the constant mask outputs and the unread ``test_mode`` are
listed with their reasons. SMEM's first whole run failed only on its unread ``test_mode``, which
is now listed the same way. SMEM's first try at a hold margin of 25 ps put in 3,092 hold buffers
and left three gcell edges over capacity, and 20 ps left six, so SMEM keeps the common margin of
15 ps. Its hold slack at FF, +5.8 ps, is the thinnest of the design.

Not checked here: the SRAM model's timing views are typical only, so paths into the SRAMs and
their power are estimates, as the command notes.
