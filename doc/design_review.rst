Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and once more
afterwards on the plan alone. Each finding below has a failing case worked through the plan, and the plan now carries
its fix. The last column names the bench run (``+test=NAME`` of ``tb/che_tb.sv``) or the layout run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A burst of phase 0 cut after 1 to 13 carriers, with the next symbol at once, reads position 0 before its noise
       (or, for a cut of 1, its history) has been computed, so forwarding at the bank port has nothing to forward. Runs of
       one-carrier bursts read bank 0 every cycle and overflow the two-entry write queue.
     - high
     - An early end restarts the branch, and a restart symbol issues no reads, so no read at a bank port meets a
       pending write to its own address (assertion in the pilot buffer). The new noise reaches the weight stage from
       the noise tracker at every pilot. The weight stage sits after the noise update (partition 17 cycles, total 25).
     - ``early``: cuts of 1 to 24 carriers with the next symbol at once, and runs of one-carrier bursts, against
       the model; the assertion in every run
   * - DR-2
     - After reset, a 2K burst cut after 100 carriers and then full bursts: position 36 was never written but a count
       of symbols since restart calls one observation valid, so power-up contents are used for 12 symbols. A branch
       whose burst is missing for one symbol fails the same way.
     - high
     - A restart also follows an early end, a symbol start without a burst on the branch, and a pilot-phase load,
       besides reset, a mode change and the restart command.
     - ``late``: cuts at 100 and 600 carriers followed by full bursts, one branch late by a symbol; ``restart``:
       pilot-phase load in mid-stream
   * - DR-3
     - Back-to-back 8K bursts after reset multiply unwritten SRAM words by zero coefficients; 0 times X is X in
       simulation, and the noise smoothing keeps it for good.
     - medium
     - Fields that the symbol count marks invalid are forced to zero before any multiplier and the smoothing. A
       position without a noise estimate gets the default shift.
     - every run from reset; the netlist runs from random start states; the four-state reset simulation
   * - DR-4
     - With fixed latency and back-to-back input, the spacing of first carriers equals the bench's own input pitch, even
       for a netlist that drops the last carriers of each symbol, so a throughput figure taken that way cannot fail.
     - medium
     - ``symbol_cycles`` is the span from the first to the last combined carrier of one 8K symbol, and the run fails
       unless exactly 6,817 carriers of that symbol come out in it, checked against the model.
     - ``workload``
   * - DR-5
     - A 4,000 by 160 um strip holds the top's 19,000 cells at about 59%, and a combiner placed above the east partition
       alone starts that quarter at 100% or more.
     - high
     - A product stage sits above each partition, and only the four-way sum and the east port at the east end. The
       strip is sized at 56% from the first synthesis.
     - first top placement: utilization by quarter of the strip, congestion, placed timing (``runs/``)
   * - DR-6
     - 970 by 1,455 um less the macros and 10 um halos leaves about 551,000 um2, and 16,000 cells at 20 um2 start at
       58%, not 52%.
     - medium
     - The partition outline is derived from the first synthesis at the 52% target, hold cells included.
     - first synthesis counts and the floorplan's utilization report (``runs/``)
   * - DR-7
     - The SRAM needs about 1.0 ns of hold on its data and mask inputs at the slow corner (0.4 ns at the fast) against
       about 0.3 ns of clock-to-output from a pin register nearby.
     - medium
     - About two delay cells on each of the 138 inputs of every bank are counted in the partition's size and channel.
     - routed partition: hold at the slow and fast corners in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-8
     - After a restart with pilot phase 0, three quarters of the positions have no observation for up to three
       symbols. A four-tap interpolator then mixes one observation with three zeros, the estimate is a fraction of the
       channel, and a normal weight would make the equalized carrier several times too large.
     - high
     - Weight shift 15 means zero weight. A branch sends it for every carrier in its first three symbols after a
       restart, and the combiner leaves such carriers out; with no branch left the combined carrier is zero with
       ``cmb_valid`` high.
     - ``noise``, ``early``, ``late`` and every run from reset, against the model
   * - DR-9
     - Noise smoothing that starts from a zeroed field after a restart stores a sixteenth of the true power at a shift
       of 4, and the restarted branch is weighted about sixteen times too strongly for many symbols.
     - high
     - The first update after a restart stores the residual power itself. Smoothing starts with the next update.
     - ``noise``
   * - DR-10
     - A residual taken against an interpolated estimate that contains the same pilot reads as zero with the linear
       filter, whatever the noise, and every branch gets the same weight.
     - high
     - The residual is taken against the newest stored observation, which never contains the current pilot. A noise
       update happens only once that observation is valid.
     - ``noise``
   * - DR-11
     - A 10-bit noise estimate smoothed with a shift of 7 ignores every increase below 128, while decreases still move
       it, so the estimate drifts low and stays there.
     - medium
     - A dither of ``sh`` bits from a 15-bit shift register is added before the shift, which makes the truncation
       unbiased. Its sequence is specified for the RTL and the model.
     - ``noise`` with noise shift 7
   * - DR-12
     - With only "request and acknowledge" specified, a processor that holds the request after the acknowledge either
       hangs or gets a second write; a repeated pilot-phase load across a symbol start misplaces every later pilot.
     - medium
     - A four-phase handshake: request, address and data held until the acknowledge, the acknowledge held until the
       request falls, exactly one access per request.
     - ``registers``, including requests held across a symbol start

