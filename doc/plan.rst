========================================
Gather-load unit: plan and specification
========================================

The gather-load unit (GLU) serves one shader core. It takes vectors of 16 row
indices from the operand collector, reads each distinct row once from a 64 KB
banked shared memory, and sends the requesting tensor core a tile of 16 rows as
four 512-bit beats, row-major or transposed by 8x8 BF16 blocks. It is built in
ASAP7 for a core clock of 937.5 MHz as one top level, ``glu``, with two hardened
partitions: ``glu_loader`` (four instances) and ``glu_smem`` (one instance).

This plan is the GLU's specification. The behaviour at the ports and registers
is given in :doc:`interface`, and the chip-level view in :doc:`integration`. It
covers release 1.0, release 1.1, which changes only the AHB-Lite slave as an
ECO on the layout of release 1.0 (see Release 1.1), and release 2.0, which is
the function of release 1.1 with both clock-domain crossings mended, laid out
again for a core clock of 1066.7 MHz (see Release 2.0 (8533 grade)).

Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 10 13 15 10 10 10 32

   * - Level
     - RTL top
     - Instances
     - Planned cells
     - Synthesized cells
     - Placed cells
     - Contents
   * - top
     - ``glu``
     - 1
     - 8,000
     - 9,337
     - 19,644
     - port buffers, request, credit and return stations, pass-through
       stations, fill register, AHB-Lite registers, crossings, reset
       synchronizer, root clock gates
   * - LOADER
     - ``glu_loader``
     - ``u_loader0`` to ``u_loader3``
     - 21,000 each
     - 15,206 each
     - 17,692 each
     - input register, duplicate finder, request register, credit counters,
       two 2,048-bit flop tile buffers, tile output
   * - SMEM
     - ``glu_smem``
     - ``u_smem``
     - 20,000
     - 34,087
     - 42,257
     - staging registers, four 8-entry pending sets, 16 bank arbiters, 16
       banks of ``fakeram_256x128``, return crossbar, fill path
   * - total
     -
     -
     - 112,000
     - 104,248
     - 132,669
     -

Cell counts exclude the 16 SRAM macros. The synthesized counts are those of the
first synthesis at ``LANES = 4``, before scan insertion (run S1). The placed
counts are those of step B2h of run B2 after placement (``make place``), whose
layouts run R6 rebuilt byte for byte; they include the taps and the buffers of
placement repair, and the top's own count includes about 4,555 port buffers.
Routing adds the clock trees, hold cells and repair: the levels route to 20,766
cells a LOADER, 44,529 in SMEM and 22,586 in the top, 150,179 in all (B2h and
R6). The placed total lies above the planned 112,000, mostly in SMEM and in the
top's port buffers.

SRAMs, clock gates and synchronizers sit behind wrappers
(``glu_sram_256x128``, ``glu_clock_gate``, ``glu_sync`` and
``glu_reset_sync``). The kit's simulation model of ``fakeram_256x128`` ORs new
data into the old word, so the project uses its own model of the macro at every
level. In that model a write replaces the word, read data is valid in the cycle
after an access, is unknown after a cycle without ``ce_in``, and an access that
writes and reads returns the old word.

Return lanes
------------

The parameter ``LANES`` sets the number of return lanes. It is 4 or 8. Every
LOADER gets ``PICKS = LANES/4`` lanes and picks that many pending rows a cycle,
so only 4 and 8 keep the four LOADER instances identical. The RTL asserts this
at elaboration. At ``LANES = 8`` a LOADER's two picks in one cycle are in
different banks.

``LANES`` is 4. It was fixed at the first synthesis, where the total at
``LANES = 4`` came nearer the planned 112,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesized cells
     - ``LANES = 4``
     - ``LANES = 8``
   * - LOADER, each
     - 15,206
     - 19,825
   * - SMEM
     - 34,087
     - 44,437
   * - ``glu`` own
     - 9,337
     - about 11,116
   * - total
     - 104,248
     - about 134,853

``LANES = 8`` has a limit of its own. A tile buffer is free only once its tile
starts to leave, so with two buffers a LOADER accepts vector ``n + 2`` in the
cycle of tile ``n``'s beat 0 at the earliest. At a latency of 21 cycles this
caps a LOADER at about 10.5 cycles a tile instead of the 8 cycles that two picks
a cycle would allow.
Every figure below is for ``LANES = 4`` unless ``LANES = 8`` is named.

Data flow
=========

A LOADER accepts a vector when ``idxN_valid`` and ``idxN_ready`` are both high.
The duplicate finder compares all 120 pairs of the 16 12-bit indices. Slot ``i``
is a first occurrence when no lower slot holds the same index, and the slot mask
of a first occurrence has bit ``k`` set for every slot ``k`` that holds that
index. The distinct rows, in slot order, form batch 0 (the first eight) and
batch 1 (the rest).

Rows leave the request register in transfers of up to eight rows of one batch,
oldest first, and never more rows than the LOADER holds request credits. Each
row carries its index (bank ``index[3:0]``, SRAM address ``index[11:4]``), its
slot mask and the number of its tile buffer. SMEM keeps, for each LOADER, a
staging register of eight row slots in front of an 8-entry pending set ordered
by age. Staged rows move into free entries in arrival order at the end of the
cycle and can be picked in the next one.

Every cycle each LOADER's pick logic chooses its oldest pending row whose bank
is not taken by the fill in SMEM's fill input register (at ``LANES = 8`` also
the oldest remaining row in another bank that the fill does not take). Each bank
grants at most one of the LOADERs that picked it, round robin. Its pointer moves
only on a grant, to the LOADER after the winner, so a cycle in which a fill
takes the bank leaves the pointer where it is. Granted rows leave the pending
set in the same cycle, and each grant returns one request credit in the next.
This pick, grant and update closes in one cycle, because a LOADER's next pick
depends on this cycle's grants.

The granted bank reads its SRAM, the read data is registered beside the bank,
and the return crossbar (one AND-OR per lane) sends it on the lane of the LOADER
that owns it, with its slot mask and buffer bit. The LOADER writes the row into
every slot of the mask. When all 16 slots of the oldest tile are filled and the
LOADER holds at least four beat credits, the tile leaves as four beats in four
consecutive cycles.

Beside this path the L1 writes four rows a cycle into the banks through the fill
port, the AHB-Lite slave on ``hclk`` holds the configuration and status
registers, and the texture unit's 544-bit return bus passes from the north edge
to the south edge through two stations, in exactly two core cycles. In release
1.0 the slave answers every transfer with OKAY. In release 1.1 it answers a
transfer outside its five registers, a write to a read-only register and a
transfer that is not a word with the ERROR response.

Pipeline and latency
====================

The table gives the cycle in which each register holds a row, counted from the
index handshake in cycle 0, for an idle LOADER and a vector of 16 distinct rows
without bank conflicts. The first pick is in cycle 6 at both values of
``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Register
     - Level
     - ``LANES = 4``
     - ``LANES = 8``
   * - input register
     - LOADER
     - 1
     - 1
   * - duplicate register
     - LOADER
     - 2
     - 2
   * - request register (east edge)
     - LOADER
     - 3
     - 3
   * - request station
     - ``glu``
     - 4
     - 4
   * - staging register (west edge)
     - SMEM
     - 5
     - 5
   * - pending entry, pick
     - SMEM
     - 6 to 21
     - 6 to 13
   * - bank command register (SRAM samples at its end)
     - SMEM
     - 7 to 22
     - 7 to 14
   * - SRAM output
     - SMEM
     - 8 to 23
     - 8 to 15
   * - bank read register
     - SMEM
     - 9 to 24
     - 9 to 16
   * - lane register (west edge)
     - SMEM
     - 10 to 25
     - 10 to 17
   * - return station
     - ``glu``
     - 11 to 26
     - 11 to 18
   * - return input register (east edge)
     - LOADER
     - 12 to 27
     - 12 to 19
   * - tile buffer slot
     - LOADER
     - 13 to 28
     - 13 to 20
   * - tile output register, beats 0 to 3 (west edge)
     - LOADER
     - 29 to 32
     - 21 to 24

The latency from an accepted vector of 16 distinct rows to its beat 0 is 29
cycles at ``LANES = 4`` and 21 cycles at ``LANES = 8``, against a limit of 30
cycles without bank conflicts. A vector with D distinct rows leaves beat 0
13 + D cycles after its handshake at ``LANES = 4``, or in the cycle after the
previous tile's beat 3 if that is later, and the accept rule below keeps this
for every vector, whether the LOADER is idle, receives a burst from idle, or
runs back to back at peak. No register may be added to the round trip
from the LOADER to SMEM and back. If you need margin, let a row move from the
request station straight into a free pending entry, which saves one cycle.

Request credits and staging
===========================

A LOADER holds 16 request credits after reset, one for each row that SMEM can
hold for it (eight staging slots and eight pending entries). Each row sent costs
one credit and each grant returns one.

Staging checks its room for an arriving transfer after the move of the same
cycle. Staged rows move at the end of the cycle into pending entries that were
free at its start, and the transfer from the request station enters the slots
that this move empties at the same clock edge. Sixteen credits fit eight slots
and eight entries only because of this. A staging register that had to drain
before it took a transfer would overflow while its LOADER still held credits.
An entry granted in cycle t takes a new row at the end of cycle t + 1, four
cycles before the row sent on the credit of that grant can enter staging at the
end of cycle t + 5, so the refill has four cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step of the credit loop
     - Cycle
   * - grant in SMEM
     - t
   * - credit register (SMEM, ``crdN``)
     - t + 1
   * - credit station (``glu``)
     - t + 2
   * - LOADER credit counter updated at the end of the cycle
     - t + 2
   * - credit usable by the request register
     - t + 3
   * - new row in the request register
     - t + 4
   * - request station
     - t + 5
   * - staging register
     - t + 6
   * - new row pickable
     - t + 7

The loop is seven cycles, so 16 credits carry up to 16/7 rows a cycle. The
pending set never runs dry at one pick a cycle (``LANES = 4``) or two
(``LANES = 8``), with no bubble between batches or between vectors.

Accepting the next vector
=========================

