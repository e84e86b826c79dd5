=================
Integration notes
=================

The GLU is a hard block of 252.61 by 353.43 um with one instance per shader
core. Its
four LOADERs face the tensor cores on the west edge, the L1 and the texture unit
connect on the north edge, and the register file, the AHB-Lite fabric, the
clocks, the resets and scan connect on the south edge. The ports and registers
are specified in :doc:`interface`, and the floorplan, clock tree and power grid
in :doc:`plan`.

Ports and edges
===============

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - Edge
     - Ports (N = 0 to 3)
     - Pins
     - Placement
   * - West
     - ``idxN_valid``, ``idxN_transpose``, ``idxN_row[191:0]``,
       ``idxN_ready``, ``tileN_valid``, ``tileN_beat[1:0]``,
       ``tileN_data[511:0]``, ``tileN_credit``
     - 4 x 711
     - at LOADER N's band, north to south, on M4 and M6
   * - North
     - ``tex_in[543:0]``, then ``l1_valid``, ``l1_addr[9:0]``,
       ``l1_data[511:0]``
     - 1,067
     - x = 1 to 97 um, shared by pin count, on M5 and M7
   * - South
     - ``tex_out[543:0]`` (x = 1 to 56 um), every ``ahb_*`` port,
       ``ahb_reset_n``, ``hclk`` and ``rst_n`` (x = 57 to 91 um), ``clk``
       (x = 92.26 um, M7), ``scan_en``, ``test_mode``, ``scan_in[22:0]``,
       ``scan_out[22:0]`` (x = 93 to 97 um)
     - 682
     - on M5 and M7 except ``clk``

Every port has a buffer in the GLU. Keep the texture unit and the register file
on the north and south sides, because the pass-through bus has exactly two
cycles and both its stations lie inside the GLU.

Port budgets
============

Budgets are taken from the mean arrival of the clock at the GLU's registers.
Inputs are driven by BUFx4_ASAP7_75t_R and outputs drive 10 fF. The maximum
delay is given, and the minimum delay is 0 ps for every port.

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

Clock entry and taps
====================

``clk`` carries the core clock, the LPDDR5X data rate divided by eight, shared
with the memory controllers' data path. The GLU has no divider, so drive ``clk``
with that clock itself. It enters on the south edge below the channel
(x = 92.26 um). Inside, an H-tree on M7 and M6 runs up the channel to a root at
mid-height and ends at one tap for each LOADER and one for SMEM, and the top's
own flops get taps of the same tree. The insertion delay is under 595 ps and is
estimated at about 500 ps. Use the insertion delay from the GLU's timing views
when you balance ``clk`` against the tensor cores, the L1 and the register file.

``hclk`` clocks only the AHB-Lite slave and its registers, in the south strip,
and is asynchronous to ``clk``. Both clocks run at 100 MHz in scan shift.

Power connection
================

The GLU's grid runs on M7, M8 and M9 over the whole block. Its supply pins are
its M9 straps of VDD and VSS, 1.6 um wide at a pitch of 21.6 um, which run north
to south over the whole block. The static IR-drop figures of the GLU feed each
net over all of its M9 pins, so the chip's grid must connect every M9 strap
along its length. The top grid's share of the IR-drop limit is 2.0% and each
partition's is 1.0%. Each SRAM is taken at 5 mW.

Resets
======

* ``rst_n`` may be asserted at any time, must stay low for at least 8 core
  cycles, and may be released at any time, because it is synchronized inside.
* Reset the tensor cores and the L1 with ``rst_n``. After the release every
  LOADER holds 8 beat credits, so a tensor core must not return credits for
  beats it received before the reset. A LOADER ignores a credit in cycle 1
  after the release and counts one in cycle 2, and it then sends one beat more
  than the tensor core's 8 slots.
* Assert and release ``ahb_reset_n`` on rising edges of ``hclk``. The AMBA 3
  AHB-Lite Protocol Specification (chapter Clock and Reset) allows an
  asynchronous assertion of HRESETn, but this slave samples its reset at each
  ``hclk`` edge and has no synchronizer on it.
* The two resets are independent, and either can be applied alone in
  mid-traffic with the outcome given in :doc:`interface`.
* Hold ``test_mode`` and ``scan_en`` low in functional mode.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Count
     - Ports
   * - LOADER N
     - 4 each
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
   * - SMEM
     - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``
   * - top, core domain
     - 2
     - ``scan_in[21:20]``, ``scan_out[21:20]``
   * - top, fabric domain
     - 1
     - ``scan_in[22]``, ``scan_out[22]``

Shift with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz. The
fabric chain shifts on ``hclk`` and the others on ``clk``. With ``test_mode``
high, ``rst_n`` reaches the flops directly, past the reset synchronizer, whose
two flops are not on any chain. Every clock gate passes the clock while
``scan_en`` is high.
