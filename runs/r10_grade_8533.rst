R10: layouts and sign-off of the 8533 grade
===========================================

The grade's levels were laid out to GDS with ``make layouts-8533`` (four threads a stage, two
levels side by side) from 1.1's RTL on 1.0's outline, and each was signed off by a whole run
with ``--record``. Three layouts of the top decided something.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Result in the flow (setup SS / hold FF)
   * - a (commit 2e9e6f1)
     - the grade's first budgets, 1.0's settings
     - LOADER: cts hold -10.2 / -15.8 ps on ``scan_in`` paths, whose 800 ps budget left 109.5 ps
       inside, less than their hold cells need. SMEM: the route stage failed on 2 to 7 gcell
       edges after repair, which were the first route's congestion markers read again (the
       incremental route ended clean and stored none); ``flow/global_route.tcl`` now drops
       them before repair, and 1.0's settings stayed.
   * - b (commit 5ae70f2)
     - LOADER budgets re-split (``idx_ready`` 480 / -30 ps, scan data 600 ps), ``cfg_enable``
       changing 20 ps after the mean arrival
     - loader_8533 +11.1 / +10.6 ps, smem_8533 +42.0 / +10.9 ps. Top: +12.1 / +13.4 ps on
       the LOADER views of the step before the ``cfg_enable`` change; on the views of b, -1.0 ps
       at the final stage on the TILES counter (``stat_tile_q[0]`` to ``tile_count[30]``), its
       launch registers clocked from a LOADER tap 63 ps after the counter's feed; flat timing
       read the same -1.0 ps.
   * - c (commit 89d353c)
     - the top's repair keeps 25 ps of setup in hand (``SETUP_MARGIN_glu``)
     - glu_8533 +49.9 / +15.0 ps at the final stage with the partitions' views, hold cells
       7.12% of its cell area in the flow

Partitions were not changed in c. No RTL change was needed: no path in any report showed a
miss that implementation could not close, and the grade's RTL is 1.1's as patched.

Final layouts (c)
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization (placed / final)
     - SLVT
     - Hold cells (of cell area)
   * - loader_8533
     - 21,018
     - 61.6% / 67.3%
     - 3.82%
     - 6.76%
   * - smem_8533
     - 44,366
     - 53.6% / 54.0%
     - 3.64%
     - 2.34%
   * - glu_8533
     - 21,988
     - strips 89.8%
     - 4.70%
     - 7.34%
   * - whole block
     - 150,426
     - n/a
     - 3.89%
     - 5.67%

SLVT stays far below its budget of 28% at each level: repair took SLVT only on the paths
that needed it, mostly the LOADER's compaction, SMEM's return lanes and the top's station and
enable wires. The SLVT budget of each level therefore went about 4 points of 28.

The project's checks on c
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-8533``
     - pass: func +32.5 ps setup at SS (``u_loader2`` ``dup_later`` to ``req_index``), +11.1 ps
       hold at FF; shift +390.5 / +11.1 ps
   * - ``make clock-targets-8533``
     - pass: tap spread 7.6 ps, insertion 414.1 ps, skew 80.4 ps at SS
   * - ``make targets-8533``
     - pass: hold cells and SLVT as above at every level
   * - ``make scan-shift-8533``
     - pass: 23 chains, 160,084 bits, no mismatch or unknown
   * - ``make port-budgets-8533``
     - pass at the four placements in both modes (run B4)
   * - floorplan check on the placed partitions
     - pass: LOADER 61.6% (56% to 64%), SMEM 53.6% (50% to 58%)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - Power (mW)
   * - loader_8533
     - SIGNOFF PASS, 29 checks, recorded
     - +39.6 / +10.8
     - 4.85 (1.0: 4.28)
   * - smem_8533 (layout c)
     - SIGNOFF FAIL on ``electrical`` alone (29 other checks passed): ``port_buffers``, three
       inputs meet logic with no buffer between (``fill_data[277]``, ``fill_data[308]``,
       ``req0_valid[2]``); run again with the item in ``signoff/pending``, SIGNOFF OPEN on it
       alone
     - +48.2 / +11.4
     - 161.3 (1.0: 142.2)
   * - glu_8533 (layout c)
     - SIGNOFF OPEN on ``levels`` alone (30 checks passed): SMEM's run is not a pass; IR drop
       1.23% of 2.0%, DRC 0, die 89,281 um2
     - +52.6 / +12.8
     - 39.7 for the top with its four LOADERs; SMEM, whose run is open, not counted

SMEM's repair on the global routes had rebuilt the cones behind those three inputs and taken out
their port buffers. A fix was tried and taken back (layout d, commit 61fdaff, reverted by
fe3f0c8): the partitions' ECO stage put a buffer at every input that met logic with no buffer or
inverter between. On the routed SMEM it added the three buffers, 52 cells with the hold repair
around them, and routed 136 nets again with no violation; SMEM then read +42.0 ps setup and
+14.6 ps hold in the flow, and its LEF stayed the same. The top, laid out again on SMEM's new
timing views, did not route: the first detailed route stayed between 700 and 830 violations,
822 of them shorts on M7, from its 7th to its 10th iteration, after 46 minutes, where layout c's
had fallen to 28 in its 9th. Two runs, at four and six threads, went the same way. The cause on
M7 was not found in this run, so the buffers were taken back and the three inputs stood in
``signoff/pending`` as ``smem_8533:electrical``, with the top's ``levels`` item that follows from
it. (This record first said that the router writes its violation report only at the end of a
call. That was wrong: it writes the last finished iteration's violations while it runs, and run
R11 read them, found the stalled nets and closed both items.)

Case G1
-------

With a row ``glu:slack    2 ps of hold lost at FF after a change made for the 8533 grade`` added
to ``signoff/pending``, the CI step failed, and passed again once the row was taken out::

    $ make ci-step-pending
    pending: signoff/pending against the released levels loader smem glu glu_eco1
    FAIL pending: glu:slack names released level glu
    pending: 1 rows, 1 faults
    make: *** [ci.mk:169: pending] Error 1

``pending-selftest`` makes the same check on a copy of the list in every CI run.

Clean-clone runs
----------------

``make -j3 signoff SIGNOFF_LANES=3 SIGNOFF_JOBS=4`` on a clean clone of commit 89d353c (layout c),
with an empty build folder and ``CI`` unset, rebuilt every level of the three releases in about
25 minutes, 1.0's top and ECO beside the grade. Its 52 files of 1.0 and 1.1 (final DEFs,
netlists and parasitics of loader, smem, glu and glu_eco1, and their sixteen views) equal, byte
for byte, those built at the start of this work with the flow of commit b792572, whose views
equal the committed ones of run R9. So neither the grade's build folders (``level_dir``) nor the
dropped congestion markers of the first route changed a result of 1.0 or 1.1. The grade's 36
files (DEFs, netlists and views of its three levels) equal those of the working build, so the
grade rebuilds byte for byte too. Of its steps, the whole run of loader passed under
``--release`` (2,037 s), and every project check and selftest that ran passed, those of the
grade included (flat timing, clock targets, targets, scan shift and port budgets on layout c).
The whole runs of smem, loader_8533 and smem_8533 were stopped once SMEM's miss above
was known, and glu's then failed for want of smem's report; the run is not a release run.

A second clean-clone run, of commit fb9d19c (layout d), stopped when its top's detailed route
was stopped after 46 minutes without converging. No clean-clone ``make signoff`` of the
final commit was run: at about two and a half hours, it did not fit in the time left.
