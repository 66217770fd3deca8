Run 48: strips over the via columns below the copy banks
=========================================================

Run 48 is ``make signoff`` from a clean checkout of ``d13060d`` at 8 threads,
carried forward to ``67a04c8`` after its first detailed placement failed. It
tests two changes against run 47:

- Global placement keeps a strip 2.4 um wide and 8 um deep below each copy
  bank free of cells, over the grid's via column nearest the bank's pin edge
  (x 77.08 um below copy bank 1, where runs 46 and 47 held their last
  routing violations).
- The shift hold repair leaves 10 ps on the global routes in place of 5 ps,
  because run 47's detailed routes took up to 5.7 ps from the read-lane
  inputs (``phy_rd1_data[240]`` read -0.7 ps at FF in sign-off).

The strips
----------

The first version covered the whole strip with one blockage each, and
detailed placement stopped on the tap cells under it:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (12).
    TAP_TAPCELL_ROW_44_6150
   ...
   [ERROR DPL-0033] detailed placement checks failed.

A blockage over a placed cell fails the legalizer's row check, so the strips
now close only the free sites of each row, as the lane-row blockages do
(``67a04c8``). The run went on from global placement:

.. code-block:: text

   place: via column at x 17.68 um kept free below u_migrate.g_bank\[0\].u_copy_ram.u_macro
   place: via column at x 77.08 um kept free below u_migrate.g_bank\[1\].u_copy_ram.u_macro
   place: via column at x 190.48 um kept free below u_migrate.g_bank\[2\].u_copy_ram.u_macro
   place: via column at x 233.68 um kept free below u_migrate.g_bank\[3\].u_copy_ram.u_macro

Counted in 4 by 4 um bins on the global-route databases, the two bins of the
spot went from 87% and 56% of their area in cells (381 and 251 pins) in run
47 to 47% and 21% (220 and 86 pins). The bins around them took the rest, none
above 89%. Placement and global routing compare with run 47 as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 47
     - Run 48
   * - Setup at detailed placement (SS)
     - -67.7 ps
     - -68.4 ps
   * - Setup, hold at global route
     - -11.6, +7.5 ps
     - -2.0, +1.8 ps
   * - Global-route overflow, usage
     - 0, 33.14%
     - 0, 33.25%
   * - Shift hold buffers
     - 160 + 2
     - 226 + 1 (10.1 ps left)

The shift repair's first pass moved one cell 22.2 um in legalization, against
4.0 um in run 47.

Detailed routing
----------------

Detailed routing converged more slowly than in run 47, and from its 12th
iteration ran on about one thread, 5 to 10 minutes an iteration:

.. code-block:: text

   run 47  48031 12984 10614 1847 1052 899 865 827 738 580 485 330 214 160 76 76 23 23 18 12 12 8 ... 7
   run 48  42150 14031 12388 3149 2450 2237 2156 2119 1692 1622 1555 944 447 197 212 129 130 486 92 49 25 25 25 14 8 8 6 5 5 5
   route: 5 routing violations after 0 antenna rounds

The router stopped after 30 iterations and 3 h 21 min (elapsed), with
5 violations one via column east of run 47's spot, at copy bank 1's pin edge
(x 81.58 um) and beside the strip:

.. code-block:: text

   Short                  (82.471, 16.956) - (82.535, 16.974) on M2
   Short                  (81.607, 17.658) - (81.743, 17.676) on M2
   Short                  (82.435, 18.000) - (82.535, 18.018) on M2
   Metal Spacing          (82.425, 17.296) - (82.440, 17.297) on M3
   Lef58CutSpacingTable   (82.692, 17.592) - (82.710, 17.616) on V3

The strip cleared the column it covers, and the crowding moved to the next
column, whose M3 stripes lie 0.75 um east of the bank's pin edge. The nets
there include a read-data net of copy bank 0 (``u_migrate.g_bank[0].u_copy_ram.rdata[48]``).

The routing repair then stopped in its incremental global route, with the
wires of every net removed:

.. code-block:: text

   mend: round 1 moves 13 cells and placement 14 in all
   mend: round 1 removes the routes of 88568 nets
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The other incremental routes of the flow allow congestion, and the detailed
router that follows routes every net again, so the repair's global route now
allows it too (``265272d``), and run 48 went on from its routed database with
``make signoff`` of that commit. The repair's second routing followed the pace
of the first and was stopped after its fifth iteration:

.. code-block:: text

   41536 14435 12160 3121 2349

The ECO, the final stages and sign-off of run 48 were not run, and none of
its timing is read here. Run 47 stays the best routed database.

Next
----

The spot moves with the strip, so a strip over one column is not enough. The
corner between copy bank 1's inner via column and its pin-edge column (x 75.9
to 83.6 um) carries the bank's pin nets, copy bank 0's read data on its way
east, the host write-buffer flops and the read-lane 0 hold buffers. The next
placement should take cells out of that whole corner, or cap its density,
and be judged by detailed routing from a clean run, since global routing
shows no overflow there in either run.

Write lane 1 at FF, on run 47's database
----------------------------------------

While run 48 routed, the ``tck1`` path of run 47's routed database was timed
with each of its cells one threshold flavour away, in one session at SS and
one at FF, with the ECO's swaps applied. Each step moves ``tck1`` 2.3 to 4.2
times as far at SS as at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Swap
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
   * - none (run 47)
     - +0.15
     - +1.81
     - -0.25
   * - ``tck`` output buffer, LVT to RVT
     - +6.32
     - -5.24
     - +1.68
   * - clock gate, SLVT to LVT
     - +3.51
     - -2.27
     - +0.95
   * - ``wr_lane1_tck_delay_1``, LVT to SLVT
     - -3.64
     - +6.31
     - -1.31
   * - ``wr_lane1_tck_delay_0``, RVT to LVT
     - -8.13
     - +11.51
     - -3.78

After balancing, lane 1 has 2.0 ps between its SS setup and hold. Meeting FF
setup needs ``tck1`` about 0.5 ps later at FF, which costs about 1.5 ps of SS
hold, and the smallest step is about 1 ps at FF. No single step meets all
three limits, and none of the pairs does either when their single-step figures
are added (pairs were not timed), so the ECO cannot mend this bit without
moving the earliest bits of the lane as well. The latest bit,
``phy_wr1_data[83]``, is late at both corners because its flop is the farthest
sink of its leaf (9.7 ps of wire at FF), and its flop, inverter and output
buffer are all SLVT.
