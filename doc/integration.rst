=================
Integration notes
=================

The GLU is a hard block of 252.61 by 353.43 um with one instance per shader
core. Its four LOADERs face the tensor cores on the west edge, the L1 and the
texture unit connect on the north edge, and the register file, the AHB-Lite
fabric, the clocks, the resets and scan connect on the south edge. The ports and
registers are specified in :doc:`interface`, and the floorplan, clock tree and
power grid in :doc:`plan`.

The figures below come from the final layouts of all three levels, rebuilt from
a clean clone of commit 280929e and signed off in run R6 (see the table of
runs); their pins, partition origins and supply grid are those of runs T3 and
R3, their scan chains have the same lengths, and the layouts differ from R4's in
the partition budgets, the partitions' ECO on their extracted routes and the
top's layout timed at those budgets (run B2). Every table that rests on a layout
names its run in its title.

These figures are those of release 1.0. Release 1.1 changes only the AHB-Lite
slave, by an ECO on the top's layout of release 1.0 that keeps its outline,
pins, partitions and supply grid and adds its few new flops to the existing
``hclk`` tree (see AHB-Lite slave). Its timing at the ports and
the partitions' figures equal those of release 1.0 (run C1).

Release 2.0 is the function of release 1.1 with both clock-domain crossings
mended (see Resets), laid out again for the 8533 MT/s memory grade, at a core
clock of 937.5 ps. It keeps the outline, the pins, the partition outlines and
the structure of the clock tree and supply grid, so the tables of pins,
partition origins and supply pins below hold for it too. Its clock, budgets and
views are in Release 2.0 (8533 grade), and its measured figures come from its
own layouts, in the run records of the grade.

Pins
====

Every port has a buffer in the GLU. The pins lie on the die edge, 0.024 by
0.084 um on M4 and M5 and 0.032 by 0.07 um on M6 and M7. In a bus, bit 0 lies at
the lower coordinate, even bits take the lower layer of the pair and odd bits
the upper one, so neighbouring pins are about 0.1 um apart and each layer holds
its pins at 0.192 um. The AHB-Lite pins alternate layers by position instead.
Coordinates are in um from the die's lower left corner, y on the west edge and x
on the north and south edges. The pitch is the usual distance between pins of
one layer.

.. list-table:: Pins of the top (R6, as since T3)
   :header-rows: 1
   :widths: 8 40 10 18 12 12

   * - Edge
     - Ports (south to north, west to east)
     - Layers
     - Range (um)
     - Pitch (um)
     - Pins
   * - West
     - ``tile3_data``, ``tile3_beat``, ``tile3_valid``, ``tile3_credit``,
       then ``idx3_row``, ``idx3_transpose``, ``idx3_valid``, ``idx3_ready``
     - M4, M6
     - y = 31.88 to 98.80
     - 0.192
     - 711
   * - West
     - the same for LOADER 2
     - M4, M6
     - y = 106.14 to 173.05
     - 0.192
     - 711
   * - West
     - the same for LOADER 1
     - M4, M6
     - y = 180.11 to 247.02
     - 0.192
     - 711
   * - West
     - the same for LOADER 0
     - M4, M6
     - y = 254.36 to 321.28
     - 0.192
     - 711
   * - North
     - ``tex_in[543:0]``
     - M5, M7
     - x = 1.07 to 50.00
     - 0.192
     - 544
   * - North
     - ``l1_data[511:0]``, ``l1_addr[9:0]``, ``l1_valid``
     - M5, M7
     - x = 50.12 to 97.16
     - 0.192
     - 523
   * - South
     - ``tex_out[543:0]``
     - M5, M7
     - x = 1.07 to 56.27
     - 0.192
     - 544
   * - South
     - every ``ahb_*`` port and ``ahb_reset_n``, interleaved
     - M5, M7
     - x = 57.47 to 90.30
     - 0.768
     - 87
   * - South
     - ``hclk`` (M7), ``rst_n`` (M5), ``clk`` (M7)
     - M5, M7
     - x = 90.70, 91.07 and 92.24
     -
     - 3
   * - South
     - ``scan_en`` (M5), ``test_mode`` (M7)
     - M5, M7
     - x = 93.32 and 93.39
     -
     - 2
   * - South
     - ``scan_in[22:0]``
     - M5, M7
     - x = 93.47 to 95.24
     - 0.144 (M5), 0.192 (M7)
     - 23
   * - South
     - ``scan_out[22:0]``
     - M5, M7
     - x = 95.38 to 97.17
     - 0.144 (M5), 0.192 (M7)
     - 23

In each LOADER band the 516 tile pins lie south of the 195 index pins. The top
has 4,593 signal pins and its two supply pins (see Power).

Partitions
----------

All five partitions are placed R0. The die coordinates of a partition pin are
its origin below plus its own coordinates in the next table.

.. list-table:: Partition origins (R6, as since T3)
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Origin x (um)
     - Origin y (um)
   * - ``u_loader0``
     - 5.022
     - 253.248
   * - ``u_loader1``
     - 5.022
     - 179.136
   * - ``u_loader2``
     - 5.022
     - 105.024
   * - ``u_loader3``
     - 5.022
     - 30.912
   * - ``u_smem``
     - 98.226
     - 1.152

