Runs 41 and 42: port budgets read over parasitics, and the balancing ECO
========================================================================

Cause
-----

Run 38 missed sign-off on two port paths that the flow had seen as met. The
port budgets count from the register that ``at_mean_arrival`` finds nearest
the mean clock arrival, and it chooses that register when the SDC is read.
Every stage after the tree read the SDC before any parasitics were loaded.
Timed by a session of that kind, run 38's final layout chose a different
register from sign-off, which loads its SPEF first:

.. code-block:: text

   SDC before SPEF   ref core_clk, u_rd_lane1.beat_data[1]$_DFF_P_/CLK 316.5 ps
                     scan_in[10] -> u_hotlist.entry_skip_q[15]/SI    hold  -26.6
                     host_req_wdata[519] -> g_write[2].entry_lower_q  setup +13.1
   SPEF before SDC   ref core_clk, u_host_if.held_beat_q[61]$_DFF_P_/CLK 332.5 ps
                     scan_in[10] -> u_hotlist.entry_skip_q[15]/SI    hold  -12.3
                     host_req_wdata[519] -> g_write[2].entry_lower_q  setup  -2.9

The second order gives sign-off's figures exactly, on the flow's own
extraction. So the repair, global-route, shift-hold, ECO, final and view
stages and the lane report now load the parasitics, read the SDC and load the
parasitics again (commit ``1adf6e8``).

The other two misses of run 38 were the ``core_clk`` skew (88.3 ps at SS, with
the 30 earliest sinks on seven leaves of one to six sinks each) and the write
lanes, whose bits spread over 17.8 and 25.4 ps against a window of about
13 ps. Neither can be moved by a new tree without moving everything else (see
:doc:`27_lane_branches`), so the ECO stage now evens them on the routed layout
by threshold swaps, which keep every footprint and wire (commits ``e1bdf5a``,
``736d8b9`` and ``0e12796``, described under Routing in the physical design
guide).

Run 41
------

Run 41 is ``make signoff`` from a clean checkout of ``39faa8d``, the ECO
commits taken into the checkout while it was in detailed routing. The stages
that had run by then are those of ``0e12796``. Placement and the tree match run
40, and the figures after the tree and global routing compare as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 40
     - Run 41
   * - ``core_clk`` after the tree stage
     - 70.6 ps, 280.7 to 351.3 ps
     - 70.6 ps, 280.7 to 351.3 ps
   * - Setup, hold after the tree repair
     - —
     - +0.7 ps, -5.0 ps
   * - Setup after global routing
     - -31.8 ps (TNS -44.7 ps)
     - -19.9 ps (TNS -57.7 ps)
   * - Hold after global routing, ``func`` and ``shift``
     - -8.0 ps, +5.2 ps
     - -0.2 ps, +5.0 ps
   * - Overflow
     - 0
     - 0

Detailed routing did not converge. It fell to three violations (one M3
spacing, two M4 shorts) by its 27th iteration and kept them to the 50th, where
run 41 was stopped after 3 hours 7 minutes at 8 threads:

.. code-block:: text

   49204 13299 11480 1696 913 611 499 439 362 313 189 127 91 67 64 56 54 131
   40 19 18 18 4 4 4 4 4 3 3 3 ... 3

No ECO, sign-off or own check was run on run 41.

Run 42
------

Run 42 is the ECO stage of ``0e12796`` on run 38's routed database, followed
by fill, the final stage, the views, ``signoff run signoff/hpp.toml`` and the
project's own checks, each run from the committed scripts in a checkout of
``0e12796``. The stages before the ECO are those of run 38 (``36b54cd``), so
run 42 is an ECO on the best routed database and not a ``make signoff``. The
ECO stage wrote 725 swaps:

.. code-block:: text

   eco: before
   worst slack max -26.8
   worst slack min -12.3
   eco: core_clk sinks 253.5 to 341.8 ps, round 1
   eco: slowed core_clk_r0_leaf_17, core_clk_r2_leaf_21, core_clk_r2_leaf_18, ...
   eco: core_clk sinks 267.1 to 341.8 ps, skew 74.7 ps
   eco: write lane 0 setup -5.2 ps, hold -3.8 ps
   eco: write lane 0 setup 0.6 ps, hold -10.6 ps with the leaves slowed
   eco: write lane 0 setup 0.3 ps, hold 0.3 ps balanced
   eco: write lane 1 setup -6.7 ps, hold -6.0 ps
   eco: write lane 1 setup 1.2 ps, hold -10.5 ps with the leaves slowed
   eco: write lane 1 setup 0.6 ps, hold 0.6 ps balanced
   eco: after
   worst slack max 2.1
   worst slack min -12.3
   eco: 725 swaps written

Of the swaps, 8 are ``core_clk`` buffers, 10 are write-lane leaves, one is a
``tck`` output buffer and two are ``tck`` delay buffers, 684 are lane
inverters and output buffers (LVT and RVT), and 20 are the setup repair's. No
lane flop changed flavour.

The sign-off command passed every group but timing, and timing misses hold
on one path only:

.. code-block:: text

   OPEN  slack        30 of 36 items passed
   hold/func/SS  -0.012723 ns (at least 0), scan_in[10] to u_hotlist.entry_skip_q[15]$_SDFF_PP0_/SI;
                 1 of 35330 endpoints miss
   SIGNOFF OPEN hpp (not signed off): 26 passed; open: slack

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 38
     - Run 42
   * - Setup at SS (sign-off)
     - -2.9 ps, 2 endpoints
     - +0.3 ps
   * - Write-lane outputs at SS (sign-off)
     - setup -6.7 ps, hold -6.0 ps
     - met
   * - Hold at SS, TT, FF (sign-off, ``func`` and ``shift``)
     - -12.3, -8.5, -5.0 ps
     - -12.7, -9.0, -5.2 ps, the same path
   * - Write lane 0 at SS, setup and hold (lane report)
     - -5.2 ps, -3.8 ps
     - +0.3 ps, +0.3 ps
   * - Write lane 1 at SS, setup and hold (lane report)
     - -6.7 ps, -6.0 ps
     - +0.6 ps, +0.6 ps
   * - Write lanes at FF, worst of setup and hold (lane report)
     - met
     - +5.9 ps and +6.1 ps
   * - ``core_clk`` skew at SS and FF (clock check)
     - 88.3 ps, 71.2 ps
     - 74.7 ps (267.1 to 341.8 ps), 66.9 ps
   * - ``rck0``, ``rck1`` skew and insertion at SS
     - 31.1 and 40.4 ps, 207.3 and 214.1 ps
     - the same
   * - SLVT share, utilization
     - 4.18%, 63.06%
     - 3.36%, 63.06%

The own checks passed but the clock check, which failed only on the dead
buffer (``macro_fanout_0``) that run 38's repair stage left on ``core_clk``:
its output net has no wire, so the SPEF gives it no parasitics. The flow no
longer inserts that buffer (run 40). Lane reports, scan shift through the 16
chains, the four-state reset simulation, the final floorplan and scan check,
the SLVT share and utilization passed.

The write-lane offsets now run from -12.2 to -4.5 ps (lane 0) and -12.1 to
-4.3 ps (lane 1) at SS, and the launch clocks spread over 19.1 and 9.6 ps,
because the leaves are slowed on purpose to meet the bits' own paths.

Not run
-------

Run 42 was not built by ``make`` from a clean checkout, because run 41's
detailed routing did not finish. The scan input's hold is a flow result of the
global-route stage, which run 42 did not repeat, so run 42 keeps run 38's miss
there.
