Run 19: clock wires at 30 ohm/um, hold repaired in bounded rounds
==================================================================

Run 18 showed that the trees were balanced on clock delays that the routed
clock does not have (:doc:`18_wire_parasitics`). Run 19 estimates clock wires
at 30 ohm/um and 0.215 fF/um, the value that came nearest the global-route
estimate at every ``core_clk`` sink, and repairs hold in the tree stage with
the global-route stage's 15 ps margin. It reused run 17's synthesis and the
placement of its own first attempt (the stage scripts before the tree did not
change between the attempts), at 12 threads.

Tree
----

With the higher resistance the balancing loop no longer settled in its six
passes, and the tree came out with more skew and insertion than run 18's:

.. code-block:: text

   cts: core_clk, 19 fed groups after 6 passes, mean 359.6 ps
   clock        sinks    min ps    max ps   mean ps   skew ps
   core_clk     13511     296.5     386.4     344.7      89.9

Most of the skew sits inside one register region. Region 0 wraps round copy
banks 0 and 1 (x 3 to 112 um, y 14 to 74 um), and its leaves arrive from 296.5
ps (above the banks) to 386.4 ps (east of bank 1). Two trials of the tree step
alone, with ten balancing passes and smaller regions, gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Regions of at most
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - 800 registers, 6 passes (run 19)
     - 296.5 to 386.4
     - 344.7
     - 89.9
   * - 400 registers, 10 passes
     - 310.7 to 432.6
     - 363.7
     - 121.9
   * - 300 registers, 10 passes
     - 325.1 to 402.9
     - 363.9
     - 77.9

Smaller regions met the skew but raised the insertion further, because every
region then needs a feed chain of its own to the latest one. The tree was kept
as it was, and regions that do not wrap round macros are left as the next work
on the clock.

Hold
----

The first round of hold repair in the tree stage stopped after 5,501 buffers
with 6,708 endpoints still short (-36.1 ps at FF). A second round on the same
database met all of them with 11,140 buffers, so the stage now runs a second
round bounded at 15% of the instances. In the run it added 11,393 buffers and
ended at +15.0 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 6769 endpoints with hold violations.
       final |       0 |   11393 |            0 |    +3.1% |  15.000 |   0.000 | u_migrate.hold_data_q[34]$_DFFE_PP_/SI

The global routes still read hold misses to -54.1 ps, mostly where a gated
tree's routed clock is later than its estimate. A first attempt repaired hold
there on placement estimates, which cannot see those misses, and was stopped.
The stage now repairs hold on the routed parasitics in rounds of at most 1% of
the instances:

.. code-block:: text

   [INFO RSZ-0046] Found 2576 endpoints with hold violations.
       final |       1 |    1055 |            0 |    +0.4% |  -7.175 |  -8.625 | u_host_if.g_write[1].entry_upper_q[217]$_DFF_P_/D
   grt: hold round 1 stopped at its buffer bound
   [INFO RSZ-0046] Found 957 endpoints with hold violations.

The second round met hold with 132 buffers. The first round of about 1,000
buffers took about 20 minutes.

After the hold rounds and the incremental route the stage read setup -127.2 ps,
against -64.0 ps before them, and 81 slew misses:

.. code-block:: text

   gain5274/A                            320.00  737.55 -417.55 (VIOLATED)
   u_wr_lane0.phy_data[264]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL) 1271.58 1398.80 -127.22 (VIOLATED)

Hold buffers had been put ahead of the write-data select's fanout trees. A
slew repair on the same global routes, followed by an incremental route, took
setup to -75.3 ps and hold to -21.3 ps, with no slew miss left, so the routing
stage now begins with it (the first detailed route of this run was stopped
for it).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 17
     - Run 19
   * - ``core_clk`` insertion, skew (estimate)
     - 299 to 338 ps, 39.0 ps
     - 296 to 386 ps, 89.9 ps
   * - Tree repair, setup and hold
     - +0.1 ps, -3.3 ps
     - +0.2 ps, +13.6 ps
   * - Global route before repair, setup and hold
     - -161.6 ps, -15.5 ps
     - -128.1 ps, -54.1 ps
   * - Setup after repair at global route
     - -20.9 ps
     - -64.0 ps (17 endpoints, sketch counter path)
   * - After hold repair and the slew repair ahead of routing
     - setup -20.9 ps, hold +1.3 ps
     - setup -75.3 ps, hold -21.3 ps
   * - Global-route overflow, usage
     - 0, 34.0%
     - 0, 34.7%
   * - Cells before detailed routing
     - 89,389 routed
     - 100,575
   * - Detailed-routing violations by iteration
     - 41,113, 9,498, 8,374, 722, ... 0 after 10
     - 66,799, 26,906, 24,683, 9,338, 7,486, 6,455, 5,945, 5,784, 5,463,
       4,914, 4,288

Detailed routing
----------------

The block has 11,200 more cells than run 17, almost all of them hold buffers
(11,393 in the tree stage and 1,187 at global route, on top of the first
round's 5,501), and detailed routing converged far more slowly. After eleven
iterations (100 minutes at 12 threads) 4,288 violations were left, falling by
3 to 13% an iteration at 10 to 15 minutes each. The run was stopped there for
lack of time, so run 19 has no final database, extraction, sign-off run or
own-check results.
The layout that was last signed off is still run 17's, and its figures stand
in ``signoff/pending``.

Next
----

- Build the register regions so that none wraps round a macro, which is where
  most of the 89.9 ps of skew sits, then balance the tree again at 30 ohm/um.
  Less skew means fewer hold buffers, and so fewer cells to route.
- Read the detailed-routing violations by type and place before changing the
  pin-access reserve on M2 and M3.
- The worst setup paths are the sketch counter loop (-64.0 ps at global route)
  and the write-data select into the write-lane launch flops (-127.2 ps before
  the slew repair).
