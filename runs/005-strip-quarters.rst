005 The top strip by quarter
============================

Commits ``d6d5d17`` (before) and ``1cec419`` (after), 2026-12-23, ``che_top`` placed, then routed globally by
``make strip-top`` (``scripts/strip_quarters.tcl``) with the top's layer adjustments (Metal2 0.65, the rest 0.15). The
strip is 3,969 um by 122 um at 56% before placement. Review finding DR-5 asked for the utilization of each quarter, the
congestion and the placed timing.

With every bus station and product-stage register held in a region above its partition, the strip overflowed by
35,100 tracks, three quarters of it over the two east quarters:

.. code-block:: text

   quarter  x range (um)         cells  flip-flops  util (%)  overflow edges  overflow tracks  worst usage (%)
   0            3.8 to   996.1    4622         399      53.0             250              443              133
   1          996.1 to  1988.4    6013         507      67.2             940             4238             1000
   2         1988.4 to  2980.7    6531         472      69.2            2607            10298             1000
   3         2980.7 to  3973.0    5470         611      67.8            4420            20121             1000

The overflowing nets were nearly all repair buffers between ``u_product3``'s registers and its multiplier, which stood
1,100 um apart. A region is closed to every cell that is not in it, and the product stage's gates carry no module name
after synthesis, so only its registers could be held and the gates had to sit outside. A taller strip (45%, 152 um) made
it worse (46,179 tracks), since it spread the same split further. The worst usage of 1000% lies in gcells just inside a
partition's north edge, where the abstract leaves no tracks and only pin access wires go.

We now hold only the bus stations, the west port and the east end in regions, and leave each product stage to the
placer (commit ``1cec419``). The partition's output pins and the segment's output stations keep it over its own
partition: the median x of each stage's registers is 592, 1,502, 2,328 and 3,231 um, one in each segment.

.. code-block:: text

   quarter  x range (um)         cells  flip-flops  util (%)  overflow edges  overflow tracks  worst usage (%)
   0            3.8 to   996.1    5003         459      58.4               0                0                0
   1          996.1 to  1988.4    6182         500      68.2               0                0                0
   2         1988.4 to  2980.7    5903         498      65.5               2                2              104
   3         2980.7 to  3973.0    5020         532      61.1             169              480              133
   overflow: 482 tracks on 171 gcell edges; worst 133% at (3682.8, 1587.6) um, usage 32 of 24 tracks
   congestion map, 40 x 6 bins of 99 x 24 um from y 1460.4 um, fullest bin 70 tracks
     |...........................1........49..|
     |....................................56..|
     |....................................66..|
     |....................................79..|
     |....................................25..|
     |....................................34..|
   router's total overflow: 575 tracks

.. list-table::
   :header-rows: 1

   * - top, placed
     - WNS (ns)
     - quarters (util %)
     - overflow (tracks)
     - worst gcell
   * - stations and product stages held (``d6d5d17``)
     - 0.367
     - 53, 67, 69, 68
     - 35,100 in the report
     - 1000%
   * - stations and ends held (``1cec419``)
     - 0.596
     - 58, 68, 66, 61
     - 482 in the report, 575 by the router
     - 133%

Once every port had a buffer (run 007), the east port's buffers could not stand inside the fenced east end and
were placed 300 um west of it, at x = 3,660 um, so the port's 57 wires crossed the output stations and the overflow
rose to 1,698 tracks (commit ``424ecae``). A port buffer whose cells all stand in one region now joins that region
(commit ``d4035e2``):

.. list-table::
   :header-rows: 1

   * - top, placed
     - WNS (ns)
     - quarters (util %)
     - overflow (router, tracks)
   * - port buffers outside the end regions (``424ecae``)
     - 0.178
     - 57, 65, 68, 63
     - 1,698
   * - port buffers in the end regions (``d4035e2``)
     - 0.514
     - 57, 65, 68, 63
     - 570
   * - the same over the routed partition's views (``569f039``)
     - 0.428
     - 
     - 745

What still overflowed was one column of the strip at x = 3,600 to 3,800 um, where the output stations of the east
segment, holding the buses of branches 0 to 2, stood at its east third beside ``u_product3`` and the four-way sum. With
each segment's output stations in the middle of the segment instead, west of its product stage, the global route is
clean (commit ``2990c07``, over the routed partition's views):

.. code-block:: text

   quarter  x range (um)         cells  flip-flops  util (%)  overflow edges  overflow tracks  worst usage (%)
   0            3.8 to   996.1    5071         458      58.6               0                0                0
   1          996.1 to  1988.4    5690         474      63.7               0                0                0
   2         1988.4 to  2980.7    5667         510      64.9               0                0                0
   3         2980.7 to  3973.0    4942         547      61.7               0                0                0
   router's total overflow: 0 tracks

.. list-table::
   :header-rows: 1

   * - top, placed over the routed partition's views
     - WNS (ns)
     - quarters (util %)
     - overflow (router, tracks)
   * - output stations at the east third (``569f039``)
     - 0.428
     - 
     - 745
   * - output stations in the middle (``2990c07``)
     - 0.810
     - 59, 64, 65, 62
     - 0

The quarters are 59 to 65% full after placement and repair, against 56% before, and the product stages still sit
over their own partitions (median x of their registers 529, 1,591, 2,363 and 3,176 um in a scratch run of the same
flow).

Not checked: the placed timing with a clock tree, and the map against detailed routing. The top was not taken past
global route.
