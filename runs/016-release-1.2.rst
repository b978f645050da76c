016 Release 1.2: respin with spare cells
========================================

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` in a clean clone at commit ``8ce00ee``, from
2026-12-24 05:01 to 07:07 UTC, and then ``signoff run signoff/<level>.toml --release`` for ``che_branch`` and
``che_top`` on the same build, each with its own output folder.

Sign-off gave SIGNOFF PASS at ``che_branch`` and ``che_top``, and both release runs gave SIGNOFF PASS. Four of the
five steps of ``make signoff`` passed. The fifth, the project's own checks, passed 9 of 10: every target was met, and
the one failure was a bad input of the floorplan check, which could not be made (below). With that test fixed at
commit ``dbc8ecd``, the own checks ran again on the same build and passed. This is release 1.2, and ``8ce00ee`` is its
commit.

Merged RTL
----------

The branch enable patch of release 1.1 was applied to ``rtl/``, ``model/`` and ``tb/`` (commit ``9b9762b``), and the
interface specification lost its "release 1.1" labels. Against the patched copy that release 1.1 signed off (release
1.1's tree with ``eco/branch_enable.patch`` applied) the merged sources differ in the testbench notes alone, which
later gained the rule on failed assertions:

.. code-block:: text

   $ git archive b7ce9a4 rtl model tb designs eco | tar x; patch -p1 < eco/branch_enable.patch
   $ diff -r rtl <head>/rtl; diff -r model <head>/model      (no output)
   $ diff -r tb <head>/tb
   diff -r tb/README.rst <head>/tb/README.rst

Against release 1.0 (``git diff --stat cfbd730 8ce00ee -- rtl model``):

.. code-block:: text

    model/che_model_pkg.sv   | 35 +++++++++++++++++++++++++++++----
    rtl/che_combiner.sv      |  5 +++--
    rtl/che_enable_line.sv   | 50 ++++++++++++++++++++++++++++++++++++++++++++++++
    rtl/che_product.sv       |  3 ++-
    rtl/che_register_port.sv | 12 ++++++++++++
    rtl/che_top.sv           | 20 +++++++++++++++++++
    6 files changed, 118 insertions(+), 7 deletions(-)

``designs/che_top.json`` names the merged sources and the bench's ``enable`` run, and ``designs/che_branch.json``
takes ``che_enable_line.sv`` and the ``enable`` run into its bench. ``che_branch`` synthesized to the same 14,041
cells as before.

make signoff
------------

Both levels went from RTL to filled GDS and views in 7 minutes. Sign-off of ``che_branch`` took 22 minutes and of
``che_top`` 54, most of it ``drc`` (1,311 and 3,210 s). The proof of the routed partition ran beside the top's
sign-off, and the strict antenna deck beside both.

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna-strict che_top: 0 markers in build/che_top/final.gds, 1149 s PASS
   idle-power: standard cells 0.906 mW idle over 88.106 mW under load, 1.0% (routed, extracted), limit 15% PASS
   targets: every target met PASS
   flat-timing func: FLAT func setup 1.277 ns (TNS 0.000), hold fast 0.052 ns, hold slow 0.257 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 8.241 ns (TNS 0.000), hold fast 0.052 ns, hold slow 0.257 ns, 0 drivers without parasitics PASS
   gate-latency latency: GATE branches 0 to 3 at 25, 25, 25, 25 cycles to the first and last carrier, limit 27, ...
   floorplan-bad: the bad database was not made FAIL
   checks: 9 passed, 1 failed
   signoff: 1 of 5 steps failed

The proof of the routed partition netlist against the RTL (``make prove-branch``) passed (exit 0, quoted in
``tools/log_excerpts.rst``).

The bad input of the floorplan check (``tests/cases/scan_flop_off_chain.tcl``) was written before the flow placed
spares, and it adds a tied spare flip-flop to a copy of the stitched partition. The flow's partition now holds
``spare_0_sdfrbp_0`` already, so the new instance could not be made under that name, and the test stopped before the
check ran. It now uses the spares that the database holds and adds one only where there is none, and its verdict
asks for at least one unused spare left out:

.. code-block:: text

   PASS scan_chains: 2 chains from port 0 hold 2948 of 2948 scan flip-flops, 40 unused spares left out
   OFF CHAIN input_data\[0\]$_DFF_PN0_
   FAIL scan_chains: 2 chains from port 0 hold 2947 of 2948 scan flip-flops, 40 unused spares left out
   floorplan-bad: the unused spares are left out and the flip-flop off its chain fails the count PASS

The own checks then ran again on the same build, with the two fixed files of ``dbc8ecd`` in the clone (``make checks
CHECK_BRANCH_STAGE=final CHECK_TOP_STAGE=final CHECK_POWER_FROM=signoff``, 45 minutes), and gave the same figures:

.. code-block:: text

   spare-cells che_branch final: SPARES che_branch: 20 clusters of 16 planned, worst site 244.83 um, 0 findings PASS
   spare-cells che_top final: SPARES che_top: 17 clusters of 16 planned, worst site 227.31 um, 0 findings PASS
   spare-cells-bad: all 12 planted faults found PASS
   clock-spread-bad: the unclocked register fails the check PASS
   floorplan-bad: the unused spares are left out and the flip-flop off its chain fails the count PASS
   checks: 10 passed, 0 failed

A whole ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` at ``dbc8ecd`` in another clean clone, from
07:20 to 09:15 UTC, then passed all five steps. Its layout equals this run's (the same final DEF of both levels, by
hash):

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: 10 passed, 0 failed
   signoff: 0 of 5 steps failed

