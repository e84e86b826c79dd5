# Prion-GLU gather-load unit

The gather-load unit (GLU) serves one shader core of an inference GPU. It takes vectors of 16
row indices from the operand collector, reads each distinct row once from a 64 KB banked shared
memory, and sends each tensor core a 16-row tile as four 512-bit beats, row-major or transposed by
8x8 BF16 blocks. It is built in ASAP7 for a core clock of 937.5 MHz as the top level `glu` with
four hardened LOADER partitions (`glu_loader`) and one SMEM partition (`glu_smem`, 16 SRAMs of
256 x 128 bits).

![The top level, 252.61 x 353.43 um, from `make pictures` on the final layout of commit 29ba6a7 (flow unchanged since): the four LOADERs stacked on the west between the north and south strips, SMEM with its 16 SRAMs on the east, the H-tree in the 12 um channel with its root clock gates and taps, and the pass-through repeaters in the LOADER gaps](doc/floorplan_glu.png)

The design is **not signed off**. The whole runs of the sign-off command give SIGNOFF PASS at
every level (loader and smem in run R3, glu in run T3, layouts of commit 29ba6a7), and the
project's flat timing, clock, scan shift and target scripts pass but for one target: the top's
own hold cells are 8.16% of its cell area, over the target of under 8% (the whole block is at
4.17%). That miss stands in `signoff/pending`. `make signoff` on a clean clone of commit 9790be2 rebuilt
every level to GDS and gave SIGNOFF PASS at loader, smem and glu, and 10 of its 11 project steps
passed; the failing step is the target check with that miss. The RTL is frozen at the RTL of commit bbcfdfa
(see the specification's RTL freeze section), and coverage runs in CI.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained workload, cycles per 100 tiles | 500 | 334.6 | bench `+test=workload`, bbcfdfa |
| Peak, cycles per 100 tiles | 400 | 400.0 | bench `+test=peak`, bbcfdfa |
| Latency, vector to first beat (cycles) | 30 | 29 | bench `+test=latency`, bbcfdfa |
| Coverage, lines and branches | 90% | 100% at every level | R3 and T3 whole runs, 29ba6a7 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | pass at every level | R3 and T3 whole runs, 29ba6a7 |
| Setup / hold slack, sign-off, SS and FF, both modes | 0 ps | loader +84.3 / +10.6, smem +97.6 / +5.8, glu +75.0 / +13.4 ps | R3, T3, 29ba6a7 |
| Setup / hold flat across the levels, extracted | 0 ps | +75.5 ps (SS) / +8.7 ps (FF), func; shift passes | `make flat-timing`, T3, 29ba6a7 |
| Clock tap arrivals at SS | within 20 ps | 12.1 ps | `make clock-targets`, T3 |
| Insertion delay at SS | 595 ps | 406.8 ps | `make clock-targets`, T3 |
| Skew across the block at SS | 100 ps | 42.3 ps | `make clock-targets`, T3 |
| Static IR drop, top / each partition | 2.0% / 1.0% | glu 1.45% / loader 0.20%, smem 0.31% | T3, R3 |
| DRC and LVS | no error beyond a stock block's | pass at every level | R3, T3 |
| Hold buffers | under 8% of cell area | loader 4.43%, smem 1.61%, **glu 8.16%** (whole block 4.17%) | `make targets`, T3 |
| SLVT share of cells | at most 28% | loader 1.40%, smem 1.76%, glu 0.85% | `make targets`, T3 |
| Starting utilization | 58% LOADER, 52% SMEM | 57.9% / 52.2% at the floorplan, 65.6% / 53.9% routed | `make targets`, R3 |
| Scan shift through every chain | no mismatch | 23 chains at the top, 160,086 bits, no mismatch | `make scan-shift`, T3 |
| Placed cells | about 112,000 | 145,808 routed (synthesized 104,248) | T3, S1 |

Figures come from the runs in [runs/](runs/runs.rst), where each run names its commit, and from
the excerpts of the whole sign-off runs in [runs/signoff/](runs/signoff/).

Limits of these figures:

- The SRAM model has typical timing views only, so paths into the SRAMs, their power and the IR
  drop that depends on it are estimates.
- Static IR drop feeds each net over all of its M9 straps, as the integration notes state; at a
  partition, over its M6 pins.
- The DRC deck ran on a sample of windows (188 of 936 at the top); ASAP7 has no LVS deck, so LVS
  traces metal and vias to the cells' pins and extracts no device.
- The scan shift simulation runs without delays; shift timing is covered by the shift mode of
  the timing checks and of flat timing.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `glu`, the partitions and the wrappers; `rtl/files.f` lists them in order |
| `tb/` | the self-checking testbench, the reference model, the SRAM model and the four-state check |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes and the design review |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | the layout scripts, one a stage, and the per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, clock targets, hold, SLVT and utilization targets, scan shift trace, pictures |
| `model/` | the Murphi models of the request protocol and the pick pipeline |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS`
counts. The synthesis, layout, simulation and equivalence tools and the steps that each runs are
listed in [tools/README.rst](tools/README.rst). Open tools (OpenROAD, KLayout, Verilator) do the
rest. Sign-off's own checks are not repeated by the project; its scripts cover only what the
command does not measure.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | sign-off of lock, design, bench and mutants at every level, SMEM through placement, equivalence of its netlist, early sign-off at every level and the floorplan check |
| `make place` | every level from synthesis through placement, in `build/` |
| `make layouts` | every level to GDS with its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF) |
| `make signoff` | `make layouts`, then the whole sign-off run of each level and the project's own checks with their selftests |
| `make flat-timing`, `make clock-targets`, `make targets`, `make scan-shift` | the project's own checks of what the command does not measure, each with a `-selftest` target |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
