Run 17: copy pair 0 under the directory, write lanes fixed before placement
============================================================================

Run 16 left 5,535 overflowed global-route edges, almost all of them in one
column at x = 80 to 110 um over the full height of the core. Three causes were
read from its congestion report and its placement:

- Copy bank 0 (x 88 to 121 um) and the east end of the directory (x 14 to 100
  um) shared the column from x = 88 to 100 um, which was closed on M2 and M4
  from the copy buffer's foot to the top edge apart from a 13 um gap.
- The write lanes' launch flops were placed at one end of each half (x 0 to
  40 um and 140 to 160 um) and were moved to their pins only at the tree
  stage. The host write buffer (4,616 flops) and the copy staging followed
  them, west of bank 0, so the 576-bit host write data and the copy banks' read
  data crossed the closed column.
- Global placement diverged with the two lane-band regions and fell back to a
  snapshot at 23% overflow (``GPL-0998``, ``GPL-0999``).

Trials
------

Each trial changes the floorplan or global placement, runs to detailed
placement and is judged by a global route of ``3_4_dplace.odb`` with the flow's
layer reserve and three rip-up rounds (6 threads).

.. list-table::
   :header-rows: 1
   :widths: 46 16 18 20

   * - Trial
     - Overflow
     - Placed WNS (ps)
     - Note
   * - Run 16's placement
     - 3,023
     - -15.3
     - 
   * - Pair 0 east of the directory, all banks facing west, check-bit file
       above the copy buffer
     - 3,652
     - 0.0
     - hot lane band at x 140 to 160 um
   * - Pair 0 flush with the west strip, check-bit file above the copy buffer
     - 2,243
     - -45.7
     - hot directory at x 60 to 80 um
   * - As above, write-lane bits stacked over their pins and fixed, cells
       overlapping
     - 995
     - -244.8
     - placement diverged
   * - Pair 0 east, stacked bits packed into legal rows, lane regions kept
     - not routed
     - —
     - placement did not converge in 5,000 iterations, 152,664 repair buffers
   * - Pair 0 east, legal rows, no lane regions
     - 2,029
     - 0.0
     - converged at 10% overflow
   * - Pair 0 west, legal rows, no lane regions (kept)
     - 1
     - 0.0
     - converged at 10% overflow

The kept trial became run 17 (commit ``965e28f``): the floorplan with pair 0
under the directory and the check-bit file above the copy buffer, and global
placement with the write-lane bits packed over their pins and no regions.
Run 17 reused run 16's synthesis (the same RTL and synthesis settings) and ran
at 12 threads to global routing and 8 for detailed routing.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Run 16
     - Run 17
   * - Placed cells, utilization
     - 71,999, 59.0%
     - 70,972, 58.8%
   * - Placed ``core_clk`` WNS
     - -15.3 ps
     - 0.0 ps
   * - ``core_clk`` skew, insertion (estimate)
     - 89.7 ps, 249 to 339 ps
     - 39.0 ps, 299 to 338 ps
   * - Tree repair, setup and hold
     - -50.9 ps, +4.7 ps
     - +0.1 ps, -3.3 ps
   * - Global-route overflow
     - 5,535
     - 0
   * - Global-route timing after repair
     - repair skipped
     - setup -20.9 ps, hold +1.3 ps
   * - Detailed-routing violations
     - 53,970 (one iteration)
     - 0 after 10 iterations

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              761584        313603           41.18%             0 /  0 /  0
   M4             1001872        428101           42.73%             0 /  0 /  0
   M6              925341        413364           44.67%             0 /  0 /  0
   Total          5822960       1982037           34.04%             0 /  0 /  0

Detailed routing took 40 minutes at 8 threads (peak 18 GB). The violations
per iteration were 41,113, 9,498, 8,374, 722, 204, 37, 28, 23, 23 and 0, and
the antenna check found none.

At global routing three pins broke the slew limit by far: the shared enable of
both write lanes' ``tck`` gates (650 to 677 ps against 320 ps). The gates are
``dont_touch``, so repair cannot buffer their inputs. A trial at global routing
with a buffer in front of each gate's enable, and a fresh parasitic estimate
after the incremental route ahead of setup repair, met setup (+5.2 ps) but its
hold repair then added buffers for 20 minutes with the worst endpoint 1.9 ps
short, and was stopped. The enable buffers are put in by the repair stage on
the routed layout instead.

Repair on the routed layout
---------------------------

