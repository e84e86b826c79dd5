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