The LOADER is 81.27 by 69.12 um and SMEM 153.85 by 351.54 um. Every partition
pin is on M4 or M6, and SMEM has all its pins on its west edge. Ranges are y in
the partition's own coordinates.

.. list-table:: Partition pins (R6, as since R3)
   :header-rows: 1
   :widths: 12 8 44 16 12 8

   * - Level
     - Edge
     - Pins (south to north)
     - Range (um)
     - Pitch (um)
     - Pins
   * - LOADER
     - West
     - ``tile_data``, ``tile_beat``, ``tile_valid``, ``tile_credit``
     - 1.07 to 49.62
     - 0.192
     - 516
   * - LOADER
     - West
     - ``idx_row``, ``idx_transpose``, ``idx_valid``, ``idx_ready``
     - 49.74 to 68.03
     - 0.192
     - 195
   * - LOADER
     - East
     - ``rsp_data``, ``rsp_mask``, ``rsp_buf``, ``rsp_valid``, ``crd``
     - 1.16 to 32.46
     - 0.432 to 0.448
     - 147
   * - LOADER
     - East
     - ``rst_n``, ``cfg_enable``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``clk`` (34.58, M6), ``scan_out``, ``busy``, ``stat_tile``
     - 32.84 to 36.24
     -
     - 15
   * - LOADER
     - East
     - ``req_buf``, ``req_mask``, ``req_index``, ``req_valid``
     - 36.64 to 68.03
     - 0.256 to 0.288
     - 233
   * - SMEM
     - West
     - ``rsp3_*`` and ``crd3``, then ``req3_*``
     - 35.39 to 102.35
     - 0.256 to 0.448
     - 380
   * - SMEM
     - West
     - ``rsp2_*`` and ``crd2``, then ``req2_*``
     - 106.43 to 173.34
     - 0.256 to 0.448
     - 380
   * - SMEM
     - West
     - ``rst_n``, ``scan_en``, ``test_mode``, ``clk`` (175.76, M6),
       ``scan_in``, ``scan_out``, ``busy``
     - 174.20 to 177.47
     -
     - 13
   * - SMEM
     - West
     - ``rsp1_*`` and ``crd1``, then ``req1_*``
     - 177.71 to 244.62
     - 0.256 to 0.448
     - 380
   * - SMEM
     - West
     - ``rsp0_*`` and ``crd0``, then ``req0_*``
     - 248.65 to 280.08
     - 0.144 to 0.192
     - 380
   * - SMEM
     - West
     - ``fill_data``, ``fill_addr``, ``fill_valid``
     - 284.22 to 349.93
     - 0.240 to 0.256
     - 523

SMEM's pins for LOADER 0 take only the lower half of its band, because the
fill pins lie above them.

Port budgets
============

Budgets count from the mean arrival of the clock at the GLU's port registers,
which the constraints take from the layout at every corner. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs drive 10 fF. The maximum delay is given, and the
minimum delay is 0 ps for every port.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``idx*``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``tile*``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``l1_*``
     - ``core_clk``
     - 515 ps
     -
   * - ``tex_in``, ``tex_out``
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``ahb_*``, ``ahb_reset_n``
     - ``fab_clk``
     - 1100 ps
     - 1100 ps
   * - ``scan_in[21:0]``, ``scan_out[21:0]``, ``scan_en``, ``test_mode`` in
       functional mode
     - ``core_clk``
     - 266.7 ps
     - 266.7 ps
   * - ``scan_in[22]``, ``scan_out[22]`` in functional mode
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - every port in scan shift
     - 10 ns clocks
     - 2.5 ns
     - 2.5 ns

The functional scan budgets are a quarter of each clock's period. ``rst_n`` is
asynchronous, and its path to the reset synchronizer is bounded like the
crossings, by a maximum delay of 1 ns with no hold requirement.

The mean arrivals are those that sign-off measured (figures
``clock_arrival_*``). They are the same in both modes. The partitions' arrivals
count from their own ``clk`` pin and serve their pin budgets.

.. list-table:: Mean clock arrival at the port registers (R6)
   :header-rows: 1
   :widths: 22 16 12 12 12 26

   * - Level
     - Clock
     - SS
     - TT
     - FF
     - Port registers, furthest from the mean at SS
   * - top
     - ``core_clk``
     - 362.4 ps
     - 281.8 ps
     - 236.7 ps
     - 1,616, 6.0 ps
   * - top
     - ``fab_clk``
     - 78.3 ps
     - 56.7 ps
     - 45.4 ps
     - 99, 1.2 ps
   * - LOADER
     - ``clk``
     - 155.8 ps
     - 113.4 ps
     - 91.0 ps
     - 1,135, 5.5 ps
   * - SMEM
     - ``clk``
     - 222.0 ps
     - 167.9 ps
     - 138.3 ps
     - 2,339, 9.1 ps

For example, an ``idxN_row`` bit must reach its pin at most 420 ps after the
clock edge reaches the GLU's port registers, which at SS is 362.4 + 420 =
782.4 ps after the edge at ``clk``.

Partition port budgets at the four placements
=============================================

``make port-budgets`` measures, on the flat design of both levels with each instance's
parasitics, how much of the period the top takes outside every partition pin at each of the
four LOADER placements, and compares it with the partition's budget for that pin. At an input
this is the arrival at the pin, and at an output the time that the top needs after it, both
counted from the mean clock arrival at that instance's registers, at SS for setup and at FF for
hold. The worst margin by pin group is below; a negative margin is a budget that does not hold.