A vector accepted too early waits behind the rows of the one before it (33
cycles back to back at peak), while one accepted too late leaves the pending
set empty for a cycle. A LOADER therefore keeps its own count ``O`` of rows of
accepted vectors that have not been credited back. A vector counts 16 rows from
its handshake until its first request credit has come back, and from then on
its distinct rows less the credits returned for them. ``idxN_ready`` is high
when all of the following hold:

* ``O`` is at most ``ACCEPT_LIMIT = 8 x PICKS``,
* a tile buffer is free for the vector,
* the input register is free,
* the LOADER is enabled (``cfg_enable``).

Credits carry no tag, because a grant can pass older rows (a pick skips the
banks that a fill takes, and each bank grants round robin). The LOADER counts
them instead. When a vector's first row is sent, the LOADER notes the number of
rows ahead of it that are not yet credited, plus one. The vector's surplus of
16 less its distinct rows leaves ``O`` in the cycle in which that many credits
have come back.

The ready flop is loaded at the end of cycle ``h - 1`` with the comparison of
``O`` as it stands in cycle ``h``, so the limit applies to the count in the
handshake cycle itself. The enable is ANDed after the flop, so ``idxN_ready``
falls in the cycle in which the enable drops. A vector accepted in cycle
``h - 1`` holds the input register, so ``idxN_ready`` is low in cycle ``h`` and
a LOADER accepts at most one vector every two cycles.

Derivation at ``LANES = 4``. A grant reaches the count three cycles after it,
so in cycle ``h`` the count still holds the rows granted in cycles ``h - 2`` and
``h - 1``. For the new vector's first pick in cycle ``h + 6`` to follow the
previous vector's last pick directly, that last pick must fall in cycle
``h + 5``. Six rows must therefore still be ungranted in cycle ``h`` (picks
``h`` to ``h + 5``), and the count then reads 6 + 2 = 8. ``ACCEPT_LIMIT`` is 8.

One fewer (7) moves every handshake one cycle later and leaves one cycle without
a pick per vector at peak, so a LOADER takes 17 cycles a tile and the aggregate
rate falls to 4.25 cycles a tile against the limit of 4. One more (9) accepts
each vector one cycle earlier, and it then waits one cycle behind the previous
vector's last pick, so the latency at peak becomes 30 cycles with no margin
left.

At ``LANES = 4`` a vector counts more than the limit until its first credit is
back, so a count of 8 or less holds only rows that are picked back to back from
then on. Counting a vector's distinct rows as soon as they are known in the
duplicate register is not enough. A vector of eight distinct rows would then
let the next one in two cycles after its own handshake, long before its first
pick, and the next vector would wait behind it with a latency of 35 cycles.

The first credit of a vector accepted by an idle LOADER is counted at the end of
cycle ``h + 8``, so the next handshake comes in cycle ``h + 9`` at the
earliest. A stream of vectors with D distinct rows runs at one vector every 9
cycles a LOADER for D of 5 or less. From D = 6 on, vector ``n + 2`` waits for
beat 0 of tile ``n``, 13 + D cycles after vector ``n`` (see Tile buffers and
tile order).

Derivation at ``LANES = 8``. Two rows are picked and credited a cycle, so the
count holds four granted rows, and the six cycles ``h`` to ``h + 5`` hold 12
picks. ``ACCEPT_LIMIT`` is 12 + 4 = 16. A vector that still counts 16 does not
exceed this limit, so from idle a second vector can be accepted two cycles
after the first. It waits behind the first vector's eight pick cycles, and its
beat 0 leaves 27 cycles after its handshake, within the limit. This figure is
derived and has not been measured on the whole GLU at ``LANES = 8``.

Tile buffers and tile order
===========================

Each LOADER has two tile buffers of 16 slots of 128 bits, built from flops
because the transposed output reads every row at once. Vectors use the buffers
alternately in acceptance order (vector ``n`` uses buffer ``n mod 2``). Every
slot has its own clock gate, and each buffer has a 16-bit mask of filled slots,
which is cleared when a vector takes the buffer. A tile is complete when all 16
slots are filled.

Tiles leave in acceptance order. The oldest tile starts when it is complete and
the LOADER holds at least four beat credits, and its beats 0 to 3 then leave in
four consecutive cycles. A younger tile that completes first waits, because a
fill can delay the last row of an older vector.

A buffer is free for a new vector when it holds no tile, or when its tile is the
oldest, is complete and has started to leave. Vector ``n + 2`` can therefore be
accepted in the cycle in which beat 0 of tile ``n`` is on ``tileN_*``. This is
safe because the first return of the new vector reaches the buffer no sooner
than 13 cycles after its handshake (7 cycles after its first pick), while the
last beat of the old tile leaves within 4 cycles of the tile's start. This
margin rests on the pipeline timing alone, and the protocol models do not check
it.

Beat credits and formats
------------------------

A LOADER holds its beat credits in a 4-bit count, 8 after a core reset. Each
beat takes one, and each cycle in which ``tileN_credit`` is high adds one, also
in a cycle in which a beat leaves. The count does not saturate, so the tensor
core must never let a LOADER hold more than 15 credits. A pulse in cycle 1
after the release of ``rst_n`` is ignored, and from cycle 2 on every pulse is
counted while the LOADER's clock runs (see Root clock gates). A tensor core that
returns a credit for a beat it received before the reset gives the LOADER nine
credits and then receives a ninth beat, so it must have room for that beat.

The format is chosen per vector by ``idxN_transpose``.

* Row-major beat ``k`` carries rows ``4k`` to ``4k+3``.
* Transposed beat ``k`` carries rows ``4(k mod 2)`` to ``4(k mod 2)+3`` of the
  transpose ``T`` of block ``b = k/2``. Block ``b`` is rows ``8b`` to ``8b+7``,
  a row holds eight BF16 elements and element ``e`` sits at bits
  ``[16e+15:16e]``. Element ``e`` of row ``r`` of ``T`` is element ``r`` of row
  ``8b+e``.

Fill path
=========

The L1 fill/store port writes four rows every cycle in which ``l1_valid`` is
high. ``l1_addr`` value ``k`` selects rows ``4k`` to ``4k+3``, which lie in
banks ``4(k mod 4)`` to ``4(k mod 4)+3`` at SRAM address ``k/4``. The port has
no ready, and a fill always wins its four banks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register
     - Cycle (fill driven in cycle c)
   * - fill register (``glu``, north strip)
     - c + 1
   * - SMEM fill input register
     - f = c + 2
   * - bank command registers of the four banks
     - c + 3
   * - SRAM write (end of the bank command cycle)
     - c + 3

The order point of a bank is the grant cycle ``g`` of a read against the cycle
``f`` in which the fill sits in SMEM's fill input register. A read of a row
that the fill writes, granted in cycle ``g``, returns the old word when
``g < f`` and the new word when ``g > f``. ``g = f`` cannot occur, because the
pick logic skips the banks that the fill takes in cycle ``f``. A fill waits for
nothing, and a read granted before it is carried out before it.

Seen from the ports, a vector accepted in cycle ``a >= c - 4`` returns the new
data of a fill driven in cycle ``c``. Its rows are granted in cycle ``a + 6``
or later, which is ``f`` or later, and never in ``f`` itself. For
``a <= c - 5`` the order is free, since it depends on how long the rows waited
in the pending set. Without conflicts, the first row of a vector accepted in
cycle ``c - 5`` is granted in cycle ``c + 1`` and reads the old word.

Reads of a bank wait while fills to it continue. Round robin bounds the wait of
a read only between fills, so a fill to a bank in every cycle holds off the
reads of that bank for as long as the stream lasts. The port cannot slow the
L1 down, so the L1 must leave gaps in such a stream.

Throughput
==========

At peak every LOADER receives one row every cycle with no bubble between
batches or tiles, which gives one tile every 16 cycles per LOADER and one every
4 cycles in aggregate. That is exactly the peak target, so any bubble misses it.
The sustained workload (uniform random rows, 12 distinct of 16) loses about one
pick in ten to bank conflicts between LOADERs, which gives about 3.3 cycles a
tile in aggregate. The testbench measures on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Measured
     - Limit
   * - cycles per 100 tiles, sustained workload
     - ``+test=workload``
     - 334.6
     - 500
   * - cycles per 100 tiles, peak
     - ``+test=peak``
     - 400.0
     - 400
   * - latency to beat 0, worst vector
     - ``+test=latency``
     - 29
     - 30

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 22 30

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
     - Use
   * - ``core_clk``
     - ``clk``
     - 1066.7 ps (937.5 MHz)
     - 28 / 8 ps
     - everything except the AHB-Lite slave
   * - ``fab_clk``
     - ``hclk``
     - 2500 ps (400 MHz)
     - 28 / 8 ps
     - AHB-Lite slave and registers, asynchronous to ``core_clk``

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation. Crossings and asynchronous inputs are bounded by a maximum delay of
1 ns. Release 2.0 runs ``core_clk`` at 937.5 ps, and its clocks, budgets and
bounds are given in Release 2.0 (8533 grade).

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - as above
   * - scan shift
     - 1
     - 1
     - ``core_clk`` and ``fab_clk`` both at 10 ns (100 MHz)

Resets
======

``rst_n`` resets the core domain. It is asserted asynchronously, must stay low
for at least 8 core cycles, and is synchronized in ``glu`` by
``glu_reset_sync`` (two flops with asynchronous clear, bypassed when
``test_mode`` is high). These two flops are the only ones with an asynchronous
reset. Every other control flop has a synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset, and data flops (tile buffers, SRAM read
registers, station data) have none. ``glu`` registers one partition reset
``part_rst_n`` for each partition instance on the ungated clock.

``ahb_reset_n`` resets the fabric domain. It is asserted and released
synchronously to ``hclk``, so it is timed as an AHB input and needs no
synchronizer.

Release of the core reset
-------------------------

Edge ``E0`` is the first rising edge of ``clk`` at which the synchronizer
samples ``rst_n`` high, and cycle ``k`` lies between edges ``Ek`` and
``Ek+1``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge or cycle
   * - first synchronizer stage high
     - after ``E0``
   * - ``core_rst_n`` high
     - after ``E1``
   * - ``glu`` flops reset
     - at ``E1``, first normal capture at ``E2``
   * - partition flops reset (``part_rst_n`` low)
     - at ``E2``, first normal capture at ``E3``
   * - root clock gates forced open
     - up to and including ``E3``
   * - fill on ``l1_*``
     - cycle 0 ignored, cycle 1 taken
   * - pulse on ``tileN_credit``
     - cycle 1 ignored, cycle 2 taken

