010 Whole sign-off of both levels
=================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone at commit ``077107d``, 2026-12-23, 8 threads for the flow and
6 cores for sign-off. The flow built both levels to GDS in under two minutes; the partition's run took 11 minutes and
the top's 10. The top then ran twice more after fixes to its configuration and constraints, on the same partition.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``che_branch``
     - ``che_top``
   * - first
     - ``077107d``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, structure
   * - unread write-data bits allowed, grid fed at the strap ends
     - ``8dfe59a``
     - (unchanged)
     - SIGNOFF PASS, 30 passed
   * - reset bound by mode
     - ``00f99fc``
     - (unchanged)
     - SIGNOFF PASS, 30 passed, recorded

The first top run failed one item:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 47 s
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...

No register has a bit above 8, so ``reg_wdata[15:9]`` reach nothing, as the interface specification says. They are
listed under ``[[allow]]`` with that reason (``cc8b556``).

The same run fed the top's grid over every TopMetal2 strap along its whole length and read 0.15% of drop, which shows
little. The chip's grid meets the straps at the die's west and east edges, so ``[power]`` now names both ends of each
strap as the sources (``scripts/power_sources.py``, commit ``8dfe59a``):

.. list-table::
   :header-rows: 1

   * - sources of the top's grid
     - VDD drop
     - VSS drop
   * - every strap along its length
     - 0.151%
     - 0.093%
   * - both ends of every strap
     - 1.011% (12.1 mV at ``u_product2``)
     - 0.765% (9.2 mV)

The partition's own drop is 0.08% (run 009), so the two levels add up to 1.1% against the 3% of the specification.

Flat timing across both levels (``make check-flat-timing``) then failed the shift mode by 0.646 ns: through the scan
bypass, ``rst_n`` reaches the partitions' reset pins in 8.65 ns, and the partition's reset tree is invisible to the top's
own run, which reads the partition's view. The reset changes only between scan loads of 40 ns cycles, so the shift
mode's bound is now 16 ns and the functional one stays at 8 ns (commit ``00f99fc``). The flow times the functional mode
alone, so the layout is unchanged.

.. list-table::
   :header-rows: 1

   * - top, sign-off figure
     - ``8dfe59a``
     - ``00f99fc``
   * - setup slack, slow corner (worst mode)
     - 0.218 ns (``shift``)
     - 0.671 ns (``func``)
   * - setup slack, ``shift``, slow corner
     - 0.218 ns
     - 8.218 ns
   * - hold slack, fast corner
     - 0.077 ns
     - 0.077 ns
   * - clock latency, skew, port skew, slew
     - 1.835, 0.161, 0.104 ns, 94 ps
     - the same
   * - power in the workload run, all levels
     - 101.8 mW
     - 101.8 mW
   * - placed cells of the top, all levels' logic cells
     - 24,033, 69,529
     - the same
   * - die
     - 3,976.80 x 1,606.50 um
     - the same

Mutants at the top caught 26 of 30 (86.7%) and 18 of 20 in control logic; coverage reached 100% of lines and branches
at both levels. The kit's DRC deck ran without its extra rules on the top, as a release of over 10,000 cells does, and
neither level's run checked density. The SRAMs and, at the top, the partitions are black boxes in DRC and LVS; the
partitions passed both in their own run.

The project's own checks on the routed levels at ``00f99fc`` (``make checks CHECK_BRANCH_STAGE=final
CHECK_TOP_STAGE=final``):

.. code-block:: text

   scan-shift che_top: SCAN 12 of 12 chains intact, lengths 1474 1474 1474 1474 1474 1474 1474 1474 495 496 495 496 PASS
   reset-x che_top final.v: RESET 214 cycles of cmb_valid and reg_ack checked, 0 unknown (data unknown in 0) PASS
   clock_skew_slow che_top final: 1.284 ns between register clock pins, insertion delay 0.721 to 2.005 ns, limit 0.30 ns FAIL
   flat-timing func: FLAT func setup 0.674 ns (TNS 0.000), hold fast 0.076 ns, hold slow 0.252 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 7.354 ns (TNS 0.000), hold fast 0.076 ns, hold slow 0.252 ns, 0 drivers without parasitics PASS

The top's skew figure counts the partitions' clock pins as registers. The tree clocks them about 1 ns before the
strip's registers, because the partitions' views give 1.0 to 1.5 ns of insertion inside them. Counted with that
latency, every register of both levels lies within 1.61 to 2.00 ns at the slow corner, 0.39 ns apart, which is still
over the 0.30 ns that the port budgets assume; flat timing, which counts the real arrivals, passes in both modes. The
miss stands in ``signoff/pending``.

The idle-power ratio on the routed flat netlist with sign-off's extracted parasitics (``make check-idle-power
CHECK_POWER_FROM=signoff``) met its limit:

.. code-block:: text

   idle-power: standard cells 0.819 mW idle over 89.169 mW under load, 0.9% (routed, extracted), limit 15% PASS
