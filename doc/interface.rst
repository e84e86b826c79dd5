=============
GLU interface
=============

The GLU faces four tensor cores on its west edge, each with an index port and a
tile port. The L1 fill/store port and the texture return bus enter on the north
edge. The texture bus leaves on the south edge, where the AHB-Lite slave, the
clocks, the resets and the scan ports also lie. Timing figures, pipeline depths
and reset edges are defined in :doc:`plan`.

This document describes release 1.1. Release 1.1 changes only the AHB-Lite
slave, and wherever release 1.0 behaves differently, the text gives both.
Release 2.0 has the ports and registers of release 1.1 at a faster core clock,
and the function of release 1.1 cycle for cycle except in the clock-domain
crossings, which release 2.0 mends (see Registers). Otherwise only its clock and
port budgets differ (see Clock and port budgets).

Ports of ``glu``
================

``N`` runs from 0 to 3 and names the LOADER and its tensor core. Every port has
a buffer in ``glu``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 18 38

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 8 core cycles
   * - ``hclk``
     - in
     - 1
     - ``fab_clk``
     -
   * - ``ahb_reset_n``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted and released on ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - both 0 in functional mode
   * - ``scan_in``
     - in
     - 23
     -
     - chain inputs, see the test section of :doc:`plan`
   * - ``scan_out``
     - out
     - 23
     -
     - chain outputs
   * - ``idxN_valid``
     - in
     - 1
     - core
     - vector offered
   * - ``idxN_transpose``
     - in
     - 1
     - core
     - send this vector's tile transposed
   * - ``idxN_row``
     - in
     - 192
     - core
     - index of slot ``s`` at ``[12s+11:12s]``, s = 0 to 15
   * - ``idxN_ready``
     - out
     - 1
     - core
     - LOADER N takes a vector
   * - ``tileN_valid``
     - out
     - 1
     - core
     - beat present, registered
   * - ``tileN_beat``
     - out
     - 2
     - core
     - beat number 0 to 3, registered
   * - ``tileN_data``
     - out
     - 512
     - core
     - row ``i`` of the beat at ``[128i+127:128i]``, registered
   * - ``tileN_credit``
     - in
     - 1
     - core
     - a one-cycle pulse returns one beat credit
   * - ``l1_valid``
     - in
     - 1
     - core
     - fill this cycle
   * - ``l1_addr``
     - in
     - 10
     - core
     - group ``k`` of four rows
   * - ``l1_data``
     - in
     - 512
     - core
     - row ``4k+j`` at ``[128j+127:128j]``
   * - ``tex_in``
     - in
     - 544
     - core
     - texture return bus from the north
   * - ``tex_out``
     - out
     - 544
     - core
     - ``tex_in`` of two cycles before
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - HADDR, bits [1:0] unused
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE, ignored by release 1.0, decoded by release 1.1
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT, always 1 in release 1.0. In release 1.1 low in the first
       ERROR cycle, from a flop.
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, always 0 (OKAY) in release 1.0. In release 1.1 high in both
       ERROR cycles, from a flop.
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA

Clock and port budgets
======================

``clk`` carries the LPDDR5X data rate divided by eight. Releases 1.0 and 1.1
serve the 7500 MT/s grade, and release 2.0 serves the 8533 MT/s grade. Every
figure in this document that is counted in cycles holds in all three releases.