Review of the first sign-off
----------------------------

Both levels had passed a whole sign-off run (run 010) when what had landed was read again against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The top's skew counted each partition's clock pin as a register, so a partition clocked 1 ns early on purpose
       read as 1.284 ns of skew, and the partition's own 0.251 ns held its SRAM pins and the OCV derates. Neither is
       the spread that the port budgets assume.
     - medium
     - The spread is measured over every flip-flop of both levels on the flat routed design, a partition's register
       at the top's arrival on its clock pin plus its own tree, at each corner, without derates (0.30 ns).
     - ``make check-targets`` (``checks/clock_spread.tcl``), runs 011 to 013; fails on
       ``tests/cases/late_clock_leaf.sdc``
   * - DR-14
     - The locked ``cells`` figures, twice the specification's estimates, were listed as a miss although no check
       failed against them.
     - low
     - The plan states them as a ceiling on the synthesized netlist and keeps the estimates beside the measured
       counts. The pending row is gone.
     - sign-off ``size``, runs 012 and 013
   * - DR-15
     - The claim that no legal input fills a write queue's second entry rested on one monitor run outside the bench.
     - medium
     - Two assertions in ``che_write_queue`` run in every RTL run, a monitor in the gate-level check watches the same
       flip-flops in netlists, and the boundary sweep is kept as a patch of the bench. No legal input was found. The
       three mutants in the second entry stay listed.
     - every bench run; ``make queue-overfill``, ``make queue-sweep``, ``make check-gate-latency``
   * - DR-16
     - No run checked the kit's density rules on the filled GDS of either level.
     - medium
     - The GDS of each level gets fill on the kit's filler layers. Sign-off checks density on the merged top, whose
       partitions bring their own fill. The partition alone passes every density rule but TopMetal2's, which it may
       not draw.
     - sign-off ``drc`` of the top, runs 012 and 013
   * - DR-17
     - ``u_freq_interp`` and ``u_data_delay`` were listed under ``[[retimed]]`` because of register names, which left
       the largest unit of the partition to random runs in sign-off's ``rtl`` check.
     - medium
     - Synthesis names array bits as the RTL reader does, and the entry is gone. The routed partition netlist is also
       proved equal to the RTL in ``make signoff``.
     - sign-off ``rtl``, ``make prove-branch PROOF_STAGE=final``, runs 011 to 013
   * - DR-18
     - The top grew from 19,637 placed cells to 24,033, and the strip to 62.5 to 69.6% by quarter, without a
       breakdown.
     - medium
     - 5,465 of the added cells were repeaters of a 200 um length limit set for one net. The limit is gone, and the
       top ends at 19,658 cells and 59 to 63% by quarter. The count also found that the global route dropped the
       boundary antenna diodes, which the flow now keeps.
     - run 011

