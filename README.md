# Prion-GLU gather-load unit

The gather-load unit (GLU) serves one shader core of an inference GPU. It takes vectors of 16
row indices from the operand collector, reads each distinct row once from a 64 KB banked shared
memory, and sends each tensor core a 16-row tile as four 512-bit beats, row-major or transposed by
8x8 BF16 blocks. It is built in ASAP7 for a core clock of 937.5 MHz (release 2.0: 1066.7 MHz) as the top level `glu` with
four hardened LOADER partitions (`glu_loader`) and one SMEM partition (`glu_smem`, 16 SRAMs of
256 x 128 bits).

![The top level, 252.61 x 353.43 um, from `make pictures` on the final layout of run B2 (step B2h, commit f9ed878, rebuilt byte for byte in run R6): the four LOADERs stacked on the west between the north and south strips, SMEM with its 16 SRAMs on the east, the H-tree in the 12 um channel with its root clock gates and taps, and the pass-through repeaters in the LOADER gaps](doc/floorplan_glu.png)

This is release 1.0 ([doc/release.rst](doc/release.rst)). `make signoff` on a clean clone of
commit 280929e rebuilt every level to GDS and gave SIGNOFF PASS in the whole runs of loader, smem
and glu (run R6), and all 15 of its steps passed (the three whole runs, six project checks
and six selftests), the partition port budget check among them: every partition pin holds its
budget at the four LOADER placements (run B2). `signoff/pending` lists no item of 1.0, and `signoff run
--release` on R6's build against its recorded figures gave SIGNOFF PASS at every level (run R7).
The same `make signoff` on a clean clone of the release commit 4f1512d rebuilt the same DEFs,
netlists and views byte for byte, passed its 15 steps with each level's figures equal to R6's
record, and `signoff run --release` on that build gave SIGNOFF PASS at every level (run R8). The
RTL is frozen at the RTL of commit bbcfdfa (see the specification's RTL freeze section).

Release 1.1 ([doc/release_1_1.rst](doc/release_1_1.rst)) adds the AHB-Lite ERROR response and a
revision field in ID to the configuration slave, as an ECO on the routed top of release 1.0: the
RTL and testbench changes are patches in `eco/`, and scripted stages add 51 cells to 1.0's final
top, remove 15 and move none (run C1, commit 3cedc61). Its sign-off level `glu_eco1` has the limits
of `glu`, a `[frozen]` table against 1.0's top and its own targets, and gave SIGNOFF PASS in run
C1. The whole run's DRC draw and four further draws found no marker beyond the stock rules and
reached all 308 of the ECO's windows, 276 of them wholly (run C2). `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of commit 33cebe1 rebuilt both releases and passed all 27 steps in 5,789 s, with
SIGNOFF PASS at loader, smem, glu and glu_eco1; 1.0's DEFs, netlists and views came out byte for
byte as in R6 and R8, and 1.1's as in C1 (run R9). `signoff/pending` lists no item of 1.1, and CI
fails on one (case G1).

![Release 1.1's ECO in the south strip of the top, from `make doc/eco_glu_eco1.png` on the layouts of run C1 (commit 3cedc61): the 51 added cells in red, the 15 removed in blue, the 227 nets routed again and the 15 whose wiring was taken out with their cells, 242 in all (run C3)](doc/eco_glu_eco1.png)

Release 2.0 ([doc/release_2_0.rst](doc/release_2_0.rst)) is the same block for the memory
system's 8533 MT/s grade, with its core clock at 1066.7 MHz (937.5 ps): release 1.1's RTL with
both clock-domain crossings mended, on release 1.0's outline, partitions, SRAMs, pins and
H-tree, laid out again from synthesis as `loader_8533`, `smem_8533` and `glu_8533`. After a
reset of its receiving side a crossing acknowledges a pending round without capturing it, and
SYNCED also needs the round in flight to carry CTRL (`eco/glu_8533_rtl.patch`). Releases 1.0
and 1.1 carry these three faults, as their release notes say. The grade's bench goes on from its
core_reset, fabric_reset and enable runs to a test of each fault (`eco/glu_8533_tb.patch`),
and each of the three runs fails on 1.1's RTL at all three levels of the grade (run R14). The
partitions are those of runs R10 and R11: loader_8533 (+39.6 / +10.8 ps setup at SS / hold at
FF) and smem_8533 (+48.8 / +14.3 ps), where the partitions' ECO stage buffers SMEM's three
inputs that repair had left unbuffered. The top was laid out again from the mended RTL as
layout f (run R14, commit fbe7e5a), whose global routing holds back 15% of M7 as layout e's
did: glu_8533 gives +44.1 / +13.4 ps, and flat timing across the levels reads +32.5 ps setup
at SS and +11.1 ps hold at FF. Every level of 2.0 gave SIGNOFF PASS with `--release` in run R14, and a clean-clone `make -j3 signoff` of commit 19b8d88 rebuilt all seven levels byte for byte and passed its 39 steps with SIGNOFF PASS under `--release` at every level (run R15). The whole run's DRC draw is the only one on
layout f; the four further draws of run D3 were on layout e. `signoff/pending` is empty.

![Release 2.0's top, from `make pictures-8533` on layout f of run R14 (commit fbe7e5a): the same floorplan and H-tree as 1.0, laid out again at 937.5 ps](doc/floorplan_glu_8533.png)

## Targets and results

Release 1.0 at 937.5 MHz (1,066.7 ps), on the layouts of run R6 (commit 280929e); release 2.0 at
1066.7 MHz (937.5 ps), on layout f of run R14 (commit fbe7e5a; its partitions are byte for byte
those of layout e of run R11, commit c00ddb0, whose LOADER is layout c's of run R10).

| Target | Limit | 1.0 | Run | 2.0 | Run |
|---|---|---|---|---|---|
| Sustained workload, cycles per 100 tiles | 500 | 334.6 | bench `+test=workload`, R6 | 336.3 | whole runs of the 2.0 levels, R14 |
| Peak, cycles per 100 tiles | 400 | 400.0 | bench `+test=peak`, R6 | 400.0 | R14 |
| Latency, vector to first beat (cycles) | 30 | 29 | bench `+test=latency`, R6 | 29 | R14 |
| Coverage, lines and branches | 90% | 100% at every level | R6 | 100% at loader_8533, smem_8533 and glu_8533 | R14 |
| Mutants caught, all / control | 85% / 70% | loader 100% / 90%, smem 96.7% / 100%, glu 96.7% / 95% | R6 | loader_8533 100% / 90%, smem_8533 96.7% / 100%, glu_8533 96.7% / 95% | R14 |
| Whole sign-off | SIGNOFF PASS | PASS at loader, smem, glu (and glu_eco1 for 1.1) | R6, R9 | PASS at loader_8533, smem_8533 and glu_8533, with `--release` | R14 |
| Setup / hold slack, sign-off, SS and FF, both modes | 0 ps | loader +38.5 / +10.7, smem +102.6 / +13.9, glu +88.9 / +12.5 ps | R6 | loader +39.6 / +10.8, smem +48.8 / +14.3, glu +44.1 / +13.4 ps | R14 |
| Setup / hold flat across the levels, extracted | 0 ps | +45.9 ps (SS) / +13.0 ps (FF), func; shift passes | `make flat-timing`, R6 | +32.5 ps (SS) / +11.1 ps (FF), func; shift passes | `make flat-timing-8533`, R14 |
| Clock tap arrivals at SS | within 20 ps | 2.9 ps | `make clock-targets`, R6 | 8.3 ps | `make clock-targets-8533`, R14 |
| Insertion delay at SS | 595 ps | 438.0 ps | R6 | 414.1 ps | R14 |
| Skew across the block at SS | 100 ps | 78.8 ps | R6 | 81.7 ps | R14 |
| Static IR drop, top / each partition | 2.0% / 1.0% | glu 1.45% / loader 0.16%, smem 0.53% | R6 | glu 1.65% / loader 0.21%, smem 0.65% (SRAMs at 5.69 mW) | R14 |
| Power | reported | loader 4.28, smem 142.2, block 177.3 mW at 937.5 MHz | R6 | loader 4.85, smem 161.4, block 201.3 mW at 1066.7 MHz | R14 |
| DRC and LVS | no error beyond a stock block's | pass at every level | R6 | pass at every level | R14 |
| DRC windows, union of the whole run's draw and four further seeds | about two thirds of each die | **loader 98.4%, smem 46.4% (55.7% with eight further seeds), glu 46.3%**; no marker | `make drc-seeds`, D2 | **loader_8533 95.2%, smem_8533 43.9%, glu_8533 46.8% (layout e; layout f only its whole run's draw, 188 of 936 windows)**; no marker | `make drc-seeds-8533`, D3, R14 |
| Hold buffers | under 8% of cell area | loader 5.95%, smem 2.29%, glu 7.70% (whole block 5.21%) | `make targets`, R6 | loader 6.76%, smem 2.40%, glu 7.08% (whole block 5.66%) | `make targets-8533`, R14 |
| SLVT share of cells | at most 28% | loader 1.68%, smem 2.58%, glu 4.76% | `make targets`, R6 | loader 3.82%, smem 3.63%, glu 4.60% (block 3.88%) | `make targets-8533`, R14 |
| Starting utilization | 58% LOADER, 52% SMEM | 57.9% / 52.2% at the floorplan, 66.8% / 54.0% routed | `make targets`, R6 | 58.3% / 52.7% synthesized on 1.0's core, 61.6% / 53.6% placed, 67.3% / 54.0% routed | P2, R11 |
| Scan shift through every chain | no mismatch | 23 chains at the top, 160,086 bits, no mismatch | `make scan-shift`, R6 | 23 chains, 160,193 bits, no mismatch | `make scan-shift-8533`, R14 |
| Partition port budgets at the four placements | every pin within its budget | met: 23.4 ps to spare in setup, 15.7 ps in hold | `make port-budgets`, R6 (B2) | met: 37.0 ps in setup, 17.1 ps in hold | `make port-budgets-8533`, R14 (B4 on layout c: 43.9 / 18.1) |
| Placed cells | about 112,000 | 150,179 routed, 132,669 placed (synthesized 104,248) | R6, B2h, S1 | 150,879 routed | R14 |

Figures come from the runs in [runs/](runs/runs.rst), where each run names its commit, and from
the excerpts of the whole sign-off runs in [runs/signoff/](runs/signoff/). Run R6 is the
clean-clone `make signoff` of commit 280929e; its DEFs and views are byte for byte those of step
B2h of run B2, and the committed views equal its rebuild.

Limits of these figures:

- The SRAM model has typical timing views only, so paths into the SRAMs, their power and the IR
  drop that depends on it are estimates.
- Static IR drop feeds each net over all of its M9 straps, as the integration notes state; at a
  partition, over its M6 pins.
- The DRC deck runs on a sample of windows; run D2 lists the windows of every draw on the release layouts (about half of SMEM and of the top lie outside them all). ASAP7 has no
  LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The scan shift simulation runs without delays; shift timing is covered by the shift mode of
  the timing checks and of flat timing.
- The port budget check charges the top's clock spread at a partition pin (up to 31 ps) to
  every budget, and reads the top's port budgets from the mean of the top's own registers; the
  top's layout is timed at the budgets by fixed arcs (see runs/b2_port_budgets.rst).

## Pictures

`make pictures` draws these from the final databases of step B2h of run B2, which run R6 rebuilt:

- [doc/floorplan_glu.png](doc/floorplan_glu.png): the top, with the partition outlines, the
  strips, the channel, the port groups, the H-tree with its taps and root clock gates, and the
  pass-through drivers and repeaters.
- [doc/placement_loader.png](doc/placement_loader.png) and
  [doc/placement_smem.png](doc/placement_smem.png): each partition's cells coloured by unit;
  in SMEM the 16 SRAMs are outlined with their pin edges marked (MY and R0 pairs facing the bank
  channels). Registers keep their module path in the flat netlist; other cells take the unit
  most common among the cells they drive.
- [doc/congestion_loader.png](doc/congestion_loader.png),
  [doc/congestion_smem.png](doc/congestion_smem.png) and
  [doc/congestion_glu.png](doc/congestion_glu.png): a global route with each level's settings on
  its final placement, each gcell showing the worst layer's wire usage over its free tracks.

`make pictures-8533` draws the same pictures of release 2.0 from layout f of run R14 (commit
fbe7e5a; the partitions' pictures are byte for byte those of layout e): [floorplan](doc/floorplan_glu_8533.png), placement of
[LOADER](doc/placement_loader_8533.png) and [SMEM](doc/placement_smem_8533.png), and congestion
of [LOADER](doc/congestion_loader_8533.png), [SMEM](doc/congestion_smem_8533.png) and
[the top](doc/congestion_glu_8533.png). `make excerpts-8533` writes the worst flat paths and the
H-tree summary of 2.0 to [runs/handoff_8533/](runs/handoff_8533/).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `glu`, the partitions and the wrappers; `rtl/files.f` lists them in order |
| `tb/` | the self-checking testbench and its notes, the reference model, the SRAM model, the four-state check, the scan shift bench and the side-by-side mutant bench |
| `tests/cases/` | cases from the protocol models and the patches of the argued mutants |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, the design review, the release note and the pictures |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | the layout scripts, one a stage, and the per-level settings |
| `views/` | the LEF and the Liberty at SS, TT and FF of every level, with their manifest, as built by `make handoff-commit-views` |
| `eco/` | release 1.1: the RTL and testbench patches, the functional patch generator, the ECO stages and their make rules; release 2.0: the patches of the mended crossings and of the bench's crossing tests (`eco/glu_8533.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `scripts/` | the project's own checks and reports: floorplan and scan targets, flat timing, clock targets, hold, SLVT and utilization targets, scan shift trace, port budgets, DRC window coverage, the hold table, the H-tree report, the manifest and the pictures |
| `model/` | the Murphi models of the request protocol and the pick pipeline |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and hand-off report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS`
counts. The synthesis, layout, simulation and equivalence tools and the steps that each runs are
listed in [tools/README.rst](tools/README.rst). Open tools (OpenROAD, KLayout, Verilator) do the
rest. Sign-off's own checks are not repeated by the project; its scripts cover only what the
command does not measure.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: stops at once when the build folder's disk has less free than `CI_MIN_FREE_GB` (10 GB unless set; a run took about 5 GB at its peak), installs what it needs, then runs `make ci` |
| `make ci` | sign-off of lock, design, bench, coverage and mutants at every level of 1.0 and 1.1, and of lock, design and bench at the levels of 2.0 (with coverage and mutants at glu_8533, whose crossings differ from 1.1's); SMEM of 1.0 and of 2.0 through placement with the equivalence of each netlist; early sign-off at every level; the four-state runs; the floorplan checks; the pending list check |
| `make place` | every level from synthesis through placement, in `build/` |
| `make layouts` | every level to GDS with its views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make signoff` | `make layouts` (release 1.0, then the ECO of 1.1 beside release 2.0), then the whole sign-off run of all seven levels, the released ones with `--release`, and the project's own checks on the three tops with their selftests; `SIGNOFF_LANES` runs steps side by side (`make -j3 signoff SIGNOFF_LANES=3 SIGNOFF_JOBS=4 THREADS=4` took about 3 h 21 min on 15 cores beside other runs, run R15) |
| `make flat-timing`, `make clock-targets`, `make targets`, `make scan-shift`, `make port-budgets`, `make mutant-compare` | the project's own checks of what the command does not measure, each with a `-selftest` target |
| `make handoff` | the hand-off folder of every level (GDS, LEF, Liberty, netlists, SPEF, SDC, reports) with its manifest, in `build/handoff` |
| `make handoff-commit-views` | copies the LEF and Liberty of every level into `views/` with their manifest |
| `make final-glu_eco1`, `make views-glu_eco1` | release 1.1: the patched sources, the synthesis of the 1.1 RTL, the ECO stages on 1.0's top, its GDS and views, in `build/glu_eco1` |
| `make flat-timing-glu_eco1` and the like | the project's own checks on release 1.1 (flat timing, clock targets, targets, scan shift, port budgets, four-state run) |
| `make handoff-glu_eco1`, `make eco-commit-views` | 1.1's hand-off folder with its manifest in `build/handoff_glu_eco1` (also made by `make handoff`), and its committed views in `views/glu_eco1/` |
| `make layouts-8533`, `make final-loader_8533` and the like | release 2.0, the 8533 grade: every level of 1.0's targets, built from 1.1's RTL with the mended crossings (`build/src_8533`) at 937.5 ps in `build/NAME_8533` |
| `make flat-timing-8533`, `make clock-targets-8533`, `make targets-8533`, `make scan-shift-8533`, `make port-budgets-8533`, `make xcheck-8533` | the project's own checks on release 2.0 |
| `make handoff-8533`, `make handoff-commit-views-8533`, `make pictures-8533`, `make excerpts-8533` | 2.0's hand-off folder `build/handoff_8533`, its committed views in `views/NAME_8533/`, its pictures and report excerpts (`runs/handoff_8533/`) |
| `make pending` | fails when `signoff/pending` names an item of a released level (loader, smem, glu, glu_eco1); runs in CI with its selftest |
| `make drc-seeds` | the drc check with four further seeds at every level, then `make drc-coverage` (with a selftest) |
| `make pictures` | the floorplan, placement and congestion pictures in `doc/` |
| `make hold-table`, `make excerpts` | the hold budget of the top's inputs by bit, and excerpts of the flat timing and H-tree reports |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
