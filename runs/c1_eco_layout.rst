C1: ECO of the configuration slave on the routed top
=====================================================

Release 1.1 changes the AHB-Lite slave alone: the two-cycle ERROR response for unmapped words,
writes to read-only registers and transfers that are not a word, and the revision in ID. This
run made the change as an ECO on the final top of release 1.0 (``build/glu/10_final.odb``,
equal byte for byte to runs R6 and R8), with the partitions and their views left as they are,
and signed it off as the level ``glu_eco1``. It was made from commit 3cedc61 in the working
build folder.

The patch
---------

No tool computes a functional patch, so ``eco/cone_patch.py`` finds it from the synthesized
netlists of 1.0 and 1.1. A plain comparison of cone structure was useless: synthesis of the
changed RTL restructured 1,123 of the 12,351 register inputs and outputs without changing their
function. The script therefore evaluates the cone of every register input and output of both
netlists over 16,384 random vectors (in four groups with different bit biases, so that wide
compares see their rare cases), with the leaves shared by name. Seven endpoints differ and two
registers are new:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Why it changed
   * - ``u_ahb_csr.write_q`` and ``read_q``, D
     - an answered transfer neither writes nor reads
   * - ``u_ahb_csr.error_first`` and ``error_second``, D
     - new ERROR response registers
   * - ``ahb_readyout``, ``ahb_resp``
     - from the response registers, no longer constant
   * - ``ahb_rdata[8]``
     - revision 1 in bit 8 of ID

Their cones in the 1.1 netlist are 45 cells. In the layout, 15 cells of 1.0 fed only the
replaced cones (9 gates, the tie cell of ``ahb_resp``, one delay cell and four repair buffers)
and were removed. Run C3 confirmed the list with the equivalence tool, and the flow now checks
it before the patch stage.

Stages
------

``make final-glu_eco1`` runs the stages below on the 1.0 database, each saving its own.

#. ``eco_1_patch``: takes out the fill, removes the 15 cells, adds the two registers as scan
   flops, the 45 cells and an input buffer on each of ``ahb_size[2:0]``, which 1.0 left
   unbuffered, and moves the seven endpoints onto the new cones. The output buffers of 1.0 stay
   in front of their ports. New cells start at the mean place of the cells they connect to and
   are legalized with every 1.0 cell locked; they sit in the south strip at x = 61 to 84 um,
   y = 7 to 10 um, beside the slave, and the input buffers at the pins (x = 60 um). The
   registers take ``clknet_leaf_0_hclk``, the leaf of the nearest fabric register, and the
   slave's scan enable. The fabric chain (22) now ends on them: 105 flops.
#. ``eco_2_route``: the 114 nets that gained or lost a pin lose their wires inside an
   incremental global route and are routed again; 0 violations.
#. ``eco_3_hold``: on the extracted routes, the patch's 64 endpoints are timed at SS and FF, and
   each under the top's hold margin of 15 ps gets a delay cell. Only ``error_first``/D needed
   one (6.4 ps before, 18.5 ps after, at FF, with the partitions at their budgets).
#. ``10_final``: fill, DEF, netlists and parasitics, with the finishing script of 1.0; then the
   stream and the views at SS, TT and FF.

In this run a comparison of the final netlist with the synthesized 1.1 netlist over the same
random vectors ran before the stream, with the scan outputs left out. Since run C3 the stream
waits for a proof by the equivalence tool instead (``build/glu_eco1/equiv/equiv.rpt``).

What failed first
-----------------

The first layout restitched the chain at the wrong place. Walking back from ``scan_out[22]`` to
the last register of 1.0, the stage took every buffer on the way for the scan output's own,
but the first one, ``rebuffer7004``, also drove CTRL's write enable. Moving its input onto the
new registers broke CTRL. Sign-off found it:

.. code-block:: text

   FAIL  equiv   fail registers: 4 of 3405 registers' next states differ from the synthesised
                 netlist: u_ahb_csr.ctrl[0], u_ahb_csr.ctrl[1], u_ahb_csr.ctrl[2], u_ahb_csr.ctrl[3]
   ERROR power   the workload test=workload fails on the final netlist: BENCH FAIL

The chain is now cut at the first net on the way back that feeds other logic (``net7001``, at
``output1943``). The random comparison, added then, reported the four CTRL registers on the
faulty netlist and passed on the new one.

Results
-------

Sign-off of ``glu_eco1`` (the same limits as ``glu``), with the ``[frozen]`` table against 1.0's
final DEF: ports, pins, pin order, outline, placement and clock tree kept, the 15 removed cells
and the two new clock sinks listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0 (R6)
     - 1.1 (C1)
   * - Cells added
     - at most 80
     - n/a
     - 51
   * - Cells removed
     - at most 30
     - n/a
     - 15
   * - Cells moved, resized
     - 0
     - n/a
     - 0, 0
   * - Nets rerouted
     - at most 400
     - n/a
     - 242
   * - Setup, func, SS (ps)
     - at least +86.9
     - +88.9
     - +88.9
   * - Hold, func, FF (ps)
     - at least +10.0
     - +12.5
     - +12.5
   * - Setup, shift, SS (ps)
     - at least +360.3
     - +362.3
     - +361.9
   * - Flat setup, SS (ps)
     - at least +43.9
     - +45.9
     - +45.9
   * - Flat hold, FF (ps)
     - at least +10.5
     - +13.0
     - +13.0
   * - Top's hold cells (% of cell area)
     - under 8
     - 7.70
     - 7.69
   * - Standard cells of the top
     - n/a
     - 22,586
     - 22,622
   * - Power (mW)
     - n/a
     - 177.3
     - 177.3

The worst paths of the top are 1.0's: the ECO touches fabric clock paths alone, whose period of
2.5 ns leaves them hundreds of ps of setup slack. The project's own checks pass on 1.1: flat
timing at SS and FF in both modes, clock targets (tap spread 2.9 ps, insertion 438.0 ps, skew
78.8 ps), targets, scan shift through all 23 chains with chain 22 at 105 flops, the port budgets
and the four-state run of the 1.1 RTL.

Not checked here
----------------

The DRC check of the whole run draws its own windows; which of the ECO's windows any draw
covered is in run C2. The 1.1 bench passes on the final netlist as part of the whole run's gate
simulation. The sign-off's figures of the whole run are in ``runs/signoff.csv`` under
``glu_eco1``.
