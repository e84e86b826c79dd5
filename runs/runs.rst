Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) in the func mode with 5% derates and the specification's uncertainty. Before clock tree
synthesis the clocks are ideal and hold is not judged. Area is standard-cell area without the SRAMs.
The records next to this file give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1 (:doc:`s1_first_synthesis`)
     - a3cde29
     - loader
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,728
   * - S1
     - a3cde29
     - smem
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,287 (26,804 with SRAMs)
   * - S1
     - a3cde29
     - glu
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,430 (own cells)
   * - R1 (:doc:`r1_partition_routes`)
     - d8b2392
     - loader
     - GDS, whole sign-off run
     - +84.3
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 3,554
   * - R2
     - d8b2392
     - smem
     - detailed route
     - +81.8
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router)
     - 6,134
   * - P1 (:doc:`p1_first_placement`)
     - 7b214d7
     - loader
     - detailed placement
     - +108.3
     - 0
     - not judged
     - not routed
     - not routed
     - 3,324
   * - P1
     - 7b214d7
     - smem
     - detailed placement
     - +68.0
     - 0
     - not judged
     - not routed
     - not routed
     - 5,974
   * - P1
     - 7b214d7
     - glu
     - detailed placement
     - +19.9
     - 0
     - not judged
     - not routed
     - not routed
     - 2,697 (own cells)
   * - R3 (:doc:`r3_partition_signoff`)
     - 29ba6a7
     - loader
     - GDS, whole sign-off run, SIGNOFF PASS
     - +84.3
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 3,554
   * - R3
     - 29ba6a7
     - smem
     - GDS, whole sign-off run, SIGNOFF PASS
     - +97.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 6,134
   * - T1 (:doc:`t1_top_layout`), first attempt
     - 9815928 (before the bus fix)
     - glu
     - detailed route, failed
     - -233.2 (global routes)
     - -938.8
     - not reached
     - 70 gcell edges
     - 1,002 (router)
     - 2,738 (own cells)
   * - T1
     - 9815928
     - glu
     - GDS
     - +29.9 (router)
     - 0
     - +13.7 (FF, router)
     - 0
     - 0 (router)
     - 2,837 (own cells)
   * - T2
     - dd52ac9
     - glu
     - whole sign-off run, failed
     - +42.7
     - 0
     - +12.0 (FF)
     - 0
     - gds/cells (partitions empty)
     - 2,837 (own cells)
   * - T3
     - 29ba6a7
     - glu
     - GDS, whole sign-off run
     - +75.0
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 2,993 (own cells)
   * - H1 (:doc:`t4_top_hold`)
     - 1dab4a8, settings changed
     - glu (partitions repaired again after routing)
     - GDS, not kept
     - +39.3 (router)
     - 0
     - +13.9 (FF, router)
     - 0
     - 0 (router)
     - 3,027 (own cells)
   * - H2
     - 1dab4a8, settings changed
     - glu
     - GDS, not kept
     - +44.1 (router)
     - 0
     - +14.6 (FF, router)
     - 0
     - 0 (router)
     - not kept
   * - H3
     - 1dab4a8, settings changed
     - glu
     - GDS, not kept
     - +53.5 (router)
     - 0
     - +10.3 (FF, router)
     - 0
     - 0 (router)
     - not kept
   * - H4
     - 1dab4a8, settings changed
     - glu
     - GDS, not kept
     - +40.5 (router)
     - 0
     - +8.0 (FF, router)
     - 0
     - 0 (router)
     - not kept
   * - H5
     - 1dab4a8, settings changed
     - glu
     - detailed route, failed
     - not reached
     - not reached
     - not reached
     - 0
     - 451 (router)
     - not kept
   * - H6
     - 1dab4a8, settings changed
     - glu
     - GDS, not kept
     - +41.0 (router)
     - 0
     - +14.3 (FF, router)
     - 0
     - 0 (router)
     - not kept
   * - T4 (:doc:`t4_top_hold`)
     - 1dab4a8
     - glu
     - GDS, hold cells trimmed
     - +74.9 (router)
     - 0
     - +13.8 (FF, router)
     - 0
     - 0 (router)
     - 2,928 (own cells)
   * - B1 first fix (:doc:`b1_port_budgets`)
     - 5c6c6c3, budgets changed
     - loader, smem, glu
     - detailed route of the top, failed
     - +30.9 (loader)
     - 0
     - -5.1 (loader, FF)
     - 0
     - top not routed
     - not kept
   * - R4 (:doc:`r4_release`)
     - d702279
     - loader
     - clean-clone make signoff, SIGNOFF PASS
     - +84.3
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 3,554
   * - R4
     - d702279
     - smem
     - clean-clone make signoff, SIGNOFF PASS
     - +97.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 6,134
   * - R4
     - d702279
     - glu
     - clean-clone make signoff, SIGNOFF PASS
     - +75.1
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 2,928 (own cells)
   * - D1 (:doc:`d1_drc_seeds`)
     - 5c6c6c3
     - loader, smem, glu
     - drc check, four further seeds a level (eight in SMEM)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 beyond the stock rules
     - n/a
   * - B1 (:doc:`b1_port_budgets`)
     - 5c6c6c3
     - loader, smem
     - port budget check on the final layouts, failed
     - -364.4 (budget margin)
     - n/a
     - -15.9 (budget margin, FF)
     - n/a
     - n/a
     - n/a
   * - B2 (:doc:`b2_port_budgets`)
     - 677fc49 to f9ed878
     - loader, smem, glu
     - eight rebuilds to GDS, budgets fixed at their cause; port budget check passes in the last
     - +1.4 (budget margin)
     - n/a
     - +10.0 (budget margin, FF)
     - 0
     - 0
     - n/a
   * - R5 (:doc:`b2_port_budgets`)
     - 4cf1a4f
     - loader
     - clean-clone make signoff, SIGNOFF PASS
     - +30.3
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 3,609
   * - R5
     - 4cf1a4f
     - smem
     - clean-clone make signoff, SIGNOFF FAIL (one slew of 340 ps against 320 ps)
     - +102.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 6,204
   * - R5
     - 4cf1a4f
     - glu
     - clean-clone make signoff, SIGNOFF FAIL (levels: SMEM's report failed)
     - +56.5
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 2,885 (own cells)
   * - R6 (:doc:`r6_release`)
     - 280929e
     - loader
     - clean-clone make signoff, SIGNOFF PASS
     - +38.5
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 3,618
   * - R6
     - 280929e
     - smem
     - clean-clone make signoff, SIGNOFF PASS
     - +102.6
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 6,211
   * - R6
     - 280929e
     - glu
     - clean-clone make signoff, SIGNOFF PASS
     - +88.9
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 2,926 (own cells)
   * - R7 (:doc:`r6_release`)
     - ea96b75
     - loader
     - signoff run --release on R6's build, SIGNOFF PASS (29 checks passed, record included)
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
   * - R7
     - 9f9eb0f
     - smem
     - signoff run --release on R6's build, SIGNOFF PASS (30 checks passed, record included)
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
   * - R7
     - 6945bfb
     - glu
     - signoff run --release on R6's build, SIGNOFF PASS (31 checks passed, record included)
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
   * - R8 (:doc:`r8_release_check`)
     - 4f1512d
     - loader, smem, glu
     - clean-clone make signoff (15 of 15 steps) and signoff run --release at each level, SIGNOFF
       PASS; DEFs, netlists and views byte for byte R6's
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
   * - D2 (:doc:`d2_drc_seeds`)
     - 280929e
     - loader, smem, glu
     - drc check on R6's layouts, four further seeds a level (eight in SMEM), whole run's draw
       counted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 beyond the stock rules
     - n/a
   * - C1 (:doc:`c1_eco_layout`)
     - 3cedc61
     - glu_eco1
     - ECO of release 1.1 on 1.0's final top to GDS, whole sign-off run, SIGNOFF PASS (31
       checks, recorded); 51 cells added, 15 removed, none moved
     - +88.9
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 2,930 (own cells)
   * - C2 (:doc:`c2_eco_drc`)
     - 7b1a555
     - glu_eco1
     - drc check on C1's layout, four further seeds besides the whole run's draw; 308 ECO
       windows, 276 checked wholly, 32 partly (pass-through nets on M7), none missed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 beyond the stock rules
     - n/a
   * - R9 (:doc:`r9_release_1_1`)
     - 33cebe1
     - loader, smem, glu, glu_eco1
     - clean-clone make signoff of both releases with --release (27 of 27 steps), SIGNOFF PASS at
       every level; 1.0 byte for byte R8's, 1.1 byte for byte C1's
     - as R6 and C1
     - 0
     - as R6 and C1
     - 0
     - 0
     - as R6 and C1
   * - C3 (:doc:`c3_eco_proofs`)
     - working tree of 2e9e6f1
     - glu_eco1
     - ECO rebuilt with a proof of the final netlist before the stream and the tool's points
       against the patch's endpoints (5 points and 2 new registers, equal); DEF, netlists and
       views byte for byte C1's
     - as C1
     - 0
     - as C1
     - 0
     - n/a
     - as C1
   * - B3 (:doc:`b3_port_budget_reference`)
     - b792572 (1.0), C3 (1.1)
     - loader, smem, glu, glu_eco1
     - port budgets traced on both tops: u_loader2/idx_ready 23.4 ps (1.0) and 47.0 ps (1.1)
       from a change of the top's budget reference register, not of the path
     - as R6 and C1
     - 0
     - as R6 and C1
     - 0
     - n/a
     - as R6 and C1
   * - P2 (:doc:`p2_first_placement_8533`)
     - 2e9e6f1, 5ae70f2
     - loader_8533, smem_8533, glu_8533
     - first synthesis and placement at 937.5 ps; LOADER -62.1 ps on idx_ready alone with the
       first budgets, +22.1 ps after their re-split; starting utilization 58.3% / 52.7%
     - +22.1, +47.8, +86.5
     - 0
     - n/a
     - n/a
     - n/a
     - 3,335, 5,976, 2,766
   * - R10 (:doc:`r10_grade_8533`)
     - 5ae70f2 to 61fdaff
     - loader_8533, smem_8533, glu_8533
     - layouts to GDS and whole runs: loader_8533 SIGNOFF PASS; smem_8533 OPEN on three
       unbuffered inputs (an ECO fix left the top unroutable and was taken back); glu_8533 OPEN on
       levels alone; the top's TILES counter at -1.0 ps, mended by a setup margin of 25 ps
     - +39.6 (loader), +48.2 (smem), +52.6 (top), sign-off
     - 0
     - +10.8, +11.4, +12.8 (FF)
     - 0
     - 0
     - 3,649, 6,205, 2,896
   * - B4 (:doc:`b4_port_budgets_8533`)
     - 078d94a, 89d353c
     - loader_8533, smem_8533, glu_8533
     - partition port budgets of the grade at the four placements, both modes, SS and FF: pass;
       least margin 43.9 ps setup, 18.1 ps hold
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R11 (:doc:`r11_layout_e_8533`)
     - c2f3dc4 + 61fdaff (layout d again), 1452c0c to b11d73d (layout e)
     - smem_8533, glu_8533
     - layout d's stalled top route read from the router's report: five pairs of pass-through
       bus nets on shared M7 tracks over u_loader3; 15% of M7 held back at the top, SMEM's three
       port buffers kept; whole runs: smem_8533 and glu_8533 SIGNOFF PASS
     - +48.8 (smem), +73.3 (top), sign-off
     - 0
     - +14.3, +13.5 (FF)
     - 0
     - 0
     - 6,209, 2,964
   * - D3 (:doc:`d3_drc_seeds_8533`)
     - c00ddb0 (layout e)
     - loader_8533, smem_8533, glu_8533
     - drc check, four further seeds a level besides the whole run's draw; no marker beyond the
       stock rules; windows 95.2%, 43.9% and 46.8% of loader_8533, smem_8533 and glu_8533
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R12 (:doc:`r12_clean_clone_release_2_0`)
     - a9e2f88, fast-forwarded to b11d73d (records)
     - all seven
     - clean-clone ``make signoff``: 1.0 and 1.1 byte for byte as R9, 2.0 as layout e; 38 of 38
       steps passed, SIGNOFF PASS at all seven levels with ``--release`` (the last two whole runs
       in a second sitting)
     - as R6, R9, R10 and R11
     - 0
     - as R6, R9, R10 and R11
     - 0
     - 0
     - as R6, R9, R10 and R11
   * - R13 (:doc:`r13_clean_clone_one_sitting`)
     - 1f6a010
     - all seven
     - clean-clone ``make -j3 signoff`` in one sitting, 13,925 s: 1.0 and 1.1 byte for byte as
       R9, 2.0 as layout e; 38 passed, 0 failed, SIGNOFF PASS at all seven levels with
       ``--release``; sign-off's lock check not applicable (no locked copy beside the clone)
     - as R6, R9, R10 and R11
     - 0
     - as R6, R9, R10 and R11
     - 0
     - 0
     - as R6, R9, R10 and R11
   * - R14 (:doc:`r14_crossings_8533`)
     - 55b5147 to 19b8d88 (layout f: fbe7e5a)
     - loader_8533, smem_8533, glu_8533 (glu, glu_eco1: crossings)
     - every level rebuilt from an empty build folder, views byte for byte; crossings of 2.0
       mended, three bench runs failing on 1.1's RTL at all three levels and passing on the
       mended; top laid out again (layout f); whole runs: SIGNOFF PASS with ``--release`` at
       all three levels; crossing waiver narrowed to 112 pins, crossings pass at glu and glu_eco1
     - +44.1 (top), sign-off
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 2,939
   * - R15 (:doc:`r15_clean_clone_mended`)
     - 19b8d88
     - all seven
     - clean-clone ``make -j3 signoff`` in one sitting, about 3 h 21 min: every level byte for
       byte as R14; 39 passed, 0 failed, SIGNOFF PASS at all seven levels with ``--release``,
       lock passing
     - as R6, R9, R10 and R14
     - 0
     - as R6, R9, R10 and R14
     - 0
     - 0
     - as R6, R9, R10 and R14
