Runs 46 and 47: the shift mode timed as sign-off times it
=========================================================

Cause
-----

Run 45 missed hold in ``shift`` at FF by 4.3 ps on 12 read-lane 0 inputs,
where the flow's own ECO session had read them met (``phy_rd0_data[128]`` at
+1.7 ps). The two timers read the same wires and the same arrivals at the
capture flop, 154.6 ps, but started the input at different registers:

.. code-block:: text

   sign-off   reference rck0 u_rd_lane0.g_entry[0].entry_q[49]$_DFF_P_/CLK   (1,448 sinks, mean 136.0 ps)
   flow ECO   reference rck0 u_rd_lane0.capture_data[155]$_DFF_P_/CLK        (296 sinks, mean 140.7 ps)

The shift SDC holds ``scan_en`` at 1 before the port budgets, and with ``SE``
held at 1 the ASAP7 clock gate passes no rising edge in OpenSTA. In the flow
the 1,156 FIFO registers behind their gates therefore had no clock, so the
mean ``rck0`` arrival left them out, and the reference register that
``at_mean_arrival`` chose was 6 ps later than sign-off's. Sign-off corrects the
clock gate model, so it counted every register. The flow saw every read-lane
input 6 ps better than sign-off did, and its FIFO registers were not timed in
``shift`` at all.

Fix
---

* The shift SDC holds ``scan_en`` after the port budgets, so the mean arrival
  counts every register in both timers (commit ``7406533``).
* The flow's shift sessions (the hold repair after global routing and the ECO
  at FF) move the case from the ``scan_en`` port to the ``SE`` pins of the
  scan flops, and make the gates' ``SE`` pins false path ends, so the
  registers behind the gates are timed. On run 45's final layout this view
  read ``phy_rd0_data[128]`` at -4.25 ps, ``phy_rd0_data[265]`` at -3.36 ps
  and ``phy_rd1_data[240]`` at -0.18 ps, and the worst shift setup at 498.9 ps,
  all as sign-off reads them.
* The ECO's shift session gives each read-lane input 2 ps of hold at FF
  rather than 1 ps.

Run 46
------

Run 46 is ``make signoff`` from a clean checkout of ``5fa373a`` at 8 threads.
Commit ``7406533`` (the SDC and the two shift sessions) was pulled into its
checkout while global routing ran, before the shift hold stage began, and the
content stamps were refreshed, so every stage ran the committed scripts of
``7406533``. Synthesis to global routing repeated run 44 exactly (global
routing -11.6 ps setup, +7.5 ps hold, no overflow).

The shift hold repair now saw the read-lane inputs as sign-off does, 9.2 ps
worse than in run 44, and needed 160 hold buffers where run 44 took 113:

.. code-block:: text

   run 44  shift hold: before repair  worst slack min -10.2   Inserted 113 hold buffers  after repair  5.2
   run 46  shift hold: before repair  worst slack min -19.4   Inserted 160 hold buffers  after repair -3.4

The repair itself ended at +5.0 ps on every endpoint. Placing its cells moved
them and their neighbours by up to 4 um, which left ``capture_data[91]`` and
``capture_data[86]`` of read lane 0 at -3.4 and -1.5 ps.

Detailed routing did not converge as run 44's did. It stood at 6 violations
from its 20th iteration to its 40th:

.. code-block:: text

   run 44  45737 12215 9851 1005 454 235 181 103 61 46 34 30 28 27 27 27 0
   run 46  47021 13616 11176 1684 914 746 666 657 543 446 405 208 138 46 33 33 7 7 7 6 6 6 ... 6

The six violations lie in one spot, x 76.9 to 77.2 um and y 16.4 to 18.6 um,
four shorts and two spacings, five of them against the VDD and VSS landing
pads of the grid's via column at x 77 um on M3 and M4:

.. code-block:: text

   Short          net15340 net22790  (77.035, 17.928) on M2
   Short          VDD net22760       (77.120, 18.624) on M4
   Short          VSS net6811        (76.928, 16.751) on M4
   Short          VDD net7799        (77.120, 16.998) on M4
   Metal Spacing  VSS net22788       (76.928, 18.372) on M4
   Metal Spacing  VDD net22834       (77.120, 16.440) on M4

The spot holds host write-buffer flops (``u_host_if.g_write[*].entry_upper_q``)
and 19 ``HB4xp67`` hold buffers in a 3 by 4 um window. Those of the
functional repair sit on the scan inputs of the write-buffer flops. Those of
the shift repair sit between read-lane 0 pins and their input buffers
(``phy_rd0_data[120]`` to ``[131]``), placed at y 15 to 19 um, far above
the pins. Run 43 held its
violations in the same via column (x 76.5 to 77.2 um) near y 2 um.

The ECO balanced both write lanes at SS and, in the shift session, met the
read-lane inputs but one, on the flow's view that now matches sign-off's:

