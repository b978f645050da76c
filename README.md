# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge.

![che_top routed, with the four partitions merged: SRAMs in green, partition cells in blue, the strip's cells in orange](doc/images/che_top_routed.png)

Release 1.0 is commit cfbd730 (tag `v1.0`). From a clean checkout, `make signoff` passed every step, and the sign-off
command, `signoff`, then gave SIGNOFF PASS in its release run of `che_branch` and of `che_top`, with fill and the
density rules checked on the merged top (`runs/013-release.rst`). The design is signed off. The RTL is frozen at
commit 0bc2f16; since then only two assertions were added to the write queue.

## Targets and results

All figures are from run 013, release 1.0 at commit cfbd730, unless the last column says otherwise. They equal those
of run 012 at commit 3984748, the same design.

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner | setup slack +1.647 ns (`che_branch`), +1.169 ns (`che_top`); hold +0.134 and +0.058 ns at the fast corner | sign-off |
| flat timing across both levels, extracted | no negative slack | `func` setup +1.175 ns, `shift` +7.884 ns; hold +0.044 ns fast, +0.108 ns slow | `make check-flat-timing` |
| clock spread over both levels' flip-flops | 0.30 ns, as the port budgets assume | 0.206 ns slow, 0.119 ns fast (top with partitions); 0.097 and 0.056 ns in the partition | `make check-targets` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, every carrier checked against the model | bench `workload`, RTL and netlists |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch, RTL, both netlists and the flat routed netlist | bench `latency`, `make check-gate-latency` |
| partition size | about 16,000 cells (ceiling 32,000) | 13,459 logic cells synthesized, 17,521 placed | sign-off |
| top size | about 19,000 cells (ceiling 38,000) | 15,444 logic cells synthesized, 19,893 placed | sign-off |
| partition outline | 1,433,400 um2, 52% at start, about 1.5 tall to 1 wide | 977.28 x 1,466.64 um, 52.2%, 1.50 | sign-off goals, `make check-targets` |
| top outline and strip | 6,388,800 um2, 56% at start | 3,976.80 x 1,606.50 um, 54.8%; strip 59 to 63% by quarter at the end | sign-off goals, `runs/011` |
| channels between partitions | 30 um at most | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.069% in the partition, 0.94% in the top, fed at the strap ends | sign-off |
| idle power over sustained-load power | 15% | 1.0% (0.848 mW idle over 87.177 mW under load), routed flat netlist with sign-off's parasitics | `make check-idle-power` |
| DRC and LVS | clean | clean at both levels; density on the merged top; the top without the kit's extra rules, as at a release | sign-off |
| scan chains | every chain shifts | 12 of 12 at the top, 2 of 2 in the partition | `make check-scan-shift` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement with
its floorplan and scan check and an equivalence proof of that netlist, and sign-off's early constraint checks of both
levels. It takes about six and a half minutes with eight threads, and CI (`.ci/run`) runs it on every landing.

`make signoff` rebuilds both levels from a clean build to filled GDS, runs a whole sign-off of the partition and then
of the top, proves the routed partition netlist equal to the RTL, and runs the project's own checks
(`checks/README.rst`): scan shift through every chain, a four-state reset simulation, the idle-power ratio, the
floorplan and clock spread targets, flat timing across both levels, and the bench's latency, workload and gaps runs
on the flat routed netlist. `make handoff` collects the hand-off views of both levels with the port budgets, the
long-bus table and flat timing (`doc/integration.rst`). Each stage saves its database and rebuilds only when the
content of its inputs changes; `flow/repair.tcl` repairs the last violations on the routed database.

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
| `scripts/` | floorplan checks, strip and bus reports, fill, pictures, coefficient generator |
| `checks/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes (bad inputs of the checks, the write-queue sweep) |

## Open

Nothing is listed as open in `signoff/pending`. What the release leaves unchecked:

- Three mutants in the second entry of each bank's write queue survive. Assertions in every RTL run and a monitor in
  the gate-level check show that no tested input reaches that entry (`tb/README.rst`).
- Density is checked on the merged top only, since the partition draws no TopMetal2. The kit's extra DRC rules ran on
  the partition in `make signoff`, and are left out at the top and in both release runs, as at every release of over
  10,000 cells.
- The gate-level runs are without cell delays, so timing rests on static timing alone.
