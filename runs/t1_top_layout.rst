T1 to T3: the top routed, its pass-through bus repeated, and its grid strengthened
================================================================================

These runs took ``glu`` from placement through the H-tree, the local clock trees, routing, fill
and the GDS stream on the partitions' final views at SS and FF (RTL as at commit bbcfdfa). Each
attempt below failed on something that the next one fixed.

T1: repair buffers in the west port strip
-----------------------------------------

Global routing ended with 70 gcell edges over capacity, setup at SS read -233.2 ps on the global
routes, and detailed routing stopped after five rounds with 1,002 violations. All but 22 lay in
the west port strip (x below 6 um), between y = 100 and 190 um.

::

    flow: global_route_first setup_wns_ss_ps -233.2
    [WARNING DRT-9910] 1002 violations are left after 5 rounds; this call does not close the route.

The failing paths all ran from station 1 (``tex_north_q``) to station 2 (``tex_south_q``), the
544 bits of the texture pass-through, about 320 um apart. Repair had strung 4,823 buffers along
them. Above the LOADER column only M7 is free of the partitions, and the only rows beside it were
the 5 um west port strip and the channel, so the buffers went into the west strip, which already
holds a buffer for each of the 711 index and tile ports of every LOADER band. The flow now takes
those buffers off, drives each bit from one BUFx12f at station 1 and keeps repair off the wire,
which is held to M7 (commit 9815928). The top then routed with no violations.

T2: first whole sign-off run of the top
---------------------------------------

The whole run of the T1 layout (flow at commit dd52ac9) passed timing (+42.7 ps setup, +12.0 ps
hold), equivalence, gate-level simulation, mutants, crossings and the grid, and failed:

::

    FAIL  electrical   slew/func/SS: 480 pins over; worst _12844_/A 0.9184 ns (at most 0.32)
    FAIL  ir           drop/VDD: 2.8124 % (at most 2), 19.7 mV at _11546_ (96.984, 347.49)
    FAIL  lvs          gds/cells: glu_smem is not drawn as in its library, glu_loader is not drawn as in its library
    FAIL  structure    unread_input: 34 unread inputs not listed under [[allow]]

- Slew: a single 320 um wire has about 0.9 ns of slew at its far end. The LOADERs now stand 5 um
  apart with rows in the gaps (two rows clear of each edge), and every bit gets a repeater in
  both outer gaps. SMEM keeps the pin bands that it was laid out for, 2 um apart, since moving
  them left one to four gcell edges of SMEM over capacity.
- IR drop: VDD's last M8 strap lay at y = 331 um, 20 um below the north strip's top rows, while
  VSS had one at 349 um, so VDD dropped 19.7 mV where VSS dropped 11.2 mV. M8 now runs at half the
  M9 pitch (10.8 um).
- LVS and DRC: the partitions were empty cells in the top's GDS. The stream passed the partitions'
  LEFs by relative paths, which the reader takes from the DEF's folder, so it made dummy macros
  and dropped the partitions' layouts. The paths are now absolute.
- Structure: the AHB-Lite slave reads neither HSIZE, HADDR[1:0], HTRANS[0] nor HWDATA[31:4]. They
  are listed under ``[[allow]]`` with that reason.

T3: repeaters and the final layout
----------------------------------

With BUFx4f repeaters one bit's middle stretch, 190 um with its turns, still had 0.374 ns of slew
at SS, the only pin over. The middle stretch is now driven by a BUFx8 (commit 29ba6a7).

.. list-table::
   :header-rows: 1

   * - Figure (router's extraction unless named)
     - T1
     - T3
   * - Buffers on the pass-through
     - 544
     - 1,632 (driver and two repeaters a bit)
   * - Router violations
     - 0
     - 0
   * - Setup at SS / hold at FF
     - +29.9 ps / +13.7 ps
     - +74.8 ps / +13.8 ps
   * - Flat setup at SS / hold at FF (``make flat-timing``)
     - +26.5 ps / +11.6 ps
     - +75.5 ps / +8.7 ps
   * - Tap spread / latest register clock / skew (``make clock-targets``)
     - 5.3 / 393.8 / 46.7 ps
     - 12.1 / 406.8 / 42.3 ps
   * - Top cells / cell area
     - 21,800 / 2,837 um2
     - 22,599 / 2,993 um2
   * - Hold cells, share of the top's cell area (``make targets``)
     - 7.49%
     - 8.16%

Hold at the top's input ports takes most of its hold cells: ``tex_in`` and ``l1_*`` have a
minimum input delay of 0 from the mean clock arrival, so each of their 1,000 or so bits into the
north strip needs a delay cell or two, and the worst flat hold path at FF is one of them
(``tex_in[189]`` into station 1, +8.7 ps). Hold repair at the top may use the kit's delay cells,
and it also turned 347 port buffers into delay cells, which the target check counts too. The top
alone is then at 8.16% against the target of under 8%, and the whole block at 4.17%. A trial
with a hold margin of 10 ps in place of 15 ps cut the share to 6.6% but left +1.7 ps of hold at
FF on the router's extraction, which flat timing would take below zero, so it was not kept. A
second trial that left hold repair only the two largest delay cells (HB3xp67 and HB4xp67) came
out at 8.55%, worse. The miss stands in ``signoff/pending``.

The whole sign-off run of the T3 layout gave SIGNOFF PASS (excerpt in ``runs/signoff/``): setup
+75.0 ps at SS, hold +13.4 ps at FF, static IR drop 1.45% (10.2 mV) with each partition at the
power of its own run, clock skew 19.1 ps across the top's registers, DRC and LVS clean, 177.3 mW.
