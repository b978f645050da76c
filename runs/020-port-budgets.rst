020 Partition port budgets at the routed top
============================================

The partition is closed to port budgets that count from the mean clock arrival at its registers, and the hand-off
gives them to chip integration. Nothing compared them with what the routed top delivers: sign-off holds each level to
its own entries, and flat timing only sees the sum of both sides. A new own check, ``make check-port-budgets``, reads
the flat routed design of both levels, one corner a run, and measures at every pin of the four partition instances the
latest and earliest input arrival, or the output delay that the top's required time leaves, from that instance's mean
clock arrival. It judges ``in_*``, ``out_*`` and ``rst_n`` in mode ``func`` and the scan ports in ``shift``, against the
budgets in ``signoff/che_branch.toml``, and it runs in ``make signoff``. A budget list tighter than the design
(``tests/cases/port_budgets_tight.txt``) and a list with an unparsed line must both fail, and do.

Release 1.4
-----------

On release 1.4's layout (commit ``419a82d``, the same DEFs as run 019) with sign-off's parasitics from
``signoff run --only slack`` of each level, the check failed at every run:

.. code-block:: text

   BUDGET in_*   input  func slow: 148 pins, most 4.476 ns (u_branch0/in_restart) against 1.5, least 0.353 ns (u_branch3/in_data[18]) against 0.0
   BUDGET out_*  output func slow: 196 pins, most 7.175 ns (u_branch2/out_data[18]) against 6.0, least 0.224 ns (u_branch2/out_data[1]) against 0.0
   BUDGET rst_n  input  func slow: 4 pins, most 3.398 ns (u_branch3/rst_n) against 2.5, least 2.095 ns (u_branch1/rst_n) against 0.0
   port-budgets func slow: PORT BUDGETS func slow: 145 pins over their budget FAIL
   port-budgets func fast: PORT BUDGETS func fast: 1 pins over their budget FAIL
   BUDGET scan_* input  shift slow: 8 pins, most 4.531 ns (u_branch1/scan_in[0]) against 4.0, least 0.132 ns (u_branch0/scan_in[1]) against 0.0, 4 held constant
   BUDGET scan_* output shift slow: 8 pins, most 4.407 ns (u_branch0/scan_out[1]) against 4.0, least 0.238 ns (u_branch1/scan_out[1]) against 0.0
   port-budgets shift slow: PORT BUDGETS shift slow: 16 pins over their budget FAIL

Four budgets were missed, each for its own reason:

- ``rst_n``: the synchronized reset reached the partitions' pins through 17 buffers of the top's reset tree, which also
  feeds the top's 2,078 flip-flops. The budget's derivation counts the synchronizer, the test-mode multiplexer and a
  repeated line along the strip, and no tree.
- The symbol fields of ``u_branch0`` (``in_restart``, ``in_pilot_phase``, ``in_echo_delay``, ``in_noise_shift``, and in
  a trial layout ``in_pilot_sign`` too): ``u_branch0`` has no station on its in bus, so these come straight from the
  logic that forms them from the symbol start. The symbol start leaves the west port register, crosses the strip to the
  register port above ``u_branch1`` and comes back. No strip register sits above the pin, as the 1.5 ns budget
  assumes.
- ``out_*``: each bit fans out across the product stage, whose first register takes a partial product of it. The
  6.0 ns budget came from the first placement's 4.73 ns to that register's input. In the routed top the fan-out of
  ``u_branch2/out_data[18]`` alone is a chain of seven small inverters that repair built for a path with slack to
  spare, about 2.9 ns.
- Scan ports: the tester already takes 4.0 ns at the top's pins, and the top's pin buffer and route add up to 0.53 ns,
  so the 4.0 ns on the partition's side could never hold.

Fix
---

