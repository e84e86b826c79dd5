R14: mended crossings and layout f of the 8533 grade
====================================================

Three faults of release 1.1's RTL, which release 2.0 carried, showed at the ports of ``glu``:
a CTRL write during a long core reset landed only after the enables from before it, a long
fabric reset left TILES about 1 us old after its release, and SYNCED read 1 while a round in
flight carried another CTRL value. This run mended the two crossings of release 2.0, added a
test for each fault, laid out the grade's top again from the mended RTL (layout f) and signed
the grade off again. The build folder was empty at the start of the run, on a machine new to the
project, so every level of every release was rebuilt from the committed files first.

Cause and mend
--------------

The receiving side of each crossing held its acknowledge at 0 while its own reset was
asserted, so the round in flight stayed pending with the holding register loaded before the
reset. After the release the receiving side captured it. In ``glu_ctrl_cdc`` the core reset
kept a request raised before a CTRL write pending, and the core then landed the old enables
(``cfg_enable`` a cycle later, all four ``idxN_ready`` high in cycle 5). In ``glu_status_cdc``
the fabric reset did the same to the counts. SYNCED compared CTRL with ``ctrl_sent``, the value
of the last completed round, and ignored a round in flight whose ``ctrl_hold`` the core could
capture at any time.

``eco/glu_8533_rtl.patch`` changes the two crossing modules of release 2.0 only. The receiving
side keeps ``armed``, cleared by its own reset and set once the synchronized request is seen low
(``wake`` waits the two cycles in which the synchronizer still shows its reset value). Until
then a pending request is acknowledged without capture, so the sending side completes the round
and reloads. SYNCED is ``sent_valid && ctrl_sent == ctrl && (!ctrl_req || ctrl_hold == ctrl)``.
Releases 1.0 and 1.1 keep their RTL, and their release notes list the faults.

Tests
-----