``idxN_ready`` stays low until the CTRL copy has landed in the core (see
Crossings) and the LOADER is enabled.

Assertion of the core reset
---------------------------

When ``rst_n`` falls in cycle ``d``, at least 100 ps before edge ``Ed+1``, the
``glu`` flops are reset from ``Ed+1`` and the partitions from ``Ed+2``. A fill
driven in cycle ``c`` passes the fill register at ``Ec+1``, the SMEM fill input
register at ``Ec+2``, the bank command register at ``Ec+3``, and is written to
the SRAM at ``Ec+4``. A fill driven in cycle ``d - 2`` or earlier is therefore
written, and fills driven in cycles ``d - 1`` and ``d`` are lost. A reset never
changes the rows stored in the SRAMs.

Core reset alone
----------------

Every pending entry, staging register, tile buffer state, station valid bit and
credit counter returns to its reset value. LOADERs hold 16 request credits and 8
beat credits again. The core copy of CTRL is 0 and ``ctrl_landed`` is clear
until the next capture (see Crossings), so no LOADER accepts a vector before
that. TILES and FILLS restart from 0. The SRAM contents are kept and the
pass-through bus keeps passing. The tensor cores and the L1 are reset with the
GLU.

Fabric reset alone
------------------

CTRL, the fabric copy of the status and the AHB-Lite slave return to their
defaults. The core side keeps working, then receives CTRL = 0 through the
handshake, and every LOADER becomes disabled after the vectors it has accepted.
An AHB-Lite transfer in the first ``hclk`` cycle in which ``ahb_reset_n`` is
high is accepted. In release 1.1 a fabric reset in either ERROR cycle also
returns the slave to idle, with ``ahb_readyout`` high and ``ahb_resp`` low.

Root clock gates
================

``glu`` has one ``glu_clock_gate`` at each partition tap. Its enable is computed
on the ungated clock and is the OR of the terms below. The gate's test enable
takes ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Enable terms
   * - LOADER N
     - core reset active, ``cfg_enable`` of LOADER N, ``busy`` of LOADER N,
       request, credit or return station N holding a valid
   * - SMEM
     - core reset active, any ``cfg_enable``, any LOADER ``busy``, fill
       register valid, SMEM ``busy``, any station holding a valid

The core reset counts as active from the assertion of ``rst_n`` up to and
including edge ``E3``, one cycle past the partitions' reset (``core_rst_n`` or
any ``part_rst_n`` low, or a flop that follows ``part_rst_n`` by one cycle).
Every partition flop therefore sees reset edges, also from an unknown state at
power-up, and a LOADER sees a beat credit of cycle 2 even while it is idle and
not yet enabled.

``busy`` of a LOADER is the OR of its state flops, with no register in between.
It is high while a vector sits in the input or duplicate register, fewer than
16 request credits or fewer than 8 beat credits are held, or a tile buffer holds
a tile that is incomplete or not yet sent. A LOADER's gate therefore closes only
when it is idle with all its beat credits back. A surplus credit pulse (beyond
the beats sent since the core reset) that arrives after ``E3`` while the LOADER
is disabled and idle finds its clock stopped and is lost, and one that arrives
while the clock runs is counted.

``busy`` of SMEM covers every staging and pending entry, every bank command,
SRAM read and lane register, the fill input register, a fill in a bank command
register and a non-zero credit register, so the SMEM gate stays open until an
accepted fill is written.

Crossings
=========

Both crossings are in the south strip of ``glu`` and use a four-phase request
and acknowledge handshake that runs continuously. Each side sends from a holding
register that has no reset, so the sending side's own reset does not change it,
and that is loaded only when the handshake is idle (request low and synchronized
acknowledge low). The receiving side captures the holding register while its
synchronized request enables it (crossing scheme ``qualified``). After each
completed round the sending side reloads its holding register and starts the
next.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - CTRL to core
     - Status to fabric
   * - holding register
     - ``ctrl_hold`` (fabric, no reset)
     - ``status_hold`` (core, no reset), tiles[31:0], fills[31:0], busy[4:0]
   * - request
     - ``ctrl_req``, reset by ``ahb_reset_n``
     - ``status_req``, reset by the core reset
   * - capture register
     - ``ctrl_copy``, reset to 0 by the core reset
     - ``status_copy``, reset by ``ahb_reset_n``
   * - acknowledge
     - ``ctrl_ack``, reset by the core reset
     - ``status_ack``, reset by ``ahb_reset_n``
   * - settle wait after a reset of the sending side
     - 6 ``hclk`` cycles
     - 8 core cycles
   * - flag of the receiving side after its reset (release 2.0)
     - core, reset by the core reset
     - fabric, reset by ``ahb_reset_n``

``ctrl_landed`` (core, reset 0) is set when the first capture after a core
reset completes. ``cfg_enable`` of LOADER N is a register on the ungated clock
holding ``ctrl_landed`` AND ``ctrl_copy[N]``.

SYNCED (STATUS[8]) is computed on the fabric side. It is 0 after a fabric reset
until the first round completes. In releases 1.0 and 1.1 it is 1 when the last
completed round carried the current CTRL value. In release 2.0 it is 1 when the
last completed round carried the current CTRL value and, while a round is in
flight, ``ctrl_hold`` also carries it. The core copy is always the value of the
last completed round or that of the round in flight, so in release 2.0 it
equals CTRL whenever SYNCED reads 1, unless a core reset has cleared it. The
fabric side does not see a core reset, so SYNCED can read 1 during the round
after one.

Reset of the sending side
-------------------------

A reset of the sending side drops its request at once, while the receiving side
may still be capturing the holding register. The sending side therefore waits a
fixed settle time after its reset before it reloads the holding register, and
the first round after that wait brings the copy to the source. The receiving
side sees the request low after its two synchronizer stages and stops capturing
one cycle later, which takes at most about four of its own cycles.

* CTRL side: the receiving core needs about 4 x 1.07 = 4.3 ns. The fabric reset
  lasts at least one ``hclk`` cycle and the wait adds 6, so the holding register
  stays unchanged for at least 7 x 2.5 = 17.5 ns.
* Status side: the receiving fabric side needs about 4 x 2.5 = 10 ns. The core
  reset lasts at least 8 cycles at the pin plus 2 in the synchronizer, and the
  wait adds 8, so the holding register stays unchanged for at least
  18 x 1.07 = 19.2 ns.

RTL simulation cannot show metastability, so this margin is the argument that no
capture ever samples a holding register while it changes. The testbench checks
only the values that the copies converge to after each reset.

Reset of the receiving side
---------------------------

A reset of the receiving side holds its acknowledge low, so a round in flight
stays pending with the holding register that was loaded before the reset.

In release 2.0 the receiving side keeps a flag that its own reset clears. The
flag is set once the synchronized request has been seen low, which is from the
second cycle after the release of that reset on. While the flag is clear, a
pending request is acknowledged without a capture. The sending side then
completes that round, reloads its holding register from the current value, and
the next round carries it, so no holding register loaded before a reset of the
receiving side is captured after it. The settle waits are those of a reset of
the sending side, and the copies keep the bound of 300 ns that
:doc:`interface` gives, also after the release of either reset alone. After a
fabric reset, STATUS, TILES and FILLS read 0 until the first status round that
starts after the release lands.

In releases 1.0 and 1.1 the pending round is captured after the release, so the
first copy carries a value from before the reset and the copy converges only one
round later. After a long core reset with a CTRL write during it, the LOADERs
therefore first run with the enables from before the write. After a long fabric
reset, STATUS, TILES and FILLS first show counts about as old as the reset.

Floorplan
=========

The SRAM sets the floorplan. ``fakeram_256x128`` is 16.72 by 84 um and has all
its signal pins on its west edge (M4, 0.288 um pitch). SMEM holds the 16 banks
as four rows of four, banks ``4r`` to ``4r+3`` (the four banks of one fill) in
row ``r`` from the north. The rows form two column pairs. In each pair the west
macro is flipped (MY) and the east one is not (R0), so both face a 20 um bank
channel between them, which holds the command and read registers of its eight
banks and the hold buffers that the macro's 50 ps input hold needs. A logic
column along SMEM's west edge holds the staging registers, pending sets and
arbiters at mid-height, the fill input register near the top, and each return
lane with its register at its LOADER's band.

Deriving the outline
--------------------

The outline is derived from the synthesized areas by ``flow/outline.tcl``,
which the flow runs after the synthesis of LOADER and SMEM. The architecture's
first estimate was a die of 246 by 344 um. The script counts every flop at the
area of its scan flop, so that the utilization still holds after scan
insertion, and adds the area of taps and end caps. Each partition has a 0.54 um
margin around its core.

* LOADER: 3,133 um2 of cells with scan flops, plus taps, at 58% gives a core of
  80.19 by 68.04 um at the plan's aspect of 72/85 = 0.847. The outline is 81.27
  by 69.12 um.
* SMEM: 5,245 um2 of cells with scan flops, 22,472 um2 of SRAM (16 x 1,404.5)
  and taps at 52%. SMEM spans the die's height, so its width is solved for a die
  ratio of 1.40. The core is 152.77 by 350.46 um, above the 4 x 84 + 3 x 1 =
  339 um that the SRAM rows need. The outline is 153.85 by 351.54 um.
* Logic column: 152.77 - 2 x (2 x 16.72 + 20) = 45.89 um.
* Die height: SMEM plus 1 um at the north and south edges, rounded to the row
  height of 0.27 um, gives 353.43 um.
* Die width: 5 um west port strip, 81.27 um LOADER, the channel, 153.85 um SMEM
  and the 0.54 um margin, rounded down to the site grid, give 252.61 um. The
  channel takes what is left, 11.96 um, within the limit of 12 um. The ratio is
  353.43 / 252.61 = 1.40.
