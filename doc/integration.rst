Integration notes
=================

Yankton-CHE is handed to chip integration as one hard block, ``che_top``, with the four ``che_branch`` partitions
merged into its GDS. This note lists what is handed over and what the chip must provide. The function and the port
behaviour are in the design plan and the interface specification.

The hand-off is of release 1.4, a respin of both levels with release 1.3's symbol count in the RTL and clock gates of
the partition's own on three register groups, laid out again with the partition port budgets that the routed top meets
(run 020). The file ``release`` in the hand-off names the release that it holds,
and the README says how releases 1.0 to 1.3 are rebuilt from their commits.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``che_top``
     - ``che_branch``
   * - GDS
     - ``che_top.gds``, partitions merged
     - ``che_branch.gds``
   * - LEF
     - ``che_top.lef``
     - ``che_branch.lef``
   * - Liberty
     - slow, typical and fast
     - slow, typical and fast, one session per corner
   * - netlist
     - ``che_top.v``, partitions as instances
     - ``che_branch.v``
   * - SPEF
     - slow (max RC) and fast (min RC)
     - slow (max RC) and fast (min RC)
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The Liberty views of ``che_branch`` are written from an SDC without driving cells, because the timing model would
otherwise count the clock port's driver into every arc. Each level's GDS holds metal and active fill on the kit's
filler layers, and the top's fill keeps off the partitions, which bring their own.

Beside the views, the hand-off holds three reports:

- ``che_branch_port_budgets.rst``, the partition's port budgets with their derivation, written by
  ``scripts/port_budgets.py``, which fails where the plan and the sign-off configuration differ
- ``che_top_long_buses.rpt``, the long buses of the routed top (below)
- ``timing/flat_timing_func.log`` and ``timing/flat_timing_shift.log``, flat timing of both routed levels with the
  flow's extracted parasitics of the slow and fast corners: setup at the slow corner, hold at both

The SPEF files come from the flow's own extraction with the kit's nominal rules, scaled by 1.12 (slow) and 0.88 (fast)
in capacitance. Sign-off extracts its own, and the flat timing check of ``make signoff`` uses those.

Flat timing on sign-off's parasitics (``make signoff``, run 020):

.. code-block:: text

   FLAT func setup 1.069 ns (floor 0.500, TNS 0.000), hold fast 0.057 ns, hold slow 0.227 ns, 0 drivers without parasitics PASS
   FLAT shift setup 8.990 ns (floor 0.000, TNS 0.000), hold fast 0.057 ns, hold slow 0.227 ns, 0 drivers without parasitics PASS

The hand-off's own run on the flow's parasitics (``make check-flat-timing FLAT_PARASITICS=views``, as ``make handoff``
runs it, on a build whose final DEFs equal run 020's) gave 1.070 ns of setup in ``func`` and 8.911 ns in ``shift``, with
0.057 ns of hold at the fast corner.

The reset reaches every clock gate's enable inside the partition, near its clock root, so the partition's ``rst_n``
needs about 3.9 ns of setup to ``clk`` in its slow timing view. The top drives the four ``rst_n`` pins from a buffer of
their own beside the synchronizer, apart from its own reset tree, so the reset arrives within its 2.5 ns budget (1.76 ns
at worst in run 020). The partition's worst setup path in its own sign-off is now ``out_valid`` against the 8.0 ns
output budget (1.020 ns), and the top's is a register port read data output (2.135 ns).

Power and clock gates
---------------------

In sign-off's workload run at the typical corner (run 020) the block draws 85.6 mW under sustained load:
16.0 mW in each partition and 21.8 mW in the top's own cells, against 101.2 mW in release 1.2. Between bursts the five
root gates close, and the standard cells draw 0.80 mW, 1.0% of the 77.8 mW that they draw under load.

Each partition holds 19 clock gates of its own below its root gate, every one a ``che_clock_gate`` (kit cell
``sg13g2_slgcp_1``): 13 for the data delay's words, 3 for the write queues' entries and 3 for the banks' read data
registers. Each passes the clock while ``scan_en`` is high and while the reset is asserted. The partition's Liberty
views carry them in the timing of ``scan_en``, whose setup to ``clk`` is about 2.8 ns at the slow corner, since the
gates sit near the partition's clock root. In mode ``func`` the chip holds ``scan_en`` at 0, and in scan shift the
clock is 25 MHz, so the chip's own scan-enable tree needs no more than the 5.5 ns budget that it has.

What the chip provides
----------------------

- ``clk`` at 100 MHz on the pin in the middle of the north edge, and 25 MHz in scan shift.
- ``rst_n`` held low for at least two rising edges of ``clk``. It may be asynchronous to ``clk``; the block synchronizes
  its release.
- The FFT streams within 4.0 ns of the clock edge, and a demapper that takes ``cmb_*`` 4.5 ns before the edge, both
  counted from the mean clock arrival at the block's port registers. The register port has 5.5 ns each way.
- Supply on the TopMetal2 straps, fed at their west and east ends. The block's share of the static drop is 3% (1.5% in
  the partitions and 1.5% in the top).
