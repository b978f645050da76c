018 Release 1.4: power recovery respin
======================================

Release 1.4 is a respin of both levels from the RTL, with release 1.3's symbol count merged, that lowers the power
under sustained load. The merged baseline drew 101.05 mW in sign-off's workload run and release 1.4 draws
84.89 mW, 16.1% below release 1.2's 101.21 mW. The partition carries all three changes, each a group
of registers behind a clock gate of its own that opens only when the group's new value is used.

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` ran in a clean clone at commit ``5eb7964``, from
2026-12-24 23:43 to 2026-12-25 01:58 UTC, and then ``signoff run signoff/<level>.toml --release`` for ``che_branch`` and ``che_top`` on
the same build, each with its own output folder. Sign-off gave SIGNOFF PASS at both levels, with ``power_mw`` at 84.89 mW against the target of 91.0 mW, and both
release runs passed. Three of the five steps of ``make signoff`` passed. The project's own checks on the
top passed 12 of 13: the clock spread across both levels' flip-flops is 0.338 ns at the slow corner against 0.30 ns.
The equivalence proof of the routed partition ended without an answer, and proved equivalent once its job named the
reset (below). Release 1.4 is therefore not signed off, and the clock spread stands in ``tb/pending``. Run 019 met
the clock spread with a second balance of the top's tree and signed release 1.4 off; its figures are the release's.

Merge and baseline
------------------

Release 1.3's patch was applied to ``rtl/``, ``model/`` and ``tb/`` at commit ``894bad9``, and the ECO stage, its
configuration and its own checks left the head. Against release 1.3's patched copy (release 1.3's tree at ``2ee0170``
with its patch applied) ``rtl/`` and ``model/`` are the same file by file, and ``tb/`` differs only in the locked list
of open items, ``tb/pending``. Against release 1.2 (``git diff --stat 8ce00ee 894bad9 -- rtl model tb``):

.. code-block:: text

    model/che_model_pkg.sv   |   5 +-
    rtl/che_register_port.sv |  11 ++-
    tb/README.rst            |  14 +++-
    tb/che_tb.sv             | 182 ++++++++++++++++++++++++++++++++++++++++++++++-
    tb/pending               |   2 +
    5 files changed, 207 insertions(+), 7 deletions(-)

The merged baseline was laid out at both levels (``make gds-branch views-branch gds-top views-top``), and sign-off ran
its power check alone on each level (``signoff run ... --only power``). ``che_branch`` synthesized to the same netlist
as release 1.2 and its final DEF is release 1.2's. A run of the power check alone counts the partitions at the top with
their timing views, which carry no power, so the chip total below adds each level's own run
(``scripts/power_breakdown.py --add-blocks``).

.. list-table::
   :header-rows: 1

   * - figure (mW, typical corner, workload run)
     - ``che_branch``
     - ``che_top`` cells
     - chip
   * - total
     - 19.820
     - 21.774
     - 101.053
   * - internal, switching, leakage
     - 15.206, 4.607, 0.006
     - 12.934, 8.837, 0.004
     -
   * - clock, sequential, combinational, macro
     - 3.406, 14.087, 1.885, 0.441
     - 3.174, 11.572, 7.029, 0.000
     -
   * - workload (ns), energy (nJ)
     - 362,310, 7,180.9
     - 362,310, 7,889.1
     -

Flip-flops draw 71% of the partition's power, mostly on their clock pins, and the partition's four copies draw 78%
of the chip's. The partition by unit, summed from sign-off's per-instance power (logic without hierarchy is what
synthesis flattened, and the clock tree holds the clock gates):

.. list-table::
   :header-rows: 1

   * - unit of ``che_branch``
     - flip-flops
     - mW
     - share
     - registers that load on a cycle whose value nothing uses
   * - ``u_pilot_buffer``
     - 1,072
     - 4.839
     - 24.4%
     - read data 192 (a bank is read in one cycle of nine), write data and mask 384 (a bank is written about once in
       18 cycles), queue entries 390 (a write waits only at a symbol boundary): 966 of 1,072
   * - ``u_freq_interp``
     - 727
     - 3.791
     - 19.1%
     - none by this measure: the line shifts one filtered value a carrier and every carrier's estimate is used. Its
       taps load at phase 0 only already
   * - clock tree
     - 0
     - 3.406
     - 17.2%
     -
   * - ``u_data_delay``
     - 350
     - 2.202
     - 11.1%
     - every stage loads every carrier, but 13 of the 14 loads of a word only move it: 325 of 350
   * - logic without hierarchy
     - 0
     - 1.217
     - 6.1%
     -
   * - ``u_pilot_extract``
     - 231
     - 1.125
     - 5.7%
     - the observation path (36) is used at pilots alone, one carrier in twelve
   * - ``u_time_filter``
     - 252
     - 1.060
     - 5.3%
     - all 252 load every carrier, and the filtered value is used at every third carrier
   * - ``u_noise_tracker``
     - 198
     - 0.846
     - 4.3%
     - the residual and power path (about 60) is used at pilots alone
   * - layout buffers, own registers, ``u_weight``
     - 118
     - 1.334
     - 6.7%
     -

The shares of the last column are counted from the RTL, register by register, against the carrier classes that
use each value. They were not measured in simulation.

The ten largest consumers of the chip, by register group, with the partition's groups counted four times:

.. code-block:: text

   u_data_delay.data                    4 x 312 flip-flops   7.956 mW  7.9%
   u_freq_interp.delayed_value          4 x 220              4.220     4.2%
   u_pilot_buffer.read_data             4 x 192              3.052     3.0%
   u_pilot_buffer.u_queue0.entry_data   4 x 108              1.764     1.7%
   u_pilot_buffer.u_queue1.entry_data   4 x 108              1.744     1.7%
   u_pilot_buffer.u_queue2.entry_data   4 x 108              1.744     1.7%
   u_freq_interp.tap_value              4 x 100              1.712     1.7%
   u_freq_interp.high_q                 4 x 65               1.568     1.6%
   u_freq_interp.low_q                  4 x 65               1.544     1.5%
   u_freq_interp.low_i                  4 x 65               1.516     1.5%

At the top, the four branch product stages draw 1.42 to 1.48 mW each, the strip's clock tree 3.16 mW and the layout's
repeaters 2.59 mW. No register group of the top reaches the list above but the west port's data (0.76 mW).

Changes, largest cause first
----------------------------

Each change was judged with sign-off's power of the routed partition, since the flow takes the partition from
synthesis to a routed database in about two minutes. The savings are those of one partition, and the chip saves four
times as much.

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - saved in the partition
     - mutants
     - outcome
   * - data delay moves 25 bits through 14 registers a carrier
     - 24 data bits in 13 words behind their own gates, read into an output register; the valid keeps its line
     - 1.26 mW in the unit, with its 13 gates in the clock tree
     - bars met at both levels
     - in
   * - queue entries load every cycle
     - one gate for both entries of a bank, open when a write is left waiting
     - 1.58 mW (three queues)
     - bars met at both levels
     - in
   * - read data registers load every cycle
     - one gate a bank, open in the cycle after that bank took a read
     - 0.67 mW
     - bars met at both levels
     - in
   * - write data and mask load every cycle
     - one gate a bank, open for the write that goes out next
     - 1.84 mW more
     - top 25 of 30
     - left out
   * - time filter, noise tracker and pilot extraction load every carrier
     - not changed
     - at most about 1 mW, from their 0.85 to 1.1 mW each
     - not run
     - not needed for the target
   * - repairs upsize for slack that is not needed
     - not changed
     - not measured
     - not run
     - not needed for the target
   * - SRAM accesses
     - not changed
     - the banks draw 0.44 mW in all
     - not run
     - too small to pursue

With the three changes in, the partition draws 15.797 mW against 19.820 (``--before``/``--after`` of
``scripts/power_breakdown.py``): the pilot buffer 4.839 to 2.584 mW, the data delay 2.202 to 0.938 mW and the clock
tree 3.406 to 2.757 mW, with the 22 new gates in it. Logic without hierarchy and the layout's buffers grew by 0.13 mW.
The top's own cells went from 21.774 to 21.698 mW.

The activity comes from the bench's zero-delay workload run, so glitch power is not in any figure here, and none of
the changes claims a saving on glitches.

Mutants of each change
----------------------

``signoff run --only mutants`` ran at both levels for each version of the change set, with its own output folder.
Sign-off's bar is 26 of the 30 drawn mutants caught, and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - version
     - ``che_branch``
     - ``che_top``
   * - all three gates and the write-data gate, valid in the data delay's words
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - the same, valid on its own line
     - 26, 19
     - 25, 18
   * - release 1.2's data delay, the queue and read gates
     - 26, 19
     - not run
   * - data delay alone
     - 26, 19
     - 27, 18
   * - data delay and queue entries
     - 26, 19
     - 26, 18
   * - data delay, queue entries and read data (release 1.4)
     - 26, 19
     - 26, 18

Two mutants that release 1.2's draw had proved equivalent came back as survivors once the data delay's valid sat in
the addressed words: "u_time_filter.coefficient is never reset" and "u_pilot_extract.stage3_pilot is never reset".
Both change values that the output register clears while the carrier is invalid. With the valid on its own 14-stage
line the first is proved again. The second stayed a survivor in every version, release 1.2's data delay included, so
it is not tied to one change. The runs went side by side, up to five at once, and a proof that is still open after
about a minute counts as a survivor, so a loaded machine may turn a slow proof into one.

The write-data gate left the top one short of its bar. Its survivor inverts the clock at that gate's clock pin, so the
write data and mask load at the falling edge with the values that they would take at the next rising edge. No bench
without delays can see that, and the locked bench can gain no test, so the gate was left out.

Survivors of release 1.4's RTL (both bars met):

- ``che_branch``: ``u_queue0.read_address[7]`` inverted, bank 2 read on every read, ``stage3_pilot`` never reset,
  ``next_address`` bit 1 inverted, and in control logic ``accept`` stuck at 1. All but ``stage3_pilot`` are release
  1.2's survivors.
- ``che_top``: a bit of the history data into the queue list, ``u_product3.numerator_i`` never reset, bit 20 of a
  queue entry's next data, and ``entry_address[0]`` stuck at 1 of a queue now behind its entry gate, and in control
  logic ``entry_count > index`` stuck at 0 and the write mask's constant. By reasoning, not proved: only a noise write
  ever waits in a queue, in its first entry, and it uses bits 9:0 of the entry's data, and entry address bit 0 stuck at
  1 sends such a write to an odd address that no run of the locked bench reads back before the next restart. None of these is in the gates'
  enables, and every mutant of an enable was set aside or caught.

Placement
---------

The gated registers moved the partition's placement enough that the global route was two or three tracks short at
the east corners of banks A and B, where the pin rows' wires turn into the strip, against the flow's limit of none.
The global router counted 3 edges over their capacity by 3 tracks, vertical, at (792.0, 1152.0), one of
those corners (``tools/log_excerpts.rst``).

Corner keep-outs of 30 um alone left three tracks. Routability-driven placement with 30 um routed clean, but the
version with the valid on its own line was two tracks short again at both corners. Three trials in parallel from that
netlist: Metal2 kept at 0.45 in place of 0.5 routed clean with six edges over at the first pass, keep-outs of 40 um
routed clean, and a placement density of 0.60 stayed one track short. The partition now places routability-driven
with 40 um corners. The top's placement was routability-driven for one build, where its reset recovery path to the
east end lost 0.36 ns in the flow's timing, and it went back to timing-driven alone.

make signoff
------------

Both levels went from RTL to filled GDS and views in 11 minutes. Sign-off of ``che_branch`` took 28 minutes and of
``che_top`` 58, most of it ``drc`` (1,697 and 3,101 s).

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        5 of 5 items passed          (che_top: power_mw 84.885 at most 91.0, setup_slack_ns 0.905 at least 0.5)
   PASS  mutants      2 of 2 items passed          (che_branch 26 of 30 and 19 of 20, che_top 26 of 30 and 18 of 20)
   antenna-strict che_top: 0 markers in build/che_top/final.gds, 1326 s PASS
   signoff: 2 of 5 steps failed

The proof of the routed partition netlist against the RTL (``make prove-branch``) ended without an answer (exit 2,
quoted in ``tools/log_excerpts.rst``).

The release runs on the same build, each with its own output folder, both passed, against the record of
``runs/signoff.csv`` that this run wrote:

.. code-block:: text

   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

``make checks`` on the routed top, 12 of 13 passed:

.. code-block:: text

   scan-shift che_top: SCAN 12 of 12 chains intact, lengths 1477 1478 1477 1478 1477 1478 1477 1478 519 519 519 519 PASS
   reset-x che_top final.v: RESET 220 cycles of cmb_valid and reg_ack checked, 0 unknown (data unknown in 0), SYMBOL read 000c PASS
   idle-power: standard cells 0.838 mW idle over 76.714 mW under load, 1.1% (routed, extracted), limit 15% PASS
   utilization che_branch macros: 53.0% with scan twins and hold cells to come, of 585516 um2 free core, target 52% +-2 PASS
   utilization che_top macros: 56.4% with scan twins and hold cells to come, of 485423 um2 free core, target 56% +-2 PASS
   clock-spread che_branch slow: SPREAD che_branch slow 0.115 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top slow: SPREAD che_top slow 0.338 ns across the registers, limit 0.30 ns FAIL
   clock-spread che_top fast: SPREAD che_top fast 0.162 ns across the registers, limit 0.30 ns PASS
   flat-timing func: FLAT func setup 0.893 ns (floor 0.500, TNS 0.000), hold fast 0.057 ns, hold slow 0.246 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 7.583 ns (floor 0.000, TNS 0.000), hold fast 0.057 ns, hold slow 0.246 ns, 0 drivers without parasitics PASS
   gate-latency latency: GATE branches 0 to 3 at 25, 25, 25, 25 cycles to the first and last carrier, limit 27 PASS
   spare-cells che_branch final: SPARES che_branch: 20 clusters of 16 planned, worst site 230.25 um, 0 findings PASS
   spare-cells che_top final: SPARES che_top: 17 clusters of 16 planned, worst site 227.31 um, 0 findings PASS

The bad inputs of the spare, clock spread and floorplan checks failed as planted.

Clock spread
~~~~~~~~~~~~

.. code-block:: text

   corner slow: 13898 registers from 1.931 ns (u_branch1/u_time_filter.low_q[28]$_DFF_PN0_/CLK) to 2.269 ns (u_register_port.reg_rdata[12]$_DFFE_PP0P_/CLK)
     top          2078 registers 2.063 to 2.269 ns
     u_branch0    2955 registers 2.004 to 2.119 ns
     u_branch1    2955 registers 1.931 to 2.046 ns
     u_branch2    2955 registers 1.982 to 2.097 ns
     u_branch3    2955 registers 2.064 to 2.178 ns

The partition's own tree grew from 1.039 to 1.271 ns of latency and 0.065 to 0.108 ns of skew, because the registers
behind the new gates carry a gate more than the rest and the tree builder brings every register to that depth. The
top balances the partitions' clock pins against its own registers with the latency of the partitions' timing views,
and its own tree came out at 2.064 ns of latency and 0.216 ns of skew (1.701 and 0.108 ns in release 1.2). The four
partitions now see their clock up to 0.13 ns apart, and the register port's ungated leaves are the latest. Not yet
tried: a tighter skew bound for the top's tree, and the partition's gates placed one level nearer the leaves so that
its latency stays at release 1.2's.

Equivalence of the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof of the partition netlist against the RTL, which ran clean for release 1.2, ended without an answer at both
the stitched and the routed stage (exit 2). The prover found no relation between the registers, suspected that a
read data register had to be paired with the complement of another bank's gated clock, and left 255 reference
registers without a partner (``tools/log_excerpts.rst``).

The netlist flattens each gated array (the banks' read data, the data delay's words) into one vector, while the
reference keeps one register a bank or word with its own gated clock, and the prover pairs bits of one bank with the
clock of another. Sign-off's own equivalence (``equiv``, 6 of 6) and RTL checks (``rtl``, 7 of 7) passed at both
levels on the same netlists. Renaming each gated group as a register of its own generate block did not help (a trial
at the stitched stage, the same verdict). The prover's own hint was to name the reset, and with the reset held for two
edges (``reset`` and ``reset_cycles`` in the job, commit ``ffaa6f6``) the stitched partition proved equivalent, and so
did run 018's routed partition, with the same job on the same files (exit 0). The proof holds with the registers
free rather than paired one to one, with ``scan_en`` at 0, from a reset of two edges (``tools/log_excerpts.rst``).

The proof now claims equivalence from a reset of the minimum length that the interface allows, not from any power-up
state, which is the state from which the block is specified.

1.2, the merged baseline and 1.4
--------------------------------

The baseline's figures other than power are the flow's (``make figures``), since sign-off ran only its power check
on the baseline.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 016)
     - baseline (flow, power by sign-off)
     - 1.4 (run 018)
   * - power, chip (mW)
     - 101.214
     - 101.053
     - 84.885
   * - power, ``che_branch`` and the top's cells (mW)
     - 19.82, 21.93
     - 19.820, 21.774
     - 15.797, 21.698
   * - clock power, ``che_branch`` and top (mW)
     - 3.406, 3.478
     - 3.406, 3.174
     - 2.757, 3.232
   * - workload energy, ``che_branch`` (nJ over 362,310 ns)
     - 7,180.9
     - 7,180.9
     - 5,723.4
   * - setup, ``che_branch`` and top (ns)
     - 1.343, 1.530
     - 1.285, 1.287 (flow)
     - 1.667, 0.905
   * - hold at the fast corner (ns)
     - 0.134, 0.080
     - 0.131, 0.076 (flow)
     - 0.136, 0.078
   * - synthesized logic cells
     - 13,459, 15,500
     - 13,459, 15,500
     - 13,739, 15,536
   * - placed cells, cell area (um2)
     - 17,799 and 20,035; 330,651 and 300,579
     - 17,799 and 20,228; 330,651 and 302,598
     - 18,406 and 20,213; 337,384 and 300,913
   * - start utilization, with spares
     - 52.2% + 0.94, 56.2% + 0.96
     - the same
     - 52.6% + 0.94, 56.4% + 0.96
   * - clock spread, slow and fast (ns)
     - 0.165, 0.116
     - not run
     - 0.338, 0.162
   * - idle over load
     - 1.0%
     - not run
     - 1.1%
   * - IR drop, ``che_branch`` and top
     - 0.080%, 0.96%
     - not run
     - 0.108%, 0.93%
   * - mutants, ``che_branch`` and top
     - 27 and 26 of 30
     - not run
     - 26 and 26 of 30
   * - latency
     - 25 on every branch
     - 25 (bench)
     - 25 on every branch
   * - flat timing, func setup and fast hold (ns)
     - 1.277, 0.052
     - not run
     - 0.893, 0.057

The top's setup fell from 1.530 to 0.905 ns. Its worst path is now the synchronized reset into ``u_branch0``'s
``rst_n``, whose setup in the partition's timing view grew to 3.94 ns: the reset is ORed into every new gate's enable,
and the gates sit near the partition's clock root. The flat worst path is the same reset into a partition's
registers. Both keep the floors of 0.5 ns.

What failed or went unchecked
-----------------------------

- The clock spread across both levels' flip-flops, 0.338 ns at the slow corner against 0.30 ns (above). It stands in
  ``tb/pending``.
- The equivalence proof of the partition netlist ended without an answer in ``make signoff``. With the reset named in
  the job it proved equivalent on the same routed netlist, outside ``make signoff``, so that step was not run again
  as a whole.
- Release 1.4's checksums wait for a build that meets every target, so they are not written.
- ``.ci/run`` in a clean clone with an empty home folder at ``e578dc5`` passed 11 of 11 steps in 26.7 minutes, above
  the aim of 20, since the lockstep and the proof that starts from a reset were added.
- The per-register shares of unused loads in the baseline are counted from the RTL, not measured.
- Glitch power is in no figure, since the workload's activity comes from a run without delays.
- Power recovery by sizing after routing, and the time filter's, noise tracker's and pilot extraction's enables, were
  not tried, since the three gates met the target.