.. list-table:: Worst port budget margin by pin group, in ps (run R6, layouts of commit 280929e)
   :header-rows: 1

   * - Side
     - Group
     - Instance
     - Pins
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - LOADER
     - index
     - u_loader0
     - 195
     - 58.9
     - 27.6
     - 384.7
     - 27.6
   * - LOADER
     - index
     - u_loader1
     - 195
     - 53.5
     - 23.9
     - 408.1
     - 23.9
   * - LOADER
     - index
     - u_loader2
     - 195
     - 23.4
     - 28.9
     - 328.4
     - 28.9
   * - LOADER
     - index
     - u_loader3
     - 195
     - 56.8
     - 21.3
     - 400.5
     - 21.3
   * - LOADER
     - tile
     - u_loader0
     - 516
     - 49.1
     - 30.0
     - 360.3
     - 30.0
   * - LOADER
     - tile
     - u_loader1
     - 516
     - 43.8
     - 32.9
     - 365.7
     - 32.9
   * - LOADER
     - tile
     - u_loader2
     - 516
     - 47.2
     - 28.6
     - 377.1
     - 28.6
   * - LOADER
     - tile
     - u_loader3
     - 516
     - 47.0
     - 28.6
     - 388.3
     - 28.6
   * - LOADER
     - request
     - u_loader0
     - 233
     - 139.0
     - 19.5
     - 2419.0
     - 19.5
   * - LOADER
     - request
     - u_loader1
     - 233
     - 160.2
     - 19.9
     - 2440.2
     - 19.9
   * - LOADER
     - request
     - u_loader2
     - 233
     - 93.2
     - 20.6
     - 2373.2
     - 20.6
   * - LOADER
     - request
     - u_loader3
     - 233
     - 152.8
     - 18.8
     - 2432.8
     - 18.8
   * - LOADER
     - credit
     - u_loader0
     - 1
     - 160.0
     - 65.4
     - 2860.0
     - 65.4
   * - LOADER
     - credit
     - u_loader1
     - 1
     - 161.6
     - 63.5
     - 2861.6
     - 63.5
   * - LOADER
     - credit
     - u_loader2
     - 1
     - 170.4
     - 60.8
     - 2870.4
     - 60.8
   * - LOADER
     - credit
     - u_loader3
     - 1
     - 159.5
     - 64.7
     - 2859.5
     - 64.7
   * - LOADER
     - return
     - u_loader0
     - 146
     - 133.4
     - 62.8
     - 2833.4
     - 62.8
   * - LOADER
     - return
     - u_loader1
     - 146
     - 153.3
     - 60.6
     - 2853.3
     - 60.6
   * - LOADER
     - return
     - u_loader2
     - 146
     - 161.7
     - 57.0
     - 2861.7
     - 57.0
   * - LOADER
     - return
     - u_loader3
     - 146
     - 139.4
     - 62.0
     - 2839.4
     - 62.0
   * - LOADER
     - cfg/status/reset
     - u_loader0
     - 4
     - 89.9
     - 51.2
     - 2569.3
     - 51.2
   * - LOADER
     - cfg/status/reset
     - u_loader1
     - 4
     - 29.1
     - 26.0
     - 2584.8
     - 26.0
   * - LOADER
     - cfg/status/reset
     - u_loader2
     - 4
     - 79.7
     - 27.4
     - 2610.0
     - 27.4
   * - LOADER
     - cfg/status/reset
     - u_loader3
     - 4
     - 129.2
     - 21.6
     - 2617.0
     - 21.6
   * - LOADER
     - scan
     - u_loader0
     - 10
     - 101.9
     - 112.2
     - 68.6
     - 112.2
   * - LOADER
     - scan
     - u_loader1
     - 10
     - 154.4
     - 105.6
     - 121.1
     - 105.6
   * - LOADER
     - scan
     - u_loader2
     - 10
     - 263.5
     - 67.2
     - 230.2
     - 67.2
   * - LOADER
     - scan
     - u_loader3
     - 10
     - 371.9
     - 35.1
     - 338.6
     - 35.1
   * - SMEM
     - request
     - band 0
     - 233
     - 106.8
     - 31.9
     - 2806.8
     - 31.9
   * - SMEM
     - request
     - band 1
     - 233
     - 208.5
     - 16.4
     - 2908.5
     - 16.4
   * - SMEM
     - request
     - band 2
     - 233
     - 185.3
     - 15.7
     - 2885.3
     - 15.7
   * - SMEM
     - request
     - band 3
     - 233
     - 183.7
     - 20.6
     - 2883.7
     - 20.6
   * - SMEM
     - credit
     - band 0
     - 1
     - 172.0
     - 38.9
     - 2872.0
     - 38.9
   * - SMEM
     - credit
     - band 1
     - 1
     - 170.8
     - 43.6
     - 2870.8
     - 43.6
   * - SMEM
     - credit
     - band 2
     - 1
     - 191.0
     - 52.2
     - 2891.0
     - 52.2
   * - SMEM
     - credit
     - band 3
     - 1
     - 171.4
     - 40.0
     - 2871.4
     - 40.0
   * - SMEM
     - return
     - band 0
     - 146
     - 44.4
     - 34.0
     - 2508.8
     - 34.0
   * - SMEM
     - return
     - band 1
     - 146
     - 75.5
     - 36.2
     - 2450.1
     - 36.2
   * - SMEM
     - return
     - band 2
     - 146
     - 103.1
     - 41.7
     - 2505.8
     - 41.7
   * - SMEM
     - return
     - band 3
     - 146
     - 68.3
     - 33.9
     - 2472.8
     - 33.9
   * - SMEM
     - fill
     - u_smem
     - 523
     - 118.1
     - 27.1
     - 2758.1
     - 27.1
   * - SMEM
     - cfg/status/reset
     - u_smem
     - 2
     - 176.3
     - 36.6
     - 2626.3
     - 36.6
   * - SMEM
     - scan
     - u_smem
     - 10
     - 98.7
     - 61.2
     - 225.4
     - 61.2

