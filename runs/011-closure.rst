011 Clock spread, register names and the top's growth
=====================================================

Commits ``4a50b48`` to ``1a3afb5``, 2026-12-23. Each level was built to its final database on 8 threads in scratch
folders and then in ``build/``, and judged with ``make check-targets``, ``make strip-top``, ``signoff run --only`` on
single checks and the equivalence proof. Both levels reach the final database in under a minute from RTL. The whole
sign-off of this state is in run 012.

Clock spread across both levels
-------------------------------

The ``targets`` check read the top's skew with the partitions' clock pins counted as registers, and the partition's own
skew with its SRAM clock pins and the 5% OCV derates inside the figure:

.. code-block:: text

   clock_skew_slow che_top final: 1.284 ns between register clock pins, insertion delay 0.721 to 2.005 ns, limit 0.30 ns FAIL
   skew 0.251 ns (che_branch, slow): 0.965 ns at u_pilot_buffer.u_bank2.u_macro/A_CLK, 1.216 ns at u_queue1.entry_data[0][5]

The partition's flip-flops lay within 1.154 to 1.216 ns. The rest of its 0.251 ns was the SRAMs' clock pins, about
0.19 ns earlier than the flip-flops, and the difference between the early and late derates. The port budgets count
5% OCV on every path and 0.30 ns of skew besides it, so a skew figure with the derates in it counts OCV twice.

``checks/clock_spread.tcl`` now measures the spread the way the budgets use it: the clock arrival at every flip-flop,
one corner a run, without derates, on the partition alone and on the top linked flat with the partition's netlist
under each instance. A partition's register then counts with the top's arrival at its clock pin plus its own tree. It
replaces the clock part of ``checks/targets.tcl``.

.. list-table::
   :header-rows: 1

   * - clock spread over flip-flops (ns)
     - database of run 010
     - this run
   * - ``che_branch``, slow / fast
     - 0.06 / (not measured)
     - 0.050 / 0.041
   * - ``che_top`` with both levels, slow / fast
     - 0.160 / 0.101
     - 0.138 / 0.128
   * - top's own flip-flops, slow
     - 1.817 to 1.972
     - 1.701 to 1.840
   * - partitions' flip-flops, slow
     - 1.812 to 1.950
     - 1.710 to 1.796

Both levels are within the 0.30 ns of the plan at both corners, so no tree setting changed. A top built with
``cts_max_skew`` at 0.08 ns in place of 0.15 gave the same tree: the tree builder reported a skew of 75 ps, within
either bound, and the routed spread of that build was 0.270 ns at the slow corner. With one leaf of the top's tree
made 0.5 ns slower (``tests/cases/late_clock_leaf.sdc``), the check reads 0.550 ns and fails. The ``targets`` row
left ``signoff/pending``.

Register names of unpacked arrays
---------------------------------

Synthesis named the bits of unpacked arrays by their declared index (``valid[2]`` to ``valid[15]``), and sign-off's RTL
reader counts over the whole array from 0, so ``u_data_delay`` and ``u_freq_interp`` were listed under
``[[retimed]]``. Synthesis now reads the RTL with ``-arrays bits``, which names these bits as the RTL reader does. The
netlist keeps the same 2,948 flip-flops, and logic cells went from 13,496 to 13,459. Sign-off's ``rtl`` check without
the entry, on the stitched partition:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 70 s
           note: not a full proof: 58 of 9751 compare points rest on 20000 random cycles (u_freq_interp.high_i[20], ...)

The 58 points are sums and products of the interpolator and the time filter that sign-off's engine leaves undecided.
The equivalence proof of the routed partition netlist (``make prove-branch PROOF_STAGE=final``) settles them, in
1.5 minutes: the netlist is equivalent to the RTL (exit 0, quoted in ``tools/log_excerpts.rst``).

That proof is now a step of ``make signoff``.

Growth of the top after placement
---------------------------------

The top's cells by kind at each stage, counted from the stage's DEF without filler cells:

.. list-table::
   :header-rows: 1

   * - kind
     - run 010: place / tree / global route
     - this run: place / tree / global route
   * - synthesized logic
     - 15,496 / 15,409 / 15,409
     - 15,424 / 15,283 / 15,283
   * - repeaters for the 200 um length limit
     - 1,620 / 2,897 / 5,465
     - none
   * - timing repair buffers
     - 2,220 / 2,110 / 2,118
     - 2,494 / 2,389 / 2,389
   * - port, fanout and slew repair
     - 305 / 327 / 444
     - 309 / 425 / 515
   * - clock buffers
     - 0 / 439 / 439
     - 0 / 331 / 331
   * - hold cells
     - 0 / 109 / 162
     - 0 / 109 / 138
   * - boundary antenna diodes
     - 0 / 0 / 0
     - 0 / 0 / 1,002
   * - all
     - 19,641 / 21,291 / 24,037
     - 18,227 / 18,537 / 19,658

The largest group came from a setting. ``max_wire_length`` was 200 um at the top, set once because a long reset net
without it had missed recovery by 2.6 ns. It cut every net over 200 um, most of them bus wires between stations that
had time to spare, and the global route's repair added more on the routed lengths. Without the limit the reset meets
recovery with 1.486 ns of slack at the partitions, since its port and the synchronizer's output are buffered now, and the top's routed
setup slack in the flow rose from 0.558 ns to 1.486 ns.

Hold cells were not a large group. Of 138 at the top, none sits at a partition input: they are on the east port
(32, minimum output delay 0 ns) and between strip registers. In the partition 1,034 of 1,195 hold cells feed the SRAM
inputs, as finding DR-7 planned, and 42 are on ``out_data``.

The count also showed a fault of the flow. The top's global route read the database of the clock tree stage, not that
of the antenna stage after it, so the 814 boundary diodes that run 008 describes were never in the routed top (the
runs of 008 and 010 checked a top without them). The stage now starts from the stage before it, and the final top
holds 1,002 diodes.

The strip's utilization by quarter in the final database:

.. list-table::
   :header-rows: 1

   * - quarter
     - run 010
     - this run
   * - 0 (west)
     - 62.5%
     - 59.1%
   * - 1
     - 69.6%
     - 62.6%
   * - 2
     - 68.6%
     - 60.7%
   * - 3 (east)
     - 68.3%
     - 59.1%

Repair on the routed database
-----------------------------

The repair on extracted wires is now a stage of its own (``flow/repair.tcl``, ``make repair-branch repair-top``),
between detailed routing and fill, so that a later change can repair its last violations without placing or routing
again. Its first run left one pin that sign-off failed, on the 12% more load that sign-off reads at the slow corner:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer439/Y 309.9 fF (at most 300)

The flow's own extraction read 0.28 pF on that net, a 711 um scan connection across the banks, below the plain limit,
and the repair acts only on pins over it. The stage now first repairs with the 15% margins in a round of its own,
which resized that driver. Sign-off's ``electrical`` and ``slack`` then passed on the partition (19 of 19 and 42 of
42, setup 1.611 ns, hold 0.140 ns).

Not run here
------------

- Sign-off's ``drc`` with density, bench, gate-level and the decks on these databases (run 012).
- The tightened antenna deck of run 008 on a top with its diodes in place.
