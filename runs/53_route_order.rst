Run 53: routing repair and a second ECO after the hold stage
============================================================

``make signoff`` of ``d336fae`` from a clean checkout, the first whole run
with the hold stage, ended with these items, which no pending row covered:

.. code-block:: text

   hpp:lvs:shorts: 1 shorts: VDD to _014934_
   hpp:electrical:slew/func/SS: 9 pins over; worst _100476_/A2 0.3673 ns (at most 0.32)
   hpp:electrical:slew/func/TT: 9 pins over; worst _100476_/A2 0.3646 ns (at most 0.32)
   hpp:electrical:slew/func/FF: 9 pins over; worst _100476_/A2 0.3659 ns (at most 0.32)
   hpp:slack:setup/func/SS: -0.010799 ns (at least 0), sched_cmd_ready to u_cmd.g_sub[1].total_q[5]$_SDFF_PN0_/D;
       21 of 36159 endpoints miss, by 0.09077 ns in all
   hpp:slack:output_setup/func/SS: -0.006385 ns (at least 0), u_wr_lane0.phy_data[149]$_DFFE_PP_/QN to phy_wr0_data[149];
       142 of 1253 endpoints miss, by 0.3594 ns in all
   hpp:slack:output_setup/func/TT: -0.004823 ns (at least 0), u_wr_lane0.phy_data[255]$_DFFE_PP_/QN to phy_wr0_data[255];
       78 of 1253 endpoints miss, by 0.1434 ns in all
   hpp:routing:shorts: 1 shorts: VDD to _014934_ on M3 at 152.728 15.390 um

Three more electrical items and one more slack item failed; their lines
were not kept. In that flow the hold stage was the last to route. It put
delay cells in front of the pins that missed hold and routed the whole
design again, and nothing after it read the router's report or timed the
new wires. The short is what that routing left, and the setup, write-lane
and slew misses are the new wires' timing, which no swap followed.

Fix
---

``7e2d41e`` moves the routing repair stage after the hold stage, so that it
reads the report of the last routing (``5_4_mend``), and runs the
threshold-swap ECO a second time on the routes that the layout keeps
(``5_5_eco``); fill loads its database. The first ECO now runs on the first
routes directly, since the hold stage routes the whole design again anyway.

The setup miss is not one that swaps can mend. On run 53's first routes the
path from ``sched_cmd_ready`` to ``u_cmd.g_sub[1].total_q[5]`` missed by
8.7 ps at SS after the ECO, through an input buffer, five repair buffers and
three gates that were all SLVT already. Its budget starts at the mean
``core_clk`` arrival derated late (349.9 ps) and its capture clock arrives
early-derated at 284.4 ps. ``0715db4`` therefore adds a step to the second
ECO that slows the clock buffer of such an endpoint (see the physical
guide, Detailed routing). Run on run 53's ``5_3_eco.odb`` as a second ECO,
outside the run:

.. code-block:: text

   eco: core_clk_r22_leaf_11 to BUFx12_ASAP7_75t_L, setup -8.7 to -4.3 ps
   eco: core_clk_r22_leaf_11 to BUFx12_ASAP7_75t_R, setup -4.3 to 4.7 ps
   eco: core_clk_feed_840 to BUFx16f_ASAP7_75t_L, setup -3.8 to -1.1 ps
   eco: core_clk_feed_840 to BUFx16f_ASAP7_75t_R, setup -1.1 to 3.8 ps
   eco: 4 clock swaps for setup
   worst slack max -0.5
   tns max -0.5

The -0.5 ps endpoint, ``u_cmd.g_sub[1].read_room_q``, stays: one flavour
more on its leaf took it to +4.9 ps but the paths launched below that leaf
to -4.2 ps.

Run 53
------

Run 53 is ``make signoff`` from a clean checkout of ``7e2d41e`` at 14
threads. ``0715db4`` was pulled into the checkout during detailed routing;
it changes the ECO only on its second run. Every stage up to detailed
routing gave run 52's figures (global route: -216.1 and -23.4 ps before
repair, -63.2 and -6.5 ps after, no overflow), and detailed routing gave the
same violations by iteration and the same single M3 spacing marker against
``VDD`` at (71.817, 12.673) um, in 1 h 24 min at 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - At SS on the first routes
     - Before the ECO
     - After the ECO
   * - Setup (WNS, TNS)
     - -54.9 ps, -3,083.5 ps
     - -8.4 ps, -11.9 ps
   * - Hold
     - +1.0 ps
     - +1.0 ps
   * - ``core_clk`` sinks
     - 263.9 to 356.4 ps
     - 285.8 to 356.4 ps, skew 70.6 ps
   * - Write lanes, setup and hold
     - lane 0 -21.5, +8.8 ps; lane 1 -12.8, +1.7 ps
     - lane 0 +1.2, +1.5 ps; lane 1 +1.6, +1.8 ps

The ECO's FF sessions added 75 swaps in ``func`` (48 for hold) and one in
``shift``; FF hold still read -14.1 ps in both modes. The hold stage then put
86 delay cells in front of 86 pins: 45 copy RAM write-data inputs, 20
write-buffer ``entry_upper_q`` inputs, 8 copy RAM address inputs and 13
others. Its routing of the whole design ended its 40 iterations with 7
violations (67,316, 22,271, 18,619, 4,490 and so on, 7 from the 34th
iteration on), shorts and spacing on M2 and M3 in two spots, at (163.4,
20.0) um and (174.3, 112.3) um, four of them against ``VDD`` or ``VSS``.

Timed at SS outside the run on the hold stage's layout (``5_3_hold.odb``,
extracted), setup read -13.4 ps (``u_migrate.read_line_q[0][5]``), -5.3 ps
at ``u_cmd.g_sub[1].total_q[5]`` and TNS -23.4 ps, hold -5.8 ps, and the pins
that missed slew in ``d336fae``'s layout, on net ``net22311`` (driver
``wire22317``), read 188.7 to 192.1 ps, with no slew miss at SS. The routing
repair stage moved 69 cells beside the 7 markers (188 with legalization) and
was routing the whole design again when the run was recorded, at 639
violations after 8 iterations. The second ECO, fill, the final database and
sign-off of run 53 have not run.
