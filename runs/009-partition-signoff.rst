009 First whole sign-off of the partition
=========================================

Commit ``e1695b7``, 2026-12-23. A clean clone built ``make final-branch gds-branch`` on 8 threads, and ``signoff run
signoff/che_branch.toml --record`` judged it on 6 cores in 11 minutes. The verdict was SIGNOFF PASS, with 28 checks
passed and ``frozen``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` not applicable (the run wrote
``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 159 s
   PASS  rtl          7 of 7 items passed, 467 s
           note: not a full proof: 50 of 9982 compare points rest on 20000 random cycles (u_time_filter.filtered_i[0], ...)
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  drc          3 of 3 items passed, 670 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PASS che_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier whole run on a copy of the layout at ``2b0cfd3`` failed ``rtl``: 103 of 2,779 registers had no partner or
differed, all in arrays whose base is not 0 (``valid[2:15]`` in ``u_data_delay``) or that have two dimensions (the
interpolator's partial products). The RTL reader numbers such registers from 0 and synthesis keeps the declared index,
so ``valid[10]`` of one is ``valid[12]`` of the other. The equivalence proof of ``make prove-branch`` pairs them by
structure and passes, so the two modules are listed under ``[[retimed]]`` with that reason (commit ``3022c3b``), and
what they feed rests on sign-off's random runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func``
     - 1.365 ns
   * - hold slack, fast corner, ``func``
     - 0.141 ns
   * - clock latency, skew, slew at typical
     - 1.150 ns, 0.059 ns, 62 ps
   * - static IR drop
     - 0.08% (0.97 mV), fed over the 13 TopMetal1 pin shapes of each rail
   * - power in the workload run
     - 19.8 mW, of which clock 3.4 mW
   * - cells placed, synthesized
     - 17,345, 14,021
   * - coverage, mutants
     - 100% lines and branches, 90% (control 100%)
   * - die
     - 977.28 x 1,466.64 um

The drop is that of the partition alone, fed at its own TopMetal1 pins; the top's share comes from the top's run. The
SRAMs are the kit's black boxes in DRC and LVS, and the density rules were not run.
