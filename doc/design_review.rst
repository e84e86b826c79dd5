=============
Design review
=============

The GLU plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each fault
found is listed below with its fix and the run that covers it. R12 to R15 come
from a second pass over the fixed plan. Runs named ``+test=...`` are runs of the
testbench (see the plan's section on verification), and those named in the
first table pass on the RTL of release 1.0. The protocol models are those of
the plan's section on protocol models, and both pass. An entry marked planned
has no run or check yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Sixteen R0 macros in two rows of eight need 10 + 8 x 16.72 +
       7 x 1.5 = 154.3 um in a 153 um wide SMEM, so two macros fall off the
       die, and seven of them put 267 pins into a 1.5 um gap.
     - high
     - Four rows of four in mirrored pairs (MY west, R0 east) facing 20 um bank
       channels. SMEM spans the die's height (153.85 by 351.54 um in a die of
       252.61 by 353.43 um, derived from the first synthesis).
     - SMEM floorplan and global placement in CI (an illegal macro fails).
       ``scripts/check_floorplan.tcl`` on the placed SMEM in CI (16 banks, four
       columns, MY and R0, bank channels of 20 um), which is seen to fail on a
       flipped bank. SMEM global route congestion in a run record: planned.
   * - R2
     - The return lanes of LOADERs 0 and 3 ran beside SRAM rows in a 10 by
       78 um strip with about 1,700 tracks for 2,320 wires.
     - high
     - A logic column along SMEM's west edge (45.89 um) holds each lane and
       its register at its LOADER's band.
     - SMEM placement timing at SS in the flow's reports. Congestion map and
       lane path timing after routing, in a run record: planned.
   * - R3
     - The LOADER's own registers (5,646 scan flops, 2,058 um2) took 66% of
       its 3,100 um2 estimate and left too little for its logic.
     - medium
     - The outline is derived from the first synthesis at 58% by
       ``flow/outline.tcl`` (81.27 by 69.12 um).
     - Run record of the first synthesis in runs/, the outline that the flow
       derives from it, and the utilization check of
       ``scripts/check_floorplan.tcl``.
   * - R4
     - At ``LANES = 8`` a LOADER still picked one row a cycle, and 8 entries
       over the 7-cycle credit loop allow only 1.14 rows a cycle. The latency
       of 21 cycles was counted on that wrong basis.
     - high
     - Two picks a cycle in different banks, and an 8-row staging register
       per LOADER in SMEM, so 16 rows are held and the loop carries 16/7 rows
       a cycle.
     - ``+test=peak`` and ``+test=latency`` at ``LANES = 4``, the value
       chosen. Protocol models (``make model``): ``glu_pick`` at one and two
       picks a cycle (staging, credits, no row lost or repeated) and
       ``glu_protocol`` (request credits and staging).
   * - R5
     - Back to back at peak, a vector accepted when the tile before last
       completed waited behind 16 picks of the previous vector, and its beat 0
       came after 33 cycles.
     - high
     - A LOADER accepts the next vector only when its count of outstanding
       rows is at most ``ACCEPT_LIMIT``, derived in the plan (8 at
       ``LANES = 4``).
     - ``+test=latency`` (back-to-back peak stream on all four LOADERs,
       worst vector 29 cycles), ``+test=peak`` (400.0 cycles per 100 tiles)
   * - R6
     - With every CTRL enable clear at power-up, the root gate enables were 0
       or unknown, so no reset edge reached the partitions and
       ``idxN_ready`` and ``tileN_valid`` stayed unknown.
     - high
     - Every root clock gate is open while the core reset is active, up to
       and including ``E3``.
     - Four-state reset run (``glu_xcheck_tb``) with every enable clear,
       ``+test=core_reset`` with LOADER 2 disabled
   * - R7
     - A LOADER with a closed gate kept ``idxN_ready`` high from a stopped
       flop and lost the vector. Beat credits returned after the gate closed
       were lost, and so was a fill to an idle SMEM.
     - high
     - ``idxN_ready`` is low while the enable is clear. A LOADER's gate closes
       only when it is idle with all beat credits back, and the SMEM gate
       opens for a fill and for any LOADER activity.
     - ``+test=enable`` (each LOADER disabled in mid-traffic with late
       credits), ``+test=fills`` (fills while every LOADER is disabled and
       SMEM idle)
   * - R8
     - After a core reset alone the core copy of CTRL was either back at its
       default while CTRL held the written value, or unknown until the next
       write.
     - medium
     - The copy resets to 0 and the continuous handshake brings it to CTRL. A
       LOADER accepts nothing before the first copy lands.
     - ``+test=core_reset`` (CTRL = 0xB) and ``+test=fabric_reset``
       (CTRL = 0xD)
   * - R9
     - Ports without ready lost transfers at reset edges, a fill just after
       the release of ``rst_n``, a fill in flight at its assertion, and an
       AHB-Lite write in the first cycle after the fabric reset, which a
       two-flop synchronizer drops.
     - medium
     - The windows are stated in cycles. ``ahb_reset_n`` is synchronous to
       ``hclk`` and timed, with no synchronizer.
     - ``+test=core_reset`` (fills in cycles ``d - 3`` to ``d`` and 0 to 2,
       credits in cycles 1 and 2 after the release), ``+test=fabric_reset``
       (CTRL write in the first cycle after the reset)
   * - R10
     - Pass-through station 1 (544 flops, about 381 um2) did not fit above
       SMEM beside the fill register, and 320 um of M7 (47 fF) exceeds the
       46 fF limit of SDFHx1.
     - medium
     - Station 1 sits in the north strip above the LOADER column, the bus runs
       on M7 over that column, and every bit has a strong driver.
     - Top placement with pass-through timing at SS in the flow's reports.
       Capacitance and slew check after routing: planned.
   * - R11
     - The kit's ``fakeram_256x128`` model ORs new data into the old word, so
       a row filled twice reads back wrong.
     - medium
     - The project's own model of the macro replaces the word, and every level
       uses it.
     - ``+test=fills`` (rows filled twice, back to back and apart)
   * - R12
     - A fill delayed the last row of an older vector so that a younger tile
       completed first and left first. With the order forced, the younger
       tile's buffer could be reused before that tile left.
     - high
     - Tiles leave in acceptance order. A buffer is reused only when its tile
       is the oldest, is complete and has started to leave.
     - ``+test=order`` (alone and with the other LOADERs at peak). Protocol
       model ``glu_protocol`` (tiles in acceptance order, no slot written
       twice, reuse of a buffer by a third vector). The reuse margin is argued
       from the pipeline timing in the plan and not checked by the model.
   * - R13
     - A fill had moved from the fill register into SMEM when the SMEM gate
       closed, before the SRAM write, and a later core reset lost it.
     - high
     - SMEM ``busy`` covers every fill stage up to the bank command register,
       so the gate stays open until an accepted fill is written.
     - ``+test=fills`` (fills to an idle SMEM, a core reset long after, then
       a read back), ``+test=core_reset`` (assertion window)
   * - R14
     - A fabric reset changed CTRL while the core captured it, which could
       leave enable bits metastable. A core reset did the same to the status
       counters on their way to the fabric.
     - medium
     - Both crossings send from holding registers that the sending side's
       reset does not change, reloaded only when the handshake is idle and
       only after a settle wait that follows a reset of the sending side.
     - ``+test=fabric_reset`` and ``+test=core_reset`` (the copies converge
       after each reset, and in release 2.0 no value from before a reset of
       the receiving side lands after it). RTL simulation cannot show
       metastability, so the settle wait is argued in the plan's section on
       crossings. Crossing check on the routed top: planned.
   * - R15
     - The accept rule counted only rows already known, so after an idle
       start a second vector was accepted in cycle 1 and its latency was 44.
     - high
     - An accepted vector counts 16 rows until its first request credit has
       come back. Counting its distinct rows as soon as they are known is not
       enough (see the plan's section on accepting the next vector).
     - ``+test=latency`` (bursts of three vectors into an idle LOADER, the
       second with nine distinct rows)

The review also checked and found sound the 29-cycle latency of an idle LOADER
at ``LANES = 4``, the absence of bubbles between batches and tiles at peak,
tile-buffer reuse, the sustained rate of about 3.3 cycles a tile, progress for
all-equal and one-bank vectors, the fill map, the IR-drop split, the 2,844 west
pins against the M4 and M6 tracks, and an insertion delay of about 500 ps.

Release 1.1 ECO plan
====================

The plan's section on release 1.1 was reviewed in one pass, which worked cases
through the change in normal operation, at resets, mode changes and errors, and
against the budgets. It found no serious fault, and the three below were fixed
in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - DRC windows are drawn by seed, favour dense areas and cannot be aimed,
       so a spacing error on a rerouted ``ahb_size`` net in a sparse 10 um
       window would pass unseen.
     - medium
     - The ECO's windows (bounding boxes of the changed cells and rerouted
       nets) are listed, a fixed number of further seeds is drawn, and the
       record states which ECO windows were checked and which were not.
     - DRC draws of the layout of release 1.1, with the table of ECO windows
       in run record C2.
   * - E2
     - ``glu_ahb_csr`` had no size input, and ``glu`` sent ``ahb_size`` only to
       its reduction of unused inputs, so a byte write to CTRL got OKAY and
       wrote CTRL. A configuration copied from ``glu`` would still allow the
       AHB-Lite outputs as constants and ``ahb_size`` as unread.
     - medium
     - ``glu`` passes ``ahb_size`` to the slave, and the configuration of
       ``glu_eco1`` drops those allowances.
     - ``+test=ahb_errors`` (every HSIZE against CTRL and a read-only
       register) and the sign-off of ``glu_eco1`` without the allowances, run
       C1.
   * - E3
     - ``ahb_readyout`` and ``ahb_resp`` now come from flops, and release 1.1
       could be signed off without a check that they are known after reset.
     - low
     - The four-state check runs on the RTL of release 1.1.
     - Four-state run (``glu_xcheck_tb``) of the RTL of release 1.1 in CI and
       in ``make signoff`` (``make xcheck-glu_eco1``), run C1.

