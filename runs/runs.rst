Runs
====

Every run is of the full block (``HOT_ENTRIES`` = 16), timed at SS 0.63 V
100 C in the functional mode with the specification's uncertainty and 5%
derate, the SRAMs at 10% because their views are typical only. Until the clock
tree is built the clocks are ideal, so hold and the ``tck`` groups are not
results yet. WNS and TNS are for ``core_clk``. Overflow and DRC come from
global and detailed routing, which no run has reached yet.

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

Run 8 is the placement of the RTL as it stands. Its floorplan and scan check passed
(:doc:`05_floorplan_check` shows the same check failing on a moved macro).
The layout picture of run 8 is ``placement.png``.

:doc:`08_first_signoff` records the first whole sign-off run, on run 6.