* Strips: four LOADERs of 69.12 um with three gaps of about 5 um need 291.5 um,
  which leaves north and south strips of about 31 um for the top's own logic.
  The gaps hold rows for the repeaters of the pass-through bus (see Clock tree
  and the top's layout record). SMEM's pins for each LOADER stay at the bands
  of a column with 2 um gaps, for which SMEM was laid out, so a LOADER lies up
  to 4.6 um off its band, which the channel absorbs.

Utilization counts cells, taps and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 18 10 10

   * - Region
     - x (um)
     - y (um)
     - Size (um)
     - Floorplan
     - Placed
   * - ``u_smem``
     - 98.23 to 252.07
     - 1.08 to 352.62
     - 153.85 by 351.54
     - 52.2%
     - 53.6%
   * - vertical channel (``glu``)
     - 86.29 to 98.23
     - 30.78 to 322.38
     - 11.96 wide
     -
     -
   * - ``u_loader0``
     - 5.02 to 86.29
     - 253.26 to 322.38
     - 81.27 by 69.12
     - 57.9%
     - 61.4%
   * - ``u_loader1``
     - 5.02 to 86.29
     - 179.01 to 248.13
     - 81.27 by 69.12
     - 57.9%
     - 61.4%
   * - ``u_loader2``
     - 5.02 to 86.29
     - 105.03 to 174.15
     - 81.27 by 69.12
     - 57.9%
     - 61.4%
   * - ``u_loader3``
     - 5.02 to 86.29
     - 30.78 to 99.90
     - 81.27 by 69.12
     - 57.9%
     - 61.4%
   * - west port strip (``glu``)
     - 0 to 5.02
     - 30.78 to 322.38
     - 5 wide
     -
     -
   * - north strip (``glu``)
     - 0 to 98.23
     - 322.38 to 353.43
     - 31.1 high
     -
     -
   * - south strip (``glu``)
     - 0 to 98.23
     - 0 to 30.78
     - 30.8 high
     -
     -

Placement repair adds buffers, so a placed partition may lie up to 6 points
above its floorplan utilization and 2 below.

Pins and regions
----------------

Each LOADER is placed R0. Its 711 index and tile pins lie on its west edge on
M4 and M6, about 0.1 um apart (69 um / 711). Its return and credit pins take
the lower half of its east edge and its request pins the upper half, facing its
band of the channel. Its clock pin sits at the middle of that edge, with the
reset, enable, test and status pins beside it. SMEM's pins for LOADER N lie at
that LOADER's band in the same order (LOADER 0's share the lower half of its
band), its fill pins on its west edge above the
middle of LOADER 0's band, and its clock pin at mid-height. The channel holds
each LOADER's request, credit and return stations at its band, the clock trunk
and the root clock gates. The north strip holds the fill register and
pass-through station 1, with the ``tex_in`` pins above the LOADER column and the
``l1_*`` pins above the channel. The south strip holds pass-through station 2,
the AHB-Lite slave and registers, the crossings, the reset synchronizer and the
clock entry below the channel. The flow fences the registers of each strip
along its die edge.

The pass-through bus runs on M7 over the LOADER column, clear of the trunk, for
about 320 um between the stations. Every bit has a strong driver (BUFx12f) at
station 1, because 320 um of M7 (about 47 fF) exceeds the 46 fF limit of
SDFHx1, and a repeater (BUFx4f) in each of the two outer gaps between the
LOADERs, because a single wire of that length has about 0.9 ns of slew against
the limit of 320 ps. Only M7 crosses the LOADERs, so the repeaters need rows
under the bus, which the 5 um gaps give. The flow keeps repair off these
nets.

The longest return path runs from a read register in the east bank channel to
lane 0 at the top of the west edge, about 350 um. The crossbar is spread along
that path and has the whole cycle.

Partition port budgets
----------------------

Every LOADER pin on the east edge faces its own station in the channel, within
12 um, so one budget serves all four placements. SMEM's pins for each LOADER
face that LOADER's stations at its band, so SMEM's budget holds at all four
bands. Like the top's port budgets, every partition budget counts from the mean
arrival of the clock at the partition's registers, not from its clock pin.

The top's share of a station path is about 135 ps: 50 ps clock to output,
40 ps for up to 15 um of wire with one buffer, 20 ps between taps and 25 ps of
variation. A budget of 300 ps covers it. The same budget serves the partitions'
other pins that meet a register of ``glu`` on the ungated clock.

The first budgets were set from these estimates, and run B1 measured them on
the flat design at all four placements (``make port-budgets``). Where the top
took more than its estimate, the budget was set from the measured figure with
margin, as the table gives:

- The request and return stations load their data registers on the valid
  bits, through their OR and an enable tree of up to 224 registers, which takes
  up to 664 ps after ``req_valid`` and 628 ps after ``rspN_valid``. Both
  partitions drive these pins straight from a register, so a budget of 720 ps
  and 680 ps leaves them more than 300 ps inside.
- The index and tile ports cross the west strip through a port buffer, the
  strip's buffers and, for the tile outputs, a repeater: up to 105 ps on the
  index pins and 176 ps on the tile outputs, not 30 ps.
- The scan data wires from the south strip to the upper LOADERs take up to
  748 ps in functional mode, where scan is idle; scan enable and test mode,
  which reach the clock gates, keep 450 ps.