Spare cells
-----------

``flow/spares.tcl`` placed 20 clusters in the partition (11 on the lattice, 9 added for reach) and 17 in the top,
all on the lattice. ``make check-spares`` on the final DEFs:

.. code-block:: text

   spares che_branch: 20 clusters, 340 cells, 5443.2 um2
   sites che_branch: 320731 in 386 rows, worst 244.83 um from a cluster centre at (805.20, 209.79) um, limit 250 um
   spare-cells che_branch final: SPARES che_branch: 20 clusters of 16 planned, worst site 244.83 um, 0 findings PASS
   spares che_top: 17 clusters, 289 cells, 4626.7 um2
   sites che_top: 264608 in 32 rows, worst 227.31 um from a cluster centre at (3535.44, 1600.83) um, limit 250 um
   spare-cells che_top final: SPARES che_top: 17 clusters of 16 planned, worst site 227.31 um, 0 findings PASS

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells, area
     - utilization at the start, without spares
     - spares, share of the rows
   * - ``che_branch``
     - 20
     - 340, 5,443 um2
     - 52.2% of 585,516 um2
     - 0.94 points of 581,934 um2
   * - ``che_top``
     - 17
     - 289, 4,627 um2
     - 56.2% of 485,423 um2
     - 0.96 points of 480,105 um2

The start figures are ``make check-targets`` at the macro stage, with scan twins and the partition's hold cells to
come, and the shares come from each level's ``reports/spares.rpt``. Before the run, a partition with clusters centred
in its east column overflowed the global route by 13 tracks beside bank B (gate of the route stage: 0), and the
columns of the lattice now reach the die edge. A lattice of 240 um with points snapped from over the banks gave 23
clusters (1.06 points), and only points that fall on a row now take a cluster.

Scan chains
-----------

The chains are stitched in placement order after the first global placement, as in every release. The scan path is
the sum of Manhattan hops from the scan input through each flip-flop to the scan output (``make scan-wires``, on the
final databases). Every scan output is driven by a buffer beside its port, and the long wires before it carry
repeaters from the repairs.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - scan path (um)
     - longest hop (um)
     - ``scan_out`` driver, its wire
   * - partition 0
     - 1,474
     - 40,118
     - 786
     - ``buf_1``, 56 um
   * - partition 1
     - 1,474
     - 61,255
     - 939
     - ``buf_1``, 48 um
   * - top 8
     - 518
     - 13,168
     - 1,843
     - ``buf_1``, 23 um
   * - top 9
     - 519
     - 18,722
     - 943
     - ``buf_1``, 5 um
   * - top 10
     - 518
     - 16,277
     - 1,190
     - ``buf_1``, 7 um
   * - top 11
     - 519
     - 14,292
     - 1,976
     - ``buf_1``, 32 um

