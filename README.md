# Yankton-CHE

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator, in IHP
SG13G2 at 100 MHz. Each antenna branch is one instance of the hardened partition `che_branch` (three 1024x64 SRAM banks
each), which extracts the scattered pilots, filters them in time and frequency, tracks the noise and attaches an
estimate and a weight to every carrier. The top level `che_top` holds the pilot-sign generator, the register port, the
combiner and the long buses in a strip along its north edge. Both levels carry clusters of spare cells for fixes in
metal alone. Release 1.4 puts three register groups of each partition behind clock gates of their own, which cut the
power under load from 101.2 to 84.6 mW in sign-off's workload run. The head is release 1.4 laid out again with
partition port budgets that the routed top meets, and draws 85.6 mW.

![che_top at the head routed (run 020), with the four partitions merged: SRAMs in green, partition cells in blue, the strip's cells in orange and the spare cells in magenta](doc/images/che_top_routed.png)

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | `cfbd730` | the design of the plan (`doc/plan.rst`) | `runs/013-release.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.1 | `b7ce9a4` | 1.0 with the `BRANCH_ENABLE` register (0x06), made as an ECO on 1.0's routed top | `runs/014-release-1.1.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |
| 1.2 | `8ce00ee` | a respin of both levels from the RTL with 1.1's function merged, and spare-cell clusters in both floorplans | `runs/016-release-1.2.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top` |
| 1.3 | `2ee0170` | 1.2 with `COUNT` in `SYMBOL` bits 4:3, made in Metal1 to Metal4 alone on 1.2's routed top from its spare cells | `runs/017-release-1.3.rst`: SIGNOFF PASS in the release runs of `che_branch` and `che_top_eco` |
| 1.4 | `03851e4` | a respin of both levels from the RTL with 1.3's function merged, and clock gates on three register groups of the partition for power | `runs/018-release-1.4.rst` (the respin) and `runs/019-release-1.4-clock-spread.rst`: SIGNOFF PASS in `make signoff` and in the release runs of `che_branch` and `che_top` |

The head builds release 1.4 with the partition port budgets of run 020 (below), whose layout differs from the
release's. An earlier release is rebuilt from its commit in a work tree away from the project's
checkouts, for example `git worktree add /var/cache/yankton-1.2 8ce00ee` and then `make signoff` there. Sign-off finds
no locked files to compare in such a place and reads the limits that the release committed, which are the same since
1.0. A work tree beside the checkouts would be compared with release 1.4's locked testbench and fail. Releases 1.1 and
1.3 build their ECO top in the same `make signoff`.

Release 1.4 is signed off at commit `03851e4` (run 019). From a clean checkout, `make signoff` gave SIGNOFF PASS at
`che_branch` and `che_top`, every own check passed, and the routed partition proved equivalent to the RTL. The release
runs of both levels passed on the same build, and its checksums are in `eco/release_1.4.checksums`. Run 018, the first
sign-off of the respin, had missed the clock spread across both levels (0.338 ns against 0.30 ns). The top's clock
tree is now balanced a second time on its global routes, which gives 0.260 ns.

Run 020 (`runs/020-port-budgets.rst`) found that release 1.4's routed top delivered four groups of partition inputs
and outputs outside the budgets that the partition is closed to, `rst_n` among them (3.40 ns against 2.5 ns).
`make check-port-budgets` now holds the routed top to every budget in `make signoff`. The top drives the partitions'
`rst_n` pins from a buffer of their own, apart from its reset tree, and the budgets of `u_branch0`'s symbol fields,
`out_*` and the scan ports are re-derived from the routed top, with the partition closed to them. At commit `9c829de`
a `make signoff` from a clean checkout gave SIGNOFF PASS at both levels with every own check passed, and the release
runs of both levels passed on its build.

## Targets and results

Figures of 1.2 are from run 016 at commit `8ce00ee`. Figures of the head are from run 020, a whole `make signoff`
from a clean checkout at commit `9c829de`. Release 1.4's own figures (run 019) are in `runs/020-port-budgets.rst`
beside them.

| target | limit | 1.2 | head | measured by |
|---|---|---|---|---|
| power in the workload run, all levels | 91.0 mW, 10% under 1.2 | 101.2 mW (19.8 mW a partition) | 85.6 mW (16.0 mW a partition, 21.8 mW in the top's cells); 31,028 nJ over the same 362,310 ns | sign-off |
| clock, slow corner with 5% OCV and 0.3 ns uncertainty | 10 ns, every mode and corner; setup at least +0.6 ns in the partition and +0.5 ns at the top | setup +1.343 ns (`che_branch`), +1.530 ns (top); hold +0.134 and +0.080 ns at the fast corner | setup +1.020 ns (`che_branch`), +2.135 ns (top); hold +0.137 and +0.077 ns at the fast corner | sign-off |
| flat timing across both levels, extracted | setup at least +0.5 ns in `func`, no negative slack | `func` setup +1.277 ns, `shift` +8.241 ns; hold +0.052 ns fast | `func` setup +1.069 ns, `shift` +8.990 ns; hold +0.057 ns fast | `make check-flat-timing` |
| partition port budgets at the routed top | every pin of the four instances within the partition's budgets, both corners | not measured | 0 pins over; `rst_n` at most 1.758 ns against 2.5 ns | `make check-port-budgets` |
| clock spread over both levels' flip-flops | 0.30 ns, as the port budgets assume | 0.165 ns slow, 0.116 ns fast | 0.286 ns slow, 0.134 ns fast; 0.153 and 0.072 ns in the partition | `make check-targets` |
| throughput, one 8K symbol | 6,900 cycles | 6,817 cycles, every carrier checked against the model | 6,817 cycles | bench `workload`, RTL and netlists |
| latency, west port to east port | 27 cycles, equal for every branch | 25 cycles on every branch | 25 cycles on every branch, RTL and the flat routed netlist | bench `latency`, `make check-gate-latency` |
| partition size | about 16,000 cells (ceiling 32,000) | 13,459 synthesized, 17,799 placed (340 spares) | 13,815 synthesized, 18,582 placed (340 spares) | sign-off |
| top size | about 19,000 cells (ceiling 38,000) | 15,500 synthesized, 20,035 placed (289 spares) | 15,520 synthesized, 20,459 placed (289 spares) | sign-off |
| partition and top outlines | 1,433,400 and 6,388,800 um2; 52% and 56% at start | 977.28 x 1,466.64 um and 3,976.80 x 1,606.50 um; 52.2% and 56.2% | the same outlines and start | sign-off goals, floorplan report |
| spare cells | 16 clusters a level at least, every site within 250 um | 20 clusters in the partition (farthest site 244.8 um), 17 in the top (227.3 um) | 20 clusters in the partition (farthest site 230.3 um), 17 in the top (227.3 um), all whole | `make check-spares` |
| channels between partitions | 30 um at most | 20 um | 20 um | `make check-targets` |
| static IR drop | 3% over both levels | 0.080% in the partition, 0.96% in the top | 0.067% in the partition, 0.95% in the top | sign-off |
| idle power over sustained-load power | 15% | 1.0% (0.906 mW idle over 88.106 mW under load) | 1.0% (0.795 mW idle over 77.762 mW under load) | `make check-idle-power` |
| DRC and LVS | clean | clean at both levels; density on the merged top; the top without the kit's extra rules | clean at both levels, as in 1.2 | sign-off |
| antennas behind the partitions' abstracts | limit of the kit's deck, tightened | 0 markers on the merged top | 0 markers | `make check-antenna-strict` |
| scan chains | every chain shifts | 12 of 12; top chains of 518 and 519 | 12 of 12; partition chains of 1,477 and 1,478, top chains of 519 | `make check-scan-shift` |
| function in mode `func` | every port of both levels as the merged baseline's, every cycle | | 20 of 20 runs equal, bench and random | `make check-lockstep` |
| mutants | 26 of 30 caught, 14 of 20 in control logic, at each level | 27 and 26 of 30 | 26 of 30 and 20 of 20 (`che_branch`), 26 of 30 and 18 of 20 (top) | sign-off |

## Checks

The test command is

    make check

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, five hand-made breaks of the count
logic (`make check-count-mutants`), the lockstep of the merged baseline's RTL against the current RTL with its planted
change (`make check-lockstep check-lockstep-bad`), the partition through global placement with its floorplan, scan and
spare-cell checks and an equivalence proof of that netlist, the bad inputs of the flow's constraint check, of the
used-spare list and of the release-start check and mask list (`make check-masks-tools`), and sign-off's early
constraint checks of both levels. CI (`.ci/run`) runs it on every landing in a clean clone with an empty home folder.

`make signoff` rebuilds `che_branch` and `che_top` from a clean build to filled GDS and runs a whole sign-off of each in
turn. It proves the routed partition netlist equal to the RTL and runs the project's own checks (`checks/README.rst`)
on the top: scan shift through every chain, a four-state reset simulation, the idle-power ratio, the floorplan and
clock spread targets, flat timing across both levels, the partition's port budgets at the routed top, the bench's latency, workload and gaps runs on the flat routed
netlist, the spare-cell check, and a tightened antenna deck on the merged GDS. `make handoff` collects the hand-off
views with the port budgets, the long-bus table and flat timing (`doc/integration.rst`). Each stage saves its
database and rebuilds only when the content of its inputs changes, and `flow/repair.tcl` repairs the last violations
on the routed database. `make release-checksums RELEASE_CHECKSUMS=eco/release_1.4.checksums` writes a release's
checksums for a later metal-only change, which `make check-release-start` and `make mask-list` read.
`scripts/power_breakdown.py` sums sign-off's per-instance power of each level by unit and register group.

## What is needed

- `signoff`, the machine's sign-off command, which judges both levels (`signoff/*.toml`).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with their
  versions and which one runs each step. Everything that names them is in `tools/`.
- Verilator, OpenROAD and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
- git history back to commit `894bad9`, the merged baseline that the lockstep compares with.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench (`tb/README.rst`), locked for release 1.4, and the list of open items (`tb/pending`) |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, with each level's settings, the spare-cell stage and its trial |
| `eco/` | the used-spare list of release 1.3 and the release checksums of 1.2 and 1.4 |
| `tools/` | synthesis script and tool command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | the plan (`plan.rst`), the interface specification, the integration notes, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | floorplan checks, strip, bus and scan-path reports, fill, pictures, power breakdown, coefficient generator |
| `checks/` | the project's own checks |
| `tests/cases/` | test inputs that the project writes (bad inputs of the checks, the write-queue sweep, the lockstep's planted change) |

## Open

`tb/pending` lists no open item of the project.

What run 020 leaves with little margin:

- The clock spread across both levels is 0.286 ns at the slow corner against the 0.30 ns that the port budgets assume.
- The partition's global route ends with 16 tracks of overflow, which detailed routing cleared; its limit is 20.
- The budgets of `u_branch0`'s symbol fields, `out_*` and the scan ports are the routed top's figures with margin.
  A top laid out again must pass `make check-port-budgets` to keep them.
- Release 1.4's checksums (`eco/release_1.4.checksums`) are of commit `03851e4`, not of the head's layout.

What releases 1.2 to 1.4 leave unchecked or untested:

- Sign-off's draw of mutants keeps survivors that meet its bars but have no better test, and the locked bench of
  release 1.4 can gain none (`runs/018-release-1.4.rst`):
  - at the top, three in the write queues' history and entry paths and `u_product3.numerator_i` without its reset,
    and in control logic two more in the queues, which no tested input reaches (`tb/README.rst`);
  - at `che_branch`, three in pilot extraction and the pilot buffer's read side that release 1.2 also kept, and
    `u_pilot_extract.stage3_pilot` without its reset, which release 1.2's draw had proved equivalent and whose proof no
    longer finishes in sign-off's time. By reasoning, none reaches a port within the interface (not proved).
- The gate on the write queues' write data and mask, worth about 1.8 mW a partition, was left out, because its clock
  pin drew a mutant that only a bench with delays could see and the top then missed its bar by one.
- The proofs behind sign-off's mutant verdicts have a time limit, so a loaded machine can turn a slow proof into a
  survivor. Both levels meet their bars with no mutant to spare.
- Density is checked on the merged top only, since the partition draws no TopMetal2. The kit's extra DRC rules ran on
  the partition in `make signoff`, and are left out at the top and in every release run.
- The gate-level runs are without cell delays, so timing rests on static timing alone, and glitch power is in no
  power figure.
- Release 1.2's checksums come from a rebuild at the head; run 016's own build was not kept to compare.
- Release 1.3's ECO database was read from a DEF that holds no core, so the floorplan check's macro, row and pin items
  printed FAIL on it; sign-off's outline passed there, and the ECO is no longer built at the head.
- After release 1.3 the farthest site of its top lay 305.5 um from an unused spare flip-flop; release 1.4's respin uses
  no spare.
