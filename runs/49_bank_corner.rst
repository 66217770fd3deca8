Run 49: the copy-bank pin corners kept free
============================================

Run 49 is ``make signoff`` from a clean checkout of ``197ebd7`` at 8 threads.
It tests one change against run 48. Run 48's strip over the inner via column
below copy bank 1 emptied runs 46 and 47's spot, and its last routing
violations moved to the next via column, 0.75 um outside the bank's pin edge.
Global placement now keeps the rows below each copy bank free of cells from
the inner via column to 2.4 um past the pin edge, 8 um down from the bank:

.. code-block:: text

   place: x 12.68 to 18.88 um kept free below u_migrate.g_bank\[0\].u_copy_ram.u_macro
   place: x 75.88 to 83.98 um kept free below u_migrate.g_bank\[1\].u_copy_ram.u_macro
   place: x 186.62 to 191.68 um kept free below u_migrate.g_bank\[2\].u_copy_ram.u_macro
   place: x 227.87 to 234.88 um kept free below u_migrate.g_bank\[3\].u_copy_ram.u_macro

Counted in 2 by 2 um bins on the global-route database, the bins of copy
bank 1's corner (x 76 to 84 um, y 14 to 20 um) hold no cell, where run 48 had
82% and 97% in its two bins beside the strip (x 80 to 84 um, y 16 to 18 um).
The neighbouring bins east of the corner read 59% to 90%.

Placement and global routing
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 48
     - Run 49
   * - Setup at detailed placement (SS)
     - -68.4 ps
     - -68.3 ps
   * - Hold left by the tree repair
     - -7.8 ps
     - -18.4 ps
   * - Setup, hold at global route
     - -2.0, +1.8 ps
     - -2.2, +0.4 ps
   * - Global-route overflow, usage
     - 0, 33.25%
     - 0, 33.17%
   * - Shift hold buffers
     - 226 + 1 (10.1 ps left)
     - 217 + 1 (10.0 ps left)

Detailed routing
----------------

Detailed routing took 4 h 04 min (elapsed) and all 40 iterations, and
again ran on about one thread in its late iterations:

.. code-block:: text

   run 48  42150 14031 12388 3149 2450 2237 2156 2119 1692 1622 1555 944 447 197 212 129 130 486 92 49 25 25 25 14 8 8 6 5 5 5
   run 49  49718 14180 12380 2860 2133 1910 1735 1663 1544 1444 1263 1144 684 400 328 244 177 514 146 68 59 51 51 51 51 51
           47 47 10 10 10 10 8 8 8 6 6 6 6 5 5
   route: 5 routing violations after 0 antenna rounds

The five violations sit on the next via column west of the block (the VDD
strap at x 71.73 um), 6 to 7 um below copy bank 1, four of them on that
column's M4 pads:

.. code-block:: text

   Metal Spacing  (71.528, 16.212) - (71.632, 16.224) on M4   _048514_, VSS
   Metal Spacing  (71.720, 18.072) - (71.824, 18.078) on M4   VDD, net9540
   Short          (71.720, 15.936) - (71.824, 15.942) on M4   net4557, VDD
   Short          (71.720, 14.838) - (71.824, 14.856) on M4   u_migrate.g_bank[0].u_copy_ram.rdata[78], VDD
   Short          (73.129, 15.840) - (73.175, 15.858) on M2   net4671, net9694

Over runs 46 to 49 the last violations have sat on whichever via column next
to the free space carried the traffic: x 77.1 um in runs 46 and 47, x 82.5 um
in run 48 and x 71.7 um here. Taking cells out moved them each time, so cell
density alone is not their cause. The wires in them run east and west on M4
through the corridor between copy bank 1 (bottom at y 21.07 um) and the lane
band, among them copy bank 0's read data, and they meet the grid's M4 pads.
Each M5 strap of the grid is joined to every M2 rail by a stack through M3
and M4, so a VDD and a VSS strap 0.2 um apart put an M4 pad every 0.27 um of
height.
Global routing reads no overflow there in any of the four runs, although the
pads take a share of the M4 tracks at every via column.

The routing repair stage then started its full second routing:

.. code-block:: text

   mend: 5 violations after routing
   mend: round 1 moves 46 cells and placement 69 in all
   mend: round 1 removes the routes of 88268 nets

It was still running when this record was written. The ECO, the final stages
and sign-off of run 49 were not run, and none of its timing after global
routing is read here. Run 47 stays the best routed database.

The M4 count in the corridor
----------------------------

While the routing repair ran, global routing was run again on run 49's tree
database with the M4 capacity of the corridor (x 12 to 84 um, y 3.78 to
21.07 um) cut to 60% by a region adjustment, about what the pads take from the
tracks that cross a via column:

.. code-block:: text

   grt: overflow 31
   grt: before repair
   worst slack max -123.2

Run 49's own global route read no overflow and -69.1 ps at the same point.
The router reported the congestion at copy bank 1's pin edge (x 80.94 um,
y 53.01 um), among read-lane 0 data and copy bank 0 read data, so with fewer
M4 tracks below the bank the same wires find no other way past it. A different
count alone would move the failure into global routing.

Next
----

The corridor below copy bank 1 needs more M4 tracks, not a different count.
The grid connects the M2 rails to the M5 straps with a stack at every rail,
so each VDD and VSS strap pair (every 5.4 um) puts an M4 pad every 0.27 um of
height. Fewer stacks below the copy banks, or a wider gap between the banks
and the lane band, would free tracks there. Either is a grid or floorplan
change, to be checked against the static IR drop limit and judged first by
global routing with the corridor's M4 count cut as above, then by detailed
routing from a clean run. The corner block of this run stays, because it
keeps the bank's pin nets clear of cells.