- Hold at the top's station, strip and pulse registers needs the LOADER's
  outputs to stay up to 16 ps after its mean arrival at the fast corner, and
  SMEM's up to 6 ps after its own, with the top's 20 ps spread at the
  partition's clock pin counted (run B1). The LOADER's request outputs
  therefore hold 24 ps after its mean arrival and ``stat_tile`` 10 ps, and
  SMEM's credit and return outputs 14 ps: a minimum output delay of -24, -10
  and -14 ps. The tile outputs hold 40 ps, which their registers' clock to
  output gives, since with 10 ps the top, timed at that budget, put 2,049 hold
  cells between them and its ports (run B2).

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Pins
     - Input delay
     - Output delay (max / min)
     - Derivation
   * - LOADER ``crd``, ``rsp_*``, SMEM ``reqN_*``
     - 300 ps
     -
     - station path, see above
   * - LOADER ``req_*`` but ``req_valid``
     -
     - 300 / -24 ps
     - station path; hold at the request station
   * - LOADER ``req_valid``
     -
     - 720 / -24 ps
     - enable tree of the request station (664 ps in run B1)
   * - SMEM ``crdN``, ``rspN_*`` but ``rspN_valid``
     -
     - 300 / -14 ps
     - station path; hold at the credit and return stations
   * - SMEM ``rspN_valid``
     -
     - 680 / -14 ps
     - enable tree of the return station (628 ps in run B1)
   * - SMEM ``fill_*``
     - 360 ps
     -
     - fill register to SMEM's upper west edge (327 ps in run B1)
   * - ``rst_n`` (both)
     - 300 ps
     -
     - from a ``glu`` register on the ungated clock
   * - ``cfg_enable`` (LOADER)
     - 300 ps
     -
     - from the south strip to the upper LOADER (303 ps in run B1, 275 ps
       in run B2 with the top's layout timed at 340 ps)
   * - ``stat_tile`` (LOADER)
     -
     - 300 / -10 ps
     - to the ``glu`` pulse register
   * - ``busy`` (both)
     -
     - 550 / 0 ps
     - the root gate's clock at the tap runs about 250 ps ahead of the
       partition's registers, and the enable passes the top's OR logic
   * - LOADER ``idx_valid``, ``idx_transpose``, ``idx_row*``
     - 540 ps
     -
     - top budget of 420 ps plus 120 ps for the port buffer and the west
       strip (up to 105 ps in run B1)
   * - LOADER ``idx_ready``
     -
     - 615 / 0 ps
     - top budget of 420 ps plus 195 ps: the port buffer and the hold cells
       that the top puts ahead of its port took up to 164 ps (run B2)
   * - LOADER ``tile_valid``, ``tile_beat*``, ``tile_data*``
     -
     - 680 / -40 ps
     - top budget of 470 ps plus 210 ps for the repeater, the port buffer
       and the west strip (up to 176 ps in run B1); the output registers'
       clock to output covers hold at the top's ports
   * - LOADER ``tile_credit``
     - 560 ps
     -
     - top budget of 470 ps plus 90 ps for the port buffer and wire (up to
       85 ps in run B2)
   * - ``scan_in``, ``scan_out`` (LOADER)
     - 800 ps
     - 800 / 0 ps
     - scan wires from the south strip, functional mode (748 ps in run B1)
   * - ``scan_in``, ``scan_out`` (SMEM)
     - 640 ps
     - 640 / 0 ps
     - scan wires from the south strip, functional mode (534 ps in run B1,
       653 ps in run B2)
   * - ``scan_en``, ``test_mode`` (both)
     - 450 ps
     -
     - top scan budget of 267 ps plus the wire from the south strip
   * - every pin in scan shift
     - 3000 ps
     - 3000 ps; min as in functional mode
     - top budget of 2500 ps plus 500 ps for port buffers and wires

Every minimum input delay, and every minimum output delay not named, is 0 ps.
``cfg_enable`` reaches ``idx_ready`` through one AND gate, so that path has
1066.7 - 28 - 300 - 615 = 123.7 ps inside the LOADER. ``busy`` leaves
1066.7 - 28 - 550 = 488.7 ps inside the partition. The budgets hold at all four
placements only as ``make port-budgets`` shows them, on the final layouts.

The partitions' timing views give the times of their own layouts, which lie
inside the budgets. Timed with the views alone, the top's repair and its hold
trim spent what a partition left over: in run B2 the request station took
730 ps after ``req_valid`` and the station hold need rose to the budget
itself, so no budget could hold for long. The top's layout stages therefore
time each partition at its budgets: every output changes at the latest and
the earliest time that its budget allows, counted from the partition's mean
register clock arrival, which its views stage writes for each corner, and
every input must arrive within its budget, less 25 ps for the top's clock
spread at the partition's pin. The final layout, its reports, flat timing and
the block's own views use the partitions' real views.

Synthesis reads the partition budgets of the RTL freeze, which are at least as
tight as the final ones on every maximum delay, so the netlists and the
outline, computed from them, stay those of the freeze. Synthesis with the
final budgets gave another SMEM netlist, whose global route overflowed by one
track at one edge of the bank channels in every layout tried.

Power grid and IR drop
======================

Partitions have M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and their
power pins on M6. The top routes signals up to M7 and adds M7 straps (10.8 um
pitch), M8 straps (10.8 um pitch, 1.6 um wide) and M9 straps (21.6 um pitch,
1.6 um wide), joined to the
partitions' M6 pins. M8 and M9 carry only power, and the top's supply pins are
its M9 straps. The static IR-drop limit of 3% of the supply is shared out
because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Static IR-drop limit
   * - top grid (M7 to M9)
     - 2.0%
   * - each partition (M1 to M6)
     - 1.0%

Each SRAM is taken at 5 mW, its power at full read rate, for the IR analysis.

Clock tree
==========

The core clock enters at the south edge below the middle of the channel
(x = 92.3 um). A scripted H-tree runs on M7 up the channel (and on M6 in the
strips) to a root at mid-height (y = 176.7 um), splits to the midpoints between
LOADERs 0 and 1 and between LOADERs 2 and 3 (y = 247.7 and 105.4 um, about
71 um from the root), and ends at one tap per LOADER at the middle of its east
edge (y = 283.2, 212.2, 140.9 and 69.9 um on x = 86.3 um, about 35 um further).
SMEM's clock pin sits at mid-height next to the root (y = 176.9 um), and its tap
is matched to the LOADER taps with the same buffer stages and wire. A root clock
gate sits at each partition tap. The top's own flops (stations, fill register,
pass-through stations, core side of the crossings) get taps of the same tree and
local trees balanced to the partitions' internal latency, because hold at every
LOADER, station and SMEM pin depends on two tap arrivals under variation at FF.
The ``fab_clk`` tree is local to the south strip.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target at SS
     - Limit
   * - tap arrivals (partition taps and the top's own flops)
     - within 20 ps
   * - insertion delay
     - under 595 ps
   * - skew across the block
     - under 100 ps
   * - budget from clock entry to the taps
     - 250 ps
   * - budget inside a partition
     - 250 ps

The estimate for the insertion delay is about 500 ps.

Test
====

Both clock domains have full scan with clock gating throughout. Chains stay
inside their partition and are stitched by location after a first global
placement. The reset synchronizer flops stay out of the chains, and every clock
gate's test enable takes ``scan_en``. The flop counts are those of the placed
levels.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - Level
     - Chains
     - ``scan_in`` / ``scan_out`` bits
     - Flops a chain
   * - LOADER N (N = 0 to 3)
     - 4 each
     - ``[4N+3:4N]``
     - 1,390 to 1,391
   * - SMEM
     - 4
     - ``[19:16]``
     - 1,562 to 1,563
   * - ``glu``, core domain
     - 2
     - ``[21:20]``
     - 1,646 and 1,647
   * - ``glu``, fabric domain
     - 1
     - ``[22]``
     - 103 in release 1.0, two more in release 1.1
   * - total
     - 23
     -
     -

``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the
netlist.

Verification
============

The specification and a transaction-level reference model come first. The
self-checking testbench of ``glu`` is derived from this specification and the
interface alone. It drives and samples only the ports of ``glu``, reads no
signal inside it and imports no package of the RTL, and its reference model
computes every tile from the rules stated here (the row of each slot, the beat
formats, the fill window and the effect of a core reset). It checks every beat
against the model, checks that ``tex_out`` equals ``tex_in`` of two cycles
before in every run, checks that no port accepts a transfer while the logic
behind it is in reset, and tests each partition where it stands. Its runs are
below, one simulation each. Every run but ``+test=ahb_errors``, which belongs
to release 1.1, passes on the RTL of release 1.0. In release 2.0 the
``core_reset``, ``fabric_reset`` and ``enable`` runs go on with a test of the
mended crossings each: a CTRL write during a long core reset must never let the
enables from before it land, TILES read after a long fabric reset must be 0 or
at most 300 ns old, and no read of SYNCED = 1 may be followed by a LOADER that
runs with another CTRL value. These fail on the RTL of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - Stimulus and checks
     - Figure (limit), measured
   * - ``+test=workload``
     - uniform random rows, 12 distinct of 16, all four LOADERs, random
       transposition, prompt credits, no fills, with the activity for power
     - ``cycles_per_100_tiles`` (500), 334.6
   * - ``+test=peak``
     - 16 distinct rows a vector, vectors back to back, each LOADER on its own
       four banks
     - ``peak_cycles_per_100_tiles`` (400), 400.0
   * - ``+test=latency``
     - an idle vector on each LOADER, a back-to-back peak stream on all four,
       and bursts of three vectors into an idle LOADER with nine distinct rows
       in the second
     - ``latency_cycles`` (30), 29
   * - ``+test=formats``
     - row-major and transposed beats of patterned rows, duplicate counts from
       2 to 16, all-equal indices, every LOADER on one bank, beat credits
       withheld and returned late
     -
   * - ``+test=fills``
     - a fill and a read of one row at offsets from -3 to 9 cycles around the
       handshake (new data required up to 4), rows filled twice back to back
       and apart, fills while every LOADER is disabled and SMEM idle, then a
       core reset and a read back
     -
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with CTRL = 0xB (LOADER 2 disabled),
       fills in cycles ``d - 3`` to ``d`` and during the reset, fills in cycles
       0 to 2 and credits in cycles 1 and 2 after the release, SRAM contents
       read back
     -
   * - ``+test=fabric_reset``
     - fabric reset alone in mid-traffic with CTRL = 0xD, LOADERs finishing
       accepted vectors, a CTRL write in the first cycle after the reset, and a
       reset right after a CTRL write
     -
   * - ``+test=enable``
     - each LOADER disabled and enabled in mid-traffic with late beat credits,
       gates closing, all LOADERs disabled
     -
   * - ``+test=csr``
     - every register and reset value, unmapped reads, writes to read-only
       addresses, every HSIZE, IDLE, BUSY, unselected and stalled transfers, a
       read right after a write, SYNCED, busy bits, TILES and FILLS against the
       model, then vectors of one row on all four LOADERs until TILES has
       passed 131,072 (bit 17 set), read back against the count
     -
   * - ``+test=order``
     - a fill stream that delays an older vector's last row so that a younger
       tile completes first, tiles in acceptance order, no buffer reuse before
       its tile leaves, alone and with the other LOADERs at peak
     -
   * - ``+test=ahb_errors``
     - Release 1.1 only. Every HSIZE against CTRL and against a read-only
       register, reads and writes above word 4, ERROR responses back to back,
       the transfer offered in the second ERROR cycle, another slave's wait
       states, a fabric reset in each ERROR cycle, and answered CTRL writes
       during the CTRL handshake
     - passes on the 1.1 RTL and netlist (run C1)

In release 1.1 the testbench expects the ERROR response wherever
:doc:`interface` gives it, in ``+test=csr`` too. All runs together must stay
under 40 seconds. Besides the testbench, a short four-state simulation
(``glu_xcheck_tb``) holds both resets with every strobe low and all data
unknown, releases them with every CTRL enable clear, and checks that no control
output is unknown in the 400 cycles after reset. It passes on the RTL of
release 1.0, and release 1.1 runs it on its own RTL (see Release 1.1).

The scan shift simulation (``make scan-shift``) runs on the final netlists of
every level, the top's with every partition instance in place. It traces each
chain from ``scan_out`` back to ``scan_in``, checks its length and inversion
against the stitching report, and shifts a fill, a walking one and a
pseudo-random stream through it with ``scan_en`` and ``test_mode`` high. Every
bit that leaves must match, and none may be unknown. Hold repair puts inverters
into the chains, so the expected stream follows the traced inversion. The run
has no delays, so shift timing is left to the shift mode of the timing checks.

Protocol models
---------------

Two Murphi models in ``model/`` check the request, credit and return protocol
between the LOADERs and SMEM. ``make model`` runs them outside CI with the
Debian package ``rumur`` (version 2025.02.02). It builds each verifier under
``build/model/`` with ``gcc -O2``, runs it with four threads for at most five
minutes, and prints PASS or FAIL with the number of states explored. A model
that cannot be built, finds an error or runs past the limit fails.
``make model MODEL_BUG=N`` builds both models with one of three seeded faults,
and each fault is found.

* The message model (``glu_protocol.m``) treats every station, staging
  register, pending set, bank command register and return path as a place that
  a message enters and leaves in any order. It checks that a returned row is
  written only into the tile buffer of its own vector and into no slot twice,
  that a read returns the memory value at its grant, that tiles leave in
  acceptance order, that no request or beat credit is lost, created or
  exceeded, that no transfer meets a full staging register, and that every run
  ends with every accepted vector gone.
* The pipeline model (``glu_pick.m``) runs staging, pick, grant and update cycle
  by cycle, with the tables of this plan and only the stalls and bypasses
  stated here. In every cycle its environment chooses a request transfer for
  each LOADER within its credits and a fill for any bank. It checks that no row
  is lost or repeated, that staging never overflows, that a bank never takes a
  read and a fill in the same cycle, that round robin puts the losing LOADER
  first, that a LOADER with waiting rows is granted within one lost cycle while
  no fill blocks it, and that a row sees every fill that the fill window
  promises.

Both run at the smallest size at which requests collide: two LOADERs, two
banks, one staging slot and two pending entries, which gives three request
credits a LOADER. Every run passes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Model
     - Traffic
     - States
     - Time (s)
   * - ``glu_protocol``
     - three vectors on LOADER 0, one on LOADER 1, one fill
     - 11,333,126
     - 72
   * - ``glu_pick``, ``LANES = 4``
     - one pick a cycle, open-ended
     - 1,345,872
     - 42
   * - ``glu_pick``, ``LANES = 8``
     - two picks a cycle (``MODEL_PICKS=2``), open-ended
     - 1,389,392
     - 44

The message model runs past five minutes with a second fill or an open-ended
stream of vectors, so it takes three vectors on LOADER 0, which is enough to
reuse a tile buffer. Its vectors have two slots, a tile is one beat, a LOADER
holds two beat credits, and the read register and the lane register are one
place. The accept limit is left out, because it only delays an accept. A tile
leaves in one step, so the tile-buffer reuse margin is not checked (see Tile
buffers and tile order). The pipeline model has one row a transfer, one SRAM
row a bank and no tile buffer, and it checks the fill window through the
pipeline timing alone. Like the RTL, it moves a staged row only into a pending
entry that was free at the start of the cycle. Copies of the model that refilled
at the end of cycle t + 5 still passed, and one that refilled at t + 6
overflowed staging, which confirms the margin stated above. Neither model
covers the duplicate finder, the beat formats, resets, clock gates or the
AHB-Lite side.

The models found no fault of ownership, data, order or deadlock in the
protocol. Their findings and the decisions taken are below, each with its case
in ``tests/cases/`` and the testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Finding and decision
     - Testbench run
   * - ``fill_read_window.txt``
     - A vector accepted in cycle ``c - 4`` also reads the new data of a fill
       driven in cycle ``c``, because its first pick falls in the cycle in
       which the fill takes its banks. One accepted in cycle ``c - 5`` can read
       the old data. The fill window is stated exactly (see Fill path), and the
       testbench's reference model uses it.
     - ``+test=fills``, offsets from -3 to 9, new data required up to offset 4
   * - ``pick_fill_starvation.txt``
     - A fill always wins, so a fill stream holds off the reads of its banks
       for as long as it lasts. Reads of a bank wait while fills to it
       continue, the L1 must leave gaps, and the latency and throughput limits
       hold only without fills.
     - ``+test=order`` holds a row off with 80 cycles of fills to its banks,
       alone and with the other LOADERs at peak. A stream that writes the held
       row itself, whose last fill the tile must carry, is planned.
   * - ``staging_same_cycle_move.txt``
     - The message model overflowed staging when the move of staged rows could
       lag behind an arriving transfer. Staging checks its room after the move
       of the same cycle (see Request credits and staging).
     - ``+test=formats``, every LOADER on bank 5 with four vectors of 16
       distinct rows back to back
   * - ``pick_fill_bank.txt``
     - Taken from seeded fault 1. A read granted in the bank of the fill in
       the fill input register would meet the fill in the bank command
       register. The pick passes over that row for the cycle and takes the
       next oldest row in another bank.
     - ``+test=fills`` at offset 4 checks the data. The grant cycles of the
       case are planned.

Three more decisions came from writing the models. The order point of a bank
is the read's grant cycle against the fill input register cycle (see Fill
path), and the round-robin pointer moves only on a grant (see Data flow). A
tile buffer is released when its tile starts to leave, which is safe only by
the timing margin given in Tile buffers and tile order.

