013 Release 1.0
===============

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` in a clean clone at commit ``cfbd730``, 2026-12-23,
and then ``signoff run signoff/<level>.toml --release`` at each level on the same build, the partition first. The
design is the one of run 012: the commit added only the top's views to ``make signoff``.

Every step of ``make signoff`` passed, and both release runs gave SIGNOFF PASS. This is release 1.0.

make signoff
------------

Both levels were rebuilt from RTL to filled GDS (about a minute and a half each, fill included), then judged one at a
time. The partition's run took about 10 minutes and the top's about 22, most of it ``drc`` with the density rules. The
proof and the project's own checks took another 19 minutes.

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1322 s
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan-shift che_branch: SCAN 2 of 2 chains intact, lengths 1474 1474 PASS
   scan-shift che_top: SCAN 12 of 12 chains intact, lengths 1474 (x8) 495 496 495 496 PASS
   reset-x che_branch final.v: RESET 202 cycles of out_valid checked, 0 unknown (data unknown in 0) PASS
   reset-x che_top final.v: RESET 214 cycles of cmb_valid and reg_ack checked, 0 unknown (data unknown in 0) PASS
   idle-power: standard cells 0.848 mW idle over 87.177 mW under load, 1.0% (routed, extracted), limit 15% PASS
   aspect che_branch final: height over width 1.501, target 1.5 PASS
   channels che_top final: widest channel 20.0 um, limit 30 um PASS
   utilization che_branch macros: 52.2% ... target 52% +-2 PASS
   utilization che_top macros: 54.8% ... target 56% +-2 PASS
   clock-spread che_branch slow: SPREAD che_branch slow 0.097 ns across the registers, limit 0.30 ns PASS
   clock-spread che_branch fast: SPREAD che_branch fast 0.056 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top slow: SPREAD che_top slow 0.206 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top fast: SPREAD che_top fast 0.119 ns across the registers, limit 0.30 ns PASS
   flat-timing func: FLAT func setup 1.175 ns (TNS 0.000), hold fast 0.044 ns, hold slow 0.108 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 7.884 ns (TNS 0.000), hold fast 0.044 ns, hold slow 0.108 ns, 0 drivers without parasitics PASS
   gate-latency latency: GATE branches 0 to 3 at 25, 25, 25, 25 cycles to the first and last carrier, limit 27 ... PASS
   gate-latency workload: GATE 36230 edges checked against the model ... PASS
   gate-latency gaps: GATE 17235 edges checked against the model ... a noise write waited in 8 bank cycles PASS
   signoff: 0 of 4 steps failed

The proof of the routed partition netlist against the RTL (``make prove-branch``) passed (exit 0, quoted in
``tools/log_excerpts.rst``).

The figures equal those of run 012 to the last digit, and ``runs/signoff.csv`` was written unchanged, because the
flow repeats exactly at a fixed thread count and the design did not change.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1347 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s

The release compares each figure with ``runs/signoff.csv`` (``record``), allows no open item, and at over 10,000 cells
leaves out the kit's extra DRC rules. The partition's release took 7 minutes, the top's 23, with the density rules on
the merged top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``che_branch``
     - ``che_top``
   * - setup slack, slow corner
     - 1.647 ns
     - 1.169 ns
   * - hold slack, fast corner
     - 0.134 ns
     - 0.058 ns
   * - static IR drop
     - 0.069%
     - 0.94%, fed at the strap ends
   * - power in the workload run
     - 19.8 mW
     - 100.1 mW, all levels
   * - synthesized cells, logic cells, placed cells
     - 14,041, 13,459, 17,521
     - 16,571, 15,444, 19,893
   * - die
     - 977.28 x 1,466.64 um
     - 3,976.80 x 1,606.50 um

Not run
-------

- The kit's extra DRC rules at the top, and in both release runs, as at any release of over 10,000 cells. They ran on
  the partition in ``make signoff``.
- Density at the partition alone, which draws no TopMetal2 (``signoff/che_branch.toml``). The top checks density on
  the merged GDS.
- The tightened antenna deck on the top's GDS with its boundary diodes.
- Timing with cell delays in any simulation. The gate-level runs are zero-delay, and timing rests on static timing.

Three mutants in the write queue's second entry survive at both release runs. They are listed in ``tb/README.rst``.
