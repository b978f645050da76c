# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge. Both levels carry clusters of spare cells for fixes in
metal alone.

![che_top of release 1.2 routed, with the four partitions merged: SRAMs in green, partition cells in blue, the strip's cells in orange, and the strip's 17 spare clusters in magenta](doc/images/che_top_routed.png)

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | `cfbd730` | the design of the plan (`doc/plan.rst`) | `runs/013-release.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.1 | `b7ce9a4` | 1.0 with the `BRANCH_ENABLE` register (0x06), made as an ECO on 1.0's routed top | `runs/014-release-1.1.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |
| 1.2 | `8ce00ee` | a respin of both levels from the RTL with 1.1's function merged, and spare-cell clusters in both floorplans | `runs/016-release-1.2.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |

The head of this repository builds and signs off release 1.2 alone. An earlier release is rebuilt from its commit in
a work tree of its own, for example `git worktree add ../yankton-1.1 b7ce9a4` and then `make signoff` there. The
work tree must sit beside the project's other checkouts, where sign-off finds the locked limits.

All three releases are signed off. From a clean checkout at commit `8ce00ee`, `make signoff` gave SIGNOFF PASS at
`che_branch` and `che_top`, and every target of the project's own checks was met. One of those checks' bad inputs
could not be built on the new partition, which already held the spare that it added, so the own-checks step failed;
with that test fixed (`dbc8ecd`) the own checks passed on the same build, and both release runs passed. A whole
`make signoff` from a clean checkout at `dbc8ecd`, with the same layout, then passed all five steps. Later commits
change tests of the checks, documents, run records, the pictures and the script that draws them.

## Targets and results

Figures of 1.1 are from run 014 at commit `b7ce9a4` (the partition is 1.0's). Figures of 1.2 are from run 016 at
commit `8ce00ee`.

| target | limit | 1.1 | 1.2 | measured by |
|---|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner | setup slack +1.647 ns (`che_branch`), +1.021 ns (top); hold +0.134 and +0.071 ns at the fast corner | setup +1.343 ns (`che_branch`), +1.530 ns (top); hold +0.134 and +0.080 ns | sign-off |
| flat timing across both levels, extracted | no negative slack | `func` setup +0.775 ns, `shift` +7.742 ns; hold +0.049 ns fast, +0.111 ns slow | `func` setup +1.277 ns, `shift` +8.241 ns; hold +0.052 ns fast, +0.257 ns slow | `make check-flat-timing` |
| clock spread over both levels' flip-flops | 0.30 ns, as the port budgets assume | 0.269 ns slow, 0.135 ns fast | 0.165 ns slow, 0.116 ns fast; 0.066 and 0.062 ns in the partition | `make check-targets` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles | 6,817 cycles, every carrier checked against the model | bench `workload`, RTL and netlists |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch | 25 cycles on every branch, RTL, both netlists and the flat routed netlist | bench `latency`, `make check-gate-latency` |
| partition size | about 16,000 cells (ceiling 32,000) | 13,459 logic cells synthesized, 17,521 placed | 13,459 synthesized, 17,799 placed (340 spares) | sign-off |
| top size | about 19,000 cells (ceiling 38,000) | 15,664 synthesized, 20,092 placed | 15,500 synthesized, 20,035 placed (289 spares) | sign-off |
| partition outline | 1,433,400 um2, 52% at start, about 1.5 tall to 1 wide | 977.28 x 1,466.64 um, 1.50 | the same outline; 52.2% at start, 0.94 points more with spares | sign-off goals, floorplan report |
| top outline and strip | 6,388,800 um2, 56% at start | 3,976.80 x 1,606.50 um | the same outline, 423 rows; 56.2% at start, 0.96 points more with spares | sign-off goals, floorplan report |
| spare cells | 16 clusters a level at least, every site within 250 um | none | 20 clusters in the partition (farthest site 244.8 um), 17 in the top (227.3 um) | `make check-spares` |
| channels between partitions | 30 um at most | 20 um | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.069% in the partition, 0.97% in the top | 0.080% in the partition, 0.96% in the top | sign-off |
| power in the workload run | no limit | 100.8 mW in all | 19.8 mW a partition, 101.2 mW in all | sign-off |
| idle power over sustained-load power | 15% | 1.0% (0.871 over 87.750 mW) | 1.0% (0.906 mW idle over 88.106 mW under load), routed flat netlist with sign-off's parasitics | `make check-idle-power` |
| DRC and LVS | clean | clean | clean at both levels; density on the merged top; the top without the kit's extra rules | sign-off |
| antennas behind the partitions' abstracts | limit of the kit's deck, tightened | 0 markers | 0 markers on the merged top | `make check-antenna-strict` |
| scan chains | every chain shifts | 12 of 12, chain 11 of 588 | 12 of 12; top chains of 518 and 519 | `make check-scan-shift` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, then the partition through global
placement with its floorplan, scan and spare-cell checks and an equivalence proof of that netlist, the bad input of
the flow's constraint check (`make check-unclocked-bad`), and sign-off's early constraint checks of both levels. It
took 17 minutes with eight threads on a clean clone with an empty home folder, and CI (`.ci/run`) runs it on every
landing.

`make signoff` rebuilds both levels from a clean build to filled GDS and runs a whole sign-off of `che_branch` and
then `che_top`. It proves the routed partition netlist equal to the RTL and runs the project's own checks
(`checks/README.rst`): scan shift through every chain, a four-state reset simulation, the idle-power ratio, the
floorplan and clock spread targets, flat timing across both levels, the bench's latency, workload and gaps runs on
the flat routed netlist, the spare-cell check of both levels, and a tightened antenna deck on the merged GDS.
`make handoff` collects the hand-off views with the port budgets, the long-bus table and flat timing
(`doc/integration.rst`). Each stage saves its database and rebuilds only when the content of its inputs changes;
`flow/repair.tcl` repairs the last violations on the routed database. `make spare-trial-signoff` repeats the trial
that chose how the spares are put in (`runs/015-spare-trial.rst`).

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
| `flow/` | one Tcl script per layout stage, with each level's settings, the spare-cell stage and its trial |
| `tools/` | synthesis script and tool command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | the plan (`plan.rst`), the interface specification, the integration notes, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | floorplan checks, strip, bus and scan-path reports, fill, pictures, coefficient generator |
| `checks/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes (bad inputs of the checks, the write-queue sweep) |

## Open

Nothing is listed as open in `signoff/pending`. What release 1.2 leaves unchecked or untested:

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
- No fix has used a spare yet, so the way a fix clocks a spare flip-flop (`doc/integration.rst`) is untried.