.. list-table:: SMEM's request, credit and return pins against the LOADER bands, func at SS (run R6, layouts of commit 280929e)
   :header-rows: 1

   * - Band
     - Group
     - Pins
     - Largest offset (um)
     - Longest top wire (um)
     - Longest SMEM wire (um)
     - Largest net delay (ps)
     - Worst SMEM margin (ps)
     - Worst LOADER margin (ps)
   * - 0
     - credit
     - 1
     - 23.81
     - 21.7
     - 2.2
     - 1.6
     - 172.0
     - 160.0
   * - 0
     - request
     - 233
     - 40.04
     - 50.5
     - 14.4
     - 7.8
     - 106.8
     - 139.0
   * - 0
     - return
     - 146
     - 23.62
     - 27.7
     - 184.9
     - 51.8
     - 44.4
     - 133.4
   * - 1
     - credit
     - 1
     - 1.39
     - 9.5
     - 15.1
     - 1.1
     - 170.8
     - 161.6
   * - 1
     - request
     - 233
     - 1.44
     - 10.9
     - 13.8
     - 1.2
     - 208.5
     - 160.2
   * - 1
     - return
     - 146
     - 1.49
     - 9.0
     - 117.6
     - 23.2
     - 75.5
     - 153.3
   * - 2
     - credit
     - 1
     - 1.44
     - 6.5
     - 5.2
     - 0.4
     - 191.0
     - 170.4
   * - 2
     - request
     - 233
     - 1.49
     - 10.7
     - 12.8
     - 1.2
     - 185.3
     - 93.2
   * - 2
     - return
     - 146
     - 1.47
     - 8.8
     - 52.0
     - 6.3
     - 103.1
     - 161.7
   * - 3
     - credit
     - 1
     - 4.51
     - 7.1
     - 14.4
     - 1.2
     - 171.4
     - 159.5
   * - 3
     - request
     - 233
     - 4.61
     - 13.8
     - 15.7
     - 2.0
     - 183.7
     - 152.8
   * - 3
     - return
     - 146
     - 4.56
     - 11.4
     - 128.7
     - 31.3
     - 68.3
     - 139.4

Every budget holds at all four placements in both modes, at SS and FF. The
thinnest margins are ``idx_ready`` of ``u_loader2`` (23.4 ps, func at SS), whose
path runs on through hold cells and the port buffer to the top's ``idx2_ready``
port, and the hold of SMEM's request pins at band 2 (15.7 ps). The check reads
the top's constraints against the mean clock arrival at the top's own
registers, as the top's sign-off does. The data bits at the stations hold
their budgets by 44 to 209 ps, and SMEM's bands, which lie up to 4.6 um off the
LOADER bands at bands 1 to 3, cost 1 to 2 ps of wire there. Band 0 lies below
the fill pins and up to 40 um off its LOADER, and has the least margin of the
four at the return station. Run B1 found the first budgets short at the
station valid bits, the index, tile and scan pins, the fill pins, one
``cfg_enable`` and output hold; run B2 set them from their measurement and
times the top's layout at them (see :doc:`plan`, Partition port budgets).

Clock entry and tree
====================

``clk`` carries the core clock, the LPDDR5X data rate divided by eight, shared
with the memory controllers' data path. The GLU has no divider, so drive ``clk``
with that clock itself. It enters on the south edge below the channel. A
scripted H-tree runs up the channel to a root at mid-height and ends at one root
clock gate for each partition, and the top's own flops get local trees from
taps of the same tree. Places are the cells' origins in um.

.. list-table:: Core clock tree (R6)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``clk`` pin
     - M7, x = 92.24 um on the south edge
   * - entry buffer
     - BUFx16f at (92.12, 7.42)
   * - trunk
     - up the channel on M7 at x = 91.66 to 92.37 um to the root buffers at
       y = 176.18 to 177.25 um, then about 74 um to each pair of LOADERs and
       37 um to each tap (``make htree-report``)
   * - LOADER root clock gates (ICGx2)
     - x = 87.94 um, y = 287.95 (LOADER 0), 213.71, 139.72 and 65.47 um,
       beside each LOADER's ``clk`` pin
   * - SMEM root clock gate (ICGx5)
     - (96.50, 139.72), driving SMEM's ``clk`` pin at y = 176.91 um
   * - tap arrivals at SS (``make clock-targets``)
     - 155.2 to 158.1 ps, spread 2.9 ps (limit 20 ps)
   * - register clock arrivals at SS (``make clock-targets``, 31,826 clock pins)
     - 359.2 to 438.0 ps, skew 78.8 ps (limit 100 ps)
   * - insertion delay at SS (``make clock-targets``)
     - 438.0 ps, the latest register (limit 595 ps)
   * - mean arrival at the top's port registers (sign-off)
     - 362.4 ps at SS, 281.8 ps at TT, 236.7 ps at FF
   * - clock slew at TT (sign-off)
     - 29.4 ps at most (limit 60 ps)

