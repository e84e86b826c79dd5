T4: the top's hold cells at their cause
========================================

After run T3 the top's own hold cells were 8.16% of its cell area, against the target of under
8%. These runs first measured, bit by bit, what each input register of the north strip needs,
then tried six changes to the flow, and kept the seventh: a stage after routing that takes out
the hold cells that the extracted routes do not need.

What each input needs
---------------------

``make hold-table`` times the top alone at FF in the func mode with its extracted parasitics
and the partitions' FF views, as sign-off does, and writes one row for each register that an
input port reaches (``runs/t4_hold_inputs_t3.txt`` for T3, ``runs/t4_hold_inputs_final.txt``
for T4). The means over the 1,067 input registers of T3 are below (times in ps, mean arrival of
the top's registers 224.7 ps).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Bits
     - At the port
     - Register clock, late
     - Register to mean
     - Common path credit
     - Hold time
     - Wire
     - Port buffer
     - Other buffers
     - Repair
     - Repair cells
     - Slack
   * - ``tex_in``
     - 544
     - 211.8
     - 241.8
     - +0.6
     - 0
     - 5.9
     - 2.4
     - 6.7
     - 3.6
     - 63.3
     - 2.51
     - 32.2
   * - ``l1_data``
     - 512
     - 210.4
     - 241.3
     - +0.1
     - 0
     - 6.1
     - 1.2
     - 13.8
     - 0.3
     - 55.0
     - 2.18
     - 25.4
   * - ``l1_addr``
     - 10
     - 209.8
     - 240.1
     - -0.9
     - 0
     - 6.6
     - 0.5
     - 9.1
     - 0
     - 59.0
     - 2.40
     - 23.8

"At the port" is the reference register's early clock arrival plus the driving cell's delay.
The table shows three things:

- The north strip's registers are clocked at the mean (within 1 ps), so no local tree is late.
- The timer gives no common-path credit between the reference register of the input delay and
  the capturing register. The 5% derates therefore act on the whole clock path of both, about
  230 ps at FF, and open a window of about 30 ps. With the hold time and the 8 ps of
  uncertainty, each input needs about 44 ps, of which its port buffer and wire give 12 ps.
- Repair added 55 to 63 ps, where 32 ps met the 15 ps margin. It ran on estimated wires and
  clocks, at the tree and at global route, and took the largest delay cells, so the inputs
  ended 10 to 17 ps above its margin once extracted.

The station registers in the channel held 757 hold cells (req_index_q 454, req_mask_q 303); no
per-bit table was written for them. The share of each endpoint group in T3 was: tex_north_q
3.47%, fill_data_q 2.88%, the request stations 1.48%, the tile outputs 0.19%, the rest 0.14%.

Attempts
--------

Each attempt changed the top's flow from the tree on, with the partitions of run R3 unless the
row says otherwise. Hold shares are the stage report's count of the repair's cells (T3: 7.32%
there, 8.16% in ``make targets``, which also counts the port buffers that repair made delay
cells); hold slack is the router's extraction at FF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold share
     - Hold at FF (ps)
     - Outcome
   * - T3
     - repair at the tree and at global route, margin 15 ps
     - 7.32% (8.16%)
     - 13.8
     - the miss
   * - H1
     - north strip's tree not padded (about 20 ps ahead of the mean), repair margin 5 ps, then
       a repair on the extracted routes at 12 ps; the partitions also repaired on their
       extracted routes at 10 ps
     - 8.81% (9.03%)
     - 13.9
     - worse: the inputs fell from 6.35% to 3.51%, but the earlier mean cost the LOADER index
       inputs 1.60% and the new partition views the stations 1.2%; flat hold 7.4 ps
   * - H2
     - as H1, with HB1xp67 as the only delay cell
     - 10.19%
     - 14.6
     - worse: each input took several small cells
   * - H3
     - north strip padded, margin 10 ps before routing, 10 ps on the extracted routes, the
       partitions of H1
     - 8.95%
     - 10.3
     - worse: 1,448 cells added on the extracted routes
   * - H4
     - T3's top flow on the partitions of H1
     - 7.50%
     - 8.0
     - the partitions' new views cost the top 6 ps of hold on the stations, tiles and
       ``tex_out``
   * - H5
     - north strip not padded, no hold repair before routing, all of it on the extracted routes
     - not reached
     - not reached
     - route failed: 5,033 violations after one round, 451 left after three further calls,
       in the west port strip beside LOADER 3 (M6, M7)
   * - H6
     - as H1 on the partitions of R3
     - 8.50%
     - 14.3
     - worse than T3
   * - T4 (kept)
     - T3's flow, then a trim on the extracted routes: every repair cell whose path keeps
       16 ps at both corners without it is taken out, and an input path still under 16 ps
       gets one delay cell
     - 5.25% (6.11%)
     - 13.8
     - target met

The trim removed 1,113 of the 3,018 hold cells and gave one input path (``tex_in[189]``, at
15.2 ps) a delay cell; 860 nets were routed again with no violation. The stations went from 757
hold cells to 12, the input registers from 2,485 to 2,233.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - Top's hold cells, share of its cell area (``make targets``)
     - 8.16%
     - 6.11%
   * - Whole block's hold cells
     - 4.17%
     - 3.90%
   * - Top's cell area
     - 2,993 um2
     - 2,928 um2
   * - Setup at SS / hold at FF, router's extraction
     - +74.8 / +13.8 ps
     - +74.9 / +13.8 ps
   * - Flat setup at SS / hold at FF (``make flat-timing``)
     - +75.5 / +8.7 ps
     - +75.5 / +9.6 ps
   * - Tap spread / latest register clock / skew (``make clock-targets``)
     - 12.1 / 406.8 / 42.3 ps
     - 12.1 / 406.8 / 42.4 ps

Thin margins
------------

SMEM's hold at FF (+5.8 ps in run R3) is set by the fill inputs, for example ``fill_data[356]``
into ``u_fill.input_data_q[356]``. It is the top's case again: the minimum input delay of 0
counts from the reference register's early arrival (111.8 ps), the capturing register's late
arrival is 139.2 ps, and between them lie only an input buffer and an AO32 (37 ps). The repair
before routing read estimated wires, which put this path 9 ps under its 15 ps margin once
extracted. A repair on SMEM's extracted routes (H1) took it to +15.2 ps, but the new views of
SMEM and the LOADER cost the top about 6 ps of hold at the stations and tiles (H4), so SMEM
keeps its R3 layout and its +5.8 ps.

Flat hold at FF is set by the same north-strip inputs (``tex_in[189]`` into
``tex_north_q[189]``). In flat timing the mean arrival counts every register of both levels,
and the reference register is a partition's, whose early arrival is about 7 ps before the top's
reference register, so these paths read about 7 ps worse flat than at the top alone. The trim
keeps 16 ps on them at the top alone, which gives +9.6 ps flat.