- ``test_mode`` and ``scan_en`` at 0 in function. In scan test both are 1, and the twelve chains shift at 25 MHz.

Long buses
----------

Every long bus runs in the top's north strip and registers once in each segment it passes, so that every branch sees
three stations in all. No bus crosses a partition, and no partition has a feedthrough. The wire by layer comes from
the routed top of release 1.2 (``make bus-layers`` in ``make handoff``, on the build of run 016), which also counts
the stations and the feedthroughs of each branch and fails on unequal counts or any feedthrough. No bus uses
TopMetal1, and Metal4 carries most of the short hops into the partitions' Metal4 pins. ``make handoff`` copies the
report as ``che_top_long_buses.rpt``.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from, to
     - stations
     - wire (um)
     - Metal2, 3, 4, 5
     - feedthroughs
   * - in, branch 0
     - 37
     - west port, ``u_branch0``
     - none
     - 14,256
     - 5, 38, 14, 43%
     - none
   * - in, branch 1
     - 37
     - west port, ``u_branch1``
     - ``u_in_station1_0``
     - 40,485
     - 3, 18, 9, 71%
     - none
   * - in, branch 2
     - 37
     - west port, ``u_branch2``
     - ``u_in_station2_0``, ``u_in_station2_1``
     - 78,851
     - 2, 25, 6, 67%
     - none
   * - in, branch 3
     - 37
     - west port, ``u_branch3``
     - ``u_in_station3_0`` to ``u_in_station3_2``
     - 118,493
     - 2, 34, 5, 59%
     - none
   * - out, branch 0
     - 71
     - ``u_product0``, ``u_combiner``
     - ``u_out_station0_1`` to ``u_out_station0_3``
     - 211,026
     - 1, 32, 2, 64%
     - none
   * - out, branch 1
     - 71
     - ``u_product1``, ``u_combiner``
     - ``u_out_station1_2``, ``u_out_station1_3``
     - 134,191
     - 1, 25, 2, 72%
     - none
   * - out, branch 2
     - 71
     - ``u_product2``, ``u_combiner``
     - ``u_out_station2_3``
     - 70,081
     - 2, 41, 3, 54%
     - none
   * - out, branch 3
     - 71
     - ``u_product3``, ``u_combiner``
     - none
     - 3,359
     - 27, 58, 8, 6%
     - none

Station ``u_in_station<b>_<i>`` and ``u_out_station<b>_<i>`` sit in the segment of the strip above partition ``i``, the
output stations in the middle of their segment. The 71 bits of an out bus are the valid, the reliability term (4 bits),
both numerator terms (23 bits each) and the denominator term (20 bits) of one branch's product.

Spare cells
-----------

Both levels hold clusters of spare cells for fixes in metal alone (design plan, Spare cells). Every cluster holds
the same 17 cells, named ``spare_<cluster>_<cell>``, on three rows in a footprint of 24.96 by 11.34 um, and is fixed
in place.