``rst_n`` is mended in the top, since a budget re-derived from the tree (about 4 ns) would leave the partition's own
reset path about 0.5 ns of slack, under its 0.6 ns floor. The top's placement (``flow/place.tcl``, section PARTITION
RESET) now puts two ``sg13g2_buf_8`` on the synchronized reset beside the multiplexer, before the timing-driven
placement: one drives the four partitions' pins, and the top's reset tree is built below the other. Both are
dont_touch. A first trial with the partition buffer alone lost it, since the placement's repair removed it and merged
the pins back into the tree. A second trial kept it but left it below the tree, since its input was still one load
among 2,077 (``u_branch2`` 2.877 ns on the flow's parasitics). With the second buffer, the worst pin read 1.850 ns.

The other budgets are re-derived from the routed top of release 1.4 with margin, and the partition is closed to them:

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.4 (ns)
     - release 1.4's top delivered (ns)
     - now (ns)
   * - ``in_mode``, ``in_restart``, ``in_pilot_sign``, ``in_pilot_phase``, ``in_time_filter``, ``in_echo_delay``,
       ``in_noise_shift``
     - 1.5
     - 4.48
     - 5.5
   * - ``in_valid``, ``in_data``, ``in_symbol_start``
     - 1.5
     - 0.83
     - 1.5
   * - ``out_*``
     - 6.0
     - 7.18
     - 8.0
   * - ``rst_n``
     - 2.5
     - 3.40
     - 2.5, with the reset split
   * - scan ports
     - 4.0
     - 4.53
     - 5.5

The partition registers every input at its pin, so the looser symbol fields cost it nothing. ``out_*`` leaves 1.7 ns
to the partition's output registers, which sit at the pins and need about 0.7 ns. With that constraint, the
partition's global route ended 16 tracks over the adjusted capacity in the east column, one track on each of 16 edges,
where it had ended at none. The detailed router cleared them with no violation, so the partition's overflow limit is
now 20 tracks, as the top's is.

Run 020
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6`` ran in a clean clone at commit ``9c829de`` on
2026-12-25 from 17:03 to 18:22 UTC (79 min). The clone stood away from the project's checkouts, so sign-off found no
locked files to compare there and marked ``lock`` not applicable. The release runs below ran in the same clone beside
the checkouts, where ``lock`` is compared.

.. code-block:: text

   SIGNOFF PASS che_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   port-budgets func slow: PORT BUDGETS func slow: 0 pins over their budget PASS
   port-budgets func fast: PORT BUDGETS func fast: 0 pins over their budget PASS
   port-budgets shift slow: PORT BUDGETS shift slow: 0 pins over their budget PASS
   port-budgets shift fast: PORT BUDGETS shift fast: 0 pins over their budget PASS
   port-budgets-bad: a budget tighter than the top fails, and so does an unparsed list PASS
   checks: 15 passed, 0 failed
   signoff: 0 of 5 steps failed

At the slow corner the worst pins were ``u_branch1/rst_n`` at 1.758 ns (budget 2.5), ``u_branch0/in_pilot_sign`` at
3.696 ns (5.5), ``u_branch1/in_data[13]`` at 0.831 ns (1.5), ``u_branch1/out_data[19]`` at 6.830 ns (8.0) and
``u_branch2/scan_in[0]`` at 4.562 ns (5.5). The earliest was ``u_branch0/scan_in[1]`` at 0.037 ns at the fast corner
(least 0.0). The routed partition proved equivalent to the RTL, the strict antenna deck found 0 markers, and every
other own check passed.

Release runs
------------

The same clone was then moved beside the project's checkouts, and ``signoff run signoff/<level>.toml --release`` ran
for each level on run 020's build, each with its own output folder. The first attempt failed sign-off's ``record``
check at ``che_branch``, because the clone's ``runs/signoff.csv`` had been reset to release 1.4's figures after
``--record`` had rewritten it (setup 1.0202 ns against the recorded 1.6672 ns). With the rewritten file, which is the
one committed, both passed, ``lock`` included:

.. code-block:: text

   SIGNOFF PASS che_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults      (571 s)
   SIGNOFF PASS che_top: 31 passed; not applicable: frozen, rebuilt, faults                 (1,548 s)

Run 019 and run 020
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - port budgets at the routed top, slow corner
     - 145 pins over (``rst_n`` 3.398 ns against 2.5)
     - 0 pins over (``rst_n`` 1.758 ns)
   * - setup and hold in the partition's sign-off (ns)
     - 1.667, 0.136
     - 1.020, 0.137
   * - the partition's worst setup path
     - bank 0 read data into its register
     - ``out_valid`` against the 8.0 ns output budget
   * - setup and hold at the top (ns)
     - 0.992, 0.077
     - 2.135, 0.077
   * - flat timing, ``func`` setup, ``shift`` setup and fast hold, sign-off's parasitics (ns)
     - 0.979, 7.555, 0.046
     - 1.069, 8.990, 0.057
   * - clock spread across both levels, slow and fast (ns)
     - 0.260, 0.151
     - 0.286, 0.134
   * - power, chip; a partition; the top's cells (mW)
     - 84.593; 15.797; 21.405
     - 85.639; 15.952; 21.831
   * - workload energy, chip (nJ over 362,310 ns)
     - 30,649
     - 31,028
   * - idle over load
     - 1.1% (0.823 over 76.406 mW)
     - 1.0% (0.795 over 77.762 mW)
   * - IR drop, partition and top
     - 0.108%, 0.92%
     - 0.067%, 0.95%
   * - placed cells, partition and top
     - 18,406 and 20,155
     - 18,582 and 20,459
   * - global route overflow, partition and top (tracks)
     - 0 and 4
     - 16 and 0
   * - mutants, ``che_branch`` and top
     - 26 of 30 and 20 of 20; 26 of 30 and 18 of 20
     - 26 of 30 and 20 of 20; 26 of 30 and 18 of 20

The top's worst path is now a register port read data output, since the partitions' reset no longer crosses the top's
tree. Power rose by 1.0 mW (1.2%): 0.155 mW in each partition and 0.43 mW in the top's cells. The units behind the
rise were not broken down. The block stays 5.4 mW under the 91.0 mW target.

What failed or went unchecked
-----------------------------

- The clock spread across both levels is 0.286 ns at the slow corner against the 0.30 ns that the budgets assume, so
  0.014 ns of margin is left, less than run 019's 0.04 ns. No attempt was made to widen it.
- The partition's global route now ends with 16 tracks of overflow, which detailed routing cleared in this run and in
  the trial; the limit of 20 rests on those two routes.
- The budgets of the symbol fields, ``out_*`` and the scan ports are the routed top's figures with margin, not
  derivations from the strip's segments. A later top must pass ``make check-port-budgets`` to keep them.
- Sign-off's mutant bars are still met with no mutant to spare at the top, with the survivors of run 018.
- The kit's extra DRC rules were left out at the top and in the release runs, as in every release.
- Release 1.4's checksums (``eco/release_1.4.checksums``) are of commit ``03851e4``, and the head's layout now
  differs from them. No checksums were written for this layout.
