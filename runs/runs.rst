Runs
====

Every run is of the full block (``HOT_ENTRIES`` = 16), timed at SS 0.63 V
100 C in the functional mode with the specification's uncertainty and 5%
derate, the SRAMs at 10% because their views are typical only. Until the clock
tree is built the clocks are ideal, so hold and the ``tck`` groups are not
results there. WNS and TNS are for ``core_clk`` at placement and the worst of
SS and FF (write lanes left out) from the tree on. Overflow and DRC come from
global and detailed routing. Figures before extraction are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 24 12 10 10 8 9 7 15

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - 1
     - First synthesis (:doc:`01_first_synthesis`)
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - 68,648, 22,465 um2 with macros
   * - 2
     - No lane regions, repair after placement only (:doc:`03_wide_nets`)
     - 3_3 repair
     - -2,678
     - -20.8
     - —
     - —
     - —
     - —
   * - 3
     - Lane band regions (:doc:`02_lane_band`), fanout trees on wide nets
       (:doc:`03_wide_nets`)
     - 3_3 repair
     - -641
     - -0.98
     - —
     - —
     - —
     - —
   * - 4
     - Setup repair after legalization (:doc:`04_legalization_repair`)
     - 3_4 detailed placement
     - -204.2
     - -28.2
     - —
     - —
     - —
     - 74,551, 11,896 um2 cells, 59.1%
   * - 5
     - RTL timing changes, slew repair after legalization
       (:doc:`06_placed_design`)
     - 3_4 detailed placement
     - -19.0
     - -0.07
     - —
     - —
     - —
     - 70,709, 11,840 um2 cells, 59.1%

   * - 6
     - Retimed RTL of commit c9ae005, clean build (:doc:`07_committed_rtl`)
     - 3_4 detailed placement
     - -24.7
     - -0.44
     - —
     - —
     - —
     - 71,262, 11,901 um2 cells, 59.1%

   * - 7
     - ``HOT_ENTRIES`` = 8 on the final RTL (:doc:`09_eight_entries`)
     - 3_3 repair, stopped
     - -4,357
     - -11,295
     - —
     - —
     - —
     - global placement did not converge

   * - 8
     - Final retiming, 16 entries (:doc:`10_final_rtl`)
     - 3_4 detailed placement
     - -47.2
     - -1.12
     - —
     - —
     - —
     - 70,281, 11,801 um2 cells, 59.0%

   * - 11
     - Clock trees on run 8's placement (:doc:`11_clock_trees`)
     - 4_2 tree repair
     - -13.0
     - —
     - -3.1
     - —
     - —
     - 81,430
   * - 12
     - Sketch bypass fix, RTL freeze, frozen outline (:doc:`12_frozen_rtl`)
     - 3_4 detailed placement
     - -15.3
     - -0.13
     - —
     - —
     - —
     - 71,999, 59.0%
   * - 12
     - Clock trees and their repair
     - 4_2 tree repair
     - -50.9
     - -0.62
     - +4.7
     - —
     - —
     - 8,300 hold buffers
   * - 12
     - Global routing
     - 5_1 global route
     - -487.2
     - —
     - -102.1
     - 23,524
     - —
     - repair skipped
   * - 13a, 13, 14, 15
     - Macro arrangement and a write-staging region against the congestion
       (:doc:`13_congestion`)
     - 3_4, global route test
     - -34.6 to -61.9
     - —
     - —
     - 11,978 to 76,923
     - —
     - none kept

   * - 16
     - ``make signoff`` from a clean checkout, M4 to M7 reserve 5%
       (:doc:`16_clean_signoff`)
     - 5_1 global route
     - -513.9
     - -81.7
     - -238.3
     - 5,535
     - —
     - repair skipped
   * - 16
     - First detailed-routing iteration kept, fill, extraction, GDS, views
     - 6_final, sign-off
     - -648.6
     - -143.4
     - -276.2
     - 5,535
     - 53,970
     - 3,005 shorts
   * - 17
     - Copy pair 0 under the directory, write-lane bits fixed over their
       pins before placement, no lane regions (:doc:`17_macro_lanes`)
     - 3_4 placement
     - 0.0
     - 0.0
     - —
     - 1 (test route)
     - —
     - 70,972, 58.8%
   * - 17
     - Same run, tree and global routing with repair on routed parasitics
     - 5_1 global route
     - -20.9
     - -0.2
     - +1.3
     - 0
     - —
     - 
   * - 17
     - Same run, detailed routing, 10 iterations
     - 5_2 route
     - —
     - —
     - —
     - 0
     - 0
     - 
   * - 17
     - Repair stage on the extracted layout, block routed again (taken out)
     - 5_4, final report
     - -649.7
     - —
     - —
     - 0
     - 0
     - 2,436 cells added
   * - 17
     - Without that stage: fill, extraction, GDS, views, sign-off
     - 6_final, sign-off
     - -139.4
     - -4.5
     - -23.5
     - 0
     - 0
     - 89,389, 62.0%
   * - 18
     - Wire parasitics fitted to run 17's extraction, tck gate enable
       buffers, global-route repair on fresh estimates
       (:doc:`18_wire_parasitics`)
     - 5_1 global route, stopped in hold repair
     - -17.7
     - -6.3
     - -48.1
     - 0
     - —
     - 
   * - 19
     - Clock wires at 30 ohm/um, hold in bounded rounds, slew repair ahead
       of routing (:doc:`19_clock_estimate`)
     - 5_1 global route
     - -75.3
     - —
     - -21.3
     - 0
     - —
     - 100,575 cells
   * - 19
     - Same run, detailed routing stopped after 11 iterations for time
     - 5_2 route, stopped
     - —
     - —
     - —
     - 0
     - 4,288
     - 
   * - 20
     - Run 19's flow with ``HB4xp67`` hold buffers (stopped for run 21)
     - 4_2 tree repair
     - +0.1
     - 0.0
     - -13.4
     - —
     - —
     - 83,689 cells
   * - 21
     - Hold buffers, scan flops open to sizing, sketch count register,
       ``make signoff`` from a clean checkout (:doc:`21_hold_buffers`)
     - 5_1 global route
     - -32.9
     - -0.2
     - +0.9
     - 0
     - —
     - 
   * - 21
     - Same run, detailed routing, extraction, sign-off
     - 6_final, sign-off
     - -68.4
     - -0.5
     - -19.0 (shift)
     - 0
     - 0
     - 84,830 cells, 62.8%
   * - 22
     - Repeaters on nets over 150 um in the routing stages' design repair
       (:doc:`22_long_wires`)
     - 5_1 global route
     - -29.3
     - -0.1
     - -2.4
     - 0
     - —
     - 
   * - 22
     - Same run, detailed routing, extraction, sign-off
     - 6_final, sign-off
     - -29.0
     - -0.3
     - -19.1 (shift)
     - 0
     - 0
     - 85,829 cells, 63.5%
   * - 23
     - Hold repair in the shift mode after global routing
       (:doc:`23_shift_hold`)
     - 5_1 global route
     - -29.3
     - -0.1
     - -2.4, shift +5.1
     - 0
     - —
     - 
   * - 23
     - Same run, detailed routing, extraction, sign-off
     - 6_final, sign-off
     - -32.8
     - -0.5
     - -8.6
     - 0
     - 0
     - 85,948 cells, 63.6%
   * - 24
     - ``make signoff`` from a clean checkout of run 23's commit
       (``944f859``), 8 threads
     - 6_final, sign-off
     - -32.8
     - -0.5
     - -8.6
     - 0
     - 0
     - 85,948 cells, 63.6%
   * - 25
     - SRAM clock taps, one buffer for each wide macro fanout, firm
       write-lane stacks (:doc:`25_sram_taps`)
     - 5_1 global route
     - -15.3
     - -0.1
     - -3.0, shift +5.1
     - 0
     - —
     - 
   * - 25
     - Same run, detailed routing, one violation after 35 iterations
       (about 2.5 hours)
     - 5_2 route
     - —
     - —
     - —
     - 0
     - 1
     - 
   * - 26
     - Run 25's flow without the firm write-lane stacks and the lane leaf
       step, the committed flow (:doc:`25_sram_taps`)
     - 5_1 global route
     - -26.4
     - -0.2
     - +9.0, shift +5.8
     - 0
     - —
     - 
   * - 27
     - ``make signoff`` from a clean checkout of ``f6af030`` (run 26's flow
       and the ECO), stopped in detailed routing (:doc:`27_lane_branches`)
     - 5_2 route, 8 iterations
     - -26.4
     - -0.2
     - +9.0, shift +5.8
     - 0
     - 430
     - 
   * - 28 to 37
     - Tree-stage trials: lane branch buffers, read-lane gate move, SLVT host
       gates, enable restructure in the RTL (:doc:`27_lane_branches`)
     - 4_1 tree, run 30 to 5_1
     - -9.0 (run 30)
     - -0.04 (run 30)
     - +1.5 (run 30)
     - 0
     - —
     - 
   * - 38
     - ``make signoff`` from a clean checkout of ``36b54cd``: lane branch
       buffers, FIFO gates moved, SLVT host gates (:doc:`38_release`)
     - 5_1 global route
     - -14.5
     - -0.04
     - +1.2, shift +5.0
     - 0
     - —
     - 
   * - 38
     - Same run, detailed routing (22 iterations), ECO (19 swaps), fill,
       extraction, sign-off
     - 6_final, sign-off
     - -2.9
     - -0.006
     - -12.3
     - 0
     - 0
     - 85,880 cells, 63.1%
   * - 39
     - Run 38's routed database, ECO with an 8 ps margin (29 swaps), not
       kept (:doc:`38_release`)
     - 6_final, sign-off timing
     - -2.9
     - -0.006
     - -12.3
     - 0
     - 0
     - 
   * - 40
     - Run 38's stitched placement, macro fanout step without the SRAM clock
       pins (:doc:`38_release`)
     - 5_1 global route
     - -31.8
     - -0.04
     - -8.0, shift +5.2
     - 0
     - —
     - 
   * - 41
     - Port budgets read over parasitics in every stage after the tree
       (:doc:`41_eco_balance`)
     - 5_2 detailed routing, stopped at iteration 50
     - -19.9
     - -0.06
     - -0.2, shift +5.0
     - 0
     - 3
     - 
   * - 42
     - Balancing ECO of ``0e12796`` on run 38's routed database
       (:doc:`41_eco_balance`)
     - 6_final, sign-off
     - +0.3
     - 0
     - -12.7 (one scan input)
     - 0
     - 0
     - 85,880 cells, 63.1%
   * - 43
     - ``make signoff`` of the committed flow, routing bounded at 40
       iterations, two reroute rounds (:doc:`43_stuck_route`)
     - 6_final, sign-off
     - +2.0 (-2.0 at the write lanes)
     - 0
     - +2.8 (-2.0 at the write lanes)
     - 0
     - 20 (5 in sign-off), one spot
     - 86,155 cells, 63.1%
   * - 44
     - ``make signoff`` with the lane rows closed to other cells, one lane
       root, two tree-stage faults fixed (:doc:`44_lane_rows`)
     - 6_final, sign-off
     - +0.5 (-0.3 at a write lane at FF)
     - 0
     - -16.7 (lane 1 scan inputs)
     - 0
     - 0
     - 85,750 cells, 63.0%
   * - 45
     - ECO with lane-input hold, hold and slew steps and FF sessions, filler
       without the lane-row blockages, on run 44's routed database
       (:doc:`44_lane_rows`)
     - 6_final, sign-off
     - +0.5 (-0.3 at a write lane at FF)
     - 0
     - +0.5 (-4.3 in shift at FF)
     - 0
     - 0
     - 85,750 cells, 63.0%
   * - 46
     - ``make signoff`` with the shift mode timed as sign-off times it
       (:doc:`46_shift_reference`)
     - 6_final, sign-off
     - +0.04 (FF)
     - 0
     - +1.9 (-0.2 in shift at FF)
     - 0
     - 6
     - 85,797 cells, 63.0%
   * - 47
     - ``make signoff`` with a second shift hold pass, resumed at detailed
       routing, then the routing repair stage (:doc:`46_shift_reference`,
       :doc:`47_route_mend`)
     - 6_final, sign-off
     - +0.1 (-0.25 at a write lane at FF)
     - 0
     - +1.8 (-0.7 in shift at FF)
     - 0
     - 0 (7 before the repair)
     - 85,799 cells, 63.0%
   * - 48
     - ``make signoff`` with strips free of cells over the via columns below
       the copy banks and 10 ps of shift hold margin (:doc:`48_via_strips`)
     - 5_2 routing repair (stopped)
     - -2.0 (global route)
     - —
     - +1.8 (global route)
     - 0
     - 5
     - —
   * - 49
     - ``make signoff`` with each copy bank's lower pin corner free of cells
       (:doc:`49_bank_corner`)
     - 5_2 routing repair (running when recorded)
     - -2.2 (global route)
     - —
     - +0.4 (global route)
     - 0
     - 5
     - —
   * - 50
     - ``make signoff`` of ``06a81f7``: acceptance-time counts, copy end on
       the last write beat, 64 completion entries (:doc:`50_accept_rtl`)
     - 6_final, sign-off
     - -5.1 (-108.3 at global route)
     - -0.02
     - -14.6 (FF, func and shift)
     - 0
     - 0
     - 89,495 cells, 64.3%
   * - 51
     - ``make signoff`` of ``be659bb``: a gate copy for each 64 um of a wide
       ``core_clk`` gate's registers, balancing that stops on a measured
       state (:doc:`51_gate_copies`)
     - 6_final, sign-off
     - +1.3 (-60.3 at global route)
     - 0
     - -10.8 (FF, func and shift)
     - 0
     - 0
     - 88,476 cells, 64.1%
   * - 52
     - ``make signoff`` of ``67e22e0``: feed chains from beside the root to
       their group, ``BUFx16f`` trunks, regions within 64 um; stopped in the
       routing repair stage (:doc:`52_feed_chains`)
     - 5_2_route
     - -63.2 at global route
     - -1.47 at global route
     - -6.5 at global route; -15.8 (FF, ``func``) routed, before the ECO
     - 0
     - 1
     - 89,615 cells without taps, 64.6% (routed)
   * - 53
     - ``make signoff`` of ``7e2d41e``: routing repair and a second swap ECO
       after the hold stage; ended in the routing repair stage without a
       result (:doc:`53_route_order`)
     - 5_3_hold
     - -8.4 after the first ECO (SS)
     - -0.01 after the first ECO
     - -14.1 (FF) before the hold stage
     - 0
     - 1 (first routes), 7 (hold stage)
     - 89,615 + 86 delay cells
   * - 54
     - ``make signoff`` of ``681b81e`` to global routing, resumed at ``3cdb289``:
       hold cells and routing repair inside the routing session, whose reroute
       began with 348,690 violations; stopped (:doc:`54_session_route`)
     - 5_2_route
     - -63.2 at global route
     - -1.47 at global route
     - -6.5 at global route (SS and FF); +7.4 (FF alone)
     - 0
     - 1 (first routes)
     - as run 53 up to global routing

Run 24 repeated run 23 to the picosecond in every sign-off and own-check
figure, so the flow rebuilds its result from the committed files alone.

Run 8 is the placement of the RTL as it stood before the freeze. Its floorplan and scan check passed
(:doc:`05_floorplan_check` shows the same check failing on a moved macro).
The layout picture of run 8 is ``placement.png``.

:doc:`08_first_signoff` records the first whole sign-off run, on run 6.
