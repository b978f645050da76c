# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge.

![che_top after placement](doc/images/che_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at full size, and the partition is routed to
GDS; the top's clock tree and routing, and whole sign-off runs of both levels, come next.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns | `che_branch` routed: setup +1.345 ns, hold +0.135 ns (sign-off's slack check); `che_top` at global route, ideal clock: +0.18 ns | `runs/007` (e3997cb), `runs/005` (424ecae) |
| setup and hold, every mode and corner, extracted | no negative slack | `che_branch` only, above; whole sign-off not run yet | `runs/007` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, all 6,817 carriers checked against the model | bench `workload`, 2d8e058 |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch | bench `latency`, 2d8e058 |
| partition size | about 16,000 cells | 14,024 cells synthesized with five taps, 16,185 placed | `runs/001`, `runs/003` |
| top size | about 19,000 cells | 16,779 cells synthesized | make check, b484378 |
| partition utilization, start | 52% | 51.9% (977.28 x 1,466.64 um, height/width 1.50) | `runs/002` |
| top strip utilization, start | 56% | 56%, quarters 58, 68, 66 and 61% after placement | `runs/005` |
| channels between partitions | 30 um at most | 20 um | `flow/che_top/settings.tcl` |
| static IR drop | 1.5% a level, 3% together | not measured yet | |
| idle power over sustained-load power | 15% | not measured yet | |
| DRC and LVS | clean | router's own check on `che_branch`: 0 violations; the kit's decks not run yet | `runs/007` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement with
its floorplan and scan check and an equivalence proof of that netlist, and sign-off's early constraint checks of both
levels. It takes about five minutes with eight threads, and CI (`.ci/run`) runs it on every landing.

`make place-top` builds both levels through placement. Each stage saves its database and rebuilds only when the content
of its inputs changes.

## What is needed

- `signoff`, the machine's sign-off command, which judges both levels (`signoff/*.toml`).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their
  versions and which one runs each step. Everything that names them is in `tools/`.
- Verilator, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench (`tb/README.rst`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, with each level's settings |
| `tools/` | synthesis script and tool command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | the plan (`plan.rst`), the interface specification, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | floorplan checks, strip report, coefficient generator |

## Open

- The top's clock tree, routing and GDS, and a whole sign-off run at both levels. The top's global route still
  overflows by 1,698 tracks at the east end of the strip (`runs/005`).
- Flat timing across both levels with extracted parasitics, the scan shift simulation, the four-state reset simulation
  and the idle-power ratio.
- The second entry of each bank's write queue is never reached by the bench, so three mutants there survive
  (`tb/README.rst`).
- Coverage joins CI at RTL freeze.