A budget is the time outside the GLU, counted from the mean arrival of the
clock at the GLU's port registers. An input must arrive within its budget, and
an output gives the receiver its budget after the port. Every minimum delay is
0 ps. :doc:`integration` gives the mean arrivals, the drivers and the loads.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Ports
     - Clock
     - Releases 1.0 and 1.1
     - Release 2.0
   * - period of ``clk``
     - ``core_clk``
     - 1066.7 ps (937.5 MHz)
     - 937.5 ps (1066.7 MHz)
   * - period of ``hclk``
     - ``fab_clk``
     - 2500 ps (400 MHz)
     - 2500 ps (400 MHz)
   * - ``idxN_*`` input and output
     - ``core_clk``
     - 420 ps
     - 370 ps
   * - ``tileN_*`` input and output
     - ``core_clk``
     - 470 ps
     - 414 ps
   * - ``l1_*`` input
     - ``core_clk``
     - 515 ps
     - 453 ps
   * - ``tex_in`` input, ``tex_out`` output
     - ``core_clk``
     - 375 ps
     - 330 ps
   * - ``ahb_*`` and ``ahb_reset_n``
     - ``fab_clk``
     - 1100 ps
     - 1100 ps
   * - ``scan_in[21:0]``, ``scan_out[21:0]``, ``scan_en``, ``test_mode`` in
       functional mode
     - ``core_clk``
     - 266.7 ps
     - 234.4 ps
   * - ``scan_in[22]``, ``scan_out[22]`` in functional mode
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - every port in scan shift, both clocks at 10 ns
     -
     - 2.5 ns
     - 2.5 ns
   * - ``rst_n`` to the reset synchronizer, maximum delay
     - asynchronous
     - 1 ns
     - 937.5 ps

Index ports
===========

A vector is accepted at a rising edge of ``clk`` at which ``idxN_valid`` and
``idxN_ready`` are both high. ``idxN_transpose`` and ``idxN_row`` are sampled
with it. ``idxN_ready`` comes from a flop ANDed with the LOADER's enable, so it
never depends on ``idxN_valid`` in the same cycle, and a vector offered while
``idxN_ready`` is low is not taken. ``idxN_ready`` is low while LOADER N is
disabled, while the core reset is active, and after a core reset until the CTRL
copy has landed. When enabled, it is high when the rule in the plan's section on
accepting the next vector allows.

Each index names a row of shared memory (bank ``index[3:0]``, SRAM address
``index[11:4]``). A row is 128 bits and holds 8 BF16 or 16 FP8 elements. The GLU
does not interpret the elements except when it transposes.

Tile ports
==========

Each accepted vector produces exactly one tile on the same port. Tiles of one
LOADER leave in acceptance order, and the four ports are independent of one
another. A tile is four beats in four consecutive cycles with ``tileN_beat``
counting 0 to 3. ``tileN_valid`` is low while no beat is sent, and beat 0 can
follow the previous tile's beat 3 directly. The beat formats are given in the
plan (row-major, or transposed by 8x8 BF16 blocks).

Without bank conflicts or fills, beat 0 of a vector with D distinct rows leaves
13 + D cycles after the handshake at ``LANES = 4`` (29 for 16 distinct rows),
or in the cycle after the previous tile's beat 3 if that is later. At
``LANES = 8`` a vector of 16 distinct rows into an idle LOADER leaves beat 0
after 21 cycles. The latency limit is 30 cycles. At ``LANES = 4`` this holds
for every vector, into an idle LOADER, in a burst from idle and back to back at
peak.

Beat credits
------------

A LOADER holds 8 beat credits after a core reset. A tile starts only when the
LOADER holds at least 4, and each beat uses one. Each cycle in which
``tileN_credit`` is high returns one credit, also in a cycle in which a beat
leaves. A pulse counts from the cycle after it, so with three credits held, a
pulse in cycle c lets beat 0 leave in cycle c + 2 at the earliest. The LOADER
counts credits in a 4-bit count without saturation, so the tensor core must
never let it hold more than 15. While credits are withheld, complete tiles wait
in their buffers and the LOADER stops accepting vectors once both buffers are
taken.

Return one credit for each beat received since the core reset. A pulse in
cycle 1 after the release of ``rst_n`` is ignored. Every pulse from cycle 2 on
is counted while the LOADER's clock runs, which is always the case while beats
are owed. A surplus pulse (for a beat received before the reset) in cycle 2
gives the LOADER nine credits, so the tensor core then receives a ninth beat and
must have room for it. A surplus pulse after cycle 2 is counted if the LOADER
is enabled or busy in the pulse's cycle, and lost otherwise. An idle LOADER is
enabled in exactly the cycles in which ``idxN_ready`` is high.

