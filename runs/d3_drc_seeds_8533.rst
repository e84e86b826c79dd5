D3: DRC beyond the sampled windows, on the layouts of the 8533 grade
====================================================================

Runs D1 and D2 drew further DRC windows on release 1.0's layouts. D3 does the same on the grade's
final layouts (layout e of run R11, commit c00ddb0; the LOADER's layout is byte for byte layout
c's). ``make GRADE=8533 -j2 drc-runs-loader DRC_JOBS=3`` and ``make GRADE=8533 -j2
drc-runs-smem DRC_JOBS=3`` ran sign-off's drc check with seeds 1 to 4, two draws side by side on
three cores each, beside the whole runs and a clean-clone run, so the DRC times below are those
of a loaded machine. ``make GRADE=8533 drc-coverage DRC_LEVELS="loader smem"`` then read each
draw's windows and markers, the whole run's own draw (seed 0) included.

No draw of the LOADER or SMEM found a marker beyond the rules that stock blocks break too
(``DRC COVERAGE PASS``).

The tables below were written by ``scripts/drc_coverage.py``:

===========  ==================  ==========  ===  =======  =============  ============
Level        Draw                Windows     New  Markers  Stock markers  DRC time (s)
===========  ==================  ==========  ===  =======  =============  ============
loader_8533  seed 0 (whole run)  36 of 63    36   0        21559          2639
loader_8533  seed 1              36 of 63    12   0        21158          944
loader_8533  seed 2              36 of 63    9    0        20126          932
loader_8533  seed 3              36 of 63    1    0        21418          911
loader_8533  seed 4              36 of 63    2    0        21022          885
smem_8533    seed 0 (whole run)  116 of 576  116  0        55064          4464
smem_8533    seed 1              116 of 576  59   0        53709          2727
smem_8533    seed 2              116 of 576  41   0        55666          2800
smem_8533    seed 3              116 of 576  23   0        54942          2718
smem_8533    seed 4              116 of 576  14   0        54145          2665
===========  ==================  ==========  ===  =======  =============  ============

===========  =======  ===============  =====  ==================  ============
Level        Grid     Windows checked  Share  Area checked (um2)  Share of die
===========  =======  ===============  =====  ==================  ============
loader_8533  9 x 7    60 of 63         95.2%  5350 of 5617        95.2%
smem_8533    16 x 36  253 of 576       43.9%  23755 of 54083      43.9%
===========  =======  ===============  =====  ==================  ============

The top's draws ran beside the clean-clone run R12, at a low priority until seeds 1 and 2 had
ended. Seed 3 ended (exit 0, 4,459 s of DRC); seed 4 was killed with every other run when the
session ended, and ran again from the start in the next session (``make GRADE=8533
drc-run-glu-4 DRC_JOBS=4``, beside the resumed steps of run R12 and the clean-clone run R13).
``make GRADE=8533 drc-coverage`` then read every draw of the three levels, the whole runs' own
draws included (``DRC COVERAGE PASS``); the LOADER's and SMEM's rows came out as above, and the
top's are:

========  ==================  ==========  ===  =======  =============  ============
Level     Draw                Windows     New  Markers  Stock markers  DRC time (s)
========  ==================  ==========  ===  =======  =============  ============
glu_8533  seed 0 (whole run)  188 of 936  188  0        143914         3947
glu_8533  seed 1              188 of 936  71   0        147007         8174
glu_8533  seed 2              188 of 936  69   0        145677         8066
glu_8533  seed 3              188 of 936  61   0        144211         4459
glu_8533  seed 4              188 of 936  49   0        143468         3862
========  ==================  ==========  ===  =======  =============  ============

========  =======  ===============  =====  ==================  ============
Level     Grid     Windows checked  Share  Area checked (um2)  Share of die
========  =======  ===============  =====  ==================  ============
glu_8533  26 x 36  438 of 936       46.8%  41779 of 89281      46.8%
========  =======  ===============  =====  ==================  ============

No draw of the top found a marker beyond the stock rules. What the draws leave out: 53.2% of the
top's die, 56.1% of SMEM (as in D2 for release 1.0) and 3 of the LOADER's 63 windows lie outside
every draw; DRC was not run on those windows, so they are neither clean nor dirty by this run.
