===========
Release 1.1
===========

Release 1.1 changes the AHB-Lite configuration slave of release 1.0 and nothing else. A transfer
to a word above 4, a write to a read-only register and a transfer that is not a word now get the
two-cycle ERROR response, and ID reads 0x474C0104 at ``LANES = 4``, with the revision in bits
[15:8]. :doc:`interface` gives the behaviour of both releases, and :doc:`integration` what an
integrator must change.

The change is an ECO on the routed top of release 1.0 (run C1). The partitions, their layouts
and their views are those of release 1.0. The RTL, testbench, constraints and flow of release 1.0
are unchanged: the RTL and testbench of 1.1 are patches in ``eco/`` that ``make`` applies to a
copy in ``build/glu_eco1/src``, and the ECO is a set of scripted stages on the top's final
database of 1.0. Release 1.1 is signed off as the level ``glu_eco1``, with the limits of
``glu``.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - RTL
     - ``glu`` passes ``ahb_size`` to ``glu_ahb_csr``, which decodes the ERROR cases in the
       address phase and registers them in two response flops on ``hclk``
   * - Testbench
     - the slave's model follows 1.1, HREADY follows HREADYOUT, and ``+test=ahb_errors`` covers
       the register map, every HSIZE, ERROR responses back to back, another slave's wait states,
       a fabric reset in each ERROR cycle and answered CTRL writes during the CTRL handshake
   * - Layout of the top
     - 51 cells added (45 of the new cones, 2 registers, 3 input buffers of ``ahb_size``, 1
       delay cell), 15 removed, none moved or resized, 242 nets rerouted
   * - Fabric scan chain (22)
     - 105 flops, ending on the two response registers
   * - Views
     - ``views/glu_eco1/``: the LEF equals 1.0's; the Liberty models time ``ahb_readyout`` and
       ``ahb_resp`` from ``hclk`` and give ``ahb_size`` setup and hold arcs, which 1.0's lacked
   * - Sign-off configuration
     - ``signoff/glu_eco1.toml``: the ``[frozen]`` table against 1.0's final top, the
       ECO's targets, equivalence against the synthesized 1.1 RTL, and without 1.0's
       allowances for constant AHB outputs and an unread ``ahb_size``

Closed and open
===============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Run and commit
   * - Whole sign-off of ``glu_eco1`` with the partitions' runs of 1.0
     - SIGNOFF PASS, recorded; again with ``--release`` on a clean clone
     - C1, 3cedc61; R9, 33cebe1
   * - ``[frozen]``: ports, pins, pin order, outline, placement and clock tree of 1.0's top
     - kept; 15 removed cells and 2 new clock sinks listed
     - C1
   * - Setup / hold of the top at SS and FF, both modes
     - +88.9 / +12.5 ps, as 1.0
     - C1
   * - Flat setup at SS / hold at FF
     - +45.9 / +13.0 ps, as 1.0
     - C1 (``make flat-timing-glu_eco1``)
   * - Top's hold cells
     - 7.69% of its cell area (1.0: 7.70%)
     - C1 (``make targets-glu_eco1``)
   * - Scan shift through all 23 chains
     - no mismatch, chain 22 at 105 flops
     - C1 (``make scan-shift-glu_eco1``)
   * - Coverage / mutants of the 1.1 RTL
     - 100% lines and branches / 29 of 30, control 19 of 20
     - C1
   * - Four-state run of the 1.1 RTL (case E3)
     - no unknown output after reset, AHB outputs known from the first fabric reset edge
     - C1 (``make xcheck-glu_eco1``), CI
   * - DRC of the ECO's windows (case E1)
     - no marker beyond the stock rules in the whole run's draw and four further draws; of the
       308 ECO windows (66 cells, 242 nets), 276 checked wholly, 32 partly (pass-through nets on
       M7), none missed
     - C2, 7b1a555

The limits of release 1.0 stand for release 1.1, with its open items: the SRAM model has typical
timing views only, the DRC deck samples windows, and the thinnest margins are 1.0's.

Known faults
============

Release 1.1 keeps the clock-domain crossings of release 1.0 and with them three
faults, which release 2.0 mends in its RTL:

* A CTRL write made during a long core reset can reach the core only one
  handshake round after the release, so the LOADERs first run with the enables
  from before the write.
* After a long fabric reset, STATUS, TILES and FILLS first show counts from
  before the reset, until the next status round replaces them.
* SYNCED can read 1 while a CTRL round in flight carries another value, so the
  LOADERs can run with that value after the read although CTRL is unchanged.

:doc:`interface` gives the behaviour of each release.

Rebuilding
==========

Both releases are built from one checkout. ``make layouts`` builds release 1.0 and then the ECO,
``make signoff`` signs off loader, smem, glu and glu_eco1 and runs the project's checks on both
tops, and ``make handoff`` writes 1.0's hand-off folder (``build/handoff``) and 1.1's
(``build/handoff_glu_eco1``, the top of 1.1 with the partitions of 1.0), each with its manifest.
Run R9 did so on a clean clone of commit 33cebe1 with ``SIGNOFF_FLAGS=--release``: all 27 steps
passed in 5,789 s, with SIGNOFF PASS at the four levels. Release 1.0's DEFs, netlists and views
came out byte for byte as in runs R6 and R8, and release 1.1's as in run C1. Later commits
change records, notes, pictures and the DRC window script of run C2 alone.

To rebuild and sign off both releases from a clean clone, with ``CI`` unset:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

Release 1.0 alone is ``make final-glu views-glu`` and the runs of loader, smem and glu; release
1.1 is ``make final-glu_eco1 views-glu_eco1`` on top of it.
