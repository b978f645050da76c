003 First placements of both levels
===================================

Commit ``0bc2f16``, 2026-12-23, ``make place-top``: the 5-tap partition through placement, its views from the placed
design, then the top through placement. All slack here is by an ideal clock on estimated wires, and the hold figures come
before any hold repair.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - worst hold, fast (ns)
     - cells
     - cell area (um2)
     - utilization of the rows
   * - ``che_branch``
     - 0.551
     - 0
     - -0.301
     - 16,185
     - 307,307
     - 52.5%
   * - ``che_top``
     - -0.080
     - -0.094
     - 0.049
     - 17,862
     - 273,691
     - 57.0%

The partition's only misses are hold at the SRAM inputs (-0.73 ns at the slow corner), which the clock-tree stage
repairs. The top missed setup on ``scan_en`` into two partitions, a shift-mode path that the flow leaves free.

What the placement got wrong
----------------------------

The strip's placement regions held no cell. The scan swap replaces each flip-flop by a new instance, and the new one
joined no region, so every bus station and product-stage register was placed freely: ``u_product1``'s registers stood at
x = 493 um, 1,300 um west of the region above its partition. Global placement listed only the region ``top-level``.

Once the scan twins kept their regions (commit ``f75811f``), the top's reset, which fans out from the synchronizer in the
middle of the strip to registers now held at both ends, missed recovery by 5.44 ns through chains of one-drive buffers at
fanout 8:

.. code-block:: text

   Endpoint: u_output_port.cmb_data[22]$_DFF_PP0_ (recovery check against rising-edge clock clk)
       8    0.149    0.939    0.968   10.775 ^ rebuffer2850/X (sg13g2_buf_1)
                                      14.600   data arrival time
                                      -5.439   slack (VIOLATED)

A setup repair after the placement's design repair does not look at recovery paths. Cutting the repair's wires at
200 um at the top (``max_wire_length``) builds a proper tree, and the placed top then met with 0.37 ns (commit
``d6d5d17``). The partition keeps no limit: 200 um there cost 0.77 ns of setup slack for nothing.

.. list-table::
   :header-rows: 1

   * - top, placed
     - WNS (ns)
     - TNS (ns)
   * - regions empty (``0bc2f16``)
     - -0.080
     - -0.094
   * - regions held, no wire limit
     - -5.439
     - -198.9
   * - regions held, 200 um wire limit (``d6d5d17``)
     - 0.367
     - 0

Run 005 then found that the held product-stage regions overflowed the strip, and changed which cells are held.
