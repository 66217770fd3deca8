Runs 44 and 45: closed lane rows, one lane root, and the hold of the lane scan inputs
=====================================================================================

Run 44
------

Run 44 is ``make signoff`` from a clean checkout of ``fd73b4a`` at 8 threads,
2 hours 50 minutes from synthesis to the own checks. It differs from run 43
in three ways:

* The free sites of the ten write-lane stack rows (up to y 3.78 um) are
  covered by 1,115 placement blockages from global placement to the end of
  routing, so no other cell is placed among the lane cells (commit
  ``cee074b``).
* The tree stage never hangs a leaf on a net below itself, and gives a leaf
  that it delays twice a second delay buffer of its own name (commits
  ``9d4d52f`` and ``fd73b4a``). These were the two faults that stopped the
  tree stage on the blockage placement in run 43's trial. The second trim
  pass had hung a leaf below a leaf that had moved onto its net in the first
  pass, which left 16 registers of ``u_migrate.stage_check_q`` with no clock
  arrival.
* The write-lane root drives the eight leaves without branch buffers (commit
  ``a5db78f``). On run 43's final layout the window of a bit (setup plus hold
  slack at SS) was 18 to 22 ps on the ``tck`` leaf, 9 to 11 ps on the other
  leaves of its branch and -1.5 to 1.9 ps on the leaves of the other branch,
  whose path to the root was not shared with ``tck``. Those bits set lane 0's
  miss.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 43
     - Run 44
   * - Setup estimate after detailed placement
     - -67.4 ps
     - -67.7 ps
   * - ``core_clk`` after the tree stage
     - 70.6 ps, 280.7 to 351.3 ps
     - 61.5 ps, 291.0 to 352.6 ps
   * - Smallest write-bit window after the tree repair (estimate, SS)
     - 9.7 ps
     - 14.5 ps
   * - Setup, hold after the tree repair
     - +0.7 ps, -5.0 ps
     - +0.3 ps, -1.3 ps
   * - Setup, hold after global routing; overflow
     - -19.9 ps, -0.2 ps; 0
     - -11.6 ps, +7.5 ps; 0
   * - Fullest 5.4 um column of the first 16 rows after global routing
     - 91% to 101%
     - 84%
   * - First four rows: lane cells, other cells
     - 60%, 31%
     - 56%, 9%
   * - Detailed routing
     - 8 violations from iteration 29 to 40
     - no violation after 17 iterations (58 minutes)

Detailed routing converged:

.. code-block:: text

   45737 12215 9851 1005 454 235 181 103 61 46 34 30 28 27 27 27 0

The ECO stage wrote 922 swaps and balanced the lanes at SS, but left hold
short inside the block:

.. code-block:: text

   eco: before
   worst slack max -40.8
   worst slack min -2.8
   eco: core_clk sinks 271.3 to 345.6 ps, skew 74.3 ps
   eco: write lane 0 setup 1.2 ps, hold 2.2 ps balanced
   eco: write lane 1 setup -19.2 ps, hold 1.7 ps
   eco: write lane 1 setup 1.2 ps, hold -17.3 ps with the leaves slowed
   eco: write lane 1 setup 1.1 ps, hold 1.0 ps balanced
   eco: after
   worst slack max 2.6
   worst slack min -16.7

