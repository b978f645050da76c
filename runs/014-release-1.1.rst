014 Release 1.1: branch enable as an ECO
=========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` in a clean clone at commit ``b7ce9a4``, from
2026-12-23 22:18 to 2026-12-24 00:55 UTC, and then ``signoff run signoff/<level>.toml --release`` for ``che_branch``
and ``che_top_eco`` on the same build, one at a time, each with its own output folder.

Every one of the nine steps of ``make signoff`` passed, with SIGNOFF PASS at ``che_branch``, ``che_top`` (release
1.0, rebuilt from its frozen RTL and scripts) and ``che_top_eco`` (release 1.1).

Both release runs then gave SIGNOFF PASS, at ``che_branch`` and at ``che_top_eco``. This is release 1.1, and
``b7ce9a4`` is its commit.

A first clean clone stood where sign-off found no locked limits, so its ``lock`` check was not applicable. That run
was stopped after the partition's sign-off and repeated in this clone, where ``lock`` passed at every level.

make signoff
------------

The partition and release 1.0's top were laid out from RTL to filled GDS as for run 013. The patched copy
(``eco/branch_enable.patch``) was synthesized against the partition's views, and the ECO stage
(``flow/che_top_eco/eco.tcl``) made the change on 1.0's routed and repaired top, the stage before fillers, so the
filler cells of 1.0 never entered the start and nothing is listed under ``except``. Sign-off of the three levels took
21, 39 and 41 minutes, most of it ``drc``, with the strict antenna deck on both tops and release 1.0's own checks
running beside them.

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS che_top_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       4 of 4 items passed, 280 s
   PASS  drc          3 of 3 items passed, 2442 s
   antenna-strict che_top: 0 markers in build/che_top/final.gds, 1023 s PASS
   antenna-strict che_top_eco: 0 markers in build/che_top_eco/final.gds, 1120 s PASS
   eco-targets: 0 missed PASS
   signoff: 0 of 9 steps failed

The proof of the routed partition netlist against the RTL (``make prove-branch``) passed (exit 0, quoted in
``tools/log_excerpts.rst``).

Release 1.0's own checks gave the figures of run 013 to the last digit, and sign-off's figures of ``che_branch`` and
``che_top`` equal run 013's. One recorded figure moved: ``che_top`` now counts 7 timing exceptions where run 013 counted
6, because the hold exception on ``rst_n`` stands in each mode's constraints with that mode's reason.

The ECO stage
-------------

.. code-block:: text

   eco: 92 registers, as synthesis added them
   eco: 144 new cells legalized, 22.9 um moved on average, 135.4 um at most
   eco: 22 clock leaves for 92 flip-flops
   eco: chain 3 extended by 92 flip-flops after u_output_port.cmb_data\[0\]$_DFF_PP0_, 6601 um of scan path
   eco: 12 buffers on new nets over 400 um
   eco: global routes, round 1: change's setup 5.105 ns, hold 0.112 ns; design's 0.875 and 0.077 ns
   eco: 0 delay cells for hold
   eco: extracted, change's setup 5.087 ns, hold 0.116 ns; design's 1.046 and 0.070 ns
   eco: 199 cells added, 0 start cells moved, 0 removed, 0 resized

The top's fourth chain is ``scan_out[11]``, which grew from 496 to 588 flip-flops. Every added cell stands in the
north strip, as the picture shows (added cells in red, each drawn at least 3 pixels square):

.. image:: ../doc/images/che_top_eco_added.png

Frozen check and the ECO's targets
----------------------------------

Sign-off's ``frozen`` check compared the ECO top with release 1.0's ``build/che_top/repair.def`` and kept placement,
pins, pin order and outline: 0 changes in each.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - cells added
     - 199: 92 flip-flops, 52 gates, 12 hop buffers and 43 cells in 22 clock leaves (21 of two inverters, one of
       a buffer)
     - at most 360, 1.5 times the 240 cells that synthesis adds (16,811 against 16,571)
   * - start cells moved
     - 0
     - 0
   * - start cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - reported
   * - nets rerouted
     - 501
     - reported

The partition files that the ECO's run read, with their SHA-256, each the same as in the run of release 1.0 named
(``make check-eco-targets``):

.. code-block:: text

   build/che_branch/final.gds                bbd98ecbbd233d8998e885a1c4a5ae2ce0e1e49cf6248bb12e53099448a50673  partition run
   build/che_branch/views/che_branch.lef     dde6bf9bd2ef60aade2381a362ff75ba15fea34e09e15e215744aa6caab3364c  top run
   build/che_branch/views/che_branch_fast.lib 1eb01bebe6deca4de068a783c24f1854dc139f865585e161f634435a82a41844 top run
   build/che_branch/views/che_branch_slow.lib a4ea01cf75c0ab1f6366a585a82282a2a9c377a0d80fa803522cd6b84df8c88d top run
   build/che_branch/views/che_branch_typ.lib  7c39e7e8d284194ddef4d04840471ffd03eec9d82ade672290d9dc244e5559c7 top run

Release 1.0 against release 1.1
-------------------------------

Both columns come from this run; the 1.0 column equals run 013.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``che_top``)
     - 1.1 (``che_top_eco``)
     - measured by
   * - setup slack, slow corner, ``func``
     - 1.169 ns
     - 1.021 ns
     - sign-off
   * - setup slack, slow corner, ``shift``
     - 8.703 ns
     - 8.559 ns
     - sign-off
   * - hold slack, fast corner
     - 0.058 ns
     - 0.071 ns
     - sign-off
   * - hold slack, slow corner
     - 0.163 ns
     - 0.192 ns
     - sign-off
   * - synthesized cells, logic cells, registers
     - 16,571, 15,444, 1,984
     - 16,811, 15,664, 2,076
     - sign-off
   * - placed cells, cell area
     - 19,893, 289,315 um2
     - 20,092, 296,391 um2
     - sign-off
   * - wire, vias
     - 1,419,371 um, 146,520
     - 1,463,072 um, 149,531
     - sign-off
   * - power in the workload run, clock power
     - 100.12 mW, 3.00 mW
     - 100.82 mW, 3.28 mW
     - sign-off
   * - static IR drop
     - 0.94%
     - 0.97%
     - sign-off
   * - idle over sustained-load power
     - 0.848 over 87.177 mW, 1.0%
     - 0.871 over 87.750 mW, 1.0%
     - ``make check-idle-power``
   * - clock spread, top with partitions
     - 0.206 ns slow, 0.119 ns fast
     - 0.269 ns slow, 0.135 ns fast
     - ``make check-targets``
   * - flat timing, ``func``
     - setup 1.175 ns, hold 0.044 ns fast, 0.108 ns slow
     - setup 0.775 ns, hold 0.049 ns fast, 0.111 ns slow
     - ``make check-flat-timing``
   * - flat timing, ``shift``
     - setup 7.884 ns
     - setup 7.742 ns
     - ``make check-flat-timing``
   * - scan chains
     - 12 of 12, chains 8 to 11 of 495, 496, 495, 496
     - 12 of 12, chains 8 to 11 of 495, 496, 495, 588
     - ``make check-scan-shift``
   * - gate-level latency, workload, gaps
     - 25 cycles on every branch; 36,230 and 17,235 edges against the model
     - the same
     - ``make check-gate-latency``
   * - reset from an unknown state
     - 214 cycles, 0 unknown
     - the same
     - ``make check-reset-x``
   * - sign-off's mutants
     - 86.7% (control 90.0%)
     - 86.7% (control 90.0%)
     - sign-off

The ECO added 0.70 mW to the workload run, 0.29 mW of it in the clock network. The clock spread counts every
flip-flop of the top, the 92 new ones on their own 22 leaves included, and grew by 63 ps at the slow corner, within the
0.30 ns that the port budgets assume.

The worst flat ``func`` path is now the new end of chain 11, from ``u_enable_line.line[68]`` through the hop buffer
``eco_buffer_hop3975`` and a repair buffer to ``scan_out[11]``. The port is timed in ``func`` as every output is, with
4.0 ns of output delay, and the path takes 4.8 ns from the flip-flop's clock pin to the port, most of it in two long
wires driven by small cells. Release 1.0's worst path, the reset release into the far partitions, now has 1.030 ns
(1.175 ns in 1.0): its clock arrivals are equal to the picosecond, and its data arrive 0.145 ns later, along start
buffers of the strip's reset nets, to which the 92 new flip-flops' reset pins were joined.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS che_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       4 of 4 items passed, 310 s
   PASS  record       21 of 21 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Each release compared every figure with ``runs/signoff.csv`` as this run wrote it, and allowed no open item. The
partition's release took 13 minutes and the ECO top's 52, most of it ``drc`` with the density rules on the merged
top. Release 1.0's top was not released again; its release stands in run 013.

Hand-off
--------

``make handoff`` on the same build wrote release 1.1's views (the file ``release`` reads ``release 1.1``), and
``make handoff RELEASE=1.0`` then wrote release 1.0's, whose flat timing on the flow's parasitics equals run 013's.
The first try of ``make handoff`` stopped in ``scripts/port_budgets.py``, which read the plan's release 1.1 targets
table as port budgets; the script now ends the budget table at its last row (commit ``bbf3493``), and the report
is unchanged.

.. code-block:: text

   1.1: FLAT func setup 0.796 ns (TNS 0.000), hold fast 0.047 ns, hold slow 0.107 ns, 0 drivers without parasitics PASS
   1.1: FLAT shift setup 7.640 ns (TNS 0.000), hold fast 0.047 ns, hold slow 0.107 ns, 0 drivers without parasitics PASS
   1.0: FLAT func setup 1.070 ns (TNS 0.000), hold fast 0.046 ns, hold slow 0.106 ns, 0 drivers without parasitics PASS
   1.0: FLAT shift setup 7.780 ns (TNS 0.000), hold fast 0.046 ns, hold slow 0.106 ns, 0 drivers without parasitics PASS

Tried and taken back
--------------------

Sign-off's draw of mutants keeps, at both tops, a ``scan_en`` stuck at 1 on the clock gate of ``u_branch1``, which
holds that gate open and changes no port. A count of the edges at each partition's clock pin through the workload
run's idle stretch was added to the patched bench; it failed the mutant in a trial (2,000 edges at ``u_branch1``),
and sign-off's ``design`` check then refused the bench, because it reaches inside the design (``bench/inside`` at the
four clock pins). The count was taken back, and the mutant stays a listed survivor.

What failed or went unchecked
-----------------------------

- Nothing failed in the recorded run.
- Six mutants survive at ``che_top`` and ``che_top_eco``: four in the write queues' second entry and history-write
  paths, which no tested input reaches (``tb/README.rst``); ``u_product3.numerator_i`` without its reset, which the
  register still clears while the gates are open under reset, so no port can show it after the shortest reset that
  the interface allows (reasoned, not proved); and the open clock gate above, which only power shows.
- Four mutants survive at ``che_branch``, in a draw that differs from run 013's. Each was applied by hand to a copy
  of the RTL and passed all eleven bench runs at their seeds, and six of the runs at three more seeds; by reasoning,
  none can reach a port of ``che_top`` within the interface (not proved):

  - bit 7 of the pilot address inverted (``che_pilot_extract.sv`` line 92) and bit 1 of the next address inverted
    (line 167) change the address of every pilot position, but reads and writes of a position use the same address,
    and the addresses of each bank stay distinct and below 1,024, so the banks only hold the words in another order;
  - the next-bank counter enabled in every cycle (line 167) differs only outside a burst, where every write and load
    that it sets is masked by the stage's valid, and a burst starts again only at a symbol start, which clears it;
  - bank 2 read on every read (``che_pilot_buffer.sv`` line 132) delays a bank-2 write in its queue by one or two
    cycles and overwrites bank 2's read register after its word has been taken. The RTL assertion that a waiting
    entry is a noise write fires thousands of times in every run of the mutated copy but ``latency``, and the
    simulator exits with 1, while the bench's last line stays ``BENCH PASS``. Sign-off's bench check fails a run on
    a failed assertion or ``$error``, so it would fail these runs, but its mutant runs read the RTL without
    assertions. The mutant survives because no check at the ports shows it.

- The kit's extra DRC rules ran on the partition only, as at any release of over 10,000 cells. Density is checked on
  the merged tops, not on the partition alone.
- The layout tool's own netlist update was not tried for the ECO; the ECO script edits the database directly.
- Every simulation is without cell delays, so timing rests on static timing alone.