L1 fill port
============

Every cycle in which ``l1_valid`` is high writes the four rows of group
``k = l1_addr``, rows ``4k`` to ``4k+3``, which lie in banks ``4(k mod 4)`` to
``4(k mod 4)+3`` at SRAM address ``k/4``. The port has no ready, and a fill is
never refused outside the reset windows. A write replaces the whole row. FILLS
counts the accepted fill cycles.

A fill always wins its four banks, so reads of a bank wait while fills to it
continue. A fill to a bank in every cycle holds off every read of that bank for
as long as the stream lasts. Because the port has no ready, the L1 must leave
gaps in its fills to a bank whose rows are being read.

Texture pass-through
====================

``tex_out`` in cycle ``c`` equals ``tex_in`` in cycle ``c - 2``. The two
stations have no reset and no enable, so the bus also passes during and across
either reset.

AHB-Lite slave and registers
============================

The slave follows the AMBA 3 AHB-Lite Protocol Specification (chapter
Transfers). A transfer starts in an address phase with ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` high at an ``hclk`` edge. IDLE and BUSY
transfers, and address phases with ``ahb_sel`` or ``ahb_ready`` low, are not
sampled. The slave decodes the word address ``ahb_addr[11:2]`` and does not
read ``ahb_addr[1:0]``, so use word-aligned addresses.

A transfer that the slave serves completes with no wait state and the OKAY
response. A write updates its register at the end of its data phase (the next
``hclk`` edge), and a read in the cycle right after a write to the same register
returns the new value. ``ahb_rdata`` carries the read data in the data phase of
a read.

The releases differ in the transfers that are not plain register accesses.
Release 1.0 gives every transfer OKAY, so ``ahb_readyout`` is always 1 and
``ahb_resp`` always 0. It treats every HSIZE as a word access at the word
address given, returns 0 for reads of unmapped addresses, and ignores writes to
read-only and unmapped addresses. Release 1.1 answers these transfers with the
ERROR response. A transfer gets ERROR when at least one of the following holds
in its address phase:

* its word address ``ahb_addr[11:2]`` is above 4 (byte address 0x014 and up),
* it writes a read-only register (STATUS, TILES, FILLS or ID),
* ``ahb_size`` is not 0b010 (a word), to any address and in either direction.

A transfer that meets several causes gets one ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Release 1.0
     - Release 1.1
   * - word read, word address 0 to 4
     - OKAY, register value
     - OKAY, register value
   * - word write to CTRL
     - OKAY, CTRL written
     - OKAY, CTRL written
   * - word write to STATUS, TILES, FILLS or ID
     - OKAY, nothing written
     - ERROR, nothing written
   * - word read, word address above 4
     - OKAY, reads 0
     - ERROR, reads 0
   * - word write, word address above 4
     - OKAY, nothing written
     - ERROR, nothing written
   * - read of any other size
     - OKAY, as a word read of that address
     - ERROR, reads 0
   * - write of any other size
     - OKAY, as a word write to that address (CTRL takes ``ahb_wdata[3:0]``)
     - ERROR, nothing written

ERROR response
--------------

This section applies to release 1.1. The ERROR response takes the two data-phase
cycles that AHB-Lite defines. The answered transfer's address phase is sampled
at edge ``A``, the first ERROR cycle lies between ``A`` and ``A+1``, and the
second between ``A+1`` and ``A+2``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 44

   * - Cycle
     - ``ahb_readyout``
     - ``ahb_resp``
     - ``ahb_rdata``
     - Address phase offered in the cycle
   * - first ERROR cycle
     - 0
     - 1
     - 0
     - not sampled, because ``ahb_ready`` is low
   * - second ERROR cycle
     - 1
     - 1
     - 0
     - sampled at ``A+2`` and handled as usual

``ahb_readyout`` and ``ahb_resp`` come from flops on ``hclk``, so they change
only after an ``hclk`` edge. ``ahb_ready`` must follow ``ahb_readyout`` during
the slave's data phases, as AHB-Lite requires, which keeps the first ERROR cycle
from sampling an address phase.

The transfer offered in the second ERROR cycle is served or answered on its own
terms, whether it names the same register or another. An answered one starts
its first ERROR cycle at ``A+2``, so ERROR responses can follow back to back. A
master may instead cancel its next transfer by offering IDLE in the second
ERROR cycle.
From ``A+2`` on, unless a new ERROR response starts there, ``ahb_readyout`` is 1
and ``ahb_resp`` is 0.

An answered write changes no register. CTRL keeps its value, so no new value
crosses to the core, SYNCED does not change and the LOADERs keep their enables.
An answered read returns 0 in both ERROR cycles.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 15 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [3:0] enable of LOADER N in bit N. Other bits read 0.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [3:0] LOADER N busy in bit N. [4] SMEM busy. [8] SYNCED, set when the
       last completed CTRL round carried the current CTRL value and, in
       release 2.0, a round in flight carries it too. SYNCED is 0 until the
       first handshake after a fabric reset completes. Other bits read 0.
   * - 0x008
     - TILES
     - RO
     - 0
     - tiles sent by all LOADERs since the last core reset, wraps at 32 bits
   * - 0x00C
     - FILLS
     - RO
     - 0
     - fill cycles accepted since the last core reset, wraps at 32 bits
   * - 0x010
     - ID
     - RO
     - constant
     - [31:16] 0x474C. [15:8] revision, 1 in releases 1.1 and 2.0 and 0 in
       release 1.0. [7:0] ``LANES``. At ``LANES = 4`` ID reads 0x474C0104 in
       releases 1.1 and 2.0 and 0x474C0004 in release 1.0.

Software tells release 1.0 from the later releases by ID bits [15:8]. Releases
1.1 and 2.0 read the same ID, since their ports and registers are the same.

CTRL reaches the core, and STATUS, TILES and FILLS reach the fabric, through
handshake rounds between the clock domains. A CTRL write takes effect in the
LOADERs when its copy lands in the core, at most 300 ns after the write, and
SYNCED reads 1 once that round completes, until CTRL changes. STATUS, TILES and
FILLS show core values that are at most 300 ns old.

In release 2.0 a read of SYNCED = 1 is never followed by LOADERs that run with
another value while CTRL is unchanged and the core is not reset, because the
core copy is either the value of the last completed round or that of the round
in flight, and SYNCED checks both. In releases 1.0 and 1.1 SYNCED checks only
the last completed round. It can then read 1 while a round in flight carries an
older value, which lands in the core after the read.

After the release of either reset alone, the core copy of CTRL lands within
300 ns. After a core reset alone the core copy is 0 until the next round lands,
and SYNCED can still read 1 during that round, because the fabric side does not
see the core reset. While the core reset is active, STATUS, TILES and FILLS keep
the values of the last status round before it. After a fabric reset they read 0
until a status round lands, and then show the core's counts, which a fabric
reset does not change.

In release 2.0 the receiving side of a crossing never captures a value that was
loaded before its own reset. A round that is pending at the release is
acknowledged without a capture, so the first CTRL copy after a core reset
carries CTRL as it is after the release, and the first counts after a fabric
reset come from the first status round that starts after the release. In
releases 1.0 and 1.1 the round that is pending at the release lands first. A
CTRL write made during a core reset can then reach the core one round later, and
until it does the LOADERs run with the enables from before the write. After a
fabric reset, STATUS, TILES and FILLS first show counts loaded before the reset,
which are as old as the reset is long, and the next round brings counts at most
300 ns old.

Partition pins
==============

The LOADER and SMEM talk through one register station per direction in the
channel of ``glu`` (request station, credit station and return station for each
LOADER). ``PICKS = LANES/4``.

LOADER (``glu_loader``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 13 57

   * - Pin
     - Dir
     - Width
     - Notes
   * - ``clk``
     - in
     - 1
     - core clock from the LOADER's root clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset (``part_rst_n``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``scan_out`` tied to 0 until the chains are stitched
   * - ``cfg_enable``
     - in
     - 1
     - enable from ``glu`` (``ctrl_landed`` AND ``ctrl_copy[N]``, registered)
   * - ``busy``
     - out
     - 1
     - OR of state flops, no register
   * - ``stat_tile``
     - out
     - 1
     - registered one-cycle pulse, high with beat 3 of each tile
   * - ``idx_valid``, ``idx_transpose``
     - in
     - 1 each
     - from ``idxN_*``
   * - ``idx_row``
     - in
     - 192
     -
   * - ``idx_ready``
     - out
     - 1
     - ready flop AND ``cfg_enable``
   * - ``tile_valid``, ``tile_beat``, ``tile_data``
     - out
     - 1, 2, 512
     - tile output register, west edge
   * - ``tile_credit``
     - in
     - 1
     -
   * - ``req_valid``
     - out
     - 8
     - row slot valid, packed from slot 0, oldest first
   * - ``req_index``
     - out
     - 96
     - slot ``s`` at ``[12s+11:12s]``
   * - ``req_mask``
     - out
     - 128
     - slot ``s`` at ``[16s+15:16s]``, bit ``k`` set when tile slot ``k``
       takes this row. Bits below ``s`` of slot ``s`` are always 0.
   * - ``req_buf``
     - out
     - 1
     - tile buffer of every row in the transfer
   * - ``crd``
     - in
     - ``PICKS``
     - one request credit for each bit set
   * - ``rsp_valid``
     - in
     - ``PICKS``
     - return lane ``l`` valid
   * - ``rsp_data``
     - in
     - 128 x ``PICKS``
     - row data of lane ``l`` at ``[128l+127:128l]``
   * - ``rsp_mask``
     - in
     - 16 x ``PICKS``
     - slot mask of lane ``l``
   * - ``rsp_buf``
     - in
     - ``PICKS``
     - tile buffer of lane ``l``

SMEM (``glu_smem``)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Pin
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk`` from the SMEM root clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``scan_out`` tied to 0 until the chains are stitched
   * - ``reqN_valid``
     - in
     - 8
     - from request station N
   * - ``reqN_index``
     - in
     - 96
     -
   * - ``reqN_mask``
     - in
     - 128
     -
   * - ``reqN_buf``
     - in
     - 1
     -
   * - ``crdN``
     - out
     - ``PICKS``
     - credit register, a grant of cycle t is high in t + 1
   * - ``rspN_valid``
     - out
     - ``PICKS``
     - lane register
   * - ``rspN_data``
     - out
     - 128 x ``PICKS``
     -
   * - ``rspN_mask``
     - out
     - 16 x ``PICKS``
     -
   * - ``rspN_buf``
     - out
     - ``PICKS``
     -
   * - ``fill_valid``
     - in
     - 1
     - from the fill register
   * - ``fill_addr``
     - in
     - 10
     -
   * - ``fill_data``
     - in
     - 512
     -
   * - ``busy``
     - out
     - 1
     - OR of state flops, no register

A request transfer holds up to eight rows of one batch of one vector, so all its
rows share ``req_buf``. SMEM takes every transfer that arrives, because the
LOADER never sends more rows than its credits allow. Every grant returns one
credit in the next cycle on ``crdN``. Each lane carries one granted row back
with its slot mask and buffer bit, and a LOADER receives at most ``PICKS`` rows
a cycle.

Where requests meet
===================

Fill and read of one row
   A fill driven in cycle ``c`` is written at the end of cycle ``c + 3``. A
   vector accepted in cycle ``c - 4`` or later returns the new row. For a
   vector accepted in cycle ``c - 5`` or earlier the order is free, and the
   tile carries either the old or the new row. Without conflicts, the row in
   slot 0 of a vector accepted in cycle ``c - 5`` is granted in cycle
   ``c + 1`` and returns the old data.

Two fills of one row
   Fills are written in the order in which they were driven, and a later fill
   replaces the whole row. A read sees the last fill that the window above
   places before it.

Fills and reads of one bank
   A fill takes its four banks in SMEM's fill input register cycle and always
   wins them. A read of a taken bank waits while the LOADER picks its next
   oldest row in another bank, and it waits for as long as fills keep taking
   its bank (see L1 fill port). Every cycle in which no fill takes a bank lets
   one waiting read of that bank through. A stream of consecutive groups takes
   each bank one cycle in four. The latency limit and the throughput figures
   hold only for cycles without fills.

Several LOADERs on one bank
   Each bank grants one of the LOADERs that picked it, round robin. Its
   pointer moves past the winner on each grant and stays where it is in a cycle
   in which a fill takes the bank. Without fills a LOADER waits for at most
   three grants to other LOADERs. Two LOADERs that read the same row each get
   their own read.

Duplicate indices in a vector
   A row named by several slots is read once and written into every slot that
   names it. All-equal indices and vectors in one bank complete like any other
   vector.

CSR write during traffic
   A CTRL write takes effect when the copy lands in the core. When a LOADER's
   enable is cleared, ``idxN_ready`` falls in the cycle in which the enable
   drops, and the LOADER finishes every vector it has accepted and sends its
   tiles as credits allow. Its clock gate closes only when it is idle with all
   beat credits back. When the enable is set, ``idxN_ready`` can rise in the
   cycle in which the enable rises.

AHB-Lite transfers after an ERROR
   In release 1.1 the transfer offered in the second ERROR cycle is handled on
   its own terms (see ERROR response). A byte write to CTRL answered with
   ERROR, followed at once by a word read of CTRL, reads the value that CTRL
   held before the byte write.

Beat credits
   See the beat credit rules above. A credit pulse and a beat in one cycle both
   count, and a surplus credit lets one more beat out.

Requests at reset edges
   The windows are in the table below.

Reset edges at the ports
========================

Edges and cycles are counted as in the plan's section on resets. ``E0`` is the
first rising edge of ``clk`` at which ``rst_n`` is sampled high, cycle ``k``
lies between ``Ek`` and ``Ek+1``, and an assertion of ``rst_n`` falls in cycle
``d`` at least 100 ps before ``Ed+1``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Release of ``rst_n``
     - Assertion of ``rst_n`` in cycle ``d``
   * - ``l1_*``
     - cycle 0 ignored, cycle 1 and later taken
     - cycle ``d - 2`` and earlier written, ``d - 1`` and ``d`` lost
   * - ``tileN_credit``
     - cycle 1 and earlier ignored, cycle 2 and later taken
     - every credit forgotten, 8 held again after release
   * - ``idxN_ready``
     - low until the CTRL copy has landed
     - low from cycle ``d + 1``, vectors accepted before are dropped
   * - ``tileN_valid``
     - low until the first tile
     - may be high up to cycle ``d + 1``, low from cycle ``d + 2``
   * - ``tex_out``
     - passes
     - passes
   * - SRAM rows
     - kept
     - kept

With ``test_mode`` high the reset synchronizer is bypassed, so ``rst_n`` reaches
the top level's flops directly. A fill driven in the cycle in which ``rst_n``
rises is then written and counted in FILLS. The tester uses this to control reset from the
scan ports.

A fabric reset is sampled at ``hclk`` edges. An AHB-Lite transfer whose address
phase falls in a cycle in which ``ahb_reset_n`` is low is ignored and gets no
ERROR response, and one in the first cycle in which ``ahb_reset_n`` is high is
accepted. A write whose data phase ends at an edge at which ``ahb_reset_n`` is
low is not carried out, and CTRL reads 0. In release 1.1, when ``ahb_reset_n``
is low in either ERROR cycle, the slave returns to idle at the edge that ends
that cycle. From that edge ``ahb_readyout`` is 1 and ``ahb_resp`` is 0, and the
rest of the ERROR response is not driven. A core reset does not disturb the
AHB-Lite slave, and a fabric reset does not disturb the core ports. After a
fabric reset alone the LOADERs accept vectors until CTRL = 0 reaches the core,
and complete every vector they have accepted.
