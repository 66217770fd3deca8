Run 43: a clean build of the committed flow that detailed routing leaves open
===========================================================================

Run 43 is ``make signoff`` from a clean checkout of ``9a491c3`` at 8 threads.
Commit ``2d6f961``, which bounds detailed routing at 40 iterations and routes
the nets of any violation left again, was taken into the checkout during
global routing, so the routing stage is that commit's. Every stage before
detailed routing gave exactly run 41's figures:

.. code-block:: text

   4_2_timing.txt    worst slack max 0.7    worst slack min -5.0
   5_1_grt_timing.txt worst slack max -19.9  tns max -57.7  worst slack min -0.2  overflow 0
   5_1_shift_hold    worst slack min 5.0

The global routes time every scan input at 9.3 ps or more of hold, where run
38's read -12.3 ps in sign-off, because the port budgets are now read over the
parasitics (see :doc:`41_eco_balance`).

Detailed routing
----------------

Detailed routing again stopped converging near the end. It fell to eight
violations by its 29th iteration and kept them to the 40th:

.. code-block:: text

   48842 13618 11708 1467 748 570 485 445 347 316 235 121 104 60 51 51 11 11 11 11
   11 10 10 10 10 10 10 9 9 8 8 8 8 8 8 8 8 8 8 8
   Viol/Layer          M2     M3     M4
   Metal Spacing        0      1      3
   Short                1      0      3

All eight lie in one spot of 0.7 by 2 um at x 76.5 to 77.2 um, y 1.0 to
3.0 um, in the first four rows above the write-lane 0 pins. Most are M4 wires
against the M4 pads of the ``VSS`` and ``VDD`` via stacks under the M5 straps
at x 76.92 and 77.11 um. The nets are lane nets (``phy_rd0_data[47]``,
``phy_rd0_data[204]``, the lane 0 clock branch ``wr_lane0_branch_1``) and
local nets of the cells there. The rows along the south edge are nearly full.
On the global-route database the cell area in the first 16 rows (4.32 um),
taken in 5.4 um columns (one strap pitch), is 91% to 101% of the row area,
against the 60% density that global placement aims at. Over the whole edge,
the write-lane cells (output buffers, inverters, SDFHx4 launch flops and their
multiplexers) take 60% of the first four rows, the host write buffer's flops
11% and other cells 20%.

The two reroute rounds removed the wires of the nets named in the report and
routed them again with the rest fixed. Each took about 40 minutes and made the
spot worse:

.. code-block:: text

   route: reroute round 1 clears 9 of 11 nets in violation
   188 72 56 49 49 23 23 17 17 17 17 16 16 15 15 15 15 15 15 15 15 15 15 15
   route: reroute round 2 clears 11 of 13 nets in violation
   245 90 51 44 44 22 22 22 22 22 22 21 21 20 20 20 20 20 20
   route: 20 routing violations after 0 antenna rounds

The reroute was taken out again (commit ``02ddd49``) and the 40-iteration
bound kept. The eight violations before the reroute were not saved, so run 43
goes on with 20.

ECO
---

The ECO stage wrote 969 swaps:

.. code-block:: text

   eco: before
   worst slack max -36.9
   worst slack min -4.7
   eco: core_clk sinks 258.9 to 349.6 ps, round 1
   eco: core_clk sinks 274.1 to 349.6 ps, skew 75.4 ps
   eco: write lane 0 setup -15.4 ps, hold -0.6 ps
   eco: write lane 0 setup 0.3 ps, hold -20.2 ps with the leaves slowed
   eco: write lane 0 setup -1.5 ps, hold -2.3 ps balanced
   eco: write lane 1 setup -9.8 ps, hold -4.7 ps
   eco: write lane 1 setup 2.7 ps, hold -10.8 ps with the leaves slowed
   eco: write lane 1 setup 0.0 ps, hold -0.2 ps balanced
   eco: after
   worst slack max 2.0
   worst slack min 7.9

Sign-off and own checks
-----------------------

