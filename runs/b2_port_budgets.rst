B2: partition port budgets fixed at their cause
===============================================

Run B1 found budgets that did not hold at the four LOADER placements. Run B2 fixed each at its
cause, in the budget with its derivation or in the top's layout, in eight steps on the working
tree that became commits 677fc49 to f9ed878. Each step rebuilt every level that it touched with
four threads and ran ``make port-budgets`` on the result (about 10 minutes a step). After step
B2e the clean-clone run R5 (commit 4cf1a4f) failed SMEM's sign-off on one slew, which steps B2f
to B2h fixed; the layouts of B2h are those of commit f9ed878, whose views are committed at
280929e, and the clean-clone release run R6 rebuilds and signs them off.

.. list-table:: Steps of run B2
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Change
     - Result
   * - B2a
     - The budgets of B1's first fix, with the minimum output delays set from B1's hold figures
       (``req_*`` -24, tile outputs and ``stat_tile`` -10, SMEM's credit and return outputs
       -14 ps), in the constraints that synthesis and layout read
     - LOADER +31.1 / +10.1 ps; SMEM's global route kept one gcell edge one track over its
       adjusted capacity in the bank channels, also with placement density 0.58 and 0.60, layer
       adjustments of 0.05 on M3 or M4 or 0.15 on M2, a second incremental or a whole global
       route, and a soft blockage over the gaps between the middle SRAM rows (8 layouts)
   * - B2b
     - Synthesis reads the budgets of the RTL freeze (``constraints/LEVEL_synth.sdc``); layout
       and sign-off read the final ones
     - Netlists and outline as at the freeze; every level routed. Port budgets failed:
       ``u_smem/scan_out[3]`` 653.3 ps against 600, ``u_loader2/req_valid[5]`` 730.1 ps against
       720; output hold held by 0.3 ps (``u_loader2/req_index[94]``). The top, timed with the
       partitions' views alone, had spent what each partition left inside its budget.
   * - B2c
     - The top's layout stages time each partition output at its budget
       (``flow/partition_budgets.tcl``)
     - Failed ``u_loader0/idx_ready`` 557.9 ps against 550, ``u_loader0/cfg_enable`` 343.0
       against 340 (an input, not yet timed at its budget), ``u_smem/scan_out[3]`` 606.2 against
       600; the top's hold cells rose to 4,948 (11.0% of its cell area)
   * - B2d
     - Inputs' setup checks at their budgets too; ``idx_ready`` 575 ps and SMEM's scan pins
       640 ps, since flat timing reads paths to and from the top's ports about 20 ps later than
       the top alone
     - Failed only ``tile_credit`` (549.6 to 554.6 ps against 530) for the same reason; the top
       kept 2,049 hold cells between the tile outputs and its ports (10.7% of its cell area)
   * - B2e
     - Tile outputs hold 40 ps after the mean arrival (minimum output delay -40 ps), which the
       output registers give; ``tile_credit`` 560 ps
     - ``make port-budgets`` passes at all four placements in both modes at SS and FF
   * - B2f
     - An ECO stage on each routed partition repairs slew, load and fan-out on the extracted
       wires, then hold at 5 ps (``flow/eco.tcl``; SMEM's buffer of ``wd_in[98]`` had 340 ps
       against 320 in R5's sign-off)
     - SMEM: 72 cells added, no limit violated; the top, relaid on SMEM's new views, failed
       ``idx_ready`` of ``u_loader2`` and ``u_loader3`` (598.8 and 590.7 ps against 575)
   * - B2g
     - The flat sessions read the parasitics first and the constraints with the partitions'
       clock inputs cut, so that the top's port budgets count from the mean of the top's own
       registers, as its sign-off counts them
     - ``idx_ready`` read 15 ps less (583.5 ps); its path in the top holds two hold cells ahead
       of the port, whose minimum output delay counts from the top's mean
   * - B2h
     - ``idx_ready`` 615 ps and ``cfg_enable`` 300 ps (their sum unchanged); the top's placement
       also times the partitions at their budgets, since placed against the partitions' own
       timing the OR in front of ``u_loader0``'s root clock gate lay behind eight buffers
       (``busy`` 589.2 ps against 550 in a step between)
     - ``make port-budgets`` passes at all four placements in both modes at SS and FF

Clean-clone run R5
------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4cf1a4f rebuilt every level
byte for byte as in B2e (DEFs and the twelve committed views). Its first attempt ran with ``CI``
set, under which sign-off refuses ``--record`` (the three whole runs stopped at once); the
project's steps passed in it, the port budget check included. Run again without ``CI``: loader
SIGNOFF PASS (+30.3 / +10.3 ps), SMEM SIGNOFF FAIL on electrical (one slew of 340.3 ps at SS
against 320 ps, ``rebuffer7698/Y``), glu SIGNOFF FAIL on levels only, because SMEM's report
failed (glu's own checks passed, +56.5 / +13.6 ps). The flow's final report of SMEM had shown
that slew (350.9 ps) and a second one (328.7 ps), which no stage failed on; B2f adds the stage
that does.

B2h in figures
--------------

::

    Worst func_ss: u_loader2/idx_ready, figure 591.6 ps against 615 ps, margin 23.4 ps
    Worst func_ff: u_smem/req2_mask[107], figure 15.7 ps against 0 ps, margin 15.7 ps
    Worst shift_ss: u_loader0/scan_out[2], figure 2931.4 ps against 3000 ps, margin 68.6 ps
    Worst shift_ff: u_smem/req2_mask[107], figure 15.7 ps against 0 ps, margin 15.7 ps
    PASS port-budgets

The worst margin of each pin group and instance is in the integration notes, from run R6.
Against the final layouts of R4:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - B2h
   * - Flat setup at SS / hold at FF (ps)
     - +75.5 / +9.6
     - +45.9 / +13.0
   * - Hold cells: LOADER, SMEM, top (share of cell area)
     - 2,068 (4.43%), 1,222 (1.61%), 1,906 (6.11%)
     - 2,822 (5.95%), 1,712 (2.29%), 3,083 (7.70%)
   * - Hold cells of the assembled block
     - 3.90%
     - 5.21% (16,083 cells)
   * - Tap spread, insertion, register skew at SS (ps)
     - 12.1, 406.8, 42.4
     - 2.9, 438.0, 78.8
   * - Routed cells, all levels
     - 144,696
     - 150,179

The figures are those of ``make flat-timing``, ``make targets`` and ``make clock-targets``; the
sign-off figures are in the record of run R6. Each side now keeps its share of the hold time at
the stations and ports, so hold cells grew at every level; all stay under the 8% target, the
top's own share with the least room.

Weaknesses
----------

- The top's layout checks an input against its budget less 25 ps for the top's clock spread at
  the partition's clock pin, and sets an output's arc without that spread; the budget check
  measured up to 31 ps of spread at the LOADERs' clock pins. The flat check, which charges the
  measured spread, is the judge; its thinnest margin is 15.7 ps (hold).
- The budget times are set as fixed arc delays, without the slew and load that a view's tables
  give; the final layout, its reports and flat timing use the real views.
- In the layout stages the top times the scan enable and test mode pins of the partitions in
  functional mode too (the flow leaves them free so that repair sees the shift paths), and its
  budget-timed slack there reads up to -113 ps; sign-off holds both pins by case analysis in
  that mode, and the shift mode's budgets pass by 68.6 ps or more.
- The top's own hold cells are 7.70% of its cell area, near the 8% target.
- The thinnest setup margin, 23.4 ps at ``u_loader2/idx_ready``, holds 21.7 ps of clock
  reconvergence credit against the register that the top's constraints take for the mean clock
  arrival. It moves when another register is taken, as on the layout of release 1.1 (run B3).
