B1: partition port budgets at the four LOADER placements
=========================================================

``make port-budgets`` (commit 5c6c6c3) ran on the final layouts of run T4 (top at commit 1dab4a8,
partitions as in R3). It reads each partition's budgets from its constraints and measures on the
flat design, for every pin of ``u_loader0`` to ``u_loader3`` and of ``u_smem``, what the top
takes outside the pin, counted from the mean clock arrival at that instance's registers. It took
40 s for the four sessions (func and shift, SS and FF) and failed:

::

    Worst func_ss: u_loader2/req_valid[3], figure 664.4 ps against 300 ps, margin -364.4 ps
    Worst func_ff: u_loader2/req_index[56], figure -15.9 ps against 0 ps, margin -15.9 ps
    Worst shift_ss: u_loader0/scan_in[0], figure 2981.6 ps against 3000 ps, margin 18.4 ps
    FAIL port-budgets

Its selftest narrows the LOADER's credit and return budgets from 300 to 100 ps and sees 588
pins fail. The table by pin group and instance is in the integration notes.

.. list-table:: Budgets that do not hold (func, SS unless named)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - Worst figure (ps)
     - Cause
   * - LOADER ``req_valid``
     - 300
     - 664.4
     - the request station loads its data registers on the valid bits, through their OR and an
       enable tree of 224 registers
   * - SMEM ``rspN_valid``
     - 300
     - 628.1
     - the same at the return station
   * - LOADER scan pins
     - 450
     - 748.3
     - the scan wires from the south strip to the upper LOADERs and their repeaters
   * - LOADER tile outputs
     - 500
     - 646.4
     - the repeater, the port buffer and the west strip's buffers take 150 to 180 ps, not 30
   * - LOADER index pins
     - 450
     - 525.3
     - the port buffer and the west strip's buffers take about 105 ps, not 30
   * - SMEM scan pins
     - 450
     - 533.5
     - as for the LOADER
   * - SMEM fill pins
     - 300
     - 326.5
     - the fill register's wires to SMEM's upper west edge
   * - ``u_loader0/cfg_enable``
     - 300
     - 302.8
     - the wire from the south strip to the upper LOADER
   * - LOADER ``req_*``, SMEM ``rsp*``, ``stat_tile``, tile outputs, hold at FF
     - 0
     - up to 15.9 ps short
     - the station registers are clocked after the partition's mean, and the top's 20 ps spread
       between early and late arrival at the partition pin is charged to the budget

A first fix widened these budgets in the partition constraints (``req_valid`` 720 ps,
``rspN_valid`` 680 ps, tile outputs 660 ps, index pins 540 ps, scan pins 800 and 600 ps, fill
360 ps, ``cfg_enable`` 350 ps) and gave every output a minimum output delay of -25 ps. Scan
enable first took the scan pins' budget and missed setup at the LOADER's clock gates by 30 ps,
so it kept 450 ps. The LOADER then came out at +30.9 ps of setup and -5.1 ps of hold at FF, SMEM
at +4.7 ps of hold, and the top's detailed route did not close. It also moved the outline, since
synthesis reads the budgets (LOADER 81.27 to 81.32 um wide). The fix was not kept, and the
budgets stand in ``signoff/pending``. Flat timing of both levels, which times these paths whole,
passes at SS and FF in both modes.