.. list-table::
   :header-rows: 1

   * - cells
     - masters
     - inputs tied to
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - high
   * - ``inv_0``, ``inv_1``, ``a21oi``, ``o21ai``
     - ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - high
   * - ``xor2``, ``mux2``, ``buf4``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - low
   * - ``sdfrbp_0``, ``sdfrbp_1``
     - ``sg13g2_sdfrbp_1``
     - low: clock, data, scan data, scan enable, and reset asserted
   * - ``tielo``, ``tielo_1``, ``tiehi``, ``tiehi_1``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - (the cluster's ties, 8 inputs each at most)

Outputs are open, and no spare is on a clock tree or a scan chain, so the spares' flip-flops read 0 and draw no clock
power. The centres below are those of runs 018 and 019, in the level's own coordinates. The partition's apply to each of its
four instances.

``che_branch``, 20 clusters, every site within 226.8 um:

.. list-table::
   :header-rows: 1

   * - clusters
     - centres (x, y) in um
   * - 0 to 4
     - (37.44, 1358.91), (118.08, 1188.81), (157.92, 406.35), (264.00, 1358.91), (377.76, 1188.81)
   * - 5 to 9
     - (491.04, 1358.91), (497.76, 417.69), (649.92, 1188.81), (720.00, 1358.91), (725.76, 372.33)
   * - 10 to 14
     - (833.28, 100.17), (833.28, 621.81), (833.28, 916.65), (950.88, 107.73), (950.88, 315.63)
   * - 15 to 19
     - (950.88, 523.53), (950.88, 731.43), (950.88, 943.11), (950.88, 1151.01), (950.88, 1358.91)

``che_top``, 17 clusters along the strip, every site of the strip within 227.3 um:

.. list-table::
   :header-rows: 1

   * - clusters
     - centres (x, y) in um
   * - 0 to 5
     - (116.64, 1540.35), (271.68, 1540.35), (528.96, 1540.35), (762.24, 1540.35), (1020.00, 1540.35), (1252.80, 1540.35)
   * - 6 to 11
     - (1549.44, 1540.35), (1743.36, 1540.35), (2003.04, 1540.35), (2233.44, 1540.35), (2389.44, 1540.35), (2724.00, 1540.35)
   * - 12 to 16
     - (2956.32, 1540.35), (3214.56, 1540.35), (3367.68, 1540.35), (3705.12, 1540.35), (3826.08, 1540.35)

Release 1.4 uses no spare. Release 1.3 had used 13 spares of clusters 3 and 4 of its top for the symbol count
(``eco/spares_used.tsv``), which release 1.4 has in its RTL. The two flip-flops were renamed to the count register's
names, so that sign-off's comparison with the RTL paired them.

.. list-table::
   :header-rows: 1

   * - spare
     - use in release 1.3
   * - ``spare_4_sdfrbp_0``, ``spare_4_sdfrbp_1``
     - ``u_register_port.symbol_count[0]`` and ``[1]`` (renamed), on their own clock leaf
   * - ``spare_4_buf4``
     - that leaf, fed from ``clknet_7_5__f_clk`` of the ungated tree
   * - ``spare_4_xor2``
     - next state of count bit 0
   * - ``spare_4_nand2_0``, ``spare_4_inv_0``, ``spare_4_mux2``
     - next state of count bit 1
   * - ``spare_4_inv_1``, ``spare_4_nor2_0``
     - ``SYMBOL`` read: address select and the read data register's load strobe
   * - ``spare_4_a21oi``, ``spare_3_inv_1``; ``spare_3_a21oi``, ``spare_3_inv_0``
     - count bits into ``reg_rdata`` bits 3 and 4

In release 1.3 the other 15 clusters of its top stayed whole, and every site of the strip was within 305.5 um of one
of the 32 unused spare flip-flops. In release 1.4 every cluster of both levels is whole again.

A fix in metal alone that needs a flip-flop takes a spare one and cuts its tie connections. Its clock comes from the
tree of the logic that it joins: a gated leaf of that logic, or the ungated tree for the register port, the wake logic
and the west port. The clock reaches it through the same cluster's ``buf_4`` as a leaf of its own, fed from the net
above the nearest leaf buffer of that tree, because a spare hung on the nearest gated leaf would see no edge for
register writes once the gates close (32 cycles after the last input), and joining existing leaves moved their
arrival and broke slew and scan hold in release 1.1. Reset and scan enable come from the nearest flip-flop of the same
logic, never a tie net, and the flip-flop joins the nearest scan chain after its last flip-flop, ahead of the buffers
that carry the chain to its port. Only nets whose wires stay on the layers of the change may take a new load, since
a net whose pins change is routed anew. Gates of the fix use the
cluster's logic cells and take their constants from its tie cells. The fix's own sign-off then judges the new leaf's
slew and hold, and its ``[frozen]`` table keeps the base layers, with the used spares' connections as the change.

Partition port budgets
----------------------

The budgets of ``che_branch`` are derived in the design plan (Floorplan, Partition port budgets) and stand in
``constraints/che_branch.ports.sdc`` and ``signoff/che_branch.toml``. ``make check-port-budgets`` reads what the routed
top delivers at every pin of the four instances, flat with both levels' parasitics, and holds it to those budgets at
both corners. In run 020, on sign-off's parasitics, the worst pins at the slow corner were:

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - routed top, latest (ns)
     - routed top, earliest at the fast corner (ns)
   * - symbol fields of ``u_branch0`` (``in_pilot_sign``)
     - 0.0 to 5.5
     - 3.70
     - 0.12
   * - other ``in_*``
     - 0.0 to 1.5
     - 0.83
     - 0.11
   * - ``out_*``
     - 0.0 to 8.0
     - 6.83
     - 0.13
   * - ``rst_n``
     - 0.0 to 2.5
     - 1.76
     - 0.39
   * - ``scan_in``, ``scan_out`` (mode ``shift``)
     - 0.0 to 5.5
     - 4.56
     - 0.04

A top that is laid out again must pass this check, since the partition's own sign-off holds only itself to the
budgets.