Balance the chip's clock so that the registers that exchange data with the GLU
see the edge when the GLU's port registers do, that is at the mean arrival of
the table (362.4 ps after ``clk`` at SS). The port budgets hold only for that
balance. The tap and register arrivals come from flat timing with the routed
parasitics of every level, and the mean arrival from sign-off's own extraction
of the top with the partitions' timing views.

``hclk`` clocks only the AHB-Lite slave, its registers and the fabric side of
the crossings, in the south strip, with a local tree. Its mean arrival at the
port registers is 78.3 ps at SS (R6). It is asynchronous to ``clk``. Both clocks
run at 100 MHz in scan shift.

Power
=====

The top's grid covers the whole block on M7, M8 and M9, and lands on the
partitions' M6 supply pins. Its supply pins are its M9 straps.

.. list-table:: Supply pins and grid of the top (R6, as since T3)
   :header-rows: 1
   :widths: 22 18 60

   * - Layer
     - Net
     - Straps
   * - M9 (pins)
     - VDD
     - 12 vertical straps, 1.6 um wide, centres x = 7.74 to 245.34 um at
       21.6 um, from y = 0.53 to 352.90 um
   * - M9 (pins)
     - VSS
     - 12 vertical straps, 1.6 um wide, centres x = 4.54 to 242.14 um at
       21.6 um, from y = 0.53 to 352.90 um
   * - M8
     - VDD, VSS
     - horizontal straps across the die, 1.6 um wide, 10.8 um apart for each
       net (32 of VDD, 33 of VSS)
   * - M7
     - VDD, VSS
     - vertical straps, 0.544 um wide, 10.8 um apart for each net (24 of each)

Each partition has its supply pins on M6, horizontal straps 0.288 um wide at a
pitch of 5.4 um for each net (13 of each net on a LOADER, 65 on SMEM).

The sign-off configuration of the top names no feed points, so the static IR-drop
figures feed each net with an ideal supply over all 12 of its M9 straps along
their whole length, and a partition over all of its M6 pins. Connect the chip's
grid to every M9 strap along its length. Fewer feed points give a larger drop
than the table shows. The power is that of the workload run at TT, with each
partition at the power of its own run and 5 mW added for each SRAM. The SRAM
model has typical views only, so the power and the drop are estimates.

.. list-table:: Static IR drop (R6)
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - top
     - 177.32 mW
     - 1.45% (10.20 mV)
     - 1.01% (7.09 mV)
     - 2.0%
   * - LOADER
     - 4.28 mW
     - 0.16% (1.14 mV)
     - 0.16% (1.10 mV)
     - 1.0%
   * - SMEM
     - 142.22 mW
     - 0.50% (3.53 mV)
     - 0.53% (3.69 mV)
     - 1.0%

The drops of the two levels add. The worst sum, 1.45% at the top and 0.53% in
SMEM, is 1.98% against the limit of 3%.

AHB-Lite slave
==============

The slave holds the configuration and status registers on ``hclk`` and has no
wait states. In release 1.0 it answers every transfer with OKAY, so
``ahb_readyout`` is always 1 and ``ahb_resp`` always 0. Release 1.1 uses both
outputs. It answers a transfer with the two-cycle ERROR response when the word
address is above 4, when the transfer writes STATUS, TILES, FILLS or ID, or when
``ahb_size`` is not a word. Such a transfer changes nothing and reads 0.
:doc:`interface` gives the cycles and every case.

For release 1.1:

* Connect ``ahb_readyout`` and ``ahb_resp`` to the fabric's slave-to-master
  multiplexor, and drive ``ahb_ready`` with the fabric's HREADY, which follows
  ``ahb_readyout`` during the slave's data phases. Both outputs come from flops
  on ``hclk`` and are timed against the ``ahb_*`` output budget.
* Access the registers with word transfers only. Release 1.0 carried out a byte
  or halfword write to CTRL as a word write, while release 1.1 answers it with
  ERROR and leaves CTRL as it was.
* Software that writes a read-only register or reads outside the map gets a bus
  error in release 1.1, where release 1.0 ignored the write or returned 0.
* Software tells the releases apart by ID bits [15:8], which read 1 in release
  1.1 and 0 in release 1.0. At ``LANES = 4`` ID reads 0x474C0104 in release 1.1
  and 0x474C0004 in release 1.0.
* The fabric scan chain is two flops longer (see Scan).

Release 1.1 keeps its views in ``views/glu_eco1/``.

Resets
======