Release 1.1 review
------------------

The plan of the release 1.1 ECO (section Release 1.1 of ``doc/plan.rst``) was reviewed once, with the requirements,
the whole plan and the released design, across normal operation, limits and mode changes, and budgets and sign-off
mechanics.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - The patch changes ``che_register_port.sv``, which the partition's synthesis hash covers, so building the top
       from the patched RTL would lay the partition out again, and in the shared build folder the patched netlist
       would replace release 1.0's ``files.synth``.
     - high
     - The patch is applied to a copy in ``build/che_top_eco/src``, which is synthesized and laid out in
       ``build/che_top_eco`` against the partition's existing views. The ECO's rules read those views and 1.0's top
       by content and never hash the copy's partition RTL. The partition files that the ECO's run reads are checked
       against release 1.0's runs by hash.
     - ``make signoff`` from a clean checkout, ``make check-eco-targets``, run 014
   * - ECO-2
     - With release 1.0's design file, sign-off's ``rtl`` check would compare the ECO netlist with 1.0's RTL (a read
       of 0x06 gives 0x000F against 0), and the bench, coverage and mutants would never exercise the enable.
     - medium
     - The patch adds ``designs/che_top_eco.json``, which names the copy's RTL, model and bench, and
       ``signoff/che_top_eco.toml`` names it.
     - sign-off ``design``, ``bench``, ``coverage``, ``mutants`` and ``rtl`` of ``che_top_eco``, in CI and run 014
   * - ECO-3
     - Antenna 2 off with its valid held low and ``BRANCH_ENABLE`` at 0xB: the branch restarts at every symbol start,
       ``DISAGREE`` is set on every carrier, and once enabled again the branch contributes only from its fourth symbol.
     - medium
     - ``DISAGREE`` judges the branches enabled for the symbol. The promise of no restart holds while the disabled
       branch keeps full bursts, and a branch whose stream stops restarts under the existing rules.
     - bench ``enable``: a disabled branch with valid low and then enabled again, ``DISAGREE`` over enabled branches,
       every branch disabled

Review of release 1.2
---------------------

