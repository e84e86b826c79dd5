C3: equivalence proofs in the ECO of release 1.1
================================================

The ECO of release 1.1 (run C1) rested on two comparisons that ``eco/cone_patch.py`` made over
16,384 random vectors: the list of endpoints whose function changed between the synthesized
netlists of 1.0 and 1.1, from which the patch is built, and the comparison of the final netlist
with the synthesized 1.1 netlist before the stream. Random vectors can miss a difference that
only a rare input pattern shows, so neither was a proof. This run hands both to the equivalence
tool and rebuilds 1.1 with the changed flow. It also makes the ECO picture's count of changed
nets agree with sign-off's. Release 1.0's layouts were rebuilt by ``make layouts`` at commit
b792572, and 1.1 was rebuilt on the working tree of commit 2e9e6f1, whose scripts and make rules
are committed with this record.

Changes
-------

- Before the stream, ``build/glu_eco1/equiv/equiv.rpt`` now holds a proof that the final
  netlist equals the synthesized 1.1 netlist, and the stream depends on it. Only a proof passes:
  a difference, an undecided point or a time-out stops the flow there. The proof holds
  ``scan_en`` at 0 and leaves out ``scan_out``, since the synthesized netlist ties the scan
  outputs low and the layout drives them from the chains. Both clocks (``clk``, ``hclk``) are
  listed, and the partitions are compared at their pins. The netlists keep their register
  names, so the proof pairs them one to one (3,405 registers). The random comparison
  (``--verify``, ``patch/verify.rpt``) is gone.
- Before the patch stage, ``build/glu_eco1/patch/points.rpt`` compares the patch generator's
  changed endpoints with the points that the tool finds between the synthesized netlists of 1.0
  and 1.1, with nothing held and no port left out. The patch stage waits for it, and any point
  found by one and not the other fails the flow. A new register has no partner in 1.0, so the
  tool lists it as a register without a partner, and the generator lists its data input as a
  changed endpoint.
- ``make eco-equiv-selftest`` and ``make eco-points-selftest`` show each check failing on a bad
  input.
- The ECO picture (``doc/eco_glu_eco1.png``) counts and draws every changed net (see below).

The notes of the tool set (section Equivalence) say how the tool is run.

Points that differ
------------------

