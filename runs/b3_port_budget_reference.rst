B3: the port budget margin of u_loader2's index setup on 1.0 and 1.1
=====================================================================

The least setup margin of the partition port budget check, ``u_loader2/idx_ready`` against its
615 ps budget, read 23.4 ps on release 1.0's layout and 47.0 ps on release 1.1's, although the
ECO changed only the south strip and no cell or wire of that path. This run traced the path on
both layouts. ``make port-budgets`` and ``make port-budgets-glu_eco1`` ran on 1.0's layouts
rebuilt at commit b792572 (views equal to the committed ones) and on 1.1's layout of run C3
(byte for byte C1's). Both passed.

.. code-block:: text

   1.0  Worst func_ss: u_loader2/idx_ready, figure 591.6 ps against 615 ps, margin 23.4 ps
   1.1  Worst func_ss: u_loader1/cfg_enable, figure 270.9 ps against 300 ps, margin 29.1 ps
   1.1  u_loader2 idx_ready: figure 568.05 ps, margin 46.95 ps (func_ss_pins.csv)

Cause
-----

The check takes an output's figure from the required time at the first load outside the
partition (``hold17625/A`` for ``u_loader2``). That required time comes from the output budget of
the top's port ``idx2_ready``, which the top's constraints count from the mean clock arrival.
The constraints express that mean by a reference register: ``at_mean_arrival`` picks the one
register of the top whose clock arrival is nearest the mean of its 3,295 ``core_clk`` registers,
and the port's output delay is clocked from that register's clock pin. The worst path through
``idx_ready`` starts at the top's ``cfg_enable[2]`` register and passes through the LOADER to the
port. Its required time includes the clock reconvergence credit of the clock path that it
shares with the reference register, and that share depends on where the reference sits in the
tree.

On 1.0 the reference was ``tex_south_q[494]`` (pass-through station 2, on the local tree of
``clk_htree_feed_south``), 0.002 ps from the mean of 352.742 ps. The ECO left every core clock
wire as it was, but the extracted capacitance of the clock input net and of the H-tree's first
nets, which run in the south strip where the ECO routed wires again, rose by a few attofarads
(``clk`` 0.9576 to 0.9602 fF, ``clk_htree_entry_out`` 30.0621 to 30.0641 fF). Every register's
arrival moved by -0.033 to +0.044 ps, and the mean by 0.007 ps. On 1.1 ``req_mask_q[387]`` (a
request station, on the local tree of ``clk_htree_tap_loader3``) lay 0.00003 ps from the mean
and became the reference. Its arrival differs from the old one by 0.01 ps, but it shares the
local tree with ``cfg_enable[2]``, while ``cfg_enable[1]`` and ``cfg_enable[3]`` sit on the
south feed's tree with the old reference.

.. list-table:: Clock reconvergence credit of the worst path through each ``idx_ready`` (ps), and its margin
   :header-rows: 1

   * - Pin
     - Launching register's tree
     - Credit 1.0
     - Credit 1.1
     - Margin 1.0
     - Margin 1.1
   * - ``u_loader0/idx_ready``
     - ``clk_htree_tap_smem``
     - 5.0
     - 5.0
     - 79.7
     - 80.0
   * - ``u_loader1/idx_ready``
     - ``clk_htree_feed_south``
     - 41.4
     - 21.7
     - 103.1
     - 83.7
   * - ``u_loader2/idx_ready``
     - ``clk_htree_tap_loader3``
     - 21.7
     - 45.0
     - 23.4
     - 47.0
   * - ``u_loader3/idx_ready``
     - ``clk_htree_feed_south``
     - 41.4
     - 21.7
     - 95.5
     - 76.1

The changes of margin equal the changes of credit within 0.3 ps. Of the 6,475 pins in each of
the four sessions, only these three moved by more than 1 ps in setup, apart from three SMEM
``fill_data`` inputs (1.4 to 2.6 ps better). Those come from a real change of extraction: the
wiring of ``net6866`` in the north strip is unchanged, but its capacitance fell from 8.58 to
7.80 fF after neighbouring pass-through nets were routed again. In hold the same three inputs
moved by 0.6 to 1.3 ps and no other pin by more than 0.1 ps.

What makes the figure move
--------------------------

The check reads the constraints as built, so a port budget is measured from one register chosen
as nearest the mean, not from the mean itself. A change of femtoseconds anywhere in the clock
tree can pick a register on another branch. The clock reconvergence credit of a path from a
top register to a port then changes by tens of ps, in either direction, with no change on the
path. The LOADER's own side of the budget does not move (``Mean clock arrival of u_loader2:
early 309.0 ps, late 367.3 ps`` on both layouts). The figure that release 1.0 quotes, 23.4 ps,
already holds 21.7 ps of such credit.

Nothing was changed: the reference comes from the constraints' helper, and the check and the
constraints are kept as they are for both releases. Measuring port paths without the credit,
or choosing the reference by a rule that a small change can't flip, would make the figure
follow the path alone.

Not checked
-----------

- Only the functional mode at SS was traced path by path. The pin tables of ``shift_ss`` show
  the same three pins moving by the same amounts.
- The credit that a reference on other branches would give was not worked out for every port.
