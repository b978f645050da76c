015 Spare cells: trial on release 1.1's partition
=================================================

Sign-off's settings give no way to declare registers that the RTL lacks, and ``equiv`` and ``rtl`` compare every
register. Before the respin we therefore added one spare cluster to a copy of release 1.1's routed partition and ran
sign-off's logic checks and LVS on it, each run with an output folder of its own.

``make spare-trial-signoff`` builds release 1.1's partition from commit ``b7ce9a4`` in a work tree of its own, takes
its routed and repaired database (the stage before fill), adds cluster 0 halfway up the east column with
``flow/spare_trial.tcl``, legalizes its 17 cells with every other cell locked, routes the new nets in one incremental
session, fills and streams the GDS. Sign-off then runs ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``lvs``,
``electrical`` and ``constrained`` on a copy of ``signoff/che_branch.toml`` that points at the trial's files. Runs of
2026-12-24, commits ``ae4a047`` and ``8ce00ee``.

First layout: clock pins open
-----------------------------

The first layout left both flip-flops' clock pins unconnected. The tie loop took only pins of signal type SIGNAL, and
once the Liberty is read the clock pin has the type CLOCK.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 14 s
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_sdfrbp_0.CLK, spare_0_sdfrbp_1.CLK
   PASS  electrical   19 of 19 items passed, 93 s
   FAIL  constrained  16 of 19 items passed, 158 s
           fail clock/func: 2 register clock pins have no clock: spare_0_sdfrbp_0/CLK, spare_0_sdfrbp_1/CLK
           fail clock/shift: 2 register clock pins have no clock: spare_0_sdfrbp_0/CLK, spare_0_sdfrbp_1/CLK
           fail registers: 2 registers are clocked in no mode: spare_0_sdfrbp_0/CLK, spare_0_sdfrbp_1/CLK
   PASS  rtl          7 of 7 items passed, 442 s
   PASS  lvs          10 of 10 items passed, 579 s

``equiv`` and ``gatesim`` could not run in that first run, because the trial's folder had no copy of the synthesized
netlist, and the recipe now copies it. A second run on the same layout, with the two pins listed under ``[[allow]]``
for that run alone, passed ``structure`` (2 listed), ``equiv`` (6 of 6) and ``gatesim`` (24 of 24).

Second layout: clock pins tied
------------------------------

With the tie loop taking CLOCK pins too, each flip-flop's clock pin is on a ``tielo`` of its cluster, and no entry
is needed in the configuration.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 70 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  constrained  19 of 19 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  rtl          7 of 7 items passed, 535 s
   PASS  lvs          10 of 10 items passed, 665 s

The two unpaired flip-flops passed ``equiv`` and ``rtl``, so the flow inserts the clusters itself and no cluster
module enters the RTL. A tied clock pin counts as constant for ``constrained``, while an open one counts as a register
without a clock. The layout tool's own constraint check still lists the tied pins as unclocked, so the flow's check
leaves ``spare_*/CLK`` out of that list by name and fails on any other (``make check-unclocked-bad``).

Not run on the trial: the other sign-off checks, which the respin's whole runs cover (run 016).