RTL freeze
==========

The RTL is frozen as it stands at commit bbcfdfa, from which the first full
layout pass of every level was built. No report, design review entry or failing
test has called for a change since. The freeze is declared on 2026-12-22.
Coverage of lines and branches (100% at every level, with no exclusion) now
runs in CI beside the bench and the mutants, and any later RTL change needs a
reason from a report, a design review entry or a failing test.

The outline follows from the frozen RTL's synthesized areas as derived in
Deriving the outline: LOADER utilization 58%, SMEM 52%, a channel of at most
12 um and a die 1.4 times as tall as wide.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 252.61 um wide, 353.43 um high (ratio 1.40), 89,281 um2
   * - LOADER partition (each of four)
     - 81.27 by 69.12 um
   * - SMEM partition
     - 153.85 by 351.54 um
   * - Channel between the LOADER column and SMEM
     - 11.96 um
   * - Gaps between the LOADERs
     - about 5 um, holding the pass-through bus's repeaters

Release 1.1
===========

Release 1.1 changes the AHB-Lite slave alone, as an ECO on the routed top of
release 1.0. The slave answers a transfer with the two-cycle ERROR response of
AHB-Lite when its word address is above 4, when it writes a read-only register,
or when ``ahb_size`` is not a word. ID carries the revision, 1 from this release
on, in bits [15:8] and reads 0x474C0104 at ``LANES = 4``. Every other transfer
keeps the zero wait states and the OKAY response of release 1.0.
:doc:`interface` gives the cycles and the outcome of each case in both
releases. The partitions, their layouts and their views are those of release
1.0, unchanged.

The RTL, testbench, constraints and flow of release 1.0 stay as they are, so
that ``make`` still rebuilds its database. The changes to the RTL and the
testbench are kept as patches in ``eco/``, which ``make`` applies to a copy in
``build/glu_eco1/src``. Release 1.1 is built in ``build/glu_eco1``, is signed
off as the level ``glu_eco1`` (``signoff/glu_eco1.toml``, with the same limits
as ``glu``), and keeps its views in ``views/glu_eco1/``. Release 1.0 stays
buildable, and its DEFs, netlists and views come out byte for byte as before.
``make signoff`` builds release 1.0, then the ECO, and signs off every level,
``glu_eco1`` included.

Slave of release 1.1
--------------------

``glu`` passes ``ahb_size`` to ``glu_ahb_csr`` beside the word address
``ahb_addr[11:2]``. The slave decodes the three ERROR cases in the address phase
and registers them in two response flops on ``hclk``, reset by the fabric reset,
one for each ERROR cycle. ``ahb_readyout`` is the first flop inverted and
``ahb_resp`` the OR of both, so both outputs come from flops. An answered
transfer sets neither the write nor the read of its data phase, so it writes no
register, reads 0 and sends no new CTRL value across the crossing. The estimate
is under 60 cells with scan. The two new flops are scan flops and join the
fabric chain, which grows by two flops.

ECO layout
----------

The ECO starts from the top's final database of release 1.0, rebuilt from the
committed files, and runs as scripted stages on it:

#. Find the patch. Synthesis of the changed RTL restructures logic whose
   function did not change, so the cones of every register input and output of
   the synthesized netlists of 1.0 and 1.1 are compared over random vectors.
   Seven differ and two registers are new. The equivalence tool then compares
   the two netlists, and the flow stops unless the points that it finds
   different are exactly those endpoints, since random vectors can miss a rare
   difference (run C3). Their cones in the 1.1 netlist are the cells to add, and
   the cells of 1.0 that only the replaced cones use are the cells to remove.
#. Take out the fill, remove those cells, add the new ones and move the changed
   register inputs and output buffers onto them. Place the new cells in free
   sites of the south strip beside the slave, and legalize them alone, with
   every cell of release 1.0 locked.
#. Connect the new flops to the ``fab_clk`` leaf net of the nearest fabric
   register, so the clock tree stays as it is.
#. Restitch the fabric scan chain through the new flops at its end. The chain is
   cut at the first net on the scan output's path that feeds nothing else.
#. Route the touched nets again, incrementally.
#. Repair hold on the extracted routes at the patch's endpoints, with the top's
   margin of 15 ps.
#. Fill again, write the DEF, netlist, SPEF and views, prove the final netlist
   equal to the synthesized 1.1 netlist with the equivalence tool, and only
   then write the GDS (run C3).

Run C1 added 51 cells (45 of the cones, two flops, three input buffers of
``ahb_size`` and one delay cell), removed 15 and moved none, and rerouted 242
nets. The top's setup and hold slack equal those of release 1.0, and its hold
cells take 7.69% of its cell area.

Sign-off of release 1.1
-----------------------

Release 1.1 is signed off by these checks:

* the whole sign-off run of ``glu_eco1`` on the ECO layout, with the
  partitions' runs of release 1.0,
* a ``[frozen]`` table against the final top of release 1.0 (ports, pins, pin
  order, outline, placement and clock tree), which lists the removed cells and
  the new clock sinks as exceptions, with the reason (the added cells and the
  fill change no kept item),
* equivalence against the RTL of release 1.1 synthesized alone,
* the function checks on the RTL of release 1.1,
* the project's own checks on the RTL and layout of release 1.1 (flat timing,
  clock targets, hold, SLVT and utilization targets, scan shift, the four-state
  check and port budgets).

The configuration of ``glu`` allows ``ahb_readyout`` and ``ahb_resp`` as
constant outputs and ``ahb_size`` as unread inputs, because release 1.0 drives
those outputs constant and never reads ``ahb_size``. Release 1.1 drives both
outputs from flops and decodes ``ahb_size``, so the configuration of
``glu_eco1`` drops these allowances. It keeps the unread ``ahb_addr[1:0]``,
``ahb_trans[0]`` and ``ahb_wdata[31:4]``.

The DRC check draws its windows by seed and cannot be aimed at the ECO. The
ECO's windows (the bounding boxes of the changed cells and of the rerouted nets)
are therefore listed, a fixed number of further seeds is drawn, and the run
record states which ECO windows were checked and which were not.

Hold is the main risk of the ECO. The new ``hclk`` paths start at AHB-Lite
inputs whose minimum delay is 0 ps, and their delay cells go into a top whose
hold cells already take 7.70% of its cell area against the limit of 8% (run
R6). An answered write must not reach CTRL in any phase. Setup on ``fab_clk``
has wide room at its period of 2,500 ps.

Release 2.0 (8533 grade)
========================

The memory system's next grade runs at 8533 MT/s. The core clock is that data
rate divided by eight, 1066.7 MHz, and release 2.0 is the GLU at this core
period of 937.5 ps. Its RTL is that of release 1.1 with both clock-domain
crossings mended (see Crossings), which gives it the register map of release 1.1
and its function cycle for cycle outside the crossings, and ID reads 0x474C0104.
It keeps the outline, partition outlines, pin sides, pin order and pin shapes of
release 1.0, and takes 1.0's place in the shader core. The 16 SRAMs and their
placement, the partitions, the H-tree script, the routing layers, the modes and
the names of the clocks and ports are also those of release 1.0. Every level
misses 937.5 ps on the layouts of release 1.0 (see Closing timing at 937.5 ps),
and the grade is therefore implemented again from synthesis at the new period.

The grade's levels are ``loader_8533``, ``smem_8533`` and ``glu_8533``. Each
builds in ``build/NAME``, keeps its views in ``views/NAME/``, and is signed off
by ``signoff/NAME.toml`` with its limits in ``signoff/NAME.limits.toml``. The
testbench and test list are those of release 1.1 and are not changed for the
grade, and no test is loosened to pass a faster netlist. Releases 1.0 and 1.1
stay buildable from the same tree. The grade has its own constraints, settings
and build folders, so that ``make`` rebuilds the DEFs, netlists and views of
release 1.0 byte for byte and those of release 1.1 as in run C1.

