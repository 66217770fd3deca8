Run 50: the acceptance change on the full flow
==============================================

Run 50 is ``make signoff`` from a clean checkout of ``06a81f7`` at 10
threads, which took about 4 h 10 min from synthesis to the own checks, the first layout of the RTL that counts ``HITS`` and ``COPY_LINES``
at the scheduler's acceptance, ends a copy on its last write beat and holds
64 write completions. The floorplan, grid and flow settings are run 49's.

Placement and the tree
----------------------

.. code-block:: text

   place: placed cells 73377, SLVT 2.6 percent, cell area 12357 um2, utilization 59.9 percent
   cts: core_clk, 25 fed groups after 6 passes, mean 348.7 ps
   [INFO RSZ-0046] Found 11987 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -76.850 | -84111.203 | u_host_if.g_write[4].entry_lower_q[222]$_DFF_P_/SI
       final |       3 |      76 |            0 |    +3.8% | -35.304 |  -1044.695 | u_host_if.g_write[4].entry_lower_q[222]$_DFF_P_/SI

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 49
     - Run 50
   * - Setup at detailed placement (SS)
     - -68.3 ps
     - -65.0 ps
   * - Hold left by the tree repair
     - -18.4 ps
     - -35.3 ps
   * - Global-route usage, overflow
     - 33.17%, 0
     - 35.30%, 0
   * - Setup at global route, before repair
     - -69.1 ps
     - -121.9 ps
   * - Setup, hold at the end of the global-route stage
     - -2.2, +0.4 ps
     - -108.3, -28.5 ps

Global routing
--------------

The stage's setup repair reached -6.4 ps. Its hold repair then found 2,157
endpoints short, the worst by 60.9 ps on a scan input of the host write
buffer, and after it the final incremental routing read -108.3 ps of setup,
-28.5 ps of hold (host write data into ``g_write[4]``) and slews of up to
745 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 2157 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -60.945 | -19775.738 | u_host_if.g_write[4].entry_lower_q[222]$_DFF_P_/SI
       final |      71 |       4 |            0 |    +0.5% |  -6.630 |     -6.630 | u_wr_lane0.phy_data[253]$_DFFE_PP_/SI
   worst slack max -108.3
   tns max -1287.2
   worst slack min -28.5

The slew and design-rule repair that opens the detailed-routing stage, run
again on a copy of ``5_1_grt.odb`` with the write lanes left out as the flow
does, took ``core_clk`` setup to -56.4 ps. The worst path is a host write-data
input into the write buffer through two hold cells that the global-route
stage put there (they are not in ``4_2_cts_repair.odb``):

.. code-block:: text

   420.0  807.1 v input external delay
    19.8  826.9 v host_req_wdata[482] (in)
   173.8 1000.6 v hold24500/Y (HB4xp67_ASAP7_75t_R)
   100.0 1100.7 v hold22802/Y (BUFx2_ASAP7_75t_R)
    60.4 1161.1 v input527/Y (BUFx2_ASAP7_75t_L)
   142.2 1303.3 v hold22803/Y (HB4xp67_ASAP7_75t_R)
         1303.8   data arrival time
         1247.4   data required time
          -56.4   slack (VIOLATED)

The hold cells answer a write-buffer clock that comes late against the
register that the port budgets count from. On the same database, the
minimum-delay paths read that register at 337.3 ps at SS and 231.8 ps at FF
and the write-buffer entry at 399.2 ps and 286.0 ps, each with 5% of
derate against it. The entry is 62 ps late at SS and 54 ps late at FF, and a
host write-data input, with 0 ps of minimum input delay, then needs that much
data delay for hold. Hold cells that give it at FF take about 300 ps at SS,
and the input's setup budget (937 - 420 - 28 ps, less the capture clock's lead
of the reference) cannot spare it. The FF path of ``host_req_wdata[31]`` into
``g_write[1]``, met here without hold cells, reads:

.. code-block:: text

   230.5 ^ core_clk_r0_leaf_6/Y (BUFx12_ASAP7_75t_SL)
   231.8 ^ u_cmd.g_sub[0].head_q[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  231.8 v input external delay
          309.8   data arrival time
   280.8 ^ core_clk_g12_leaf_15/Y (BUFx12_ASAP7_75t_SL)
   286.0 ^ u_host_if.g_write[1].entry_lower_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          299.6   data required time
           10.2   slack (MET)

On ``4_2_cts_repair.odb`` with placement parasitics the same two registers
read 322.3 and 370.4 ps at SS and 219.9 and 259.2 ps at FF, so the entry was
already 48 and 39 ps late when the tree was built, and global routing added
about 15 ps.

The branch of write-buffer entry 1, read on the same database, shows where
the delay sits. Its second level drives 27 fF and takes 90.1 ps at SS and
68.7 ps at FF, where the other stages of the path take 20 to 30 ps at FF:

.. code-block:: text

   SS:  231.6 ^ u_host_if.g_write[1].u_entry_gate.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
         90.1  347.5 ^ core_clk_g12_l2_1/Y (BUFx12_ASAP7_75t_SL)
               399.2 ^ u_host_if.g_write[1].entry_lower_q[31]$_DFF_P_/CLK
   FF:  164.1 ^ u_host_if.g_write[1].u_entry_gate.u_cell/GCLK (ICGx2_ASAP7_75t_SL)
         68.7  248.0 ^ core_clk_g12_l2_1/Y (BUFx12_ASAP7_75t_SL)
               286.0 ^ u_host_if.g_write[1].entry_lower_q[31]$_DFF_P_/CLK

The entry's flops lie along the whole south band, because its data goes to
both write lanes. The gate's head at x 114.8 um drives four second-level
buffers whose pins span x 35.5 to 217.0 um, and each of those spans about
55 um:

.. code-block:: text

   core_clk_g12_head     at 114.75 28.08  pins 5  x 35.515-216.955  y 12.825-28.215
   core_clk_g12_l2_0     at 35.478 13.23  pins 9  x 7.759-63.217    y 7.965-17.955
   core_clk_g12_l2_1     at 101.088 14.04 pins 9  x 73.909-130.177  y 8.775-19.845
   core_clk_g12_l2_2     at 161.73 17.82  pins 10 x 144.649-193.465 y 10.395-25.245
   core_clk_g12_l2_3     at 216.918 12.69 pins 8  x 192.601-243.145 y 7.965-12.825

Run 49's global-route stage ended at -2.2 ps of setup and +0.4 ps of hold on
the same flow. Its database is not on this machine, so where its
write-buffer branches stood against the reference was not read. Clocking the
write-buffer entries no later than the reference register (their gated
branches are the latest part of the tree here, with a second level of 90 ps at
SS) would leave the host inputs' hold to the input buffers and keep the setup
budget. It is a tree change and needs a new run from the tree stage.

Synthesis
---------

Synthesis gave 69,180 cells. Sign-off's gate-level simulation of run 50's
synthesized netlist (``signoff run --only gatesim``, with the bench of
``5a02d82``) passed 12 of its 13 items, all twelve bench entries; the
thirteenth needs the final database, which run 50 has not reached.

Detailed routing
----------------

Detailed routing ended with no violation after 20 iterations and about
1 h 20 min at 10 threads, so the routing repair stage only copied the
database. No marker came up in the corridor below copy bank 1 where runs 46
to 49 held theirs:

.. code-block:: text

   69055 21909 18769 3927 2201 1580 1197 1010 883 636 276 53 41 21 13 13 1 1 1 0
   route: 0 routing violations after 0 antenna rounds
   mend: 0 violations after routing

ECO and sign-off
----------------

The ECO's threshold swaps took ``core_clk`` setup at SS from -79.0 to
+2.1 ps (55 cells), balanced the write lanes at SS by slowing ten
second-level buffers, and found no faster cell for two write-lane 0 bits at
FF. The write-buffer scan inputs kept their hold misses at FF:

.. code-block:: text

   eco: core_clk sinks 328.1 to 424.8 ps, skew 96.8 ps
   eco: write lane 1 setup -2.3 ps, hold -2.4 ps balanced
   eco fast: phy_wr0_data[254] setup -1.4 ps, no faster cell fits
   eco fast: shift at FF
   worst slack min -14.6

Sign-off of run 50's checkout failed its bench, coverage, mutant and
gate-level runs on the one check of the bench that ``6e853c6`` changed (the
queue holds 16 completions, now 64). The same groups run from ``5a02d82``'s
bench on run 50's netlists and database pass: bench 18 of 18, coverage,
gate-level simulation 24 of 24, mutants 26 of 30. Every layout group passes
(placement, macros, grid, routing, DRC, LVS, IR drop 1.02%, power), and
timing, clocks and electrical fail:

.. code-block:: text

   fail setup/func/SS: -0.005093 ns (at least 0), host_req_wdata[486] to u_host_if.g_write[4].entry_upper_q[230]$_DFF_P_/D; 10 of 36128 endpoints miss
   fail output_setup/func/SS: -0.00232 ns (at least 0), u_wr_lane1.phy_data[217]$_DFFE_PP_/QN to phy_wr1_data[217]; 72 of 1253 endpoints miss
   fail output_hold/func/SS: -0.002373 ns (at least 0), u_wr_lane1.phy_data[191]$_DFFE_PP_/QN to phy_wr1_data[191]; 103 of 1253 endpoints miss
   fail output_setup/func/FF: -0.001387 ns (at least 0), u_wr_lane0.phy_data[254]$_DFFE_PP_/QN to phy_wr0_data[254]; 2 of 1253 endpoints miss
   fail hold/func/FF: -0.014605 ns (at least 0), u_host_if.g_write[7].entry_lower_q[145]$_DFF_P_/QN to u_host_if.g_write[4].entry_lower_q[149]$_DFF_P_/SI; 35 of 36124 endpoints miss
   fail hold/shift/FF: -0.014605 ns (the same 35 endpoints)
   fail port_skew/func/SS/core_clk: 0.065067 ns (at most 0.04685), u_host_if.g_write[4].entry_lower_q[216]$_DFF_P_/CLK at 0.4248, mean 0.3598; 234 of 5978 port registers over
   fail slew/func/TT: 63.929 ps (at most 60), u_sketch.written_data_q[1][55]$_DFF_P_/CLK; 11 of 16919 pins over
   fail slew/func/SS: 3 pins over; worst core_clk_g9_leaf_31/A 0.3343 ns (at most 0.32)

Of the own checks, scan shift through the 16 chains, the four-state reset
simulation, the final floorplan and scan check, the SLVT share (2.80%) and
utilization (64.33%) pass. The lane report and the clock check fail:

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0 (SS)     289      -0.1       1.8     -12.7      -6.6      22.4
   wr1 (SS)     289      -2.3      -2.4     -13.8      -1.3      22.0
   wr0 (FF)     289      -1.4       9.4     -14.2       3.3      18.6
   wr1 (FF)     289       3.1       6.5     -16.4      -1.6      16.2
   core_clk  13959 sinks at SS: 328.1 to 424.8 ps, skew 96.8 ps (limits 80 ps, 350 ps)
   core_clk  13959 sinks at FF: 207.8 to 317.5 ps, skew 109.7 ps

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - Run 47 (earlier RTL)
     - Run 50
   * - Setup at SS, TT, FF in ``func``
     - +0.1, +0.8, -0.25 ps
     - -5.1, +0.3, -1.4 ps
   * - Hold at SS, TT, FF in ``func``
     - +1.8, +4.9, +3.2 ps
     - -2.4, +2.4, -14.6 ps
   * - Hold in ``shift`` at FF
     - -0.7 ps (one endpoint)
     - -14.6 ps (35 endpoints)
   * - Port-register skew, clock slew
     - 29.5 ps, 38.5 ps at TT
     - 77.9 ps at FF, 63.9 ps at TT
   * - Routing violations before the repair stage
     - 7
     - 0
   * - Routed cells, SLVT, utilization
     - 85,799, 3.10%, 63.04%
     - 89,495, 2.80%, 64.33%
   * - Sign-off
     - SIGNOFF OPEN (timing only)
     - SIGNOFF FAIL (timing, clocks, electrical)

Cause and next step
-------------------

Every new miss traces to the write buffer's gated clock branches, whose
flops lie along the whole south band. They arrive late against the mean, so
the port registers among them break the port-skew limit, the host write-data
inputs take hold cells that then cost setup, their scan inputs miss hold at
FF, and the ECO's balancing of the write lanes beside them lifts insertion
to 424.8 ps. The tree step needs to bring these branches to the mean, for
example by a gate head near each quarter of the band. Run 50 needed no
routing repair, so the corridor below copy bank 1 routed clean with this
placement and grid. The read-lane inputs, which missed hold in ``shift`` at
FF in runs 45 to 47, met it with the 10 ps shift hold margin that run 48
introduced.

Not run
-------

The hand-off views were written but not read back. The SRAM timing views are
typical only, so paths through the macros are estimates.
