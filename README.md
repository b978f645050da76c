# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge.

![che_top of release 1.1 routed, with the four partitions merged: SRAMs in green, partition cells in blue, the strip's cells in orange, and the cells that the release 1.1 ECO added in red](doc/images/che_top_eco_added.png)

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | `cfbd730` | the design of the plan (`doc/plan.rst`) | `runs/013-release.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.1 | `b7ce9a4` | 1.0 with the `BRANCH_ENABLE` register (0x06), made as an ECO on 1.0's routed top | `runs/014-release-1.1.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |

Both releases are signed off. From a clean checkout at commit `b7ce9a4`, `make signoff` passed all nine of its steps,
with SIGNOFF PASS at `che_branch`, at `che_top` (release 1.0, rebuilt from its frozen RTL and scripts) and at
`che_top_eco` (release 1.1), and every own check passed on both tops. Later commits change documents, the run
records and the script that writes the hand-off's port-budget report.

Release 1.1 leaves the partition, the RTL in `rtl/` and 1.0's scripts as they are. Its RTL, model and bench change is
the patch `eco/branch_enable.patch`, which make applies to a copy in `build/che_top_eco/src`; the ECO stage
(`flow/che_top_eco/`) adds 199 cells to 1.0's routed and repaired top and moves, removes or resizes none. It has its
own sign-off configuration, `signoff/che_top_eco.toml`, with the top's limits and a `[frozen]` table. `make handoff`
builds 1.1's views; `make handoff RELEASE=1.0` builds 1.0's.

## Targets and results

Figures of 1.0 are from run 013 at commit `cfbd730`, and run 014 gave the same. Figures of 1.1 are from run 014 at
commit `b7ce9a4`.

| target | limit | 1.0 | 1.1 | measured by |
|---|---|---|---|---|
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner | setup slack +1.647 ns (`che_branch`), +1.169 ns (`che_top`); hold +0.134 and +0.058 ns at the fast corner | top: setup +1.021 ns, hold +0.071 ns; partition unchanged | sign-off |
| flat timing across both levels, extracted | no negative slack | `func` setup +1.175 ns, `shift` +7.884 ns; hold +0.044 ns fast, +0.108 ns slow | `func` setup +0.775 ns, `shift` +7.742 ns; hold +0.049 ns fast, +0.111 ns slow | `make check-flat-timing` |
| clock spread over both levels' flip-flops | 0.30 ns, as the port budgets assume | 0.206 ns slow, 0.119 ns fast (top with partitions); 0.097 and 0.056 ns in the partition | 0.269 ns slow, 0.135 ns fast; partition unchanged | `make check-targets` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, every carrier checked against the model | 6,817 cycles | bench `workload`, RTL and netlists |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch, RTL, both netlists and the flat routed netlist | 25 cycles on every branch | bench `latency`, `make check-gate-latency` |
| partition size | about 16,000 cells (ceiling 32,000) | 13,459 logic cells synthesized, 17,521 placed | unchanged | sign-off |
| top size | about 19,000 cells (ceiling 38,000) | 15,444 logic cells synthesized, 19,893 placed | 15,664 synthesized, 20,092 placed | sign-off |
| partition outline | 1,433,400 um2, 52% at start, about 1.5 tall to 1 wide | 977.28 x 1,466.64 um, 52.2%, 1.50 | unchanged | sign-off goals, `make check-targets` |
| top outline and strip | 6,388,800 um2, 56% at start | 3,976.80 x 1,606.50 um, 54.8%; strip 59 to 63% by quarter at the end | unchanged outline, kept by sign-off's `frozen` check | sign-off goals, `runs/011` |
| channels between partitions | 30 um at most | 20 um | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.069% in the partition, 0.94% in the top, fed at the strap ends | 0.97% in the top | sign-off |
| power in the workload run | no limit | 19.8 mW a partition, 100.1 mW in all | 100.8 mW in all | sign-off |
| idle power over sustained-load power | 15% | 1.0% (0.848 mW idle over 87.177 mW under load), routed flat netlist with sign-off's parasitics | 1.0% (0.871 over 87.750 mW) | `make check-idle-power` |
| DRC and LVS | clean | clean at both levels; density on the merged top; the top without the kit's extra rules, as at a release | clean | sign-off |
| antennas behind the partitions' abstracts | limit of the kit's deck, tightened | 0 markers on the merged top (first checked in run 014) | 0 markers | `make check-antenna-strict` |
| scan chains | every chain shifts | 12 of 12 at the top, 2 of 2 in the partition | 12 of 12, chain 11 of 588 | `make check-scan-shift` |
| ECO: start cells moved or removed | 0 | | 0 moved, 0 removed, 0 resized; 501 nets rerouted | sign-off `frozen` |
| ECO: cells added | 1.5 times what synthesis adds for the change (240) | | 199 | `make check-eco-targets` |
| ECO: partition files read | those of 1.0's runs | | the same five files, by hash | `make check-eco-targets` |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels of release 1.0 and on release 1.1's
patched copy, so that the patch must apply and its bench pass, then the partition through global placement with its
floorplan and scan check and an equivalence proof of that netlist, and sign-off's early constraint checks of both
levels. It took 19 minutes with eight threads on a clean clone at the last landing, and CI (`.ci/run`) runs it on every landing.

`make signoff` rebuilds the partition, release 1.0's top and release 1.1's ECO top from a clean build to filled GDS,
with the partition laid out once, and runs a whole sign-off of `che_branch`, `che_top` and `che_top_eco`, one at a
time. It proves the routed partition netlist equal to the RTL and runs the project's own checks
(`checks/README.rst`) on both tops: scan shift through every chain, a four-state reset simulation, the idle-power
ratio, the floorplan and clock spread targets, flat timing across both levels, the bench's latency, workload and gaps
runs on the flat routed netlist, and a tightened antenna deck on the merged GDS; and on the ECO top also its own
targets (`make check-eco-targets`). `make handoff` collects the hand-off views with the port budgets, the long-bus
table and flat timing (`doc/integration.rst`). Each stage saves its database and rebuilds only when the content of its
inputs changes; `flow/repair.tcl` repairs the last violations on the routed database.

## What is needed

- `signoff`, the machine's sign-off command, which judges both levels and the release 1.1 top (`signoff/*.toml`).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their
  versions and which one runs each step. Everything that names them is in `tools/`.
- Verilator, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench (`tb/README.rst`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, with each level's settings, and the release 1.1 ECO stage (`flow/che_top_eco/`) |
| `eco/` | the release 1.1 patch of RTL, model and bench, applied by make to a copy |
| `tools/` | synthesis script and tool command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions of both levels (the release 1.1 top's comes with the patch) |
| `doc/` | the plan (`plan.rst`), the interface specification, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | floorplan checks, strip and bus reports, fill, pictures, coefficient generator |
| `checks/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes (bad inputs of the checks, the write-queue sweep) |

## Open

Nothing is listed as open in `signoff/pending`. What the releases leave unchecked or untested:

- Sign-off's draw of mutants (sign-off 1.6d, run 014) keeps survivors that meet its bar but have no better test:
  - at both tops, four in the write queues' second entry and history-write paths, which no tested input reaches
    (`tb/README.rst`);
  - at both tops, `u_product3.numerator_i` without its reset, which the register still clears under reset while the
    clock gates are open, so that no port shows it after the shortest reset that the interface allows (reasoned, not
    proved);
  - at both tops, `scan_en` stuck at 1 on a partition's clock gate, which holds the gate open and changes only the
    power. A count of the partition clock pins' edges in the bench killed it in a trial, but sign-off refuses a bench
    that reaches inside the design, so it was taken back (`runs/014-release-1.1.rst`);
  - at `che_branch`, four in pilot extraction and the pilot buffer's read side, new in this draw. By reasoning and
    by runs of mutated copies, none reaches a port within the interface (`runs/014-release-1.1.rst`, not proved).
- The bench's verdict line does not count a failed assertion inside the design: a mutated copy whose write-queue
  assertion fired thousands of times still ended with `BENCH PASS` (`runs/014-release-1.1.rst`).
- Density is checked on the merged tops only, since the partition draws no TopMetal2. The kit's extra DRC rules ran
  on the partition in `make signoff`, and are left out at the tops and in every release run, as at every release of
  over 10,000 cells.
- The gate-level runs are without cell delays, so timing rests on static timing alone.
- In release 1.1 the worst flat `func` path is the new end of scan chain 11 at `scan_out[11]`, with 0.775 ns of
  slack where 1.0 had 1.175 ns on the reset release.
