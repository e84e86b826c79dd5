B4: port budgets of the 8533 grade
==================================

``make port-budgets-8533`` times every partition pin of the grade against its budget on the
flat design at the four LOADER placements, func and shift at SS and FF, as run B2 does for 1.0.
The budgets are those of ``constraints/loader_8533_func.sdc`` and ``smem_8533_func.sdc``
(commit 5ae70f2), which the specification derives in its section on the partition port budgets
at 937.5 ps.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Result
     - Least margin, func setup SS
     - Least margin, hold FF
   * - First top of the grade (commit 078d94a, 10 ps setup margin)
     - pass, 6,353 pins in each run
     - 2.9 ps, ``u_loader1/cfg_enable`` (297.1 ps against 300)
     - 13.9 ps, LOADER scan pins of ``u_loader3``
   * - Second top (commit 89d353c, 25 ps setup margin at the top)
     - pass, 6,353 pins in each run
     - 43.9 ps, tile outputs of ``u_loader2``
     - 18.1 ps, request outputs of ``u_loader2``

The first top's layout already held every budget, with ``cfg_enable`` of ``u_loader1`` within
2.9 ps, although its own flow read that pin 7.4 ps over when it timed the partitions at their
budgets: the flow charges the top's clock spread and the uncertainty to both ends. The second
top, whose repair keeps 25 ps in hand for the TILES counter, also drove ``cfg_enable`` faster,
and its least margin is 43.9 ps. The re-split budgets of the LOADER hold at all four
placements: ``idx_ready`` (480 / -30 ps), ``cfg_enable`` (300 / 20 ps) and the scan data pins
(600 ps) each keep at least 18.8 ps in hold and 65.7 ps in setup.

Worst margins by group on the second top (ps, from ``build/budgets_8533/table.txt``)::

    LOADER  index             u_loader2    195   func setup SS 52.2   func hold FF 21.2
    LOADER  tile              u_loader2    516   func setup SS 43.9   func hold FF 29.2
    LOADER  request           u_loader2    233                        func hold FF 18.1
    LOADER  cfg/status/reset  u_loader2      4   func setup SS 65.7   func hold FF 18.8
    LOADER  scan              u_loader2     10   func setup SS 77.5   func hold FF 58.8
    SMEM    return            band 0       146   func setup SS 61.0   func hold FF 28.4
    SMEM    scan              u_smem        10   func setup SS 84.1   func hold FF 61.0

As B3 found for 1.0 and 1.1, the reference register that ``at_mean_arrival`` picks moves the
margins by the clock reconvergence credit of the pins that share its local tree; the figures
here were not traced further.
