R1 and R2: the partitions routed, and the LOADER's first whole sign-off run
===========================================================================

R1 took the LOADER from placement through the clock tree, global and detailed routing, fill and the
GDS stream (flow at commit d8b2392, RTL as at commit 36ca9e9), and ran ``signoff run
signoff/loader.toml`` on it. R2 took SMEM through detailed routing with the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - LOADER (R1, sign-off)
     - SMEM (R2, router's estimate)
   * - Setup slack at SS
     - +84.3 ps
     - +81.8 ps
   * - Hold slack at FF
     - +10.6 ps
     - +6.7 ps
   * - Router violations
     - 0
     - 0
   * - Cells placed / cell area
     - 19,877 / 3,554 um2
     - 43,701 / 6,134 um2
   * - Hold buffers (share of cell area)
     - 2,068 (4.4%)
     - 1,222 (1.6%)
   * - Clock latency and skew at SS
     - 162 ps, 12.5 ps
     - 175 to 232 ps at the registers
   * - IR drop, power
     - 0.20%, 4.26 mW
     - not run

SMEM's first global routes overflowed. With the platform's 0.25 held back on every layer the
crossings of the first SRAM column overflowed on M6 (3,456 gcell edges). With less held back on
M5 and M6 about ten edges stayed one track over, some in the logic column at mid-height and the
rest on the edges of the first SRAM column (x = 46 and 62 um), where horizontal wires cross the
macros on M6 alone. With M6 holding back nothing and the lower layers 0.10 to 0.20, global routing
ended with no overflow and detailed routing with no violations (``flow/backend.mk``).

The LOADER's whole run passed lock, design, bench, coverage, mutants, size, timing at SS, TT and FF
in both modes, clocks, electrical, routing, antennas, grid, power, IR drop, DRC (0 markers beyond the
stock blocks' classes) and LVS. It failed:

- gatesim, every run at 1 ns: ``Assertion failed in glu_tb.dut.u_smem.g_queue[1].u_queue``. The
  immediate assertions in the RTL judged random start states before reset had acted. They were
  removed (commit bbcfdfa); the pick model still checks staging overflow and fill-bank picks.
- structure: 28 ``req_mask`` outputs are constant 0 by design, and ``test_mode`` is unread in the
  LOADER. Both are now listed under ``[[allow]]`` with their reasons.

Neither fix has been run through a whole run again. The router's own slack figures at the final
stage read lower hold (-4.9 ps at FF) than sign-off's extraction (+10.6 ps), so sign-off's figure
is the one recorded.
