012 Whole sign-off with fill and density
========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` in a clean clone at commit ``3984748``, 2026-12-23.
Both levels were rebuilt from RTL to filled GDS, then judged one at a time. The partition's run took about 11
minutes, the top's about 40, most of it ``drc`` with the density rules (1,171 s).

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1171 s
           note: black boxes, not checked inside: che_branch (passed in build/signoff/che_branch/report.json)

The proof of the routed partition netlist against the RTL (``make prove-branch``) passed (exit 0, quoted in
``tools/log_excerpts.rst``).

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
     - 0.069% (0.83 mV)
     - 0.94% (11.3 mV), fed at the strap ends
   * - power in the workload run
     - 19.8 mW
     - 100.1 mW, all levels
   * - synthesized cells, logic cells, placed cells
     - 14,041, 13,459, 17,521
     - 16,571, 15,444, 19,893
   * - die
     - 977.28 x 1,466.64 um (goal 1,433,400 um2)
     - 3,976.80 x 1,606.50 um (goal 6,388,800 um2)

The project's own checks in the same run:

.. code-block:: text

   scan-shift che_top: SCAN 12 of 12 chains intact, lengths 1474 (x8) 495 496 495 496 PASS
   reset-x che_top final.v: RESET 214 cycles of cmb_valid and reg_ack checked, 0 unknown (data unknown in 0) PASS
   idle-power: standard cells 0.848 mW idle over 87.177 mW under load, 1.0% (routed, extracted), limit 15% PASS
   flat-timing func: FLAT func setup 1.175 ns (TNS 0.000), hold fast 0.044 ns, hold slow 0.108 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 7.884 ns (TNS 0.000), hold fast 0.044 ns, hold slow 0.108 ns, 0 drivers without parasitics PASS
   gate-latency latency: GATE branches 0 to 3 at 25, 25, 25, 25 cycles to the first and last carrier, limit 27 ... PASS
   gate-latency workload: GATE 36230 edges checked against the model ... PASS
   gate-latency gaps: GATE 17235 edges checked against the model, ... a noise write waited in 8 bank cycles PASS
   clock-spread che_top slow: FAIL missing build/che_top/views/che_top_slow.spef

The clock spread of the top failed because ``make signoff`` did not build the top's views, whose parasitics the check
reads. ``make signoff`` now builds them. In the same clone, ``make views-top`` and then ``make check-targets`` gave:

.. code-block:: text

   clock-spread che_branch slow: SPREAD che_branch slow 0.097 ns across the registers, limit 0.30 ns PASS
   clock-spread che_branch fast: SPREAD che_branch fast 0.056 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top slow: SPREAD che_top slow 0.206 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top fast: SPREAD che_top fast 0.119 ns across the registers, limit 0.30 ns PASS
   targets: every target met PASS

So every own check has passed on this database, but not all in one run of ``make signoff``.

Fill and density
----------------

``scripts/metal_fill.py`` adds fill on the kit's filler layers in each level's top cell, off the SRAMs and the
partitions. A scratch run of the kit's density deck gave, before and after fill (partition, top):

.. list-table::
   :header-rows: 1

   * - layer (minimum)
     - partition before / after
     - top before / after
   * - Activ (35%)
     - 33.3 / 35.5
     - 32.7 / 36.2
   * - Metal1 to Metal5 (35%)
     - 25.3 to 32.5, Metal5 6.4 / 36.8 to 46.8
     - 23.3 to 31.4, Metal5 7.7 / 37.4 to 47.2
   * - TopMetal1, TopMetal2 (25%)
     - 5.8, 0.0 / 37.5, 0.0
     - 5.9, 13.2 / 37.0, 38.4

Sign-off checks density on the top only. The partition draws no TopMetal2, which the top owns, so its TM2.c reads 0%
and its drc cannot pass with density on; the top would then check the partition's inside, SRAMs included, as a new
block. A scratch top run in that state found 5,152 M2.b markers at the seam of banks A and B, which abutted with their
Metal2 0.05 um apart, and the kit SRAM's own off-grid Metal1 pins. The banks now stand one row apart (``3984748``).
An earlier make rule also put fill inside the SRAMs of the partition. Neither was seen by sign-off's black boxes, and
neither is in this run's GDS.

Not run
-------

- ``signoff run --release`` at either level.
- The kit's extra DRC rules at the top (left out over 10,000 cells, as at a release), and density at the partition.
- The tightened antenna deck on the top with its boundary diodes.