The longest hops are the ends of the chains at their ports on the north edge. Release 1.1 chained its 92 new
flip-flops after chain 11's end over 6,601 um. In release 1.2 the enable line is stitched with the rest of the top,
and chain 11 holds 519 flip-flops over 14,292 um in all. The worst flat ``func`` path is no longer at a scan output.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 014)
     - 1.2
     - measured by
   * - setup slack, slow corner, partition and top
     - 1.647 ns, 1.021 ns
     - 1.343 ns, 1.530 ns
     - sign-off
   * - hold slack, fast corner, partition and top
     - 0.134 ns, 0.071 ns
     - 0.134 ns, 0.080 ns
     - sign-off
   * - flat timing, ``func``
     - setup 0.775 ns, hold 0.049 ns fast, 0.111 ns slow
     - setup 1.277 ns, hold 0.052 ns fast, 0.257 ns slow
     - ``make check-flat-timing``
   * - flat timing, ``shift``
     - setup 7.742 ns
     - setup 8.241 ns
     - ``make check-flat-timing``
   * - synthesized cells, top
     - 16,811 (15,664 logic)
     - 16,660 (15,500 logic)
     - sign-off
   * - placed cells, cell area, partition
     - 17,521, 325,541 um2
     - 17,799, 330,651 um2 (340 spares)
     - sign-off
   * - placed cells, cell area, top
     - 20,092, 296,391 um2
     - 20,035, 300,579 um2 (289 spares)
     - sign-off
   * - wire, partition and top
     - 1,051,550 um, 1,463,072 um
     - 1,043,786 um, 1,451,485 um
     - sign-off
   * - power in the workload run, partition and all
     - 19.80 mW, 100.82 mW
     - 19.82 mW, 101.21 mW
     - sign-off
   * - static IR drop, partition and top
     - 0.069%, 0.97%
     - 0.080%, 0.96%
     - sign-off
   * - idle over sustained-load power
     - 0.871 over 87.750 mW, 1.0%
     - 0.906 over 88.106 mW, 1.0%
     - ``make check-idle-power``
   * - clock spread, top with partitions
     - 0.269 ns slow, 0.135 ns fast
     - 0.165 ns slow, 0.116 ns fast
     - ``make check-targets``
   * - gate-level latency
     - 25 cycles on every branch
     - 25 cycles on every branch
     - ``make check-gate-latency``
   * - sign-off's mutants
     - partition: four survivors; top: 86.7% (control 90.0%)
     - partition: 90.0% (control 95.0%), the same four survivors; top: 86.7% (control 90.0%), the same six
     - sign-off

The partition's worst setup path is bank 0's read data into its read register, the path that the plan expects to
bind, with 1.343 ns where release 1.0's layout had 1.647 ns. The top's worst is the reset release into
``u_branch3``, as in release 1.0 (1.169 ns there), now with 1.530 ns. The synthesized top is 151 cells smaller than
release 1.1's patched copy.

Release runs
------------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3030 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults

Each release run compared every figure with ``runs/signoff.csv`` as this run wrote it, and allowed no open item. The
partition's took 16 minutes and the top's 51, most of it ``drc``.

Hand-off
--------

``make handoff`` on the same build wrote release 1.2's views (the file ``release`` reads ``release 1.2``). Its flat
timing on the flow's parasitics and the long-bus table are in ``doc/integration.rst``:

.. code-block:: text

   FLAT func setup 1.274 ns (TNS 0.000), hold fast 0.055 ns, hold slow 0.258 ns, 0 drivers without parasitics PASS
   FLAT shift setup 8.149 ns (TNS 0.000), hold fast 0.055 ns, hold slow 0.258 ns, 0 drivers without parasitics PASS
   branch in stations out stations total feedthroughs
        0           0            3     3            0
        3           3            0     3            0

What failed or went unchecked
-----------------------------

- In the recorded run the own checks' bad input of the floorplan check failed to build, as above. Every target
  and every other own check passed.
- The survivors of sign-off's mutant draw are release 1.1's, listed in the README with their reasons.
- Density is checked on the merged top only, and the kit's extra DRC rules on the partition only, as at every
  release. The gate-level runs have no cell delays.
- No fix has used a spare yet, so the procedure of ``doc/integration.rst`` for clocking a spare flip-flop is untried.