The plan of the respin with spare cells (section Release 1.2 of ``doc/plan.rst``) was reviewed once, with the
requirements, the whole plan, the released design and sign-off's own notes, across the spares against sign-off's and
the project's checks, the floorplan and its grid, a later metal-only fix, and the build.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Clusters fixed before placement are in the database when the scan stitch chains every scan flip-flop by
       master, so each chain would stop at its first spare (scan enable and clock tied), and the stitch's clean-up of
       unloaded buffers would remove every spare ``buf_4``. Left off the chains, the spares would fail the floorplan
       check's count of chained against all scan flip-flops.
     - high
     - Spares are marked dont_touch, and the stitch, its clean-up and the floorplan check's chain count leave
       ``spare_*`` out by name. Repairs and buffer removal cannot change a dont_touch cell. An unchained scan
       flip-flop that is not a spare still fails the count.
     - CI floorplan check at the stitch and ``make check-floorplan-bad``; ``make check-spares`` (every cluster
       complete in the final DEF); the scan shift check
   * - SP-2
     - The clock spread check takes every clock pin but those of clock gates and SRAMs, so a spare's tied clock pin,
       which has no arrival, would stop the check at both levels and corners.
     - high
     - The check leaves ``spare_*`` out by name, and any other register without an arrival now fails it, named.
     - ``make check-targets`` at both levels; ``make check-clock-spread-bad`` (one functional register unclocked)
   * - SP-3
     - Sign-off's settings cannot declare registers that the RTL lacks, and ``equiv`` and ``rtl`` judge every
       register, so it was not known whether flip-flops added by the layout would pass.
     - high
     - A trial first: one cluster on a copy of release 1.1's routed partition. ``structure``, ``equiv``, ``rtl``,
       ``gatesim``, ``lvs``, ``electrical`` and ``constrained`` passed once the clock pins were tied, so the flow
       inserts the clusters. The trial's first layout left the flip-flops' clock pins open, which ``structure``
       (undriven) and ``constrained`` (registers without a clock) refused.
     - run 015; SIGNOFF PASS of both levels in run 016
   * - SP-4
     - The merged function adds about 6,600 um2 to the strip, and the floorplan script's derivation would then give
       the top a 424th row, 6,403,762 um2 against the locked goal of 6,388,800 um2. Clusters of 258 um2 add more than
       one point of utilization at 24 a level.
     - high
     - Both outlines are fixed at release 1.0's as floorplan settings, and the derived figures are reported beside
       them. Each level holds at least 16 clusters within the 250 um rule, 20 in the partition and 17 in the top.
     - sign-off ``goals`` (die area); the floorplan and spare reports (utilization with and without spares)
   * - SP-5
     - A spare flip-flop clocked from the nearest gated leaf would lose register writes: the gates close 32 cycles
       after the last input, so a write at cycle 40 is acknowledged by the ungated register port, but the spare sees
       no edge. Joining existing leaves also broke slew and scan hold in release 1.1.
     - medium
     - A fix that uses a spare flip-flop clocks it from the tree of the logic that it joins, through the cluster's
       ``buf_4`` as a leaf of its own, and joins it to a scan chain, all in metal. That fix's sign-off judges the
       leaf's slew and hold.
     - the sign-off of the later fix; the procedure is in ``doc/integration.rst``

Release 1.3 review
------------------

