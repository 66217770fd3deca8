Run 50: the acceptance change on the full flow
==============================================

Run 50 is ``make signoff`` from a clean checkout of ``06a81f7`` at 10
threads, the first layout of the RTL that counts ``HITS`` and ``COPY_LINES``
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

Detailed routing was running when this record was written.
