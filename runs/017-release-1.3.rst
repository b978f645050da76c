017 Release 1.3: symbol count as a metal-only ECO
=================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` in a clean clone at commit ``6a24527``, from
2026-12-24 16:59 to 20:15 UTC, then ``signoff run signoff/che_top_eco.toml --release`` and the same for
``che_branch`` on the same build, each with its own output folder. Before it, the ECO was built and tried on a working build of 1.2 (trials below).

Sign-off gave SIGNOFF PASS at ``che_branch`` (1.2's partition), ``che_top`` (1.2's top, rebuilt) and
``che_top_eco`` (release 1.3). Nine of the ten steps of ``make signoff`` passed. The tenth, the ECO's masks and bad inputs, failed on one test: the
tie-net bad input ran the ECO session without the patched synthesis that the session reads for the count registers'
names since the rename, so the session stopped before its reset check. With that fixed (commit ``2ee0170``) the test
ran again on the same build and passed. Every target of the own checks was met on both tops, and the ECO's release
run gave SIGNOFF PASS (32 passed, 56 minutes), as did ``che_branch``'s (30 passed). Layout of both levels and the ECO took 12 minutes, of which the ECO's three
sessions took 8 s. Sign-off took 22 minutes for the partition and just under an hour for each top, most of it
``drc`` (3,177 s at ``che_top_eco``).

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS che_top_eco: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       11 of 11 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  rtl          7 of 7 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1888 s

Frozen figures of ``che_top_eco``: ``cells_added`` 2, ``cells_removed`` 2 (the two renamed flip-flops), ``cells_moved``
0, ``cells_resized`` 0, ``nets_rerouted`` 45. The final DEFs of the clean run equal those of the working build on
which the trials and ``make handoff`` ran (by SHA-256).

Start
-----

The release's build of run 016 was not kept, so release 1.2 was rebuilt at the head, whose flow, RTL and settings
equal ``8ce00ee``'s, and its checksums were committed from that rebuild (``eco/release_1.2.checksums``, commit
``26d9acc``). Run 016's confirmation run had shown that a clean rebuild gives the same final DEFs of both levels, but
no hash of run 016's own files was kept, so that run's files are not compared here. The clean run's rebuild of 1.2
matched the committed checksums, and so did the GDS in the mask list:

.. code-block:: text

   CHECKSUMS eco/release_1.2.checksums: 2 of 2 entries same (DEFs alone, GDS not checked), 0 s PASS
   release-start: CHECKSUMS eco/release_1.2.checksums: 52 of 52 entries same (DEFs and GDS), 16 s PASS

The change
----------

``flow/che_top_eco/eco.tcl`` found the register port's read strobe (``_00286_``, inverted) and ``SYMBOL`` select
(``_00277_``) by their function in 1.2's netlist, took the 13 nearest unused spares of the right masters, renamed the
two flip-flops, and wired them:

.. code-block:: text

   eco: read strobe (inverted) _00286_, SYMBOL select _00277_
   eco: count registers u_register_port.symbol_count\[0\]$_DFFE_PP0P_ and u_register_port.symbol_count\[1\]$_DFFE_PP0P_
   eco: clock leaf from clknet_7_5__f_clk, beside clkbuf_leaf_17_clk, 46 um away
   eco: RESET_B from net3586, in the tree of _00236_
   eco: SCE from net1911, in the tree of net1911
   eco: chain 8 extended after u_register_port.write_data\[6\]$_DFF_PP0_, ahead of rebuffer2757, 106 um more scan path
   eco: 13 spares used, 28 nets touched
   eco: 18 nets over the used spares routed anew: _10764_ _10856_ net1719 net2022 net2856 net2862 net2871 net3023 ...
   eco: 19174 nets held, 328069 shapes
   splice: 46 nets from build/che_top_eco/eco_routes.def
   eco: constraints clean, 32 unused spare flip-flops unclocked, 13 used spares

The used spares and their new connections (``eco/spares_used.tsv``, and the ECO's netlist):

.. code-block:: text

   spare_4_sdfrbp_0 -> u_register_port.symbol_count[0]  CLK eco_clock_leaf  D eco_count0_d  Q eco_count0 (also to
                        rebuffer2757, on to scan_out[8])  RESET_B net3586  SCE net1911  SCD eco_count1
   spare_4_sdfrbp_1 -> u_register_port.symbol_count[1]  CLK eco_clock_leaf  D eco_count1_d  Q eco_count1
                        Q_N eco_count1_n  RESET_B net3586  SCE net1911  SCD net2758 (Q of write_data[6], chain 8's last)
   spare_4_buf4      A clknet_7_5__f_clk  X eco_clock_leaf
   spare_4_xor2      A eco_count0  B u_input_port.symbol_start  X eco_count0_d
   spare_4_nand2_0   A u_input_port.symbol_start  B eco_count0  Y eco_carry_n;  spare_4_inv_0  Y eco_carry
   spare_4_mux2      A0 eco_count1  A1 eco_count1_n  S eco_carry  X eco_count1_d
   spare_4_inv_1     A _00277_  Y eco_symbol_select_n;  spare_4_nor2_0  A _00286_  B eco_symbol_select_n  Y eco_symbol_read
   spare_4_a21oi     A1 eco_count0  A2 eco_symbol_read  B1 _00308_  Y eco_read_data3_n;  spare_3_inv_1  Y eco_read_data3
   spare_3_a21oi     A1 eco_count1  A2 eco_symbol_read  B1 _00311_  Y eco_read_data4_n;  spare_3_inv_0  Y eco_read_data4
   reg_rdata[3]/D and reg_rdata[4]/D moved from _00308_ and _00311_ to eco_read_data3 and eco_read_data4

Trials
------

Each trial ran on a working build of 1.2 and was judged at the route or by ``signoff run --only``.

- Detailed routing of the whole top with its top layer at Metal4 routed anew every net with wire above it, 2,088
  nets (``tools/log_excerpts.rst``), with 61,981 violations after the first pass. Stopped (finding MO-6).
- With the global route on Metal2 to Metal4 and detailed routing on the level's layers, the route closed with 0
  violations and 33 nets changed, but new nets took Metal5, and joining the chain at its output buffer took the Metal5
  of the long wire to ``scan_out[8]`` off (MO-9). The held-wire scratch session followed.
- In the scratch session the router found no access point for ``spare_4_inv_0/Y`` and ``spare_4_sdfrbp_1/Q``
  (DRT-0073), which 1.2's Metal2 wires passed over. The 18 such nets that stay below Via4 are now routed anew (MO-8).
- The clock leaf's first feed, ``clknet_7_4__f_clk``, had Metal5 wire, which its route below Via4 took off. A new load
  now goes only on a net whose wires stay below Via4 (MO-7).
- ``signoff run --only frozen,structure,equiv,rtl`` then passed ``frozen``, ``structure`` and ``equiv``, but
  ``rtl`` failed on ``reg_rdata`` bits 3 and 4 with "2 registers of the final netlist have no partner:
  spare_4_sdfrbp_0, spare_4_sdfrbp_1". The flip-flops now take synthesis's names (MO-3). With the names, ``rtl``
  still failed, because the ECO's design file named ``rtl/`` of the head, that is 1.2's RTL; it now names the patched
  copy, and ``rtl`` passed 7 of 7.
- ``design`` failed with 13 bench runs against sign-off's 12, so the count sequence runs at the end of the registers
  run after a reset.
- ``signoff run --only gatesim,parasitics,corners,slack,clocks,electrical,sdc,constrained,lvs`` passed all nine on
  the trial build, gatesim with the count sequence on both netlists (24 of 24).

Layers
------

The route closed below Via4, so Via4 and Metal5 were not freed (MO-5). The mask list of the clean run:

.. code-block:: text

   mask-list: MASKS 10 of 50 entries changed, all in the allowed set: Metal1.drawing Metal2.drawing Metal2.filler
     Metal3.drawing Metal3.filler Metal4.drawing Metal4.filler Via1.drawing Via2.drawing Via3.drawing, 30 s PASS
   masks-bad: all 11 cases ended as planted PASS

Metal1 fill came out the same as 1.2's, and Metal5 wire length is 660,170 um in both.

Nets rerouted: the 28 nets whose pins changed and the 18 over the used spares, 45 of them with wires (a tie net that
lost its last load has none); sign-off's ``nets_rerouted`` is 45.

The new leaf
------------

From the ECO stage's report on the flow's extracted parasitics (``reports/eco_leaf.rpt``), at the flip-flops' clock
pins:

.. list-table::
   :header-rows: 1

   * - corner
     - slew at the leaf (ns)
     - insertion delay, early and late (ns)
     - worst hold at the count registers (ns)
   * - slow
     - 0.038
     - 1.554, 1.749
     - 0.563
   * - fast
     - 0.017
     - 0.676, 0.767
     - 0.199

Own checks
----------

``make checks`` on the ECO top with the used-spare list (``CHECK_TOP=che_top_eco``), 13 of 13 passed:

.. code-block:: text

   scan-shift che_top: SCAN 12 of 12 chains intact, lengths 1474 x 8 520 519 518 519 PASS
   reset-x che_top final.v: RESET 220 cycles ..., 0 unknown (data unknown in 0), SYMBOL read 000c PASS
   idle-power: standard cells 0.917 mW idle over 88.120 mW under load, 1.0% (routed, extracted), limit 15% PASS
   scan_chains che_top_eco final: 4 chains from port 8 hold 2076 of 2076 scan flip-flops, 2 used spares counted, 32 unused spares left out PASS
   clock-spread che_top slow: SPREAD che_top slow 0.165 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top fast: SPREAD che_top fast 0.116 ns across the registers, limit 0.30 ns PASS
   flat-timing func: FLAT func setup 1.277 ns (TNS 0.000), hold fast 0.052 ns, hold slow 0.257 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 8.241 ns (TNS 0.000), hold fast 0.052 ns, hold slow 0.257 ns, 0 drivers without parasitics PASS
   gate-latency latency: GATE branches 0 to 3 at 25, 25, 25, 25 cycles ... PASS
   whole che_top: 15 of 17 clusters left whole, used spares in clusters 3, 4
   reach che_top: every site within 305.52 um of one of 32 unused spare flip-flops, farthest at (1003.92, 1483.65) um
   SPARES che_top: 17 clusters of 16 planned, 13 used, worst site 227.31 um, 0 findings PASS
   antenna-strict che_top_eco: 0 markers in build/che_top_eco/final.gds, 1262 s PASS
   eco-targets: 0 missed PASS (cells added and removed exactly the two renamed pairs, same master and place;
     every partition file the same as in 1.2's runs)
   eco-unclocked-bad: the used spare's open clock pin fails the constraint check PASS
   eco-tie-bad: the ECO refuses a reset from a tie net PASS   (after 2ee0170)

The own checks of 1.2's top passed 13 of 13 with run 016's figures, and the proof of the routed partition gave
EQUIVALENT.

1.2 against 1.3
---------------

.. list-table::
   :header-rows: 1

   * - figure (``che_top`` sign-off)
     - 1.2
     - 1.3
   * - setup, hold (ns)
     - 1.530, 0.080
     - 1.530, 0.080
   * - registers, synthesized logic cells
     - 2,076, 15,500
     - 2,078, 15,562
   * - placed cells, cell area (um2)
     - 20,035, 300,579
     - 20,035, 300,579
   * - wire (um), of it Metal5
     - 1,451,485, 660,170
     - 1,454,458, 660,170
   * - vias
     - 148,604
     - 148,688
   * - power, of it clock (mW)
     - 101.214, 3.478
     - 101.229, 3.485
   * - idle over load (own check)
     - 0.906 over 88.106 mW
     - 0.917 over 88.120 mW
   * - IR drop
     - 0.963%
     - 0.963%
   * - clock latency, skew (ns)
     - 1.701, 0.108
     - 1.701, 0.110
   * - flat timing, func setup and fast hold (ns)
     - 1.277, 0.052
     - 1.277, 0.052

What failed or went unchecked
-----------------------------

- The ECO's final database is read from the spliced DEF, which holds no core area, so the database takes its core
  from the rows, the strip alone. The floorplan check's macro, row and pin items, which read the core, print FAIL on
  it; ``make check-targets`` judges only its channel and chain items at the ECO top and takes the others from 1.2's
  floorplan, and sign-off's ``outline`` (die and core from the DEFs) passed. The database should take 1.2's core.
- Sign-off's draw of mutants holds none in the count logic. Five hand-made breaks stand in (``make
  check-count-mutants``, all caught).
- The release checksums come from a rebuild at the head; run 016's own files were not kept to compare.
- The new leaf's slew, insertion delay and hold above are the flow's; sign-off judged them within its clock and hold
  limits but reports no figure for that leaf alone.
- Nothing else: the ``che_branch`` release run on the same build also gave SIGNOFF PASS (30 passed; not applicable:
  frozen, rebuilt, levels, faults).