The three tests are tasks of ``tb/glu_tb.sv``. Sign-off allows twelve runs a bench and the
grade's test list has twelve, so ``eco/glu_8533_tb.patch`` makes the grade's core_reset,
fabric_reset and enable runs go on with them. Each was run with sign-off's bench (``--only
bench``) at the three levels of the grade, first on a checkout whose copy of the sources left out
the RTL patch, then on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run of the grade's bench
     - 1.1's RTL (each of loader_8533, smem_8533, glu_8533)
     - Mended RTL
   * - ``+test=core_reset`` with ``ctrl_in_core_reset``
     - BENCH FAIL: ``idx0_ready high while loader 0 is disabled`` in cycle 4295, after the
       release of a core reset with CTRL written 0
     - pass
   * - ``+test=fabric_reset`` with ``status_after_fabric_reset``
     - BENCH FAIL: ``TILES read 165 at 4397.5 ns after the fabric reset, expected 353 to 437``
     - pass
   * - ``+test=enable`` with ``synced_in_flight``
     - BENCH FAIL: ``idx0_ready low after STATUS read SYNCED with CTRL 0x1`` (glu_8533) and
       ``idx1_ready high while loader 1 is disabled`` (the partitions' runs)
     - pass

The other nine runs passed on both. In the simulator alone each test also passed at seeds 2
and 3 and at 1066.7 ps. At glu_8533 coverage passed and mutants caught the same share as
before, with the two survivors of layout e (a LOADER slot's clock gate inverted, ``dup_load``
stuck at 1). One drawn mutant fell in the new logic, bit 1 of ``wake`` inverted (control draw),
and ``+test=core_reset`` caught it. Three more in the crossings were caught too.

The grade's four-state run has its own target now (``make xcheck-8533``), since its RTL is no
longer 1.1's. It passed, and it failed as it must on a copy whose AHB-Lite error flops had lost
their reset (``control outputs unknown``). The same run did not fail on a copy that had lost the
resets of ``cfg_enable``, ``ctrl_copy`` and ``ctrl_landed``, so it does not show that those
flops start from their reset values.

Layout f
--------

Every level of the three releases was built first from an empty build folder (``make -j3
layouts``, four threads a stage, about 9 minutes), and each of the 28 committed views came out
byte for byte. ``make layouts-8533`` then synthesized the grade from the mended copy: the
partitions' netlists equal layout e's byte for byte, so only the top was laid out again, from
its floorplan, with the grade's settings unchanged (the 15% of M7 held back included). Its
route stage took 79 s, and no ECO or metal change was needed.

.. list-table::
   :header-rows: 1

   * - glu_8533
     - Layout e (R11)
     - Layout f
   * - synthesized cells
     - 8,829
     - 8,850
   * - cells routed, hold cells (of cell area)
     - 22,511, 7.18%
     - 22,391, 6.90% (7.08% in ``make targets-8533``)
   * - flow, final stage: setup SS / hold FF
     - +44.5 / +14.0 ps
     - +46.5 / +13.5 ps
   * - sign-off: setup SS / hold FF
     - +73.3 / +13.5 ps
     - +44.1 / +13.4 ps (``fill_valid_q`` to ``fill_count[30]``; ``l1_data[48]`` to
       ``fill_data_q[48]``)
   * - routing and antenna violations
     - 0
     - 0

The project's checks on f
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-8533``
     - pass: func +32.5 ps setup at SS, +11.1 ps hold at FF; shift +351.0 / +11.1 ps
   * - ``make clock-targets-8533``
     - pass: tap spread 8.3 ps, insertion 414.1 ps, skew 81.7 ps at SS
   * - ``make targets-8533``
     - pass: top hold cells 7.08%, SLVT 4.60%; whole block 5.66% and 3.88%
   * - ``make scan-shift-8533``
     - pass: 23 chains, 160,193 bits, no mismatch or unknown
   * - ``make port-budgets-8533``
     - pass at the four placements in both modes; least margin 37.0 ps in setup
       (``u_loader2/idx_ready``, func at SS), 17.1 ps in hold (``u_loader2/req_index[80]``,
       at FF)
   * - ``make xcheck-8533``
     - pass: 400 core and 180 fabric cycles, no unknown

Crossing waiver
---------------

The top's static crossing named every ``req_mask`` bit of every LOADER. It now names the 28 bits
of each that the LOADER's constant-output list names, 112 in all. ``signoff run --only
crossings`` passed at glu and glu_eco1 on the rebuilt layouts of 1.0 and 1.1, taking 112 static
crossings, and at glu_8533 in its whole run.

Sign-off
--------

Whole runs on the working build with ``CI`` unset. The partitions ran with ``--release`` side
by side (``-j 6`` each) on the sources of commit 2a64d2a, since their benches run the mended
RTL. The top's figures moved with its new layout, so its figures were written first by a run of
their own checks (``--record --only bench,size,placement,routing,power,slack,constrained,
exceptions``, commit 19b8d88), and its whole run with ``--release`` (``-j 12``) came after the
partitions' runs had ended. Excerpts are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - IR drop
     - Mutants, all / control
     - Time
   * - loader_8533
     - SIGNOFF PASS with ``--release``, 30 checks, record 19 of 19
     - +39.6 / +10.8
     - 0.21%
     - 100% / 90%
     - 39 min
   * - smem_8533
     - SIGNOFF PASS with ``--release``, 31 checks, record 19 of 19
     - +48.8 / +14.3
     - 0.65%
     - 96.7% / 100%
     - 50 min
   * - glu_8533
     - SIGNOFF PASS with ``--release``, 32 checks, record 20 of 20
     - +44.1 / +13.4
     - 1.65% (VDD)
     - 96.7% / 95%
     - 24 min

At glu_8533 coverage reached 582 of 582 lines and 179 of 179 branches, the crossings check took
the 112 named ``req_mask`` bits, and the DRC deck ran on 188 of 936 windows with no marker
beyond the 15 stock rules. Power is 201.3 mW (layout e: 201.3 mW).

Not run or not shown
--------------------

- DRC draws beyond each whole run's own: none were run on layout f.
- Run R15 rebuilt this run's layouts in a clean clone and signed every level off again.
- The four-state run's blind spot above.
