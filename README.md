# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge. Both levels carry clusters of spare cells for fixes in
metal alone, and release 1.3 used 13 of the top's spares for the symbol count in `SYMBOL`.

![che_top of release 1.3 routed, with the four partitions merged: SRAMs in green, partition cells in blue, the strip's cells in orange, the unused spare cells in magenta, and the 13 spares that release 1.3 used in yellow](doc/images/che_top_eco_routed.png)

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | `cfbd730` | the design of the plan (`doc/plan.rst`) | `runs/013-release.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.1 | `b7ce9a4` | 1.0 with the `BRANCH_ENABLE` register (0x06), made as an ECO on 1.0's routed top | `runs/014-release-1.1.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |
| 1.2 | `8ce00ee` | a respin of both levels from the RTL with 1.1's function merged, and spare-cell clusters in both floorplans | `runs/016-release-1.2.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.3 | `2ee0170` | 1.2 with `COUNT` in `SYMBOL` bits 4:3, made in Metal1 to Metal4 alone on 1.2's routed top from its spare cells | `runs/017-release-1.3.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |

The head of this repository builds release 1.2 and, on its routed top, the release 1.3 ECO, and `make signoff` signs
off all three levels. An earlier release is rebuilt from its commit in a work tree of its own, for example `git
worktree add ../yankton-1.1 b7ce9a4` and then `make signoff` there. The work tree must sit beside the project's other
checkouts, where sign-off finds the locked limits.

All four releases are signed off. From a clean checkout at commit `6a24527`, `make signoff` gave SIGNOFF PASS at
`che_branch`, `che_top` and `che_top_eco`, and every target of the project's own checks was met on both tops. One bad
input of the ECO (a reset from a tie net) did not run, because the test left out an input of the ECO session; with
that fixed (`2ee0170`) it passed on the same build, and the release runs of `che_branch` and `che_top_eco` passed (`runs/017-release-1.3.rst`).

## Targets and results

Figures of 1.2 are from run 016 at commit `8ce00ee`. Figures of 1.3 are from run 017 at commit `6a24527`, a whole
`make signoff` from a clean checkout, where `che_branch` is 1.2's.

| target | limit | 1.2 | 1.3 | measured by |
|---|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner | setup +1.343 ns (`che_branch`), +1.530 ns (top); hold +0.134 and +0.080 ns at the fast corner | the same: top setup +1.530 ns, hold +0.080 ns | sign-off |
| flat timing across both levels, extracted | no negative slack | `func` setup +1.277 ns, `shift` +8.241 ns; hold +0.052 ns fast, +0.257 ns slow | the same: `func` setup +1.277 ns, `shift` +8.241 ns; hold +0.052 ns fast | `make check-flat-timing` |
| clock spread over both levels' flip-flops | 0.30 ns, as the port budgets assume | 0.165 ns slow, 0.116 ns fast; 0.066 and 0.062 ns in the partition | 0.165 ns slow, 0.116 ns fast, the new leaf included | `make check-targets` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, every carrier checked against the model | 6,817 cycles | bench `workload`, RTL and netlists |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch, RTL, both netlists and the flat routed netlist | 25 cycles on every branch, RTL and the flat routed netlist | bench `latency`, `make check-gate-latency` |
| partition size | about 16,000 cells (ceiling 32,000) | 13,459 synthesized, 17,799 placed (340 spares) | 1.2's partition | sign-off |
| top size | about 19,000 cells (ceiling 38,000) | 15,500 synthesized, 20,035 placed (289 spares) | 15,562 synthesized; the same 20,035 placed cells, 13 spares in use | sign-off |
| partition and top outlines | 1,433,400 and 6,388,800 um2; 52% and 56% at start | 977.28 x 1,466.64 um and 3,976.80 x 1,606.50 um; 52.2% and 56.2% | the same | sign-off goals, floorplan report |
| spare cells | 16 clusters a level at least, every site within 250 um | 20 clusters in the partition (farthest site 244.8 um), 17 in the top (227.3 um) | 13 spares of top clusters 3 and 4 used, 15 clusters whole; every site within 305.5 um of an unused spare flip-flop | `make check-spares` |
| metal-only change | base layers, Via4 and above as 1.2's | none | no cell moved or resized; 2 renamed; 45 nets rerouted; only Metal1 to Metal4 and Via1 to Via3 changed | sign-off `frozen`, `make mask-list` |
| channels between partitions | 30 um at most | 20 um | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.080% in the partition, 0.96% in the top | 0.96% in the top | sign-off |
| power in the workload run | no limit | 19.8 mW a partition, 101.2 mW in all | 101.2 mW in all | sign-off |
| idle power over sustained-load power | 15% | 1.0% (0.906 mW idle over 88.106 mW under load), routed flat netlist with sign-off's parasitics | 1.0% (0.917 over 88.120 mW) | `make check-idle-power` |
| DRC and LVS | clean | clean at both levels; density on the merged top; the top without the kit's extra rules | clean | sign-off |
| antennas behind the partitions' abstracts | limit of the kit's deck, tightened | 0 markers on the merged top | 0 markers | `make check-antenna-strict` |
| scan chains | every chain shifts | 12 of 12; top chains of 518 and 519 | 12 of 12; chain 8 of 520 with the two count registers | `make check-scan-shift` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, and the lock, design and bench
checks of the release 1.3 patched copy with five hand-made breaks of its count logic (`make check-count-mutants`),
then the partition through global placement with its floorplan, scan and spare-cell checks and an equivalence proof
of that netlist, the bad inputs of the flow's constraint check and of the used-spare list, and sign-off's early
constraint checks of both levels. CI (`.ci/run`) runs it on every landing in a clean clone with an empty home folder.

`make signoff` rebuilds `che_branch` and release 1.2's `che_top` from a clean build to filled GDS, then the release
1.3 ECO on a checked copy of that top, and runs a whole sign-off of `che_branch`, `che_top` and `che_top_eco` in turn.
It proves the routed partition netlist equal to the RTL and runs the project's own checks (`checks/README.rst`) on
both tops: scan shift through every chain, a four-state reset simulation, the idle-power ratio, the floorplan and
clock spread targets, flat timing across both levels, the bench's latency, workload and gaps runs on the flat routed
netlist, the spare-cell check, and a tightened antenna deck on the merged GDS. For the ECO it adds its targets
(`make check-eco-targets`), the start against the release's checksums and the mask list (`make check-release-start
mask-list`), and their bad inputs. `make handoff` collects the hand-off views of release 1.3 (`RELEASE=1.2` for 1.2's)
with the port budgets, the long-bus table and flat timing (`doc/integration.rst`). Each stage saves its database and
rebuilds only when the content of its inputs changes; `flow/repair.tcl` repairs the last violations on the routed
database, and `flow/che_top_eco/` holds the ECO's stages. `make spare-trial-signoff` repeats the trial that chose how
the spares are put in (`runs/015-spare-trial.rst`).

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
| `flow/` | one Tcl script per layout stage, with each level's settings, the spare-cell stage and its trial, and the release 1.3 ECO (`flow/che_top_eco/`) |
| `eco/` | the release 1.3 patch of RTL, model and bench, the used-spare list, and release 1.2's checksums |
| `tools/` | synthesis script and tool command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | the plan (`plan.rst`), the interface specification, the integration notes, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | floorplan checks, strip, bus and scan-path reports, fill, pictures, coefficient generator |
| `checks/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes (bad inputs of the checks, the write-queue sweep) |

## Open

Nothing is listed as open in `signoff/pending`. What releases 1.2 and 1.3 leave unchecked or untested:

- Sign-off's draw of mutants (sign-off 1.6d, run 016, the same draw as run 014) keeps survivors that meet its bar but
  have no better test:
  - at the top, four in the write queues' second entry and history-write paths, which no tested input reaches
    (`tb/README.rst`);
  - at the top, `u_product3.numerator_i` without its reset, which the register still clears under reset while the
    clock gates are open, so that no port shows it after the shortest reset that the interface allows (reasoned, not
    proved);
  - at the top, `scan_en` stuck at 1 on a partition's clock gate, which holds the gate open and changes only the
    power. A count of the partition clock pins' edges in the bench killed it in a trial, but sign-off refuses a bench
    that reaches inside the design, so it was taken back (`runs/014-release-1.1.rst`);
  - at `che_branch`, four in pilot extraction and the pilot buffer's read side. By reasoning and by runs of mutated
    copies, none reaches a port within the interface (`runs/014-release-1.1.rst`, `tb/README.rst`, not proved).
- A mutated copy whose write-queue assertion fired thousands of times still ended with `BENCH PASS`. Sign-off's bench
  check and the project's own RTL runs fail such a run on the failed assertion (`make check-assertion-bad`), but
  sign-off's mutant runs read the RTL without assertions. The survivor "bank 2 read on every read" therefore stands
  because no port shows it (`runs/014-release-1.1.rst`, `tb/README.rst`).
- Density is checked on the merged top only, since the partition draws no TopMetal2. The kit's extra DRC rules ran on
  the partition in `make signoff`, and are left out at the top and in every release run.
- The gate-level runs are without cell delays, so timing rests on static timing alone.
- Sign-off's draw of mutants holds none in release 1.3's count logic. Five hand-made breaks of it stand in, each
  caught by the count sequence of the registers run (`make check-count-mutants`).
- Release 1.2's checksums come from a rebuild at the head, since run 016's own build was not kept; run 016's
  confirmation run had shown that a clean rebuild repeats its final DEFs, but no hash of its files was kept to compare.
- After release 1.3 the farthest site of the top's strip lies 305.5 um from an unused spare flip-flop (beside the
  register port, whose nearest two are used); this is reported by `make check-spares`, not held to a limit.
