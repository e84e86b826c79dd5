S1: first synthesis and the choice of LANES
===========================================

The RTL at commit a3cde29 was synthesized at every level for both values of the sizing parameter
``LANES``, at the slow corner with RVT and LVT cells, every register kept and every flop with a
scan twin. Cell counts leave out the 16 SRAMs of SMEM. The LANES = 8 count of ``glu`` came from a
scratch copy of ``glu_pkg`` and an earlier revision of the top level (9,348 cells at LANES = 4), so
it is an estimate within about 20 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - loader
     - smem
     - glu (own)
     - Total (4 loader + smem + glu)
   * - 4
     - 15,206
     - 34,087
     - 9,337
     - 104,248
   * - 8
     - 19,825
     - 44,437
     - about 11,116
     - about 134,853

The plan sets ``LANES`` to the value whose total comes nearer 112,000 cells. LANES = 4 is 7,752
cells short of it and LANES = 8 about 22,850 over, so ``LANES`` stays 4 (``rtl/glu_pkg.sv``).

SMEM came out 70% above its first estimate of 20,000 cells. Most of the excess is in the four
request queues, with two 8-to-1 multiplexers on each 29-bit staging and pending slot, and in the
inverters that the same-polarity flop mapping needs behind the kit's QN-only flops. The LOADER came
out 28% below its estimate. The outlines were derived again from these areas (``flow/outline.tcl``).

At LANES = 8 the two tile buffers cap a LOADER at about 10.5 cycles a tile instead of 8, because a
buffer is free only once its tile starts to leave. That configuration was measured in the LOADER's
unit test only.