The plan of the symbol count as a metal-only ECO (section Symbol count of ``doc/plan.rst``) was reviewed once, with the
requirements, the whole plan, the released design and sign-off's own notes. Rows MO-1 to MO-5 come from that review.
Rows MO-6 to MO-9 are faults that the layout of the change showed, each with the fix that the flow now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MO-1
     - A read of ``SYMBOL`` loads bits 4:3 as 00, and ``COUNT`` then steps twice while ``reg_ack`` is high with the
       address held at 0x05. With the term gated by the address select alone, D is Q OR ``COUNT``, so ``reg_rdata``
       changes to 01 and then 11, a value that ``COUNT`` never held.
     - high
     - The term is the count bit ANDed with the read register's own load strobe and the ``SYMBOL`` address select,
       both found in 1.2's netlist by their function.
     - bench run ``count`` on the RTL and the ECO's netlists; sign-off ``equiv`` and ``rtl`` on the ECO top
   * - MO-2
     - A later tool version or thread count moves one repair buffer in a rebuilt 1.2. ``[frozen]``, the partition's
       hashes and the mask list all compare with that same rebuild and pass, so the metal masks would be drawn for base
       layers that differ from the release's.
     - high
     - The release's checksums are committed (both final DEFs, and each layer of the merged GDS as a digest of its
       shapes). The ECO refuses a start that differs, and the mask list compares only after the old GDS matches.
     - the ECO stage's start check; ``make check-masks-bad`` (a moved cell, a changed wire, a Metal5 shape)
   * - MO-3
     - Sign-off's ``rtl`` pairs registers by name, and with the spare names kept it found the two count registers
       without a partner and failed on ``reg_rdata`` bits 3 and 4 (``equiv`` against the patched synthesis passed).
       Renamed, the frozen figures count each flip-flop as one cell removed and one added.
     - medium
     - The two flip-flops take the names that synthesis of the patched RTL gives them, and the used-spare list records
       each rename. ``make check-eco-targets`` holds ``cells_added`` and ``cells_removed`` to exactly those pairs,
       each with the same master and place; moved and resized stay 0.
     - sign-off ``rtl`` and ``frozen``; ``make check-eco-targets``
   * - MO-4
     - The clusters sit beside register-port flip-flops, and a reset taken from a tie-high net would never clear
       ``COUNT``.
     - low
     - Reset comes from the tree of the ``SYMBOL`` phase register's own reset net, and the ECO stage refuses a tie net
       there.
     - ``make check-eco-tie-bad``; four-state reset check; bench run ``count``
   * - MO-5
     - With Via4 frozen no new wire reaches Metal5, so freeing Metal5 alone would not help a route that cannot close.
     - low
     - Via4 and Metal5 are freed together, in ``[frozen]``, the mask list's allowed set and the fill. The route
       closed below Via4, so neither was freed.
     - the mask list; sign-off ``frozen``
   * - MO-6
     - Detailed routing on the whole top with its top layer lowered to Metal4 routes anew every net that has wire
       above it: 2,088 nets, 61,981 violations after the first pass.
     - high
     - The touched nets are routed in a scratch session in which every other net is special, with its shapes as
       special wires, and their wires are spliced into the start's DEF.
     - sign-off ``frozen`` (``nets_rerouted``) and ``drc``; the mask list
   * - MO-7
     - A net that gains a load is routed anew whole. The clock leaf's first feed was a trunk net with Metal5 wire,
       which the route below Via4 would have moved.
     - medium
     - Only nets whose wires stay below Via4 may take a new load; the stage picks the nearest such net of the tree
       and fails if a touched net reaches Via4.
     - the mask list (Via4 and above the same as 1.2's)
   * - MO-8
     - Other nets' Metal1 and Metal2 wires over a used spare shut in its pins, which were open in 1.2, and the router
       found no access point for two of them.
     - medium
     - Nets of 1.2 whose Metal1 or Metal2 wires pass over a used spare are routed anew with the touched nets when
       they stay below Via4.
     - sign-off ``drc`` and ``lvs`` on the ECO top
   * - MO-9
     - Joining the chain at its output buffer would have made the count flip-flop drive the long wire to
       ``scan_out[8]`` and moved that wire's Metal5.
     - low
     - The chain is cut after its last flip-flop, ahead of the repair buffers that carry it to the port.
     - the scan shift check on the ECO top; the mask list

Release 1.4 review
------------------

The plan of the power recovery respin (section Power recovery of the design plan) was reviewed once, with the
requirements, the whole plan, the released design and sign-off's own notes, across the power changes against the
locked bench, sign-off's function checks, reset and scan, the power measurement and the budgets. The review did not
estimate the saving of each change, nor the area and placement of the new gates. The power breakdown and the runs of
each change decide those.

The ECO checks named in the release 1.1 and 1.3 tables ran in those releases. Each left the head with its ECO stage at
the next respin's merge, release 1.3's at commit ``894bad9`` (finding PR-7).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The top met its mutant bar in release 1.2 with 26 of 30 caught, one to spare. A changed unit is drawn anew, and
       a mutant that holds a new enable on changes no output. If sign-off's proof of that is still open after about a
       minute, the mutant survives, the top reads 25 of 30 and ``mutants`` fails. The locked bench can gain no test.
     - high
     - Every enable is written so that holding it on changes no output on any cycle. Each change runs
       ``signoff run --only mutants`` at both levels before it lands, and lands only with both bars met (26 of 30, and
       14 of 20 in control logic). A survivor in power logic gets a check of its own that kills it (a toggle count of
       the gated registers on the workload run). A change that would break a bar is reworked or left out, and the draw
       is never moved.
     - ``signoff run --only mutants`` at both levels for each change (run 018). The gate on the write queue's write
       data and mask left the top at 25 of 30 and was left out. Sign-off ``mutants`` at both levels in ``make check``
       and in runs 018 and 019
   * - PR-2
     - A gate-level run from a random start holds the synchronized reset low with no clock edge, so the asynchronous
       reset acts only at an edge. The noise tracker's ``dither`` (15 bits, reset 0x7FFF) behind an inferred gate whose
       enable is low during reset keeps its random value. At 0 its sequence locks, the smoothed noise is one LSB off,
       a weight shift changes and ``cmb_data`` mismatches from some start states only. RTL runs and the proofs start
       from matching states and pass.
     - high
     - Every new gate is a ``che_clock_gate`` instance in the RTL, with the reset ORed into its enable and ``scan_en``
       as its test enable, as the idle gates have it. Synthesis infers no gate.
     - sign-off ``gatesim`` from random start states; the four-state reset check (``make check-reset-x``)
   * - PR-3
     - ``from_ns = "idle_start_ns"`` in ``[power]``, or a ``macro_mw`` figure for ``che_branch`` at the top, puts
       ``power_mw`` under the release's target with no change to the design.
     - medium
     - Both levels' ``[power]`` tables stay as in release 1.2. ``workload_ns``, which must equal release 1.2's, and
       ``workload_energy_nj`` are reported beside ``power_mw``.
     - both ``[power]`` tables unchanged since release 1.2; ``workload_ns`` and ``workload_energy_nj`` in runs 018 and 019
   * - PR-4
     - The partition's worst path (bank 0's read data into its register) reads +1.343 ns in the partition's own
       sign-off and +1.277 ns in flat timing. Recovered down to +0.5 ns in the partition, it would read about +0.43 ns
       flat.
     - medium
     - Power recovery stops at a setup slack of +0.6 ns in the partition, and at +0.5 ns at the top and in flat timing.
     - sign-off goals on ``setup_slack_ns`` (0.6 ns in the partition, 0.5 ns at the top); ``make check-flat-timing``
       with a 0.5 ns floor in mode ``func``; ``make check-port-budgets``, which holds the routed top to the budgets
       that the partition's sign-off assumes (run 020)
   * - PR-5
     - The equivalence checker compares each netlist with the new RTL, not the old, and the locked bench drives only its
       own cases. An RTL change that alters ``cmb_data`` on an invalid cycle, or a port only on a sequence that the
       bench never drives, passes both. In mode ``shift`` the chains are stitched anew, so ``scan_out`` differs anyway.
     - medium
     - In mode ``func`` no power change may alter any port of either level on any cycle, valid or not. A lockstep
       simulation runs the merged baseline RTL and the current RTL side by side and compares every output of the top
       and every port of the four partitions, under the bench's runs and random traffic with invalid cycles, early ends,
       mode changes, restarts, register accesses and resets.
     - ``make check-lockstep``; ``make check-lockstep-bad`` (a partition's ``out_data`` changed on invalid cycles)
   * - PR-6
     - The plan gave ``FREQ_TAPS`` as 4, while the RTL, the first synthesis and the locked model use 5. A respin built
       with 4 taps would move every size estimate and fail the locked bench.
     - low
     - ``FREQ_TAPS`` stays 5, and no function is cut for power.
     - the locked bench
   * - PR-7
     - The release-start check compares the head's final DEFs with release 1.2's checksums, and the mask list reads the
       ECO's GDS, which no longer builds, so both would fail every build of release 1.4 in ``make signoff``.
     - low
     - The ECO stage and those steps left ``make signoff`` at the merge commit, and it signs off ``che_branch`` and
       ``che_top`` alone. The release-start check and the mask list stay as tools, and their eleven bad inputs run on a
       small two-level design drawn at run time. Release 1.4's checksums are written from the release run's build.
     - ``make signoff``; ``make check`` (``check-masks-tools`` and ``check-spares-used-bad``)
