# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge.

![che_top after placement](doc/images/che_top_placed.png)

Both levels pass a whole run of the sign-off command, `signoff` (SIGNOFF PASS for `che_branch` and `che_top` at
commit 00f99fc, `runs/010-whole-signoff.rst`). The design is **not signed off** yet, because the project's own checks
still list a miss in `signoff/pending`: the top's clock skew figure.
The RTL is frozen at commit 0bc2f16.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner | setup slack +1.365 ns (`che_branch`), +0.671 ns (`che_top`); hold +0.141 and +0.077 ns at the fast corner | sign-off, `runs/010`, 00f99fc |
| flat timing across both levels, extracted | no negative slack | `func`: setup +0.674 ns, `shift`: +7.354 ns; hold +0.076 ns at the fast corner | `make check-flat-timing`, `runs/010`, 00f99fc |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, all 6,817 carriers checked against the model | bench `workload`, RTL and netlists, 00f99fc |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch, RTL and both netlists | bench `latency`, 00f99fc |
| partition size | about 16,000 cells | 14,021 synthesized with five taps, 17,345 placed | `runs/001`, `runs/009` |
| top size | about 19,000 cells | 16,679 synthesized, 24,033 placed | `runs/010` |
| partition outline and utilization, start | 52%, about 1.5 tall to 1 wide | 51.9%, 977.28 x 1,466.64 um (1,433,318 um2), 1.50 | `runs/002` |
| top strip utilization, start | 56% | 55.0%; die 3,976.80 x 1,606.50 um (6,388,729 um2), strip 122 um | `runs/008` |
| channels between partitions | 30 um at most | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.08% in the partition, 1.01% in the top, fed at the strap ends | sign-off, `runs/009`, `runs/010` |
| idle power over sustained-load power | 15% | 0.9% (0.819 mW idle over 89.169 mW under load), routed flat netlist with sign-off's parasitics | `make check-idle-power CHECK_POWER_FROM=signoff`, `runs/010`, 00f99fc |
| DRC and LVS | clean | clean at both levels (kit's deck; the top without the extra rules, as at a release) | sign-off, `runs/010` |
| scan chains | every chain shifts | 12 of 12 at the top, 2 of 2 in the partition | `make check-scan-shift`, 00f99fc |
| clock skew at the top | 0.30 ns, as the port budgets assume | 0.39 ns over both levels' registers at the slow corner; 0.161 ns over the top's own (sign-off) | `runs/010` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement with
its floorplan and scan check and an equivalence proof of that netlist, and sign-off's early constraint checks of both
levels. It takes about six and a half minutes with eight threads, and CI (`.ci/run`) runs it on every landing.

`make signoff` rebuilds both levels from a clean build to GDS, runs a whole sign-off of the partition and then of the
top, and then the project's own checks (`checks/README.rst`): scan shift through every chain, a four-state reset
simulation, the idle-power ratio, the floorplan and clock targets, and flat timing across both levels. `make handoff`
collects the hand-off views of both levels (`doc/integration.rst`). Each stage saves its database and rebuilds only when
the content of its inputs changes.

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

- `signoff/pending` lists the top's clock skew figure, which counts the partitions' clock pins that the tree clocks
  about 1 ns early against their internal insertion delay; over both levels' registers the spread is 0.39 ns at the
  slow corner, against the 0.30 ns that the port budgets assume. It also lists the locked planned cell counts, which are
  twice the specification's.
- Three mutants in the second entry of each bank's write queue survive; no legal input reaches that entry
  (`tb/README.rst`).
- The DRC runs left out the density rules, and at the top the kit's extra rules.