The two resets are independent, and either can be applied alone in mid-traffic
with the outcome given in :doc:`interface`. Reset the tensor cores and the L1
with ``rst_n``. Hold ``test_mode`` and ``scan_en`` low in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - How to drive it
     - What it resets
     - What software does after it
   * - ``rst_n`` (core)
     - Assert at any time and hold low for at least 8 ``clk`` cycles. Release
       at any time, because it passes a two-flop synchronizer. The top's flops
       capture normally from the second edge after the release is sampled, the
       partitions from the third, and the root clock gates are held open up to
       that third edge.
     - Pending sets, staging, tile buffers, station valid bits, request and beat
       credits, the core copy of CTRL (to 0), TILES and FILLS. The SRAM rows
       are kept and the pass-through bus keeps passing.
     - Nothing. CTRL keeps its value, and a handshake round brings it back
       to the core within 300 ns of the release, after which the enabled
       LOADERs accept vectors. SYNCED can read 1 during that round, so it
       does not show that the LOADERs are running again. TILES and FILLS
       count from 0. In releases 1.0 and 1.1 a CTRL write during the reset
       can land one round later, and the LOADERs first run with the enables
       from before it.
   * - ``ahb_reset_n`` (fabric)
     - Assert and release on rising edges of ``hclk``, and hold low for at
       least one ``hclk`` cycle. It is timed as an AHB-Lite input and has no
       synchronizer.
     - CTRL (to 0), the fabric copy of the status and the AHB-Lite slave,
       which in release 1.1 also ends an ERROR response in either cycle.
       The core keeps running, receives CTRL = 0 through the handshake, and
       each LOADER stops after the vectors it has accepted.
     - Write CTRL with the enables you need, then read STATUS until SYNCED is
       1. A transfer in the first ``hclk`` cycle after the release is taken.
       STATUS, TILES and FILLS read 0 until a status round lands, then show
       the core's counts, which this reset does not change. In releases 1.0
       and 1.1 the first counts after a long reset can date from before it,
       until the next round replaces them.

The AMBA 3 AHB-Lite Protocol Specification (chapter Clock and Reset) allows an
asynchronous assertion of HRESETn, but this slave samples its reset at each
``hclk`` edge.

CTRL reaches the core, and the status reaches the fabric, through request and
acknowledge handshakes that run continuously. Each side sends from a holding
register that its own reset does not change, and after a reset it waits before
it reloads that register (6 ``hclk`` cycles for CTRL, 8 ``clk`` cycles for the
status), so that the other side never captures a register that is changing.
A CTRL write takes effect in the LOADERs at most 300 ns after the write, and
STATUS, TILES and FILLS are at most 300 ns old.

In release 2.0 the receiving side of each crossing, after its own reset,
acknowledges a round that is already pending without capturing it, so no
holding register loaded before that reset lands after it. SYNCED reads 1 only
when both the last completed CTRL round and any round in flight carry the
current CTRL value, so once software reads SYNCED = 1 the LOADERs run with CTRL
until it is written again or the core is reset. Releases 1.0 and 1.1 capture
the pending round after the release, and their SYNCED checks only the last
completed round, so it can read 1 while a round in flight carries an older
value.

At the release of ``rst_n`` a fill in cycle 0 is ignored and one in cycle 1 is
taken, and a pulse on ``tileN_credit`` in cycle 1 is ignored and one in cycle 2
is counted. Every LOADER holds 8 beat credits after the release, so return
credits only for beats received since the reset. Fills driven in the cycle in
which ``rst_n`` falls and in the cycle before it are lost. :doc:`interface`
gives each window exactly.

Crossings
=========

Every port belongs to one clock, as the budget table shows, except ``rst_n``.
The reset synchronizer and both handshakes lie in the south strip. Sign-off of
the top (R6) found the crossings below in the functional mode and no other. It
does not search the shift mode, in which only the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Crossing
     - Clocks
     - Scheme
     - Count
   * - ``rst_n`` into the reset synchronizer
     - asynchronous to ``core_clk``
     - two flops with asynchronous clear, bypassed by ``test_mode``
     - 2
   * - request and acknowledge of the CTRL and status handshakes
     - ``fab_clk`` and ``core_clk``, both ways
     - two-flop synchronizer
     - 4
   * - CTRL holding register (4 bits), status holding register (69 bits)
     - ``fab_clk`` to ``core_clk``, ``core_clk`` to ``fab_clk``
     - held while the request is pending, captured when the synchronized
       request enables it
     - 73
   * - LOADER ``req_mask`` bits that no row slot can set
     - none (tied low in the LOADER)
     - static
     - 112

Paths between the two clocks are bounded by a maximum delay of 1 ns and have
no hold requirement.

Scan
====

Both clock domains have full scan, and the chains stay inside their level. The
lengths and inversions below were traced on the final netlists, and the scan
shift simulation (``make scan-shift``) shifted 160,086 bits through the 23
chains of the top with no mismatch (R6).

.. list-table:: Scan chains (R6)
   :header-rows: 1
   :widths: 24 22 16 16 22

   * - ``scan_in`` / ``scan_out`` bit
     - Level
     - Clock
     - Flops
     - ``scan_out`` is
   * - 4N and 4N+2
     - LOADER N
     - ``clk``
     - 1,390
     - ``scan_in``
   * - 4N+1 and 4N+3
     - LOADER N
     - ``clk``
     - 1,391
     - inverted
   * - 16
     - SMEM
     - ``clk``
     - 1,562
     - ``scan_in``
   * - 17 to 19
     - SMEM
     - ``clk``
     - 1,563
     - inverted
   * - 20
     - top, core domain
     - ``clk``
     - 1,646
     - ``scan_in``
   * - 21
     - top, core domain
     - ``clk``
     - 1,647
     - inverted
   * - 22
     - top, fabric domain
     - ``hclk``
     - 103
     - inverted