The tool's list equals the patch generator's, so the patch stays as in C1 (the same
``patch.tcl``, SHA-256 ``49e66779...``).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Patch generator (random vectors)
     - Equivalence tool
   * - ``ahb_rdata[8]``, ``ahb_readyout``, ``ahb_resp``
     - changed
     - differ
   * - ``u_ahb_csr.write_q`` and ``read_q``, D
     - changed
     - differ
   * - ``u_ahb_csr.error_first`` and ``error_second``
     - new registers, D changed
     - registers of 1.1 without a partner
   * - Every other point (12,342 of 1.0's 12,347 outputs, register inputs and partition inputs)
     - unchanged
     - equal

.. code-block:: text

   equiv: 5 points differ, 2 registers have no partner, in build/glu_eco1/equiv_points/points.txt
   points: 7 changed endpoints and 2 new registers in build/glu_eco1/patch/patch.rpt
   points: 5 points differ, 2 new and 0 gone registers without a partner in build/glu_eco1/equiv_points/points.txt
   PASS patch points

The tool reads the list from its own diagnosis, which names every failing point and leaves none
undecided here. That diagnosis is the prover's word: the tool's proof checker certifies a proof of
equivalence, not a list of differences. The list was first tried in mode ``replace``, which
stopped at the first difference and named two points only as resting on the new registers;
mode ``strict`` names all five.

The proof
---------

.. code-block:: text

   equiv: build/glu_eco1/final/glu.v against the netlist build/glu_eco1/synth/glu.v of glu

The proof step takes 5 s and the points step 8 s with 8 threads. With a
budget of 1 s the proof ended undecided (no answer) and ``make`` stopped before the stream.

Selftests
---------

``eco-equiv-selftest`` makes the first AND gate of the patch (``eco_10364``) an OR gate in a copy
of the final netlist. ``eco-points-selftest`` does the same to the first AND gate of the
synthesized 1.1 netlist outside the patch's cells (``_10414_``), a change that the patch does
not carry. The same change in the final netlist itself, followed by ``make final-glu_eco1``,
stopped the flow at the proof with no stream.

.. code-block:: text

   selftest: the proof fails on the changed gate of the patch, as it must
   selftest: _10414_ made an OR gate
   points: FAIL 7 points differ but are not in the patch: PORT/ahb_rdata[18] PORT/ahb_rdata[19]
     PORT/ahb_rdata[22] PORT/ahb_rdata[24] PORT/ahb_rdata[25] PORT/ahb_rdata[26] PORT/ahb_rdata[30]
   selftest: the points check fails on the changed gate, as it must

The CI step ``equiv`` (placed SMEM against its RTL, proved in 53 s) and ``make equiv-selftest``
pass with the changed ``tools/equiv.sh``.

Rebuild of 1.1
--------------

Before the change, the fresh ``make layouts`` built 1.1 with the random comparison (``verify:
12328 endpoints ... 0 missing and 0 differing``), and its files were hashed. The folder
``build/glu_eco1`` was then deleted and ``make final-glu_eco1 views-glu_eco1
build/glu_eco1/final/glu_physical.v THREADS=8`` rebuilt it with the change in 127 s.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Rebuild
   * - ``synth/glu.v``
     - ``542a60cf...``
     - equal
   * - ``patch/patch.tcl``, ``patch/patch.rpt``
     - ``49e66779...``, ``88508390...``
     - equal
   * - ``final/glu.def``
     - ``c2aee54b...``
     - equal
   * - ``final/glu.v``, ``glu_pg.v``, ``glu_physical.v``
     - ``444378d7...``, ``39650d2a...``, ``cbd16634...``
     - equal
   * - ``final/glu.spef``
     - ``fe401a7d...``
     - equal
   * - ``views/glu.lef``, ``glu_ss.lib``, ``glu_tt.lib``, ``glu_ff.lib``
     - ``94c5f0b5...``, ``7d67a952...``, ``e4deaa2f...``, ``b485ecb5...``
     - equal, and equal to ``views/glu_eco1/`` and its manifest

The four views carry the digests that ``views/glu_eco1/MANIFEST`` records for C1, so the layout
is C1's. No digest of C1's DEF or netlists was recorded (run R9 compared them with ``cmp``), so
those are compared with the build of the unchanged flow.

The ECO picture
---------------

The picture counted 224 nets routed again against the 242 of sign-off's ``nets_rerouted`` and
of run C2. It compared the drawn wire segments of each net routed in 1.1 with 1.0's, so it left
out the 11 nets removed with their cells, the 4 nets that 1.1 keeps with no pin and no wire
(``_09756_``, ``_09770_``, ``net1923``, ``net17620``), and 3 nets whose vias or patches changed
while their segments did not. It now compares each net's whole wiring and counts nets that
exist in one layout only, as ``scripts/eco_windows.py`` does. It draws 227 nets routed again in
1.1 and the 1.0 wiring of the 15 nets that lost theirs, 242 in all. ``make
doc/eco_glu_eco1.png`` drew it twice from the rebuilt DEFs with the same bytes (SHA-256
``215dd4f3...``). The old script also redrew the committed picture byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C3
   * - Check before the stream
     - random vectors, 12,328 endpoints
     - proof, 3,405 paired registers, 5 s
   * - Changed endpoints confirmed
     - by random vectors only
     - by the equivalence tool (5 points, 2 new registers)
   * - Cells added / removed, nets changed
     - 51 / 15, 242
     - 51 / 15, 242
   * - Nets in the ECO picture
     - 224
     - 227 routed again, 15 taken out
   * - DEF, netlists, parasitics, views
     - C1
     - byte for byte C1's

Not checked
-----------

- The GDS carries a date stamp and was not compared.
- The whole sign-off run of ``glu_eco1`` was not repeated: the layout and views it judges are
  byte for byte those of C1 and R9.
- The two new selftests are not yet steps of ``make signoff`` or CI.
- The points list is the prover's diagnosis, not a checked result (see above). A difference
  that shows only in scan shift was compared too, since nothing was held, but the proof of the
  final netlist holds ``scan_en`` at 0; scan shift is covered by the scan shift check.

The equivalence tool's own verdict lines of these runs stand in ``tools/log_excerpts/c3_eco_proofs.txt``.
