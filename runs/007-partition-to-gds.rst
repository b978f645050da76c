007 Partition to GDS
====================

Commit ``e3997cb``, 2026-12-23, and again at ``d4035e2`` with the same figures, ``make final-branch gds-branch`` on 8
threads, then ``signoff run
signoff/che_branch.toml --only slack,electrical,clocks``. Figures by stage come from ``make figures``: before the clock
tree the clock is ideal, from the tree on it is propagated, and the routed stages are timed on extracted wires. Both
corners are loaded in every repair, with the SRAM's slow and fast Liberty.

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
     - 3
     - 1.494
     - 0
     - -0.305 / -0.736
     - 
     - 
     - 15,914
     - 52.1%
   * - clock tree
     - 3
     - 1.365
     - 0
     - 0.092 / 0.241
     - 
     - 
     - 17,056
     - 55.1%
   * - global route
     - 2
     - 1.303
     - 0
     - 0.102 / 0.246
     - 0
     - 
     - 17,097
     - 55.2%
   * - detailed route, repaired
     - 32
     - 1.309
     - 0
     - 0.133 / 0.321
     - 
     - 0
     - 17,350
     - 55.5%
   * - fill, final
     - 1
     - 1.309
     - 0
     - 0.133 / 0.321
     - 
     - 0
     - 17,350
     - 55.5%

The clock tree has 2,951 sinks under 374 leaf buffers of at most 8 sinks, five levels deep, with 0.99 to 1.09 ns of
insertion and 96 ps of skew by the tree builder. Hold repair with a margin of 0.1 ns put in 831 buffers and delay cells
at the tree (474 endpoints, mostly the SRAM inputs, which need 1.0 ns of hold at the slow corner), against the 830 that
the outline counted, then 5 at global route and 253 on the routed design.

On extracted wires the routed design first read 0.094 ns of hold and, in an earlier run, 23 pins at or over their
slew and load limits, so the routed design is repaired once more on its extracted wires. Its round was kept:

.. list-table::
   :header-rows: 1

   * - routed design
     - setup slack (ns)
     - hold slack (ns)
     - pins at or over limits
   * - before the round
     - 1.307
     - 0.094
     - 0
   * - after the round, kept
     - 1.309
     - 0.133
     - 0

The detailed router and the antenna check then reported no violation.

Fill uses ``sg13g2_fill_1`` to ``_8`` only. The final database and DEF are written before extraction. The GDS
(``make gds-branch``) is the DEF drawn by the kit's layer map and filled with the kit's cell and SRAM layouts: 93
signal pins on Metal4, each on the drawing and the pin datatype with its label, and the supply pins on TopMetal1.

Sign-off, timing checks
-----------------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: out_data[28], out_data[31], ...
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew3122/X 312.8 fF (at most 300)
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=10 setup_slack_ns=1.3451 hold_slack_ns=0.13509

The first run found four outputs driven straight from their registers, the second a net 4% over its load limit on
sign-off's extraction. Every port now gets a buffer after placement and every repair keeps 15% of the slew and load
limits in hand (commit ``e3997cb``).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack, slow / typical / fast (ns)
     - 1.345 / 2.963 / 3.250
   * - hold slack, slow / typical / fast (ns)
     - 0.357 / 0.226 / 0.135
   * - clock latency, slow (ns)
     - 1.161
   * - clock skew (ns)
     - 0.059
   * - port skew (ns)
     - 0.039
   * - clock slew at registers (ps)
     - 62

Sign-off's layout checks on the same database (``--only placement,macros,grid,routing,antenna``) passed as well:
placement 3 of 3, grid 7 of 7, macros 7 of 7, antenna 1 of 1 and routing 6 of 6, with 997,050 um of signal wire.

The partition's views from the routed design (``make views-branch BRANCH_VIEWS_FROM=final``, one session a corner)
give 1.49 ns of clock-to-output at the slow corner and 0.67 ns at the fast one (smallest load), clock latency included. The three
SPEF files are alike, because the flow extracts with one set of rules. Sign-off extracts each corner itself.

Sign-off's decks on the GDS (``--only drc,lvs -j 4``, 9.5 minutes) passed too: lvs 10 of 10 and drc 3 of 3, with the
SRAMs as the kit's black boxes and density not checked. The pins on the drawing and pin datatypes with their labels
were enough for the ports, and no shape was copied between datatypes.

Not run: the rest of sign-off (bench, equivalence of the routed netlist, power, IR drop, density and the others).
