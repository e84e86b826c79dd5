D1: DRC beyond the sampled windows
===================================

The drc check of sign-off runs its deck on a sample of each die's windows (about 10 um squares).
``make drc-seeds`` (commit 5c6c6c3) ran it with seeds 1 to 4 at every level on the final layouts
(runs R3 and T4), each seed with its own output folder, two side by side with 3 cores each, and
SMEM with seeds 5 to 8 as well. ``make drc-coverage`` reads each draw's windows from its window
files and tables them; its selftest fails on an added marker, a failed run and a missing report.
No draw found a marker beyond the rules that stock blocks break too.

======  ======  ==========  ===  =======  =============  ============
Level   Draw    Windows     New  Markers  Stock markers  DRC time (s)
======  ======  ==========  ===  =======  =============  ============
loader  seed 1  36 of 63    36   0        21372          465
loader  seed 2  36 of 63    14   0        20063          453
loader  seed 3  36 of 63    10   0        21924          453
loader  seed 4  36 of 63    2    0        21026          435
smem    seed 1  116 of 576  116  0        50844          1052
smem    seed 2  116 of 576  62   0        50408          1056
smem    seed 3  116 of 576  39   0        51711          1061
smem    seed 4  116 of 576  26   0        52624          1034
smem    seed 5  116 of 576  19   0        52832          1056
smem    seed 6  116 of 576  11   0        53615          1070
smem    seed 7  116 of 576  19   0        50258          1065
smem    seed 8  116 of 576  20   0        48707          1081
glu     seed 1  188 of 936  188  0        146130         2096
glu     seed 2  188 of 936  80   0        145453         2071
glu     seed 3  188 of 936  63   0        143109         1929
glu     seed 4  188 of 936  51   0        142655         1960
======  ======  ==========  ===  =======  =============  ============

.. list-table:: Union of the draws
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
     - Share of the die
   * - loader
     - seeds 1 to 4
     - 62 of 63
     - 98.4%
   * - smem
     - seeds 1 to 4
     - 243 of 576
     - 42.2%
   * - smem
     - seeds 1 to 8
     - 312 of 576
     - 54.2%
   * - glu
     - seeds 1 to 4
     - 382 of 936
     - 40.8%

The draw is not uniform: it favours windows with many signal wires, so new windows grow slowly
with each seed (SMEM's eighth seed added 20). Two thirds of SMEM and of the top are not reached
with four seeds; SMEM needs about 15 draws at this rate, and the top more. The whole runs' own
draws (run R4) are not counted, since their GDS files differ in their date stamps from the ones
that the seeds read. Each glu draw took about 33 minutes on 3 cores.
