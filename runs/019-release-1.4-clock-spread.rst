019 Release 1.4: clock spread and sign-off
==========================================

Run 018 left release 1.4 with one miss: the clock spread across both levels' flip-flops was 0.338 ns at the slow
corner against the 0.30 ns that the port budgets assume. The cause was the top's clock tree, which is balanced on
placement estimates and came out uneven once the strip's long clock wires were routed. The flow now balances the top's
tree a second time on its global routes (commit ``c2c7140``), and the spread is 0.260 ns. The partition's layout did
not change, since its final DEF is run 018's byte for byte.

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` ran in a clean clone at commit ``03851e4``, from
2026-12-25 03:50 to 06:05 UTC (2 h 14 min), and then ``signoff run signoff/<level>.toml --release`` for
``che_branch`` and ``che_top`` on the same build, each with its own output folder. Sign-off gave SIGNOFF PASS at both
levels, every own check passed, the routed partition proved equivalent, and all five steps of ``make signoff``
passed. Both release runs passed on the same build, and release 1.4's checksums were written from it. Release 1.4 is
signed off.

Cause
-----

Run 018's flat arrivals at the slow corner, without OCV, put the earliest flip-flop in ``u_branch1`` and the latest in
the register port:

.. code-block:: text

   corner slow: 13898 registers from 1.931 ns (u_branch1/u_time_filter.low_q[28]$_DFF_PN0_/CLK) to 2.269 ns (u_register_port.reg_rdata[12]$_DFFE_PP0P_/CLK)
     top          2078 registers 2.063 to 2.269 ns
     u_branch1    2955 registers 1.931 to 2.046 ns
     u_branch3    2955 registers 2.064 to 2.178 ns

The partition's own tree spans 1.216 to 1.331 ns from its clock pin, so the spread across both levels follows from the
top's arrivals at the four partition pins and at its own registers. We timed those on run 018's top at three stages,
the partition pins with the partition's timing view and the top's registers directly, and added the partition's own
span to the pins for the flat estimate:

.. list-table::
   :header-rows: 1

   * - wires
     - partition pins (ns)
     - top registers (ns)
     - spread across both levels (ns)
   * - placement estimates, after the tree
     - 0.685 to 0.732
     - 1.952 to 2.042
     - 0.16 (estimate)
   * - global routes
     - 0.707 to 0.794
     - 2.036 to 2.240
     - 0.32 (estimate)
   * - routed and extracted
     - 0.719 to 0.825
     - 2.063 to 2.269
     - 0.338 (check)

The tree itself is even on the estimates that the tree builder uses. On global routes the register port's ungated
branch comes out 0.2 ns later, and ``u_branch1``'s pin 0.09 ns earlier than ``u_branch3``'s. Those branches hold
the strip's longest clock nets (up to 1,490 um), and 60% of the top's clock wire runs on Metal2 and Metal3. The global
routes already show nearly all of the error that extraction finds, so the tree can be mended there, before detailed
routing.

Fix
---

Two attempts on run 018's databases, each timed the same way:

- The tree builder's own repair on the routed and extracted top (``flow/repair.tcl``'s database) changed 10 clock
  cells in one round and took the round back, since the skew did not fall. The spread stayed at 0.338 ns.
- The same repair on the top's global routes, judged by skew alone and with the slow corner loaded, kept three
  rounds (40, 13 and 3 clock cells), and its fourth round changed nothing. The estimate fell to 0.242 ns, with the pins at 0.707 to 0.810 ns and the top's
  registers at 2.057 to 2.165 ns. Judged by worst slack, as the repair does by default, it took back its second
  round and ended at 0.26 ns (estimate).

The second is now a step of ``flow/global_route.tcl`` at the top, before the timing repair on global routes, with its
bound in ``flow/che_top/settings.tcl``. The partition keeps its tree, since its own spread is 0.115 ns. The tree
builder's skew counts OCV and the partitions' own trees, so its bound of 0.08 ns is never reached, and the balance ends
at the first round that changes nothing. In this run its skew fell from 418.6 to 378.7 and 348.4 ps in two rounds,
with hold on the global routes at 19.7, 46.3 and 37.2 ps before the hold repair that follows
(``tools/log_excerpts.rst``).

The routed top then gave, at both corners:

.. code-block:: text

   corner slow: 13898 registers from 1.928 ns (u_branch1/u_time_filter.low_q[28]$_DFF_PN0_/CLK) to 2.188 ns (u_in_station2_1.out_bus[31]$_DFF_PP0_/CLK)
     top          2078 registers 2.079 to 2.188 ns
     u_branch0    2955 registers 2.051 to 2.166 ns
     u_branch1    2955 registers 1.928 to 2.043 ns
     u_branch2    2955 registers 1.978 to 2.092 ns
     u_branch3    2955 registers 2.040 to 2.155 ns
   SPREAD che_top slow 0.260 ns across the registers, limit 0.30 ns PASS
   SPREAD che_top fast 0.151 ns across the registers, limit 0.30 ns PASS

``u_branch1`` is still the earliest, 0.12 ns ahead of ``u_branch0``, and is what is left of the error. The top's setup in
sign-off's ``--only slack,electrical`` on this layout rose from 0.905 to 0.992 ns, with hold at 0.077 ns.

make signoff
------------

The layout of this run equals that of the working build on which the fix was judged (the same final DEF of both
levels, by hash). The partition's sign-off took 23 minutes and the top's 56, most of it ``drc`` (3,364 s). The own
checks on the top then took 48 minutes, the gate-level runs and the strict antenna deck the longest.

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: 13 passed, 0 failed
   antenna-strict che_top: 0 markers in build/che_top/final.gds, 1096 s PASS
   signoff: 0 of 5 steps failed

The proof of the routed partition netlist against the RTL (``make prove-branch``) passed (exit 0, quoted in
``tools/log_excerpts.rst``).

Sign-off's goals at the top: ``power_mw`` 84.593 (at most 91), ``setup_slack_ns`` 0.99183 (at least 0.5), 6,817
cycles a symbol and 25 cycles of latency. The mutant bars: ``che_branch`` 26 of 30 and 20 of 20 in control logic,
``che_top`` 26 of 30 and 18 of 20, with the same six survivors at the top as in run 018. The own checks that changed:

.. code-block:: text

   clock-spread che_top slow: SPREAD che_top slow 0.260 ns across the registers, limit 0.30 ns PASS
   clock-spread che_top fast: SPREAD che_top fast 0.151 ns across the registers, limit 0.30 ns PASS
   targets: every target met PASS
   flat-timing func: FLAT func setup 0.979 ns (floor 0.500, TNS 0.000), hold fast 0.046 ns, hold slow 0.242 ns, 0 drivers without parasitics PASS
   flat-timing shift: FLAT shift setup 7.555 ns (floor 0.000, TNS 0.000), hold fast 0.046 ns, hold slow 0.242 ns, 0 drivers without parasitics PASS
   idle-power: standard cells 0.823 mW idle over 76.406 mW under load, 1.1% (routed, extracted), limit 15% PASS

Scan (12 of 12 chains), the four-state reset runs, the gate-level latency, workload and gaps runs (25 cycles on every
branch), the spare check (20 clusters at 230.25 um and 17 at 227.31 um) and every bad input gave run 018's results.

Release runs
------------

``signoff run signoff/<level>.toml --release --out build/signoff/release_<level> -j 6`` on this run's build, one after
the other, against the ``runs/signoff.csv`` that this run wrote:

.. code-block:: text

   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults      (1,075 s)
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults                 (3,003 s)

``make release-checksums RELEASE_CHECKSUMS=eco/release_1.4.checksums`` then wrote the checksums from the same build,
and ``make check-release-start`` read them back:

.. code-block:: text

   CHECKSUMS eco/release_1.4.checksums: 2 DEFs and 50 GDS entries written in 14 s PASS
   release-start: CHECKSUMS eco/release_1.4.checksums: 52 of 52 entries same (DEFs and GDS), 13 s PASS

Repeat at the record's commit
-----------------------------

We ran the same ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` again in a new clean clone at commit
``4e1c703``, on 2026-12-25 from 08:28 to 09:20 UTC (52 min, against run 019's 2 h 14 min), and then both release runs on
its build. The record step rewrote ``runs/signoff.csv`` with no change, so every sign-off figure above is the same.

.. code-block:: text

   SIGNOFF PASS che_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks: 13 passed, 0 failed
   signoff: 0 of 5 steps failed
   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults      (573 s)
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults                 (1,418 s)
   release-start: CHECKSUMS eco/release_1.4.checksums: 52 of 52 entries same (DEFs and GDS), 6 s PASS

The mutant bars came out as in run 019 in all four runs (``che_branch`` 26 of 30 and 20 of 20, ``che_top`` 26 of 30
and 18 of 20), as did the clock spread (0.260 and 0.151 ns), flat timing (+0.979 ns, hold +0.046 ns), the idle ratio
(1.1%) and the routed partition proof (equivalent).

Hand-off views
--------------

``make handoff`` at commit ``03851e4``, on a build whose final DEFs equal this run's, gave flat timing on the flow's
parasitics:

.. code-block:: text

   FLAT func setup 0.858 ns (floor 0.500, TNS 0.000), hold fast 0.053 ns, hold slow 0.253 ns, 0 drivers without parasitics PASS
   FLAT shift setup 7.464 ns (floor 0.000, TNS 0.000), hold fast 0.053 ns, hold slow 0.253 ns, 0 drivers without parasitics PASS

Run 018 and run 019
-------------------

The partition is the same in both runs, so its figures (15.797 mW, setup +1.667 ns, hold +0.136 ns) are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - power, chip (mW)
     - 84.885
     - 84.593
   * - power, the top's cells, and its clock (mW)
     - 21.698, 3.232
     - 21.405, 2.982
   * - workload energy, chip (nJ over 362,310 ns)
     - 30,755
     - 30,649
   * - setup and hold at the top (ns)
     - 0.905, 0.078
     - 0.992, 0.077
   * - flat timing, func setup and fast hold, sign-off's parasitics (ns)
     - 0.893, 0.057
     - 0.979, 0.046
   * - clock spread across both levels, slow and fast (ns)
     - 0.338, 0.162
     - 0.260, 0.151
   * - idle over load
     - 1.1% (0.838 over 76.714 mW)
     - 1.1% (0.823 over 76.406 mW)
   * - IR drop at the top
     - 0.93%
     - 0.92%
   * - top placed cells and cell area (um2)
     - 20,213 and 300,913
     - 20,155 and 299,788
   * - global route overflow at the top (tracks)
     - 5
     - 4
   * - mutants, ``che_branch`` and top
     - 26 of 30 and 19 of 20; 26 of 30 and 18 of 20
     - 26 of 30 and 20 of 20; 26 of 30 and 18 of 20

The second balance keeps the tree's 339 cells and sizes 27 of its ``sg13g2_buf_16`` down, most of them to
``sg13g2_buf_8``, and the timing repair that follows it inserts 54 fewer ``sg13g2_buf_1``. The top's clock power falls
by 0.25 mW.
Release 1.4 draws 84.59 mW, 16.4% below release 1.2's 101.21 mW.

What failed or went unchecked
-----------------------------

- Sign-off's mutant bars are met with no mutant to spare at the top (26 of 30, 18 of 20 in control logic), with
  run 018's six survivors, which the locked bench cannot catch.
- The clock spread keeps 0.04 ns of margin at the slow corner. ``u_branch1`` is still 0.12 ns ahead of ``u_branch0``,
  and no attempt was made to delay its pin alone.
- The kit's extra DRC rules were left out at the top and in both release runs, as in every release since 1.0.
- ``.ci/run`` was not timed again for this run. Its last rehearsal took 26.7 minutes, above the aim of 20.
- Glitch power, sizing recovery and the enables of the time filter, noise tracker and pilot extraction stay as run 018
  left them: unmeasured and untried.
