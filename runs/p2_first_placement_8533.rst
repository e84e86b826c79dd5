P2: first placement of the 8533 grade
=====================================

The flow synthesized and placed ``loader_8533``, ``smem_8533`` and ``glu_8533`` at 937.5 ps from
release 1.1's RTL, on 1.0's outline, with scan flops swapped in after the floorplan, the chains
stitched after a first global placement, the RTL's clock gates, 5% derates and 28 ps of setup
uncertainty. Synthesis maps to RVT and LVT as in 1.0, and the layout's repair may also take SLVT.
Timing is at SS in the func mode with ideal clocks. The first placement (a) ran at commit
2e9e6f1 with the LOADER's first budgets of the grade; the second (b) ran with the budgets of commit
5ae70f2, which re-split ``cfg_enable`` and ``idx_ready`` and gave the scan data pins 600 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (area with scan)
     - Starting utilization on 1.0's core
     - Placed utilization (window)
     - Cells placed
     - SLVT
     - WNS / TNS (ps)
   * - loader_8533 (a)
     - 15,295
     - 58.5%
     - 61.8% (56% to 64%)
     - 17,648
     - 3.2%
     - -62.1 / -62.1
   * - loader_8533 (b)
     - 15,232 (3,147 um2)
     - 58.3%
     - 61.6% (56% to 64%)
     - 17,595
     - 2.5%
     - +22.1 / 0
   * - smem_8533
     - 33,933 (5,317 um2)
     - 52.7%
     - 53.6% (50% to 58%)
     - 42,422
     - 3.7%
     - +47.8 / 0
   * - glu_8533
     - 8,834
     - n/a
     - n/a (89.7% of the strips)
     - 19,481
     - 1.0%
     - +86.5 / 0

Release 1.0 placed 15,206 and 34,087 synthesized cells at 61.4% and 53.6% with +108.3 and +68.0 ps
at 1066.7 ps (run P1). The starting utilization is the synthesized area with scan over 1.0's
core, scaled from the outline's 58% and 52% (3,133 and 5,245 um2 with scan in 1.0); (a)'s area
with scan was not written, and its figure scales (b)'s by the synthesized areas (2,755.5 against
2,741.8 um2). Synthesis at
the new period added under 1% of area at each partition, so case G2's window holds the placed
design: ``make GRADE=8533 check-floorplan-loader`` and ``check-floorplan-smem`` pass on the
placed layouts of (b).

Worst path of each unit in (b), and what limits it:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Slack (ps)
     - Path and limit
   * - loader_8533
     - ``u_request``
     - +22.1
     - duplicate finder into request compaction (``dup_later`` to ``req_index``), the depth of
       the compaction select
   * - loader_8533
     - port ``idx_ready``
     - +24.7
     - ``cfg_enable`` through one AND gate, 129.5 ps between the two budgets
   * - loader_8533
     - ``u_dedup``
     - +33.3
     - pairwise compare of the 16 indices into ``dup_distinct``
   * - loader_8533
     - ``u_output``
     - +53.7
     - beat credit count
   * - loader_8533
     - ``u_accept``
     - +83.5
     - accept rule into ``ready_q``
   * - smem_8533
     - port ``rsp3_valid``
     - +47.8
     - return valid from its register to the 680 ps budget of the return station
   * - smem_8533
     - ``g_queue``
     - +60.4
     - staging count of the request queue
   * - smem_8533
     - ``g_lane``
     - +75.3
     - 16-to-1 read select of a return lane (``read_select_q`` to ``lane_data_q``)
   * - smem_8533
     - ``g_bank``
     - +79.8
     - bank command address from the grant
   * - glu_8533
     - ``cfg_enable`` to ``u_loader0``
     - +86.5
     - the enable's wire from the south strip to the LOADER's budget of 300 ps

In (a) the only failing endpoint was ``idx_ready``: its input and output budgets (300 + 565 ps)
left 44.5 ps inside the LOADER for ``cfg_enable``'s input buffer, two inverters, the AND gate and
the output buffer (100 ps). No path inside a partition missed the period at placement, so no
RTL change was needed to start; the threshold voltage mix stayed at 2.5% to 3.7% SLVT.

Not judged here: clock trees, routes and hold, which the routed runs of the grade give.
