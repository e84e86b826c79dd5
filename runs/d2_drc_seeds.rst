D2: DRC beyond the sampled windows, on the release layouts
==========================================================

Run D1 drew further DRC windows on the layouts of R4. D2 repeats it on the layouts of R6, which
R8 rebuilt byte for byte (commit 280929e, the build of R6). ``make -j2 drc-seeds DRC_JOBS=3`` ran
sign-off's drc check with seeds 1 to 4 at every level, two draws side by side on three cores
each, in 7,169 s; ``make drc-runs-smem DRC_SEEDS="5 6 7 8"`` added four SMEM draws (2,024 s).
``make drc-coverage`` read each draw's windows and markers; this time the whole run's own draw
(seed 0) is counted, since the seeds read the GDS files of that same build. ``make
drc-coverage-selftest`` failed, as it must, on an added marker, a failed run and a missing
report, and passed the untouched copy.

No draw found a marker beyond the rules that stock blocks break too (``DRC COVERAGE PASS``).

The tables below were written by ``scripts/drc_coverage.py``.

Seeds 1 to 4 at every level, with the whole run's draw:

======  ==================  ==========  ===  =======  =============  ============
Level   Draw                Windows     New  Markers  Stock markers  DRC time (s)
======  ==================  ==========  ===  =======  =============  ============
loader  seed 0 (whole run)  36 of 63    36   0        20681          1070
loader  seed 1              36 of 63    11   0        20352          431
loader  seed 2              36 of 63    9    0        19211          428
loader  seed 3              36 of 63    4    0        20731          398
loader  seed 4              36 of 63    2    0        20288          385
smem    seed 0 (whole run)  116 of 576  116  0        54526          1968
smem    seed 1              116 of 576  62   0        52312          1006
smem    seed 2              116 of 576  43   0        52491          1016
smem    seed 3              116 of 576  24   0        53233          977
smem    seed 4              116 of 576  22   0        54495          948
glu     seed 0 (whole run)  188 of 936  188  0        143221         2087
glu     seed 1              188 of 936  71   0        146369         2081
glu     seed 2              188 of 936  70   0        146337         2030
glu     seed 3              188 of 936  58   0        144718         1876
glu     seed 4              188 of 936  46   0        143082         1876
======  ==================  ==========  ===  =======  =============  ============

======  =======  ===============  =====  ==================  ============
Level   Grid     Windows checked  Share  Area checked (um2)  Share of die
======  =======  ===============  =====  ==================  ============
loader  9 x 7    62 of 63         98.4%  5528 of 5617        98.4%
smem    16 x 36  267 of 576       46.4%  25070 of 54083      46.4%
glu     26 x 36  433 of 936       46.3%  41302 of 89281      46.3%
======  =======  ===============  =====  ==================  ============

SMEM with seeds 1 to 8:

=====  =======  ===============  =====  ==================  ============
Level  Grid     Windows checked  Share  Area checked (um2)  Share of die
=====  =======  ===============  =====  ==================  ============
smem   16 x 36  321 of 576       55.7%  30140 of 54083      55.7%
=====  =======  ===============  =====  ==================  ============

What stays open: about half of SMEM and of the top are still outside every draw (SMEM 55.7%
with nine draws, the top 46.3% with five). The draw favours windows with many signal wires, so
each further seed adds fewer windows (SMEM's sixth added 10). The LOADER is covered but for one
window of 63.