In release 1.1 chain 22 also passes through the AHB-Lite slave's two response
flops, so it is two flops longer than the table gives. Take its length and
inversion from the netlist of release 1.1. Every other chain is that of release
1.0.

A full load takes 1,647 shift cycles. The kit's scan flops (SDFHx1 to SDFHx4)
have only an inverted output, so every flop in a chain inverts, and a chain
with an odd number of flops inverts as a whole. Some chains also pass through
inverters, an even number on each (up to 742), which the trace counts. A flop
therefore holds its bit of the ``scan_in`` stream inverted once for every flop
and inverter ahead of it, and a pattern tool must take that polarity from the
netlist.

Shift with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz, and
hold ``rst_n`` high. ``scan_en`` selects the scan input of every flop and opens
every clock gate, the root gates included. ``test_mode`` passes ``rst_n``
straight to the core reset, past the synchronizer, whose two flops are on no
chain. The partitions do not use ``test_mode``. Only the functional and shift
modes are constrained, so no capture cycle with ``test_mode`` high has been
timed. The pass-through stations are on chains 20 and 21, so ``tex_out``
carries scan data while ``scan_en`` is high.

Texture pass-through
====================

``tex_out`` in cycle ``c`` equals ``tex_in`` in cycle ``c - 2``, through two
stations inside the GLU. Keep the texture unit and the register file on the
north and south sides, because no other stations fit into the two cycles. The
stations have no reset and no enable and run on the ungated clock, so the bus
passes during and across either reset.

.. list-table:: Pass-through path of each bit (R6)
   :header-rows: 1
   :widths: 28 22 50

   * - Stage
     - Cell
     - Place
   * - ``tex_in`` pin
     -
     - north edge, x = 1.07 to 50.00 um (input delay 375 ps)
   * - station 1 (``tex_north_q``), cycle 1
     - SDFHx1 to SDFHx4
     - north strip, y = 348.0 to 352.4 um
   * - driver
     - BUFx12f
     - north strip beside station 1, y = 338.3 to 347.8 um
   * - repeater for the middle stretch
     - BUFx8
     - gap between LOADER 0 and LOADER 1 and the channel beside it,
       y = 246.8 to 253.8 um
   * - repeater
     - BUFx4f
     - gap between LOADER 2 and LOADER 3 and the channel beside it,
       y = 99.6 to 105.8 um
   * - station 2 (``tex_south_q``), cycle 2
     - SDFHx1 to SDFHx4
     - south strip, y = 2.4 to 7.0 um
   * - ``tex_out`` pin
     -
     - south edge, x = 1.07 to 56.27 um (output delay 375 ps)

From the driver to station 2 every bit is routed on M7 over the LOADER column,
about 320 um, and the flow keeps repair off these nets. The worst slew of the
top at SS, 0.244 ns against the limit of 0.32 ns, is at the input of a BUFx4f
repeater of the bus (sign-off, R6).

Routing over the block
======================

Route no chip signal over the GLU. The partitions use M1 to M6, the top routes
its signals on M2 to M7 and crosses the partitions on M7 alone (the
pass-through bus over the LOADER column), and M8 and M9 carry only the grid,
over the whole outline. Sign-off of the top found no signal wire above M7 and
no supply wire above M9 (R6). Connect the chip's power grid to the M9 straps as
stated under Power.

Release 2.0 (8533 grade)
========================

Drive ``clk`` with the 8533 MT/s data rate divided by eight, 1066.7 MHz
(937.5 ps). ``hclk`` stays at 400 MHz, and both clocks run at 100 MHz in scan
shift. The grade's clock tree is built again by the same script, so take the
mean clock arrivals at the port registers, and the balance of the chip's clock
that follows from them, from the grade's sign-off runs (figures
``clock_arrival_*``), not from the table of release 1.0.

Port budgets of the grade
-------------------------

Budgets count from the mean arrival of the clock at the GLU's port registers in
the grade's layout. Inputs are driven by BUFx4_ASAP7_75t_R, outputs drive
10 fF, and the minimum delay is 0 ps for every port. The core budgets are
those of release 1.0 scaled by 937.5/1066.7 and rounded up to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``idx*``
     - ``core_clk``
     - 370 ps
     - 370 ps
   * - ``tile*``
     - ``core_clk``
     - 414 ps
     - 414 ps
   * - ``l1_*``
     - ``core_clk``
     - 453 ps
     -
   * - ``tex_in``, ``tex_out``
     - ``core_clk``
     - 330 ps
     - 330 ps
   * - ``ahb_*``, ``ahb_reset_n``
     - ``fab_clk``
     - 1100 ps
     - 1100 ps
   * - ``scan_in[21:0]``, ``scan_out[21:0]``, ``scan_en``, ``test_mode`` in
       functional mode
     - ``core_clk``
     - 234.4 ps
     - 234.4 ps
   * - ``scan_in[22]``, ``scan_out[22]`` in functional mode
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - every port in scan shift
     - 10 ns clocks
     - 2.5 ns
     - 2.5 ns