.. list-table:: What differs from release 1.0
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Release 1.0
     - Release 2.0
   * - core clock period
     - 1066.7 ps (937.5 MHz)
     - 937.5 ps (1066.7 MHz)
   * - RTL, testbench and test list
     - the frozen RTL in ``rtl/`` and the testbench in ``tb/``
     - release 1.1's with the crossings mended (``eco/glu_8533_rtl.patch``),
       and 1.1's testbench and test list, whose core_reset, fabric_reset and
       enable runs go on with the crossing tests (``eco/glu_8533_tb.patch``),
       in the copy ``build/src_8533``
   * - functional constraints
     - ``constraints/LEVEL_func.sdc``
     - ``constraints/LEVEL_8533_func.sdc``, with the budgets below
   * - shift constraints
     - ``constraints/LEVEL_shift.sdc``
     - ``glu_8533_shift.sdc`` (crossing bounds) and ``loader_8533_shift.sdc``
       (``idx_ready`` hold), while SMEM keeps ``smem_shift.sdc``
   * - constraints of synthesis
     - the partition budgets of the RTL freeze for LOADER and SMEM
     - the grade's functional constraints at every level
   * - settings
     - ``flow/levels.mk`` and the flow's defaults
     - ``flow/grade_8533.mk`` over those, read when ``GRADE`` is 8533
   * - build folders
     - ``build/loader``, ``build/smem``, ``build/glu``
     - ``build/loader_8533``, ``build/smem_8533``, ``build/glu_8533``

Clocks at 937.5 ps
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 22 30

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
     - Use
   * - ``core_clk``
     - ``clk``
     - 937.5 ps (1066.7 MHz)
     - 28 / 8 ps
     - everything except the AHB-Lite slave
   * - ``fab_clk``
     - ``hclk``
     - 2500 ps (400 MHz)
     - 28 / 8 ps
     - AHB-Lite slave and registers, asynchronous to ``core_clk``

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation, as in release 1.0. The modes are those of release 1.0, and in scan
shift both clocks run at 10 ns.

Core port budgets at 937.5 ps
-----------------------------

The block's neighbours run on the same core clock in the new grade and keep
their share of the period. Every core port budget of release 1.0 is therefore
scaled by 937.5/1066.7 and rounded up to the picosecond. Rounding up gives the
neighbour the larger share and leaves the GLU the smaller, which is the tighter
way for the block. The time left inside the block is the period less the 28 ps
of setup uncertainty and the budget. Between the two pass-through stations it
is the period less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - Ports
     - Release 1.0
     - Scaled
     - Release 2.0
     - Left inside, 1.0
     - Left inside, 2.0
   * - ``idxN_*`` input, ``idxN_ready`` output
     - 420 ps
     - 369.1 ps
     - 370 ps
     - 618.7 ps
     - 539.5 ps
   * - ``tileN_*`` output, ``tileN_credit`` input
     - 470 ps
     - 413.1 ps
     - 414 ps
     - 568.7 ps
     - 495.5 ps
   * - ``l1_*`` input
     - 515 ps
     - 452.6 ps
     - 453 ps
     - 523.7 ps
     - 456.5 ps
   * - ``tex_in`` input to station 1
     - 375 ps
     - 329.6 ps
     - 330 ps
     - 663.7 ps
     - 579.5 ps
   * - station 1 to station 2
     -
     -
     -
     - 1038.7 ps
     - 909.5 ps
   * - station 2 to ``tex_out`` output
     - 375 ps
     - 329.6 ps
     - 330 ps
     - 663.7 ps
     - 579.5 ps
   * - core scan ports in functional mode
     - 266.7 ps
     -
     - 234.4 ps
     -
     -

The core scan ports stay at a quarter of the period. The AHB-Lite ports and
``ahb_reset_n`` keep 1100 ps on ``fab_clk``, the fabric chain's scan ports keep
625 ps (a quarter of 2500 ps), and every port keeps 2.5 ns in scan shift. Every
minimum delay is 0 ps, and drivers and loads are those of release 1.0.

Crossing bounds at 937.5 ps
---------------------------

Paths between ``core_clk`` and ``fab_clk`` are bounded by a maximum delay of
one core period, 937.5 ps, in both modes (1 ns in release 1.0), and have no
hold requirement.

A sending side loads its holding register and raises its request at the same
edge. The receiving side captures the holding register only at the edge after
its second synchronizer stage has taken the request, which is two of its own
periods after the first stage took it. On the core side this is at least
2 x 937.5 = 1,875 ps after the launch, and on the fabric side at least
5,000 ps. A holding register bit that arrives within 937.5 ps is therefore
settled for at least 937.5 ps before any capture that can use it.

The settle waits of the handshakes hold at the new period. On the CTRL side the
receiving core stops capturing about four of its cycles after the request falls
(4 x 0.9375 = 3.75 ns), while the holding register stays unchanged for at least
17.5 ns after a fabric reset. On the status side the fabric needs about 10 ns,
and the core reset (8 cycles at the pin and 2 in the synchronizer) and the
wait of 8 cycles keep the holding register unchanged for at least
18 x 0.9375 = 16.9 ns.

``rst_n`` is asynchronous. Only its wire from the port to the clear pins of the
reset synchronizer is bounded, by the same 937.5 ps, so an assertion reaches
both flops within one core cycle. Removal is not timed, because the
synchronizer releases the reset. In scan shift ``test_mode`` passes ``rst_n``
straight to the core reset, and the same bound applies to its wire to the
reset loads.

Partition port budgets at 937.5 ps
----------------------------------

The grade keeps the partition pins, the stations and their places, so its
budgets are derived from the same parts as those of release 1.0 (see Partition
port budgets). The top's share of a station path (clock to output, wire and
buffer, tap spread and variation, about 135 ps) does not depend on the period,
and neither do the top's wire and buffer delays to the fill, reset, status and
enable pins. Those budgets are therefore 1.0's. A budget on the west edge is
the top's scaled port budget plus the allowance of release 1.0 for the top's
port buffer, the west strip's buffers and the wire. Every budget counts from
the mean clock arrival at the partition's registers, and the time left inside
is 937.5 - 28 ps less the budget. One budget serves all four LOADER placements
and SMEM's four bands.

``idx_ready`` is the exception on the west edge. ``cfg_enable`` reaches it
through one AND gate, so that path has the period, less the uncertainty and
both budgets, inside the LOADER. Release 1.0 gave ``idx_ready`` the top's
420 ps plus 195 ps, because the hold cells that the top put ahead of its port
took up to 164 ps (run B2). At 937.5 ps that split (370 + 195 = 565 ps) would
leave 937.5 - 28 - 300 - 565 = 44.5 ps for the path. ``idx_ready`` therefore
holds 30 ps after the LOADER's mean arrival, a minimum output delay of -30 ps,
so that the top needs no hold cells ahead of its port, and the top keeps
110 ps beyond its 370 ps for the port buffer and the wire. The path then keeps
937.5 - 28 - 300 - 480 = 129.5 ps inside the LOADER (123.7 ps in release 1.0).
``cfg_enable`` leaves a register of the top's south strip, so it changes no
earlier than 20 ps after the mean arrival (a minimum input delay of 20 ps).
With 0 ps, the path from ``cfg_enable`` to ``idx_ready`` missed the 30 ps hold
by 10.4 ps at FF, and hold cells on it would have eaten its 129.5 ps. The
port budget check holds the top to that 20 ps at all four placements. The
shift constraints hold ``idx_ready`` 30 ps after the mean arrival and
``cfg_enable`` to 20 ps too.

The LOADER's scan data pins had 800 ps in release 1.0, because the top's wires
to the upper LOADERs took up to 748 ps in functional mode, where scan is idle
(run B1). At 937.5 ps that would leave 109.5 ps inside the LOADER, too little
for the hold cells that a scan input needs against the mean arrival. They get
600 ps, which leaves 309.5 ps inside the LOADER and gives the top
600 - 234.4 = 365.6 ps beyond its scan budget for those wires. The top's layout
of the grade must therefore drive them faster than that of release 1.0 did.
SMEM's scan data pins keep 640 ps.

.. list-table:: LOADER pin budgets
   :header-rows: 1
   :widths: 24 15 15 11 35

   * - Pins
     - Release 1.0
     - Release 2.0
     - Left inside, 2.0
     - Derivation
   * - ``idx_valid``, ``idx_transpose``, ``idx_row*``
     - input 540 ps
     - input 490 ps
     - 419.5 ps
     - top budget of 370 ps plus 120 ps for the port buffer and the west
       strip (up to 105 ps in run B1)
   * - ``idx_ready``
     - output 615 / 0 ps
     - output 480 / -30 ps
     - 429.5 ps
     - top budget of 370 ps plus 110 ps for the port buffer and wire, with no
       hold cells at the top (see above)
   * - ``tile_valid``, ``tile_beat*``, ``tile_data*``
     - output 680 / -40 ps
     - output 624 / -40 ps
     - 285.5 ps
     - top budget of 414 ps plus 210 ps for the repeater, the port buffer and
       the west strip (up to 176 ps in run B1)
   * - ``tile_credit``
     - input 560 ps
     - input 504 ps
     - 405.5 ps
     - top budget of 414 ps plus 90 ps for the port buffer and wire (up to
       85 ps in run B2)
   * - ``crd``, ``rsp_*``
     - input 300 ps
     - input 300 ps
     - 609.5 ps
     - station path
   * - ``req_*`` but ``req_valid``
     - output 300 / -24 ps
     - output 300 / -24 ps
     - 609.5 ps
     - station path, hold at the request station
   * - ``req_valid``
     - output 720 / -24 ps
     - output 720 / -24 ps
     - 189.5 ps
     - enable tree of the request station (664 ps in run B1), driven from a
       register
   * - ``rst_n``
     - input 300 ps
     - input 300 ps
     - 609.5 ps
     - from ``glu`` registers on the ungated clock
   * - ``cfg_enable``
     - input 300 / 0 ps
     - input 300 / 20 ps
     - 609.5 ps
     - from a ``glu`` register on the ungated clock; changes no earlier than
       20 ps after the mean arrival, so its path to ``idx_ready`` needs no hold
       cells
   * - ``stat_tile``
     - output 300 / -10 ps
     - output 300 / -10 ps
     - 609.5 ps
     - to the ``glu`` pulse register
   * - ``busy``
     - output 550 / 0 ps
     - output 550 / 0 ps
     - 359.5 ps
     - the root gate's clock at the tap runs ahead of the partition's
       registers
   * - ``scan_en``, ``test_mode``
     - input 450 ps
     - input 450 ps
     - 459.5 ps
     - top scan budget plus the wire from the south strip
   * - ``scan_in``, ``scan_out``
     - input and output 800 ps
     - input and output 600 ps
     - 309.5 ps
     - see above

