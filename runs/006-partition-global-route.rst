006 Global route of the partition
=================================

Commits ``918fad6`` to ``e3997cb``, 2026-12-23, ``che_branch`` from the clock tree to the global route
(``flow/global_route.tcl``). Each idea was judged at global route, which takes a few seconds, before any detailed route.

The first global route, with the 70 um channel between banks B and C and layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, overflowed by 3,058 tracks. Nearly all of it lay in the channel, where the pin rows of both
banks face each other (348 pins a bank on Metal2, off the track grid) and the pin registers and hold cells sit:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           56705         23741           41.87%             0 /  6 / 784
   Metal3           95853         39116           40.81%             8 /  0 / 1673
   Metal4          161262         44467           27.57%             0 /  2 / 108
   Metal5          359849         42516           11.81%             3 /  0 / 493
   Total           673669        149840           22.24%            11 /  8 / 3058

.. list-table::
   :header-rows: 1

   * - channel (um)
     - placement density
     - Metal2, Metal3
     - overflow (tracks)
     - where
   * - 70
     - 0.60
     - 0.65, 0.5
     - 3,058
     - channel, east strip
   * - 90
     - 0.60
     - 0.65, 0.5
     - 834
     - channel mouth, east strip
   * - 110
     - 0.60
     - 0.65, 0.5
     - 739
     - east strip (Metal2)
   * - 110
     - 0.55
     - 0.5, 0.5
     - 1
     - bank A's north-east corner
   * - 120
     - 0.55
     - 0.5, 0.45
     - 0
     - 
   * - 120, with port buffers and repair margins
     - 0.55
     - 0.5, 0.4
     - 2 after repair
     - bank A's north-east corner
   * - 120, and 20 um free at each bank's east corners
     - 0.55
     - 0.5, 0.4
     - 0
     - 

The wider channel costs the logic band 50 um of height and leaves the outline as it was. Metal2 keeps more tracks
than the 0.65 that served elsewhere, since this partition's vertical wires all pass the banks through one 175 um
strip. The last overflow was one or two tracks where the read data of bank A's east end turns into the strip, and the
repairs at global route had put their buffers right in that corner.

The router's final congestion table now decides: ``flow/route.tcl`` reads the last one from the global route's log and
stops on any overflow (seen to stop with "the global route overflows by 2 tracks"). The router's gcell report can
still list an edge or two at full use where the table shows none, and we go by the table.

Not checked: whether the detailed router would have closed the overflowing runs too. Each rejected run stopped at
global route.