.. code-block:: text

   eco: write lane 0 setup 1.3 ps, hold 2.4 ps balanced
   eco: write lane 1 setup 1.2 ps, hold 1.4 ps balanced
   eco: after
   worst slack max 2.0
   worst slack min 3.7
   eco fast: phy_wr1_data[71] setup 0.0 ps, no faster cell fits
   eco fast: shift at FF
   worst slack min -3.7
   eco fast: 3 swaps for hold in shift
   worst slack min -0.2
   eco: 975 swaps applied

Sign-off read the flow's shift view to the picosecond. Timing met every item
but one, by 0.2 ps, and routing, DRC and LVS failed on the spot above:

.. code-block:: text

   FAIL  lvs          shorts: 3 shorts: VDD to net22760 to net7799, VSS to net6811, net15340 to net22790
   OPEN  slack        hold/shift/FF: -0.000197 ns (at least 0), phy_rd1_data[240] to
                      u_rd_lane1.capture_data[240]$_DFF_P_/D; 1 of 35330 endpoints miss
   FAIL  routing      rules/Short/M4: 3, rules/Short/M2: 1, rules/Metal_Spacing/M4: 2, all at x 76.9 to 77.2 um
   FAIL  drc          rule/M4.AUX.3: 6 of 'M4 may not bend', rule/M4.S.1: 4, at (76.93, 16.75) and nearby

Every other group passed, among them electrical, clocks, ir, gatesim,
mutants and coverage. The write lanes met at both corners, lane 1 at FF by
0.04 ps, where run 45 missed by 0.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 45
     - Run 46
   * - Setup at SS, TT, FF in ``func``
     - +0.5, +1.0, -0.3 ps
     - +0.7, +1.2, +0.04 ps
   * - Hold at SS, TT, FF in ``func``
     - +1.5, +5.7, +0.5 ps
     - +1.9, +6.0, +3.4 ps
   * - Hold in ``shift`` at SS, TT, FF
     - +5.4, -0.6, -4.3 ps (12 endpoints)
     - +3.7, +6.0, -0.2 ps (one endpoint)
   * - Routing, DRC, LVS
     - pass
     - 6 violations, 10 DRC markers, 3 shorts in one spot
   * - Sign-off
     - SIGNOFF OPEN (timing only)
     - SIGNOFF FAIL (routing, DRC, LVS)

Every own check passed: the lane report at SS and FF, the clock check
(``core_clk`` 74.6 ps, 270.3 to 344.9 ps at SS; ``rck0`` 14.5 ps and
221.5 ps, ``rck1`` 28.7 ps and 208.2 ps), scan shift through the 16 chains,
the four-state reset simulation, the final floorplan and scan check, the SLVT
share (3.05%) and utilization (63.04%).

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0 (SS)     289       1.1       2.5     -12.7      -7.2      15.8
   wr1 (SS)     289       0.7       1.9     -13.0      -7.0      22.1
   wr0 (FF)     289       2.4      10.3     -13.9       0.2      16.1
   wr1 (FF)     289       0.0      10.6     -13.2       2.3      16.8

Lane 1 met at FF by 0.04 ps, on this layout's own balance. The attempts
made on run 45's layout to move lane 1 at FF without moving it at SS all
failed: no choice among the 27 threshold flavours of the three ``tck`` path
cells met both corners without moving bits, a 2.9 ps setup target for lane 1
at SS left it at -0.1 ps setup and -0.5 ps hold there, and a session with SS
and FF loaded together timed ``tck`` with the other corner's clock delays.
The cause is in the paths' make-up: a launch path's leaf stage is mostly wire
and gains less from SS to FF than the cells of the ``tck`` path, so a bit
8.5 ps ahead of ``tck`` at SS was 1.3 ps behind it at FF in run 45.

Run 47
------

Run 47 is ``make signoff`` from a clean checkout of ``c9833d0``, whose shift
hold repair runs a second pass when placement leaves a hold path short. It
repeated run 46 to the shift hold stage, where the second pass placed two
more buffers and met every endpoint:

.. code-block:: text

   shift hold: after repair pass 1   worst slack min -3.4
   [INFO RSZ-0032] Inserted 2 hold buffers.
   shift hold: after repair pass 2   worst slack min 5.0

Run 47 was stopped early in detailed routing, so that run 46 had the machine
to itself. Its routing, ECO and sign-off were not run.

Not run
-------

Run 47's detailed routing, ECO and sign-off were not run, so the second
shift hold pass has no routed or signed-off figure. The SRAM timing views are
typical only, so the paths through the macros are estimates.

Next
----

The read-lane hold in ``shift`` is now a placement question. Every
``phy_rd*`` input needs a hold buffer or two there, and the repair places
them where the legalizer finds room, which was the grid's via column at
x 77 um. Two ways are open. The repair can be kept out of that column by a
soft blockage over it, as the lane rows are. Or the shift constraints can
drop the hold check of the read-lane inputs: with ``scan_en`` at 1 every
capture flop takes its scan input, so the ``D`` pins carry no data in that
mode. That exception is inside one clock, so it needs a testbench assertion,
such as the scan shift simulation driving random data on ``phy_rd*`` while it
shifts, and a written reason in the SDC.
