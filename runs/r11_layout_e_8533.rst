R11: SMEM's port buffers and the top's route on M7 (layout e of the 8533 grade)
================================================================================

Run R10 left ``smem_8533`` open on three inputs without a port buffer (``fill_data[277]``,
``fill_data[308]``, ``req0_valid[2]``) and ``glu_8533`` open on ``levels``, which follows from
it. The fix in the partitions' ECO stage (layout d) had mended SMEM but left the top's first
detailed route stalled. This run found where the top's route stalled, changed the grade's
global routing at the top, and laid out and signed off the grade again as layout e.

Where layout d's route stalled
------------------------------

Layout d was built again in a build folder of its own from commit c2f3dc4 with the ECO stage of
61fdaff (four threads a stage). The router writes the violations of its last finished iteration
to the report named by ``-output_drc`` while it runs; R10's record says it writes them only at
the end of a call, which was wrong. The top's first detailed route went exactly as in R10: 2,354
violations after its 6th iteration, 829 after its 7th (8 minutes 56 seconds, 822 shorts on
M7), then passes swinging between 722 and 829 in its 8th. The report of the 7th iteration,
counted by net, layer and place with a few lines of Python that were not kept, named ten nets,
all of them nets of the pass-through bus (``tex_lower_*``, from the lower repeaters in the gap above
``u_loader3`` to the bus registers in the south strip): five pairs of nets, each pair on one M7
track (x = 5.008, 5.328, 5.584, 6.608 and 6.800 um) over the whole height of ``u_loader3`` (y 30
to 100 um), about 165 shorts a pair.

The bus may use M7 alone (``set_net_routing -layers M7`` in the top's tree stage), and over a
LOADER M7 is the only layer left, since the partition blocks M1 to M6. In layout c's final DEF
the same stretch is full: at y = 60 um, 46 bus nets lie on M7 between x = 4.0 and 7.0 um, every
track between 4.048 and 6.800 um taken, with the VDD and VSS straps of M7 just west of it. The
west bits' repeaters and registers stand between x = 0 and 20 um, so their nets crowd into the
first gcells over the LOADER's west edge. Layout d's SMEM views changed the top's placement from
its first stage on (25,166 nets at the first global route against 25,063), and its router left
five pairs of bus nets on shared tracks there, where layout c's had separated them. The counts
do not show why: layout e, which routed clean, has 44 bus nets on the same stretch.

Two changes were tried on layout d's top, each in its route stage on layout d's placement and
trees:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - each detailed routing call bounded to 8 iterations, and the wires of the nets in its
       violation report removed before the next call
     - stopped: the 8th iteration itself swung between 722 and 829 violations for 9 minutes
       without ending, so the bound never took effect; not kept
   * - 2
     - 15% of M7 held back in the top's global routing (``LAYER_ADJUST_glu`` of the grade,
       ``M7:0.15``; 1.0's top keeps 0)
     - global route 0 overflow after 8 extra iterations (M7 capacity 1,636,766 of 2,112,282
       tracks); detailed route 0 violations after 254 s; kept

Layout e
--------

Layout e is layout c's flow with the two changes of commits 1452c0c and 574c56c: the partitions'
ECO stage buffers every input that meets logic with no buffer or inverter between (61fdaff
again), and the top's global routing holds back 15% of M7. ``make layouts-8533`` (four threads a
stage) rebuilt SMEM from its ECO stage and the top from its floorplan, since SMEM's views changed;
with the M7 hold-back the top's route stage took 254 s, and its stages from the H-tree to the
views 8 minutes 14 seconds. The LOADER's ECO stage found nothing to buffer, and its DEF, netlist,
parasitics and views are byte for byte layout c's. The three buffers stand next to SMEM's pins; SMEM's
LEF is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow, final stage: setup SS / hold FF (ps)
     - Cells
     - Hold cells (of cell area)
     - SLVT
   * - loader_8533
     - as layout c
     - 21,018
     - 6.76%
     - 3.82%
   * - smem_8533
     - +42.0 / +14.6
     - 44,416
     - 2.40%
     - 3.63%
   * - glu_8533
     - +44.5 / +14.0, routed clean in 254 s
     - 22,511
     - 7.52%
     - 5.06%
   * - whole block
     - n/a
     - 150,999
     - 5.71%
     - 3.95%

The project's checks on e
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-8533``
     - pass: func +32.5 ps setup at SS, +11.1 ps hold at FF; shift +390.7 / +11.1 ps
   * - ``make clock-targets-8533``
     - pass: tap spread 7.3 ps, insertion 417.4 ps, skew 81.2 ps at SS
   * - ``make targets-8533``
     - pass at every level and for the whole block, as in the table above
   * - ``make scan-shift-8533``
     - pass: 23 chains, 160,084 bits, no mismatch or unknown
   * - ``make port-budgets-8533``
     - pass at the four placements in both modes; least margin 17.1 ps in setup
       (``u_loader0/cfg_enable``, 282.9 ps against 300 ps, func at SS), 18.3 ps in hold

Sign-off
--------

Whole runs with ``--record`` on the working build of commit c00ddb0, with ``CI`` unset. The
LOADER was not run again: its layout, views and GDS are those of its recorded run in R10. SMEM's
run (``-j 4``) ended first, and the top's (``-j 6``) was started after it, because a first run of
the top, started while SMEM's was still going, read its power check 20 seconds before SMEM's
report was written and so counted SMEM by its Liberty alone; that run was stopped before it
recorded anything.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - IR drop
     - Power (mW)
     - Time
   * - loader_8533 (R10)
     - SIGNOFF PASS, 29 checks
     - +39.6 / +10.8
     - 0.21%
     - 4.85
     - as R10
   * - smem_8533
     - SIGNOFF PASS, 30 checks; electrical 13 of 13 items, the port buffer check among them
     - +48.8 / +14.3
     - 0.65% of 1.0%
     - 161.3
     - 4,485 s
   * - glu_8533
     - SIGNOFF PASS, 31 checks; levels reads PASS from loader_8533 and smem_8533; DRC 0 on 188
       of 936 windows; die 89,281 um2
     - +73.3 / +13.5
     - 1.65% of 2.0%
     - 201.3 for the block, each LOADER and SMEM at their own runs' power
     - 3,963 s

The top's worst setup path at SS is the TILES counter (``stat_tile_q[0]`` to ``tile_count[31]``),
as in layout b. The top's IR drop rose from R10's 1.23% to 1.65% because SMEM now counts at its
own run's power, which R10's open SMEM run could not give. The mutant runs pass their bars but
list survivors: at the top a clock gate's clock inverted on one LOADER slot and ``dup_load``
stuck at 1, as in release 1.0's runs, and in SMEM ``req_valid[5]`` of queue 3 stuck at 0 in the
stage mask. The testbench is locked while the grade closes, so no test was added for them, and
they stay listed as weaknesses of the bench.

``runs/signoff/smem_8533_whole.txt`` and ``runs/signoff/glu_8533_whole.txt`` hold the runs'
output; ``runs/signoff.csv`` holds their recorded figures.
