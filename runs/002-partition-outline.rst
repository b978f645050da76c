002 Partition outline from the first synthesis
==============================================

Commit ``0bc2f16``, 2026-12-23, ``che_branch`` at 5 taps, floorplan stage (``build/che_branch/reports/floorplan.rpt``).

The plan's outline of 970 by 1,455 um started at 58% (review finding DR-6), so the floorplan script now derives the
outline from the synthesized netlist. It counts every flip-flop as its scan twin, adds the 830 hold cells that the SRAM
inputs will need, divides by the target utilization of 52%, and adds the three SRAMs with their 10 um halos. The width
then follows from the aspect ratio of 1.5 with one row of margin to the die edge.

.. code-block:: text

   cell_area_um2 291829.9
   hold_cells 830
   hold_area_um2 13553.6
   free_area_um2 587275.9
   blocked_area_um2 825766.6
   core_um 969.60 1459.08
   die_um 977.28 1466.64
   aspect 1.501
   strip_width_um 175.1
   band_height_um 349.7
   utilization_pct 51.9

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - free area (um2)
     - utilization
   * - plan, before review
     - 970 x 1,455
     - 551,000
     - 58% at 20 um2 a cell
   * - derived, 5 taps
     - 977.28 x 1,466.64
     - 587,276
     - 51.9% (51.4% of the rows, floorplan check)

The east logic strip is 175 um wide, over the 100 um minimum that the script enforces, and the band above the stack is
350 um tall. A cell of the scan netlist averages 20.8 um2, inside the plan's 20 to 22 um2 once scan is counted.

Run 006 later widened the channel between the lower banks from 70 to 120 um, which takes 50 um from the band and leaves
the outline unchanged.