Paths between the two clocks, and the path from ``rst_n`` to the reset
synchronizer, are bounded by a maximum delay of 937.5 ps with no hold
requirement. For example, an ``idxN_row`` bit must reach its pin at most 370 ps
after the clock edge reaches the GLU's port registers.

Partition port budgets of the grade
-----------------------------------

The partition pins and their places are those of release 1.0. The budgets
below changed for the grade, and every other LOADER budget and every SMEM budget
is that of release 1.0. :doc:`plan` derives each of them in its section on
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - LOADER pins
     - Release 1.0
     - Release 2.0
   * - ``idx_valid``, ``idx_transpose``, ``idx_row*``
     - input 540 ps
     - input 490 ps
   * - ``idx_ready``
     - output 615 / 0 ps
     - output 480 / -30 ps
   * - ``tile_valid``, ``tile_beat*``, ``tile_data*``
     - output 680 / -40 ps
     - output 624 / -40 ps
   * - ``tile_credit``
     - input 560 ps
     - input 504 ps
   * - ``cfg_enable``
     - input 300 / 0 ps
     - input 300 / 20 ps
   * - ``scan_in``, ``scan_out``
     - input and output 800 ps
     - input and output 600 ps

``cfg_enable`` must change no earlier than 20 ps after the LOADER's mean clock
arrival, which a register of the top's south strip gives. ``idx_ready`` now holds 30 ps after the LOADER's mean clock arrival, so the top
puts no hold cells between it and the ``idxN_ready`` port. The port budget
check measures every partition budget of the grade at the four LOADER
placements on its final layouts. On the top of run R10 every pin held its
budget in both modes at SS and FF, with 43.9 ps to spare in setup (tile outputs
of ``u_loader2``) and 18.1 ps in hold (its request outputs), run B4.

Views and hand-off of the grade
-------------------------------

Each level of the grade keeps its views in a folder of its own:
``views/loader_8533/``, ``views/smem_8533/`` and ``views/glu_8533/``. Each
holds the LEF abstract of the level (``glu_loader.lef``, ``glu_smem.lef`` or
``glu.lef``) and its Liberty models at SS, TT and FF (``glu_loader_ss.lib`` and
so on). The flow writes the LEF and the SS model in one session and each other
corner's model in a session of its own, from the final database and its
extracted parasitics. A partition's session also writes the mean register
clock arrival of its corner, which the top's layout stages use to time the
partitions at their budgets. The top's model of each corner is timed with the
partitions' models of that corner. ``make handoff-commit-views-8533`` copies
the views into these folders with their manifest, and sign-off compares the
committed views with a rebuild.

``make handoff-8533`` writes the grade's hand-off folder,
``build/handoff_8533``, with its manifest. It holds for every level the GDS, the
LEF, the Liberty models at the three corners, the netlist with and without
supplies, the physical netlist, the SPEF and the SDC of both modes, and the
top's H-tree, flat timing, clock target and port budget reports, as the
hand-off of release 1.0 does. Run ``make flat-timing-8533 clock-targets-8533``
first, because the hand-off copies their reports.

Building each release
=====================

All three releases are built from one checkout, each in its own folders.

.. list-table::
   :header-rows: 1
   :widths: 12 32 28 28

   * - Release
     - Make targets
     - Build folders
     - Views and hand-off
   * - 1.0
     - ``make final-loader views-loader final-smem views-smem``, then
       ``make final-glu views-glu``
     - ``build/loader``, ``build/smem``, ``build/glu``
     - ``views/loader/``, ``views/smem/``, ``views/glu/``,
       ``build/handoff``
   * - 1.1
     - ``make final-glu_eco1 views-glu_eco1``, on the top of release 1.0
     - ``build/glu_eco1``
     - ``views/glu_eco1/``, ``build/handoff_glu_eco1``
   * - 2.0
     - ``make layouts-8533``, or by level, such as
       ``make final-loader_8533 views-loader_8533``
     - ``build/loader_8533``, ``build/smem_8533``, ``build/glu_8533``
     - ``views/loader_8533/``, ``views/smem_8533/``, ``views/glu_8533/``,
       ``build/handoff_8533``

``make layouts`` builds release 1.0, then the ECO of release 1.1, then the
grade. ``make signoff`` runs ``make layouts``, the whole sign-off of every level
of the three releases and the project's own checks. The released levels
(``loader``, ``smem``, ``glu`` and ``glu_eco1``) always run with ``--release``.

A target of the grade is a target of the flow with the suffix ``_8533``, such
as ``synth-loader_8533``, ``place-smem_8533``, ``final-glu_8533`` or
``views-glu_8533``. It runs the flow's own target with ``GRADE=8533``, after it
has made the outline of release 1.0 and the patched sources of release 1.1,
which the grade reads. ``make layouts-8533`` builds the grade's partitions
first and then its top, because the top reads the partitions' views. The
project's checks, hand-off and pictures of the grade take the suffix ``-8533``
(``make flat-timing-8533``, ``make targets-8533``, ``make handoff-8533`` and the
like), and write into folders that carry the grade's name.
