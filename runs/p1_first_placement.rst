P1: first placement of every level
==================================

The flow at commit 7b214d7 placed ``loader``, ``smem`` and ``glu`` at LANES = 4 from the S1
netlists, with scan flops swapped in after the floorplan and the chains stitched by location after a
first global placement. Timing is at the slow corner in the func mode, with ideal clocks, 5%
derates and 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization (floorplan / placed)
     - Cells placed
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - loader
     - 81.3 x 69.1
     - 57.9% / 61.4%
     - 17,574
     - 1.4%
     - +108.3
     - 0
   * - smem
     - 153.8 x 351.5
     - 52.2% / 53.6%
     - 42,169
     - 1.6%
     - +68.0
     - 0
   * - glu
     - 252.6 x 353.4 (die)
     - n/a
     - 20,078 (about 4,555 port buffers)
     - 4.1%
     - +19.9
     - 0

Worst paths, and what followed:

- glu, pass-through (``tex_north_q`` to ``tex_south_q``): one driver over about 320 um with no rows
  below it. It read -258 ps with the kit's default wire values and met only once the top was given
  its own estimate, the mean of M4 to M7 (``flow/levels.mk``). Between placements it moved from
  -6 ps to +108 ps, so it is the first path to watch after routing.
- glu, TILES counter: the 32-bit add started at the LOADER's ``stat_tile`` pins, -121 ps before
  repair. The pulses are now registered first (commit de25895).
- glu, fill register: ``l1_valid`` enabled 522 flops within its 515 ps input budget, -644 ps when
  repair had no room. The fill data and address now load every cycle (commit de25895).
- smem: staging into pending in the request queue (``stage_head_q`` to ``stage_addr_q``), +68 ps.
- loader: duplicate finder into request compaction (``dup_later`` to ``req_index``), +108 ps.

Not run yet: clock trees, routing, extraction and hold. The placed figures come from the
placement estimate of wire parasitics.
