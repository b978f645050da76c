001 First synthesis at 3, 4 and 5 taps
======================================

Commit ``28911a5``, 2026-12-23. Synthesis of ``che_branch`` at the slow corner with ``FREQ_TAPS`` set to 3, 4 and 5
(``make synth-branch FREQ_TAPS=N``), and of ``che_top`` over the 4-tap partition. Slack is by ideal clocks and wires
estimated by fanout, before any repair.

The tap count is the sizing parameter of the partition, set once to bring it nearest the planned 16,000 cells. Every
other part of the partition stays the same across the three runs, so the step between them is the frequency
interpolator alone: about 1,100 cells and 16,000 um2 for each tap of a phase.

.. list-table::
   :header-rows: 1

   * - level
     - taps
     - cells
     - logic cells (no buffers, ties)
     - registers
     - cell area (um2)
     - worst slack (ns)
   * - ``che_branch``
     - 3
     - 11,806
     - 11,297
     - 2,662
     - 216,565
     - 0.433
   * - ``che_branch``
     - 4
     - 12,883
     - 12,392
     - 2,805
     - 232,223
     - 0.696
   * - ``che_branch``
     - 5
     - 14,043
     - 13,463
     - 2,948
     - 248,972
     - 0.972
   * - ``che_top``
     - (4)
     - 15,057
     - 14,100
     - 1,808
     - 
     - -1.890

Cell area is the synthesized area less the three SRAMs (791,838 um2 together). The top's area is left out, since its
report counts the four partitions' outlines.

Decision
--------

We set ``FREQ_TAPS`` to 5 (commit ``0bc2f16``). At 14,043 cells, and with the 830 hold cells of the SRAM inputs still to
come, the partition is nearest 16,000. A cell averages 17.7 um2 at 5 taps, below the 20 to 22 um2 of the plan, so the
outline is derived from the netlist's own area rather than from the count (run 002).

The top's -1.890 ns is the product stage, which multiplied the partition's output bus in the same cycle as the wire from
the pin. Run 004 follows it.

Not run: placement of the 3- and 4-tap partitions.