The pass also checked and found sound two ERROR responses back to back,
cancelled transfers and HREADY from another slave, an answered write against
the CTRL handshake, a fabric reset in either ERROR cycle, the port budgets of
the new outputs, the top's hold share (room for about 86 delay cells), the
``[frozen]`` list of what the ECO keeps, equivalence against the synthesized
RTL of release 1.1, and the fabric chain.

Release 2.0 plan (8533 grade)
=============================

The plan's section on release 2.0 and the grade's limits were reviewed in one
pass, which worked cases through the budgets at 937.5 ps and through the way
the grade is signed off beside the released levels. It found no serious fault,
and the two below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The locked pending list holds one row, ``*``, which matches every key.
       A change made for the grade that cost the top of release 1.0 2 ps of
       hold could be listed as ``glu:slack``, the run of ``glu`` would then
       read SIGNOFF OPEN with exit 0, and ``make signoff`` and CI would
       accept the regression.
     - medium
     - The row stays, because the grade's misses must be listable while it
       closes. ``make signoff`` runs ``loader``, ``smem``, ``glu`` and
       ``glu_eco1`` with ``--release``, which allows nothing open, and CI
       fails when ``signoff/pending`` names one of them.
     - ``make signoff``, whose whole runs of the released levels carry
       ``--release`` (runs R12 and R13: SIGNOFF PASS at each of the seven
       levels from a clean clone). The CI steps ``pending`` (no row of a released level)
       and ``pending-selftest``, which adds a row ``glu:slack`` for 2 ps of
       hold lost at FF and is seen to fail on it; run R10 shows ``make
       ci-step-pending`` failing on that row in ``signoff/pending`` itself.
   * - G2
     - Growth was measured against the cell limit of synthesis (SMEM
       synthesized 34,087 cells in release 1.0, against 60,000), but the
       grade keeps the outline of release 1.0, so utilization binds first. A
       LOADER placed at 61.4% against the floorplan check's 64% has room for
       about 142 um2 of added cells, 4% of its placed area, and a netlist
       upsized for 937.5 ps fails that check long before the cell limit. The
       starting utilization was also missing from the targets that stay.
     - medium
     - The grade gains speed from the threshold voltage mix (one footprint
       for SLVT, LVT and RVT) and from placement rather than from area. The
       starting utilization (58% LOADER, 52% SMEM on the core of release
       1.0) stays a target, and the floorplan check's window holds the placed
       design.
     - Run P2: starting utilization 58.3% and 52.7% on 1.0's core, placed
       61.6% and 53.6%, inside the windows. The floorplan check on the
       grade's placed SMEM in CI (``floorplan-smem-8533``). The targets script
       on the grade's final layouts (runs R10 and R11, layout e).

The pass also checked and found sound the scaled core port budgets, all
rounded the tighter way (370, 414, 453 and 330 ps leave 539.5 ps for the index
path, 495.5 ps for the tile outputs, 456.5 ps for the fill port, and 579.5,
909.5 and 579.5 ps for the three legs of the pass-through), the partition
budgets, whose station shares do not depend on the period, and the crossing
bound of 937.5 ps against a two-cycle capture of 1,875 ps and the handshakes'
settle waits. It also checked the bound on ``rst_n`` in scan shift, the clock
tree of release 1.0 against the limits that stay (insertion 438.0 of 595 ps,
skew 78.8 of 100 ps, tap spread 2.9 of 20 ps), the SRAM's 218 ps clock to
output, 50 ps setup and 157 ps minimum period, the IR drop with SRAMs at
5.69 mW (about 1.65% of 2.0% at the top and 0.60% of 1.0% in SMEM), the cell
limits, each limit of the grade binding the right mode and level, and releases
1.0 and 1.1 in their own build folders.

The grade needed no RTL change: its RTL is release 1.1's as patched, and no
path in the placement, route or sign-off reports of runs P2 and R10 missed the
period in a way that implementation could not close.