The sign-off command read SIGNOFF FAIL. Routing, DRC and LVS fail on the
spot alone, and timing misses only at the write-lane outputs at SS:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
   fail output_setup/func/SS: -0.001975 ns (at least 0), u_wr_lane0.phy_data[196]$_DFFE_PP_/QN to phy_wr0_data[196];
        65 of 1253 endpoints miss
   fail output_hold/func/SS: -0.002019 ns (at least 0), u_wr_lane0.phy_data[203]$_DFFE_PP_/QN to phy_wr0_data[203];
        51 of 1253 endpoints miss
   FAIL  lvs          6 of 7 items passed
   fail shorts: 2 shorts: VDD to _003224_ to phy_rd0_data[204] to wr_lane0_branch_1_net, _003231_ to _018986_
   FAIL  drc          3 of 5 items passed
   fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (77.12, 1.34) in hpp, (77.22, 1.34) in hpp, (77.12, 1.90) in hpp ...
   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (76.98, 2.14) in hpp, (76.98, 2.15) in hpp
   FAIL  routing      4 of 8 items passed
   SIGNOFF FAIL hpp (not signed off): 23 passed; failed: routing, drc, lvs; open: slack

The scan input that run 42 missed by 12.7 ps now meets hold, and hold inside
the block is +7.9 ps at SS and +2.8 ps at FF in both modes. The own checks
passed but the lane report, which reads the same write-lane miss:

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0          289      -2.0      -2.0     -13.0      -6.1      20.2
   wr1          289       0.0      -0.2     -12.6      -6.5      15.2
   FAIL: write lane 0 misses the tck window, write lane 1 misses the tck window

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 42
     - Run 43
   * - Setup at SS inside, write-lane outputs (sign-off)
     - +0.3 ps, met
     - +2.0 ps, -2.0 ps
   * - Hold at SS, FF inside, write-lane outputs at SS (sign-off)
     - -12.7, -5.2 ps (one scan input), met
     - +7.9, +2.8 ps, -2.0 ps
   * - Write lanes 0 and 1 at SS, worst of setup and hold (lane report)
     - +0.3 ps, +0.6 ps
     - -2.0 ps, -0.2 ps
   * - Write lanes at FF (lane report)
     - at least +5.9 ps
     - at least +2.9 ps
   * - ``core_clk`` skew at SS (clock check)
     - 74.7 ps, 267.1 to 341.8 ps
     - 75.4 ps, 274.1 to 349.6 ps
   * - Routing violations, DRC, LVS
     - none, pass, pass
     - 5, fail, fail (one spot)
   * - SLVT share, utilization
     - 3.36%, 63.06%
     - 3.17%, 63.13%

The clock check now passes at SS and FF, since the flow no longer inserts the
dead buffer of run 38. Scan shift through the 16 chains, the four-state reset
simulation, the final floorplan and scan check, the SLVT share and utilization
passed.

Next
----

The spot needs room, not another route. A placement trial on run 43's pin
database, not committed, kept every other cell out of the ten rows of the
write-lane stacks (up to y 3.78 um) during global placement only. After
detailed placement the first four rows held no host write-buffer flop, and the
fullest 5.4 um column of the first 16 rows fell from 84% to 74%. A blockage
kept in the database fails the placement check, because the tap and end cells
in those rows lie under it. In run 43 the share of cells other than the lanes' and the write
buffer's in the first four rows rose from 6% after placement to 20% after global
routing, as the tree, repair and hold stages added and moved cells, so the rows
must stay closed through those stages as well.

Commit ``32e5f3c`` therefore covered only the free sites of those ten rows,
1,115 gaps between the lane, tap and end cells, with blockages that stay in
the database. On run 43's pin database the placement check passed, no lane
cell moved, other cells took 0.3% of the first four rows (17% in run 43), the
fullest column of the first 16 rows was 75% and the setup estimate after
detailed placement was -67.7 ps (run 43: -67.4 ps). The tree stage then
stopped while it stepped the ``core_clk`` leaves:

.. code-block:: text

   cts: rck1, 2 of 114 leaves moved toward 206.7 ps
   Error: cts.tcl, 619 domain error: argument not in valid range

The leaf step averages the mid arrivals of the registers below each leaf. A
second tree run on the same placement, with the arrivals printed where the sum
fails, showed registers of the copy staging with no clock arrival at all after
the leaf trim (``u_migrate.stage_check_q[21]$_DFF_P_/CLK late -INF early INF``,
and others of ``stage_check_q``). Why the trim left them without a clock was
not found, and the blockages were taken out again (commit ``a44d286``, reverting ``32e5f3c``).

Not run
-------

Run 43's eight violations before the reroute rounds were not saved, so no
layout with fewer violations exists for this flow. No ECO fixes the routing
spot.