.. list-table:: SMEM pin budgets
   :header-rows: 1
   :widths: 24 15 15 11 35

   * - Pins
     - Release 1.0
     - Release 2.0
     - Left inside, 2.0
     - Derivation
   * - ``reqN_*``
     - input 300 ps
     - input 300 ps
     - 609.5 ps
     - station path
   * - ``crdN``, ``rspN_*`` but ``rspN_valid``
     - output 300 / -14 ps
     - output 300 / -14 ps
     - 609.5 ps
     - station path, hold at the credit and return stations
   * - ``rspN_valid``
     - output 680 / -14 ps
     - output 680 / -14 ps
     - 229.5 ps
     - enable tree of the return station (628 ps in run B1), driven from a
       register
   * - ``fill_*``
     - input 360 ps
     - input 360 ps
     - 549.5 ps
     - fill register to SMEM's upper west edge (327 ps in run B1)
   * - ``rst_n``
     - input 300 ps
     - input 300 ps
     - 609.5 ps
     - from a ``glu`` register on the ungated clock
   * - ``busy``
     - output 550 / 0 ps
     - output 550 / 0 ps
     - 359.5 ps
     - the root gate's clock at the tap runs ahead of the partition's
       registers
   * - ``scan_en``, ``test_mode``
     - input 450 ps
     - input 450 ps
     - 459.5 ps
     - top scan budget plus the wire from the south strip
   * - ``scan_in``, ``scan_out``
     - input and output 640 ps
     - input and output 640 ps
     - 269.5 ps
     - scan wires from the south strip (534 ps in run B1, 653 ps in run B2)

Every minimum input delay, and every minimum output delay not named, is 0 ps.
In scan shift every pin keeps 3000 ps, the top's 2500 ps plus 500 ps for port
buffers and wires, with the minimum output delays of functional mode. The top's
layout stages time each partition at these budgets, as in release 1.0. That
they hold at the four placements is shown only by the port budget check on the
grade's final layouts, whose margins the run records of the grade in runs/
give.

Targets that stay
-----------------

The outline is that of release 1.0, so the grade gains its speed from the
threshold voltage mix and from placement, not from area. The targets below are
those of release 1.0 and bind each level of the grade.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Target
     - Limit
     - Check
   * - starting utilization, the grade's synthesized area with scan flops
       and taps over the core of release 1.0
     - 58% LOADER, 52% SMEM
     - floorplan check, targets script
   * - placed utilization
     - 2 points below to 6 points above the starting utilization: 56% to 64%
       LOADER, 50% to 58% SMEM
     - floorplan check
   * - SLVT cells
     - at most 28% of the cells at each level
     - targets script
   * - hold cells
     - under 8% of the cell area at each level
     - targets script
   * - tap arrivals at SS
     - within 20 ps
     - clock targets
   * - insertion delay at SS
     - under 595 ps
     - clock targets
   * - skew across the block at SS
     - under 100 ps
     - clock targets
   * - static IR drop
     - 2.0% top grid, 1.0% each partition
     - sign-off
   * - sustained and peak throughput, latency
     - 500 and 400 cycles per 100 tiles, 30 cycles
     - testbench
   * - flat timing across the levels
     - setup at SS, hold at SS and FF, both modes
     - flat timing

Scan shift through every chain and the four-state run also stay targets, and
the four-state run of release 1.1's RTL serves the grade.
The clock tree keeps its budgets of 250 ps from the clock entry to the taps and
250 ps inside a partition, and its limits do not scale with the period. In
release 1.0 the tree reached an insertion delay of 438.0 ps, which is 47% of
the new period, a skew of 78.8 ps and a tap spread of 2.9 ps (run R6).

Area is the binding limit, not the cell count. On the first placement of
release 1.0 (run P1) a LOADER was placed at 61.4% of its core of 80.19 by
68.04 um, which leaves 2.6 points, about 142 um2, for cells that the grade
adds. SMEM was placed at 53.6% of its core of 152.77 by 350.46 um, which leaves
4.4 points, about 2,360 um2. The cell limit of synthesis (1.5 times the cell
count in each level's limits) lies far beyond this, so a netlist upsized for 937.5 ps
fails the floorplan check long before it reaches that limit. The run records of
the grade give each level's synthesized area and placed utilization.

Power and IR drop at 1066.7 MHz
-------------------------------

The IR-drop limit stays split into 2.0% for the top grid and 1.0% for each
partition. Each SRAM is taken at 5.69 mW, its 5 mW at full read rate at
937.5 MHz scaled to 1066.7 MHz. Scaling the drops of release 1.0 (run R6) in the
same way gives about 1.65% at the top and 0.60% in SMEM. This estimate leaves
out the leakage of added SLVT cells, and the grade's own runs replace it. Power
is reported with no limit.

Closing timing at 937.5 ps
--------------------------

On the layouts of release 1.0 (run R6) the worst flat path is the LOADER's
duplicate compare, from the index register of ``u_dedup`` to ``dup_distinct``,
at +45.9 ps. The period is 129.2 ps shorter, so that path would miss by about
83 ps. The sign-off setup slack of each level (loader +38.5 ps, smem
+102.6 ps, glu +88.9 ps) would become about -91, -27 and -40 ps.

Speed is gained in this order:

#. The threshold voltage mix. SLVT, LVT and RVT cells share a footprint, so a
   faster flavour costs no area. Synthesis maps to RVT and LVT, and layout
   repair may also take SLVT, which made up 1.68% to 4.76% of the cells in
   release 1.0 (run R6) against the 28% allowed.
#. Synthesis and timing-driven placement at the new period, with the grade's
   constraints.
#. Sizing in repair, within the placed utilization window.
#. RTL restructuring inside a stage, only where a path in a report shows that
   implementation can't close it. Such a change is a patch on the RTL of
   release 1.1 and keeps every register's cycle behaviour, because the
   testbench checks the idle latency of 29 cycles exactly and the tile order.

No stage is added. The pipeline depth, the one-cycle pick, grant and
pending-set update, and the round trip from the LOADER to SMEM and back stay
as they are.

Hold is the main risk. SLVT cells and upsized drivers shorten the minimum
paths, while the top's hold cells took 7.70% of its cell area in release 1.0
against the limit of 8%. The SRAM model has a typical timing view only and
takes a 10% derate, so SMEM's paths into and out of the SRAMs (218 ps clock to
output, 50 ps setup) are estimates. The run records of the grade give each
level's cells, utilization, threshold voltage mix, slack and hold cells, and
the lever used on each failing path.

How the grade closed (runs P2, R10, R11 and R14). Synthesis and timing-driven placement
at the new period closed every path inside the partitions: the first
placement's only miss was ``idx_ready``, whose budgets left 44.5 ps for a
100 ps path, and the re-split budgets above mended it. Repair then took SLVT
only where a path needed it, so each level spent about 4 points of its 28%
SLVT budget (LOADER 3.8%, SMEM 3.6%, top 4.6%), mostly on the LOADER's
request compaction, SMEM's return lanes and the top's station and enable
wires. One setting of the grade, named in ``flow/grade_8533.mk`` with its
reason, finished the closure: the top's repair keeps 25 ps of setup in hand,
because detailed routing and the hold trim took the TILES counter path,
launched from registers on a LOADER's tap 63 ps after the counter's clock, to
-1.0 ps with 10 ps. No RTL change was needed for timing. Two more settings
came from the layouts of run R11. Repair on SMEM's
global routes had taken out the port buffers of three inputs, which sign-off's
electrical check wants, so the partitions' ECO stage buffers every input that
meets logic with no buffer between (release 1.0's partitions have none). The
top, laid out again on SMEM's new views, then stalled in its first detailed
route on five pairs of pass-through bus nets sharing M7 tracks over
``u_loader3``, and routed clean once its global routing held back 15% of M7.
Hold was closed where it arises:
the LOADER holds ``idx_ready`` so that the top needs no hold cells ahead of
that port, and the top's hold cells came to 7.08% of its cell area on layout f,
the top laid out again from the mended crossings (run R14), against 7.70% in
release 1.0.

Sign-off of release 2.0
-----------------------

Release 2.0 is signed off by the whole sign-off run of ``loader_8533``,
``smem_8533`` and ``glu_8533`` and by the project's own checks on the grade's
layouts (flat timing, clock targets, targets, scan shift, port budgets and the
four-state run).
Each configuration holds a ``[frozen]`` table against the final layout of
release 1.0 of its level, which keeps ports, pins, pin order and outline. In
CI the grade's levels run the lock, design and bench checks at the new period,
and ``glu_8533``, whose crossings differ from 1.1's, also runs coverage and
mutants, which run on 1.1's RTL at ``glu_eco1``. CI also runs the four-state
check of the grade's RTL. CI
also places the grade's SMEM at 937.5 ps and synthesizes its other levels,
proves the placed SMEM equal to the RTL, runs the early sign-off of every level
of the grade, and runs the floorplan check on the grade's placed SMEM.

While the grade closes, each of its misses stands in ``signoff/pending`` with
its figure, and a level of the grade runs with ``--release`` once the list
names none of its items. Items of the released levels never stand there.
``make signoff`` runs ``loader``, ``smem``, ``glu`` and ``glu_eco1`` with
``--release``, which allows nothing open, and the CI step ``pending`` fails on
a row that names one of them, or on a project check that belongs to no level
of the grade. A change made for the grade that costs a released level anything
therefore fails at once.
