008 Top to GDS
==============

Commit ``be9ddfa``, 2026-12-23, ``make gds-top handoff bus-layers`` on 8 threads from an empty build, then ``signoff run
signoff/che_top.toml --only slack,electrical,clocks``. The partition is rebuilt first and the top reads its routed
views, one session a corner. Figures by stage come from ``make figures``, as in run 007. The whole build, both levels
and both GDS files, took 54 s. A rebuild at ``a0ef845`` gave the same figures.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold fast / slow (ns)
     - overflow
     - router violations
     - cells
     - utilization
   * - place (ideal clock)
     - 4
     - 0.528
     - 0
     - 0.070 / 0.231
     - 
     - 
     - 19,637
     - 59.6%
   * - clock tree
     - 4
     - 1.006
     - 0
     - 0.046 / 0.184
     - 
     - 
     - 21,287
     - 62.7%
   * - antenna diodes, global route
     - 3
     - 0.499
     - 0
     - 0.077 / 0.253
     - 5
     - 
     - 24,033
     - 67.2%
   * - detailed route, repaired
     - 2
     - 0.558
     - 0
     - 0.076 / 0.251
     - 
     - 0
     - 24,033
     - 67.2%
   * - fill, final
     - 1
     - 0.558
     - 0
     - 0.076 / 0.251
     - 
     - 0
     - 24,033
     - 67.2%

The die is 3,976.80 by 1,606.50 um, and the strip 122.3 um tall at 55.0% before placement. By quarter, west to east,
the strip holds 58.0, 62.3, 59.9 and 58.0% after placement and 62.5, 69.6, 68.6 and 68.3% in the final database
(``scripts/strip_quarters.tcl`` on ``final.odb``), diodes and repair buffers included.

Clock tree
----------

The five gates stand in the top row under the clock pin, and the tree has 1,988 sinks. The partition's routed views
give each ``u_branch*/clk`` pin an insertion delay (``max_clock_tree_path``, 1.00 to 1.49 ns at the slow corner), and
the tree builder honours it, so the partitions' pins are clocked about 1 ns before the strip's registers. The tree
builder reported sink latencies of 0.72 to 1.76 ns at the partitions' pins and the strip's registers, 44,035 um of
clock wire and at most 132 ps of slew at a register, and 360 ps between registers by the timer, derates included.
With the partitions' internal latency counted, every register of both levels is clocked between 1.61 and 2.00 ns at
the slow corner and between 0.70 and 0.93 ns at the fast corner, derates included. Sign-off gives the strip's own
registers a mean latency of 1.835 ns and a skew of 0.161 ns.

Faults found on the way
-----------------------

The five clock gates were placed in R0 whatever the orientation of the top row, which alternates with the row count.
At a utilization of 0.55 the strip is 126.1 um tall and the top row is flipped. The grid stage then stopped in its
power grid check, which found the gates' Metal1 VDD shapes at y = 1,605 to 1,607 um joined to nothing. Fixed cells now take their row's orientation (commit ``9a73465``), and the same strip then passed the grid check and
placement.

The first sign-off run on the routed top failed slack in the shift mode, where ``rst_n`` bypasses the synchronizer
and must reach every reset pin, the partitions' reset trees included, within the 8 ns of its ``set_max_delay``:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -2.0294 ns (at least 0), rst_n to u_branch0/rst_n; 4 of 4122 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -1.592 ns (at least 0), rst_n to u_product2.high_qi[15]$_DFF_PP0_/RESET_B; 136 of 1984 endpoints miss

Two things added up. The synchronizer and its bypass mux had been placed 1,000 um west of the pin, so the path spent
1.6 ns reaching the mux, and the pin's input delay was given against the registers' mean clock arrival, so the bound
started 1.9 ns late. The synchronizer and mux now stand in the row under the gates (commit ``9a73465``), and the input
delay of ``rst_n`` is given against the clock itself (commit ``0d90be7``). The partition's view still takes 4.46 ns of
the 8 ns for its own reset tree.

.. list-table::
   :header-rows: 1

   * - sign-off, shift mode, slow corner
     - setup (ns)
     - recovery endpoints missed
   * - synchronizer placed freely, delay from the mean arrival
     - -2.029
     - 136 of 1,984
   * - synchronizer under ``rst_n``, delay from the clock
     - 0.218
     - 0

Sign-off, timing checks
-----------------------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 22 s
   PASS  electrical   19 of 19 items passed, 22 s
   PASS  clocks       10 of 10 items passed, 42 s
   figures: period_ns=10 setup_slack_ns=0.21773 hold_slack_ns=0.076577

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``func``
     - ``shift``
   * - setup slack, slow / typical / fast (ns)
     - 0.671 / 2.480 / 3.142
     - 0.218 / 3.204 / 4.921
   * - hold slack, slow / typical / fast (ns)
     - 0.254 / 0.143 / 0.077
     - 0.254 / 0.143 / 0.077
   * - clock latency, slow (ns)
     - 1.835
     - 
   * - clock skew / port skew (ns)
     - 0.161 / 0.104
     - 
   * - clock slew at registers (ps)
     - 94
     - 

Both modes are closest on the reset into the partitions. In ``func`` the worst path runs from the synchronizer to
``u_branch3/rst_n`` (0.671 ns), whose view asks for the reset 4.4 ns ahead of the clock, and in ``shift`` it is the
bypass from the pin to ``u_product0`` within the 8 ns bound (0.218 ns). The strip's data paths have 1 ns or more. The
flow's routed repair times its own extraction without the 12% corner spread that sign-off adds at the slow corner,
and reads 0.558 ns with ``scan_en`` left free.

Sign-off's layout checks on the same database (``--only placement,macros,grid,routing,antenna``) passed too:
placement 3 of 3, grid 7 of 7, macros 7 of 7, antenna 1 of 1 and routing 6 of 6, with 1,462,700 um of signal wire.

Antennas
--------

The abstract of the partition has no antenna areas, so 168 diodes stand in the strip above the partitions' inputs
and 646 beside the top's cells that a partition output drives. The router's own antenna check found nothing after
detailed routing. The kit's deck, tightened so that a diode counts only on its own net ('signoff help closing'), found
no marker in the top's GDS (10 minutes on one core). It found none either in a scratch build of the same commit
without the boundary diodes, so it does not show that the diodes are needed here, and we have not seen it fail on
this design. The diodes stay, since the partition's abstract cannot tell the top's check what lies behind its pins.

Not run
-------

- The rest of sign-off on the top (bench, equivalence, power, IR drop, DRC and LVS on the merged GDS), which a whole
  run covers. A run of ``--only drc -j 6`` with the extra rules was stopped after 25 minutes, unfinished, when its
  KLayout jobs held 44 GB (one of them 18.7 GB) and the machine had 1 GB left.
- Flat timing across both levels and the idle-power ratio on the routed top, which are the project's own checks.
- A bad input on which the tightened antenna deck fails.
