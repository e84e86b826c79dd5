# Prion-GLU gather-load unit

The gather-load unit (GLU) serves one shader core of an inference GPU. It takes vectors of 16
row indices from the operand collector, reads each distinct row once from a 64 KB banked shared
memory, and sends each tensor core a 16-row tile as four 512-bit beats, row-major or transposed by
8x8 BF16 blocks. It is built in ASAP7 for a core clock of 937.5 MHz as the top level `glu` with
four hardened LOADER partitions (`glu_loader`) and one SMEM partition (`glu_smem`, 16 SRAMs of
256 x 128 bits).

![Routed LOADER partition, 81 x 69 um, from `scripts/layout_picture.py` on the R1 layout](doc/layout_loader.png)

The design is **not signed off**. Every level is placed at full size. The LOADER and SMEM partitions
are routed with no router violations, and the LOADER has a GDS and a first whole sign-off run. The
top's clock tree and routing, SMEM's and the top's whole runs, and the flat timing across the levels
are the next work; each open check stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained workload, cycles per 100 tiles | 500 | 334.6 | bench `+test=workload`, bbcfdfa |
| Peak, cycles per 100 tiles | 400 | 400.0 | bench `+test=peak`, bbcfdfa |
| Latency, vector to first beat (cycles) | 30 | 29 | bench `+test=latency`, bbcfdfa |
| Coverage, lines and branches | 90% | 100% at every level | aa2c850 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | loader 30/18, smem 29/20, glu 28/19 | aa2c850 |
| Placed setup slack at SS (trial) | -53 ps | loader +108.3, smem +68.0, glu +19.9 ps | P1, 7b214d7 |
| LOADER setup / hold, extracted, SS and FF | 0 ps | +84.3 ps / +10.6 ps (FF) | R1, whole sign-off run |
| LOADER IR drop | 1.0% | 0.20% | R1 |
| LOADER DRC / router violations | 0 | 0 / 0 | R1 |
| LOADER clock skew / latency at SS | | 12.5 ps / 162 ps | R1 |
| SMEM setup / hold on routed wires | 0 ps | +81.8 ps (SS) / +6.7 ps (FF), router estimate | R2, d8b2392 |
| SLVT share of cells | 28% | loader 1.4%, smem 1.8% (routed), glu 4.1% (placed) | R1, R2, P1 |
| Hold buffers | 8% of cell area | loader 4.4%, smem 1.6% (routed); top not measured | R1, R2 |
| Tap arrivals / insertion / skew, flat | 20 / 595 / 100 ps | not measured: the top is not routed | |
| Setup and hold flat across the levels | 0 ps | not run | |
| Static IR drop, top and SMEM | 2.0% / 1.0% | not run | |
| Placed cells | about 112,000 | 132,543 (synthesized 104,248) | P1, S1 |

Figures come from the runs in [runs/](runs/runs.rst), where each run names its commit.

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
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `model/` | the Murphi models of the request protocol and the pick pipeline |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS`
counts. The synthesis, layout, simulation and equivalence tools and the steps that each runs are
listed in [tools/README.rst](tools/README.rst). Open tools (OpenROAD, KLayout, Verilator) do the
rest.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs `make ci` |
| `make ci` | sign-off of lock, design, bench and mutants at every level, SMEM through placement, equivalence of its netlist, early sign-off at every level and the floorplan check |
| `make place` | every level from synthesis through placement, in `build/` |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.
