Run 51: gate copies for the wide gated branches
================================================

Run 51 is ``make signoff`` from a clean checkout of ``be659bb`` at 10
threads, about 3 h 40 min from synthesis to the own checks. RTL, floorplan,
grid and every stage before the tree are run 50's, and synthesis and
placement came out the same (69,180 cells, 73,377 placed). The change is in
the tree step (``flow/scripts/cts.tcl``):

* A ``core_clk`` gate whose registers span more than 64 um gets a copy of the
  gate for each part of them, each part at most 64 um wide and of equal
  count. The copy shares the gate's enable and test enable, sits in the
  middle of its part and is fed by the balanced tree like any other gate.
  Each write-buffer entry (576 registers along the whole south band) now has
  four gates; 31 copies in all.
* Leaf trimming no longer hangs a leaf on another leaf's net. On run 50's
  placement with copies it had built chains of two or three leaves under one
  gate, 85 ps apart.
* Balancing stops on a measured state once every fed group lies within 10 ps
  of the mean, or 15 ps after three passes. Ten unchecked passes had left
  two gated trees 45 ps early and one 28 ps late.
* The repair step after the tree repairs slew first, because the enable and
  test-enable nets that a gate shares with its copies span up to 250 um
  (948 ps of slew before repair on run 50's placement).

Tree and global routing
-----------------------

.. code-block:: text

   cts: core_clk, 6730 registers in 16 regions, 47 gated trees, 31 gate copies
   cts: core_clk, pass 3, worst group 14.3 ps from 344.5 ps
   clock        sinks    min ps    max ps   mean ps   skew ps
   core_clk     13972     307.8     367.1     345.7      59.3

The port reference register (``u_cmd.g_sub[0].head_q[0]``) and the whole
write buffer (4,608 registers), read with one corner loaded, the write lanes
left out:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database, corner
     - Reference
     - Write buffer
     - Run 50, entry 1
   * - ``4_2_cts_repair.odb``, SS
     - 343.9 ps
     - 336.8 to 363.2 ps
     - 370.4 ps (reference 322.3)
   * - ``4_2_cts_repair.odb``, FF
     - 237.5 ps
     - 219.3 to 260.9 ps
     - 259.2 ps (reference 219.9)
   * - ``5_1_grt.odb``, SS
     - 356.5 ps
     - 341.0 to 390.5 ps
     - 399.2 ps (reference 337.3)
   * - ``5_1_grt.odb``, FF
     - 247.8 ps
     - 224.4 to 285.6 ps
     - 286.0 ps (reference 231.8)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 50
     - Run 51
   * - Skew at the tree stage (SS, placement estimate)
     - 85.6 ps
     - 59.3 ps
   * - Setup, hold after the tree repair
     - +0.3, -34.9 ps
     - +0.9, +6.0 ps
   * - Global-route usage, overflow
     - 35.30%, 0
     - 35.56%, 0
   * - Setup, hold at global route, before repair
     - -121.9, -62.7 ps
     - -203.1, -17.1 ps
   * - Hold endpoints found by the global-route repair
     - 2,157
     - 447
   * - Setup, hold at the end of the global-route stage
     - -108.3, -28.5 ps
     - -60.3, +5.1 ps
   * - Global-route stage with the shift hold repair
     - about 70 min
     - 35 min

The global-route stage's worst path is the sketch's read-modify-write loop
(``u_sketch.write_data_q[1][49]`` to ``write_data_q[1][61]``, -60.3 ps
through a 127 ps hold cell, ``hold16582``, that the tree repair put in front
of the inverter which feeds both the compare and ``written_data_q``); 24 of
the 42 failing paths at that stage pass through a hold cell. At global route
the write-buffer gates of the west part (x 2 to 68 um) came last, about 30 ps
after the mean: their feed chains run about 230 um from the root at the east
edge, and routing added 35 ps to such a branch against its placement
estimate (15 ps of it at the gate's output).

Detailed routing, ECO
---------------------

Detailed routing ended with no violation after 36 iterations, in about
1 h 50 min at 10 threads, so the routing repair stage only copied the
database. The ECO's threshold swaps (1,003) took ``core_clk`` setup at SS from
-50.6 to +2.1 ps and balanced both write lanes at SS:

.. code-block:: text

   eco: core_clk sinks 298.0 to 373.8 ps, skew 75.8 ps
   eco: write lane 0 setup 1.9 ps, hold 1.6 ps balanced
   eco: write lane 1 setup 1.4 ps, hold 1.7 ps balanced
   eco fast: func at FF
   worst slack min -10.8
   eco fast: 0 swaps added

Sign-off
--------

``SIGNOFF FAIL``: 24 groups pass, among them bench (18 of 18), coverage,
mutants, gate-level simulation (24 of 24), equivalence, DRC, LVS, routing,
IR drop and power. Setup, the write lanes' output checks, port-register
skew and signal slew, which run 50 missed, now pass, and the rows for them
were stale (sign-off reported each as a pending row to remove). What fails:

.. code-block:: text

   fail hold/func/FF: -0.010788 ns, u_rd_lane1.beat_data[202]$_DFF_P_/QN to u_migrate.g_bank[3].u_copy_ram.u_macro/wd_in[202]; 4 of 36155 endpoints miss
   fail hold/shift/FF: the same 4 endpoints
   fail hold/func/TT: -0.000323 ns, scan_in[8] to u_sketch.written_data_q[2][5]$_DFF_P_/SI; 1 of 36155 endpoints miss
   fail hold/shift/TT: the same endpoint
   fail slew/func/TT: 60.195 ps (at most 60), u_sketch.written_data_q[1][55]$_DFF_P_/CLK; 3 of 16919 pins over
   fail slew/shift/TT: the same 3 pins

With those rows removed, ``signoff run --only electrical,slack`` on run 51's
database gives ``PASS electrical`` (13 of 13) and leaves slack open on the four
hold items listed in the pending file.

The four FF hold endpoints are two write-data inputs of copy RAM bank 3
(-10.8 and -5.7 ps), ``u_migrate.superseded_q[1][0]`` (-4.9 ps) and
``u_sketch.written_data_q[2][5]`` SI (-1.2 ps). On the worst, the launching
read-lane beat register sits on the branch of the beat gate's copy at
201.1 ps at FF, the SRAM is clocked at 239.4 ps, and the SRAM wants 50 ps of
hold; the data path (flop, inverter, buffer) is RVT already, so the ECO,
which only swaps thresholds, has nothing slower to give. Setup is met at
every corner: +2.1 ps inside the block and +1.3 ps at write lane 1's pins at
SS, +1.3 ps at write lane 0's pins at FF. Hold at SS is +1.3 ps.

Own checks
----------

The lane report on the final layout passes at SS and FF, as do scan shift
through the 16 chains, the four-state reset simulation, the final floorplan
and scan check, the SLVT share (3.61% of 88,476 cells) and utilization
(64.09%). The clock check fails on ``core_clk`` insertion:

.. code-block:: text

   lane        bits  setup ps   hold ps  off. min  off. max    launch
   wr0 (SS)     289       1.5       1.9     -13.0      -7.3      17.7
   wr1 (SS)     289       1.3       1.8     -13.0      -7.7      16.9
   wr0 (FF)     289       1.3      10.1     -13.6       1.0      16.3
   wr1 (FF)     289       3.6       6.0     -17.9      -1.3      18.7
   rd0 (SS)     289     106.6      59.0   (skew 15.6, insertion 205.1 to 220.8)
   rd1 (SS)     289      63.7      77.1   (skew 21.4, insertion 178.9 to 200.3)
   core_clk  13959 sinks at SS: 298.0 to 373.8 ps, skew 75.8 ps (limits 80 ps, 350 ps)
   core_clk  13959 sinks at FF: 199.6 to 273.3 ps, skew 73.7 ps
   FAIL: core_clk insertion 373.8 ps over 350 ps

The latest ``core_clk`` sinks are the write-buffer registers of the west part
(``u_host_if.g_write[7].entry_upper_q[111]`` at 373.8 ps at SS), the branches
that routing made about 30 ps later than their estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off and own checks)
     - Run 47 (earlier RTL)
     - Run 50
     - Run 51
   * - Setup at SS
     - +0.1 ps
     - -5.1 ps
     - +1.3 ps
   * - Hold at SS, TT, FF in ``func``
     - +1.8, +4.9, +3.2 ps
     - -2.4, +2.4, -14.6 ps
     - +1.3, -0.3, -10.8 ps
   * - Hold in ``shift`` at FF
     - -0.7 ps (one endpoint)
     - -14.6 ps (35 endpoints)
     - -10.8 ps (4 endpoints)
   * - Port-register skew (limit 46.85 ps)
     - 29.5 ps
     - 77.9 ps at FF
     - 40.8 ps at FF, 31.5 ps at SS
   * - ``core_clk`` skew, insertion at SS (own check)
     - 72.3, 347.5 ps
     - 96.8, 424.8 ps
     - 75.8, 373.8 ps
   * - Clock-pin slew at TT
     - 38.5 ps
     - 63.9 ps (11 pins)
     - 60.2 ps (3 pins)
   * - Signal slew
     - met
     - 334 ps (3 pins)
     - met
   * - Sign-off
     - OPEN (timing only)
     - FAIL (timing, clocks, electrical)
     - FAIL (hold at TT and FF, clock slew at TT; every other failed item was a stale pending row)

Next
----

The remaining hold misses want delay on four data paths, which a threshold
swap cannot give: a routed ECO with hold buffers on those inputs. The clock
slew is on the leaf of ``u_sketch.written_data_q``, 0.2 ps over at TT. The
insertion miss is in the long feed chains to the west part of the write
buffer, whose routed delay the placement estimate understates; the tree
step would need to aim those chains earlier, or the root to sit nearer the
middle of the die.

Not run
-------

The hand-off views were written but not read back. The SRAM timing views are
typical only, so paths through the macros are estimates.