Sign-off read SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst _092067_/A2 0.3205 ns (at most 0.32)
   OPEN  lvs          wells: 331 n-wells reach no tap (fill every row): 195.831,2.43 um, ...
   OPEN  slack        hold/func/SS -0.016652 ns, u_host_if.g_write[0].entry_lower_q[217]$_DFF_P_/QN
                      to u_wr_lane1.phy_data[178]$_DFFE_PP_/SI; 8 of 35330 endpoints miss
                      output_setup/func/FF -0.000338 ns, u_wr_lane1.phy_data[83]$_DFFE_PP_/QN to phy_wr1_data[83]
                      hold/shift/FF -0.004252 ns, phy_rd0_data[128] to u_rd_lane0.capture_data[128]$_DFF_P_/D;
                      14 of 35330 endpoints miss
   FAIL  routing      pending/*: nothing fails under the pending row hpp:routing: remove the row
   FAIL  drc          pending/*: nothing fails under the pending row hpp:drc: remove the row

Routing and DRC are clean, and fail only because the pending rows of run 43
still stood. The causes of the rest:

* Wells. The blockages stayed in the database through the filler stage, so
  no filler went into the gaps between the lane cells, and the n-wells of
  those cells reached no tap.
* Hold at the lane scan inputs. Some of lane 1's flops take their scan input
  straight from a host write-buffer flop, whose gated clock arrives about
  70 ps ahead of the lane leaf. The ECO slowed that leaf to balance the lane
  against ``tck`` and took 17 ps of hold from those inputs.
* Slew. Two pins read 320.5 ps against the library's 320 ps at SS. The ECO's
  own extraction put them just under.
* Lane 1 at FF. One bit is 0.3 ps late at FF. The balancing is done at SS
  alone.
* Shift hold at FF. The read-lane inputs of lane 0 miss by up to 4.3 ps at FF
  in ``shift``. The shift hold repair after global routing gives them a 5 ps
  margin on the estimate, which the routed wires did not keep.

The own checks passed but the lane report (lane 1 at FF):

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0 (SS)     289       1.0       2.4     -12.3      -7.3      22.4
   wr1 (SS)     289       0.5       1.5     -13.1      -7.0      23.2
   wr0 (FF)     289       2.1       9.8     -14.3       0.5      18.6
   wr1 (FF)     289      -0.3       9.5     -14.0       2.3      16.9

The clock check passed (``core_clk`` 74.3 ps, 271.3 to 345.6 ps at SS;
``rck0`` 14.7 ps and 221.8 ps, ``rck1`` 28.6 ps and 208.0 ps), as did scan
shift through the 16 chains, the four-state reset simulation, the final
floorplan and scan check, the SLVT share (3.07%) and utilization (63.03%).

Run 45
------

Run 45 takes run 44's checkout forward to ``b9b6137``, whose ECO and filler
scripts answer the misses above (commits ``a44db50`` and ``6424eb7``), and
reruns ``make signoff`` in the same folder. The stages up to detailed routing
were unchanged and were kept, so run 45 is the committed ECO, filler, final,
view and sign-off stages on run 44's routed database.

The ECO stage now gives the paths into each lane leaf's flops up to 20 ps of
hold before it slows the leaf, mends hold and near-limit slew at the end, and
adds two sessions at FF:

.. code-block:: text

   eco: write lane 1 setup 1.1 ps, hold 1.0 ps balanced
   eco: 1 swaps for hold
   eco: 6 drivers made faster for slew
   eco: after
   worst slack max 2.6
   worst slack min 5.4
   eco: 938 swaps written
   eco fast: phy_wr1_data[83] setup -0.3 ps, no faster cell fits
   eco fast: 2 swaps for hold in shift
   fill: 1115 placement blockages removed

Sign-off read SIGNOFF OPEN. Every group passes but timing, which misses on
two items that the ECO could not reach:

.. code-block:: text

   fail output_setup/func/FF: -0.000338 ns (at least 0), u_wr_lane1.phy_data[83]$_DFFE_PP_/QN
        to phy_wr1_data[83]; 1 of 1253 endpoints miss
   fail hold/shift/TT: -0.000554 ns (at least 0), phy_rd0_data[128] to u_rd_lane0.capture_data[128]$_DFF_P_/D;
        1 of 35330 endpoints miss
   fail hold/shift/FF: -0.004252 ns (at least 0), phy_rd0_data[128] to u_rd_lane0.capture_data[128]$_DFF_P_/D;
        12 of 35330 endpoints miss, by 0.02472 ns in all

* Write lane 1 at FF. ``phy_wr1_data[83]`` is the latest bit of its lane at
  FF, and its flop, inverter and output buffer are all SLVT, so no swap can
  make it earlier. A later ``tck`` would cost the earliest bits their hold at
  SS, where lane 1 has 1.0 ps.
* Read-lane inputs in ``shift``. The shift constraints time ``phy_rd*`` from
  the capture flop nearest the mean ``rck`` arrival with no minimum delay, so
  a capture flop on a late leaf sees the input early. On the ECO's own
  extraction the worst such path was ``phy_rd1_data[240]`` at -2.3 ps after
  the two swaps, through an input buffer that is already RVT, with its
  capture flop 19.7 ps after the reference flop. Sign-off's extraction puts
  ``phy_rd0_data[128]`` at -4.3 ps, where the ECO's view had it met.
  Threshold swaps alone cannot add more delay there; a hold
  buffer in the shift hold repair after global routing, with a margin that
  covers the difference between the estimate and the routed wires, can.

The own checks passed but the lane report, which reads the same miss at FF
as sign-off (``wr1`` setup -0.3 ps at FF; both lanes at least +0.5 ps at SS,
lane 0 at least +2.1 ps at FF). ``runs/signoff.csv`` holds run 45's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, own checks)
     - Run 44
     - Run 45
   * - Hold at SS, TT, FF in ``func``
     - -16.7, -8.9, -2.9 ps (lane 1 scan inputs)
     - +1.5, +5.7, +0.5 ps
   * - Hold in ``shift`` at SS, TT, FF
     - -16.7, -8.9, -4.3 ps
     - +5.4, -0.6, -4.3 ps (read-lane 0 inputs)
   * - Setup at SS, FF
     - +0.5 ps, -0.3 ps (one write-lane bit)
     - the same
   * - Write lanes at SS, worst of setup and hold
     - +0.5 ps
     - the same
   * - Electrical
     - 2 pins at 320.5 ps against 320 ps
     - met
   * - LVS
     - 331 n-wells with no tap
     - pass
   * - Routing, DRC
     - no violation
     - no violation
   * - ``core_clk`` skew at SS (clock check)
     - 74.3 ps, 271.3 to 345.6 ps
     - the same
   * - SLVT share, utilization
     - 3.07%, 63.03%
     - 3.07%, 63.03%
   * - Sign-off
     - SIGNOFF FAIL
     - SIGNOFF OPEN (timing only)

Not run
-------

No ``make signoff`` from a clean checkout has yet run the scripts of run 45;
its routed database is run 44's, built from ``fd73b4a``, whose stages up to
detailed routing are those of the committed flow. The SRAM timing views are
typical only, so the paths through the macros are estimates.

Next
----

Two items remain, both in timing. The read-lane inputs in ``shift`` need more
hold margin in the shift hold repair after global routing, where a hold
buffer can still be placed. Write lane 1 at FF needs its latest bit earlier
at FF without moving it at SS, which a per-bit choice made at both corners,
rather than at SS first, may give.
