Run 54: hold cells and routing repair in the routing session
============================================================

Run 53 ended in the routing repair stage without a result, so no run of
the present stage order has finished. A whole run of that order routes the
design in detail up to three times (the first routing, the hold stage's
reroute and the repair stage's reroute), about 1 h 25 min each at 14 threads,
and took longer than the time a run has.

Run 54 is ``make signoff`` from a clean checkout of ``681b81e`` at 14 threads,
stopped at the start of detailed routing and resumed from there at
``3cdb289``, then stopped in that stage. The stages up to global routing are unchanged between the two
commits, and they gave run 53's figures:

.. code-block:: text

   cts: core_clk, target 328.4 ps, set by u_host_if.g_write\[2\].u_entry_gate.u_cell at 5 stages
   core_clk     13972     288.3     342.1     323.2      53.8
   grt: overflow 0
   worst slack max -216.1      (before repair)
   worst slack min -23.4
   worst slack max -63.2       (5_1_grt_timing.txt)
   tns max -1467.3
   worst slack min -6.5

Synthesis to detailed placement took 13 minutes, the tree and its repair 19,
and the global-route stage 54 minutes, nearly all of it in its repairs, which
ran on one thread.

Change
------

``428349b`` and ``3cdb289`` moved the work that needed the later reroutes into
the routing session, where the router runs again on its own routes after an
antenna round. After detailed routing the stage extracts its routes,
times hold at SS and FF, puts hold cells in front of the pins with less than
3 ps, removes the wires of the split nets and routes again, and then runs up
to two rounds of the routing repair's cell moves, each routing only the moved
cells' nets. The hold stage and the repair stage keep their whole reroutes
for what these steps leave. Both commits are taken back after this run.

Detailed routing
----------------

Detailed routing of run 54 gave the same violations as runs 52 and 53 over its
first five iterations (67,285, 21,899, 19,559, 4,696, 3,000), held 9 in its
20th and 21st and one from its 22nd to the last (counted from 0), as runs 52
and 53 did from their 22nd. Other probes shared the machine during these
iterations. Then, in the same session:

.. code-block:: text

   route: hold on the routed wires
   worst slack min -15.8
   route: 116 buffers at 116 endpoints
   route: the routes of 0 nets removed for the hold buffers
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 1 violations.
       Completing 30% with 191378 violations.
       Completing 100% with 348690 violations.

The resizer had already dropped the routes of the nets that its cells split,
so no wire was left to remove. The router's pass over the routed layout then
did not keep to those nets: its first iteration ended with 348,690
violations, five times the first iteration of a routing from the global
routes. Routing again inside the routing session therefore does not serve
either, and ``428349b`` and ``3cdb289`` are taken back. The run was stopped
there.

Clock tree on global routes
---------------------------

Run 54's repaired tree (``4_2_cts_repair.odb``) was routed globally with the
flow's layers and timed at SS with one corner loaded. The latest sinks hang on
a chain from the east root over copy pair 1:

.. code-block:: text

   probe: 13972 sinks, 291.1 to 374.9 ps, mean 339.3, skew 83.9, 2038 over 350
   probe: sink u_host_if.g_write[5].entry_lower_q[32]$_DFF_P_/CLK 374.9
   core_clk_g20_leaf_7    BUFx12_ASAP7_75t_SL   (130.1, 18.1)  out 370.2  slew 28.0  fanout 19
   core_clk_g20_head      BUFx16f_ASAP7_75t_SL  (102.5, 14.0)  out 328.9  slew 29.2  fanout 9
   ..._entry_gate.u_cell_copy1  ICGx2_ASAP7_75t_SL  (102.4, 15.4)  out 305.4
   core_clk_feed_397      BUFx16f_ASAP7_75t_SL  (101.6, 14.3)  out 286.1
   ...
   core_clk_feed_401      BUFx16f_ASAP7_75t_SL  (224.4, 54.3)  out 154.8
   core_clk_feed_402      BUFx16f_ASAP7_75t_SL  (234.7, 70.5)  out 131.5
   core_clk_feed_403      BUFx16f_ASAP7_75t_SL  (260.9, 72.9)  out 106.6
   core_clk_feed_908      BUFx16f_ASAP7_75t_SL  (259.7, 75.1)  out 83.5   fanout 8
   core_clk_root          BUFx24_ASAP7_75t_SL   (260.7, 73.7)  out 41.4   slew 64.7  fanout 37

The root drives 37 chain inputs with 64.7 ps of slew, and one hop beside copy
pair 1 takes 52 ps where the others take about 25 ps. Two trials of the tree
step on run 54's placement, each with its repair, routed globally and timed
the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree step
     - ``core_clk`` at SS, global routes
     - Sinks over 350 ps
   * - Run 54 (one root, a stage every 80 um)
     - 291.1 to 374.9 ps, mean 339.3, skew 83.9
     - 2,038
   * - Two roots (``d33dd5a``)
     - 291.9 to 372.4 ps, mean 332.9, skew 80.4
     - 883
   * - Two roots, a stage every 56 um
     - 308.2 to 386.7 ps, mean 348.1, skew 78.4
     - 4,903

The shorter stages raised the tree step's own target from 328.4 to 340.7 ps,
and their latest sinks again hang on a hop beside a copy bank (70 ps for
46 um), so the flow keeps 80 um. The two roots are in the flow from
``d33dd5a``. The hops beside the copy banks, not the stage count, set the
latest sinks, and the tree step's wire estimate does not see them.

Hold at FF on the global routes
-------------------------------

With FF alone loaded, the global-route stage's database reads +7.4 ps of
worst hold, where the stage's own report, with SS and FF loaded together,
reads -6.5 ps.

What was not done
-----------------

The ECO, the hold stage, the routing repair stage, fill, the final database,
views, sign-off and every own check of run 54. The tree of ``d33dd5a`` has
not been routed in detail.