Extracted, the routed layout read setup -183.1 ps, hold -45.7 ps and 579 slew
violations (worst 828 ps at the ``tck`` gates' enable, then the port output
buffers at 400 to 490 ps), against -20.9 ps, +1.3 ps and 21 pins on the
global-route estimate. A repair stage on the routed layout was tried
(commit ``a57ba53``): it read the extracted parasitics at both corners,
buffered the gates' enables, repaired slew (309 buffers), setup and hold
(2,127 buffers, stopped at its iteration bound 1.7 ps short), and routed the
block again. Detailed routing over the kept wires lost the connection of 3,881
nets and crashed (``checkConnectivity break``, segmentation fault), so every
signal wire was dropped and the block routed again on the updated guides: 0
violations after 8 iterations in 31 minutes.

The result was worse. The new nets had no parasitics in the session
(``EST-0027``, wire-load models), and after the new route the write-lane data
select behind one of the slew buffers (``wire26715``) carried 1.3 ns of slew.
The final report read setup -649.7 ps against -201.3 ps without the stage, so
the stage was taken out again (commit ``293487b``) and the sign-off run below
is of the layout without it.

Sign-off
--------

``make views`` and ``signoff run signoff/hpp.toml --record`` ran on the layout
without the repair stage (commit ``293487b``), with the project's own checks
beside it (``make -k own-checks``).

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 490 pins over; worst u_wr_lane1.u_tck_gate.u_cell/ENA 0.8284 ns (at most 0.32)
   OPEN  slack        24 of 36 items passed
         fail setup/func/SS: -0.13938 ns (at least 0), u_cmd.demand_upper_select[4]$_DFF_P_/QN to
              u_wr_lane0.phy_data[27]$_DFFE_PP_/D; 204 of 35206 endpoints miss, by 4.485 ns in all
         fail hold/func/FF: -0.023532 ns (at least 0), u_wr_lane1.phy_data[196]$_DFFE_PP_/QN to
              u_host_if.g_write[4].entry_upper_q[284]$_DFF_P_/SI; 892 of 35202 endpoints miss
   SIGNOFF OPEN hpp (not signed off): 26 passed; open: slack, electrical; not applicable: frozen,
           antenna, rebuilt, levels, faults, record

The grid, IR drop (1.02% on VDD, 0.97% on VSS, an estimate since the SRAMs'
power is assumed), routing, DRC (92 of 459 windows), LVS and clock checks that
failed in run 16 pass, and their rows left ``signoff/pending``. The clock check
reads a port-register skew of 38.7 ps (limit 46.85 ps) and a clock-pin slew of
44.9 ps at TT (limit 60 ps).

The setup misses sit on the write lanes' data multiplexers, whose select nets
fan out over the whole lane, and the hold misses on scan inputs behind the
write-lane flops. The slew misses are the shared enable of the two ``tck``
gates and port output buffers whose extracted load is higher than the
estimate.

Own checks on the final layout:

.. code-block:: text

   SS   lane  setup ps  hold ps  skew ps  ins. min  ins. max   off. min  off. max
        rd0     207.8     51.5     15.5     200.3     215.8
        rd1     227.6     59.8     11.9     183.5     195.4
        wr0     -18.1      4.8                                   -15.4      13.1
        wr1      -8.8     -5.0                                   -22.5       4.6
        core_clk skew 76.8 ps, insertion 303.2 to 380.0 ps
   FF   rd0     195.0    103.8      9.4     132.5     141.8
        rd1     219.9    110.5     10.3     119.4     129.7
        wr0      -6.3     13.1                                   -14.7       9.4
        wr1       4.5      2.6                                   -22.4      -1.3
        core_clk skew 71.0 ps, insertion 197.1 to 268.0 ps

The floorplan and scan check, the four-state reset simulation, the scan shift
through all 16 chains, the SLVT share (4.1%) and the utilization (62.0%, frozen
outline) pass. The lane report fails on the write lanes, and the clock check
fails on the ``core_clk`` insertion at SS (380.0 ps against 350 ps) and on two
``core_clk`` feed buffers that drive no load, which it reads as clock nets
without parasitics.

Next
----

- Buffer the ``tck`` gates' enables in the tree step, and estimate the
  parasitics again after the incremental route ahead of setup repair at global
  routing, as in the trial above.
- Repair on the extracted layout only once the new nets can be given
  parasitics, or in rounds that extract again before judging.
- Remove tree buffers left without a load, and shorten the ``core_clk`` tree
  by the 30 ps it misses.
