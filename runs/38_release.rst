Run 38: make signoff with the lane branches and the SLVT host gates
===================================================================

Run 38 is ``make signoff`` from a clean checkout of ``36b54cd`` at 8 threads:
the flow of run 27 with the write-lane branch buffers, the read-lane FIFO
gates moved to their entries, the SLVT host write-buffer gates, the SRAM
retap rule and a last leaf correction (see :doc:`27_lane_branches`). It is
the first run of the threshold-swap ECO stage inside ``make``.

Flow
----

The tree stage repeated run 27's placement and gave the figures that the
same flow had given on it beforehand:

.. code-block:: text

   clock        sinks    min ps    max ps   mean ps   skew ps
   core_clk     13575     280.2     350.1     328.5      69.9
   rck0          1448     186.9     233.9     221.8      47.0
   rck1          1448     177.1     217.0     206.7      39.9

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 27
     - Run 38
   * - Setup after the tree repair
     - -43.4 ps
     - +0.5 ps
   * - Setup after global routing
     - -26.4 ps (host gate enables)
     - -14.5 ps (sketch written word)
   * - Hold after global routing, ``func`` and ``shift``
     - +9.0 ps, +5.8 ps
     - +1.2 ps, +5.0 ps
   * - Detailed routing
     - 430 violations after 8 iterations, stopped
     - none after 22 iterations, 77 minutes
   * - ECO on the routed layout
     - —
     - 19 swaps, -26.8 to +2.0 ps in the flow's own timing

Detailed routing ran as slowly as runs 25 and 27 for its first eleven
iterations and then fell to none:

.. code-block:: text

   49810 13414 10522 1244 506 435 363 360 236 236 228 41 13 13 3 2 2 2 2 1 1 8 0

A copy of run 27's detailed routing with a report every second iteration
located the slow violations: from the eighth iteration on, all but a few lay
in one 30 by 22 um area at the south edge (x 65 to 95 um) under write lane 0.
That area holds about 2,500 cells, among them 541 of the host write buffer's
flops and about 570 hold buffers on their data inputs, which the input
ports' zero minimum delay calls for. Run 38 routed that area in time, but the
density there is the next target for routing run time.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row hpp:electrical: remove the row
   OPEN  slack        27 of 36 items passed
           fail setup/func/SS: -0.002935 ns (at least 0), host_req_wdata[519] to u_host_if.g_write[2].entry_lower_q[263]$_DFF_P_/D; 2 of 35334 endpoints miss
           fail output_setup/func/SS: -0.006727 ns (at least 0), u_wr_lane1.phy_data[36]$_DFFE_PP_/QN to phy_wr1_data[36]; 29 of 1253 endpoints miss
           fail hold/func/SS: -0.012331 ns (at least 0), scan_in[10] to u_hotlist.entry_skip_q[15]$_SDFF_PP0_/SI; 1 of 35330 endpoints miss
           fail output_hold/func/SS: -0.006017 ns (at least 0), u_wr_lane1.phy_data[234]$_DFFE_PP_/QN to phy_wr1_data[234]; 133 of 1253 endpoints miss
   SIGNOFF FAIL hpp (not signed off): 25 passed; failed: electrical; open: slack

Every slew, capacitance and fanout limit is met, so the electrical row is
taken off the pending list. With the new list, ``signoff run --only
electrical`` on the same layout passes 13 of 13 items. The whole command has
not been run again.
Every other check passes: grid, IR drop (1.02%, an estimate), routing, DRC,
LVS, equivalence, crossings, clocks (port-register skew 42.3 ps against
46.85 ps), bench, gate-level simulation, mutants and coverage.

The two setup misses are input paths from the host write data through two
hold buffers (``HB4xp67``, 185 ps) into the write buffer. The flow's ECO
timed them as met. Run 39 repeated the ECO on run 38's routed database with
an 8 ps margin (29 swaps, worst +8.5 ps in the flow's timing), and sign-off
read the same -2.9 ps on the same two endpoints, so the ECO's extraction and
its reference for the port budgets differ from sign-off's by more than 11 ps
on these paths. The margin was not kept. The hold miss is a scan input that
reaches its chain's first flop through one ``BUFx2`` in LVT, and the flop
clocks 55 ps after the register that the port budget counts from. A
threshold swap cannot slow that path further, and the ECO does not add cells.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 23
     - Run 38
   * - ``core_clk`` skew, SS
     - 84.9 ps (263.2 to 348.1)
     - 88.3 ps (253.5 to 341.8)
   * - ``rck0``, ``rck1`` insertion, SS
     - 253.4 ps, 238.8 ps
     - 207.3 ps, 214.1 ps
   * - ``rck`` skew over the capture flops, SS
     - 29.0 ps, 24.2 ps
     - 31.1 ps, 40.4 ps
   * - Write lane 0, SS setup and hold
     - -13.7 ps, +4.1 ps
     - -5.2 ps, -3.8 ps
   * - Write lane 1, SS setup and hold
     - -13.2 ps, +3.0 ps
     - -6.7 ps, -6.0 ps
   * - Write-lane launch skew, SS
     - 14.6 ps, 15.6 ps
     - 9.4 ps, 10.5 ps
   * - SLVT share
     - 4.08%
     - 4.18%

The scan shift (16 chains), the four-state reset simulation, the floorplan
check on the final layout and the utilization check (63.06%) pass. The write
lanes meet their window at FF (setup at least 4.0 ps, hold at least 3.9 ps).

At SS the write-lane bits spread over 17.8 ps (lane 0) and 25.4 ps (lane 1)
against a window of about 13 ps. The launch-flop clocks now spread over 9.4
and 10.6 ps, and the clock-to-pin delays over 13.9 and 17.8 ps, from a few
bits whose inverter or output buffer was legalized away from its flop. The
branch buffers took the launch skew down by about 5 ps, and the rest needs
the stacks held in place.

The clock check also failed because the SPEF has no parasitics for the
output net of ``macro_fanout_0``. The macro fanout step of the repair stage
had counted the 18 SRAM clock pins as a wide macro fanout and put a buffer on
``core_clk``. The tree step takes the SRAM clock pins off the net, so the
buffer lost every load and stayed on a clock leaf as a dead load. The step
now skips clock pins. Run 40 took run 38's stitched placement through global
routing with that change at 8 threads: 16 fanout buffers, ``core_clk`` skew
70.6 ps after the tree stage (280.7 to 351.3 ps), and after global routing
setup -31.8 ps (a write-lane launch flop's data input), TNS -44.7 ps, hold
-8.0 ps in ``func`` and +5.2 ps in ``shift``, no overflow. That is worse than
run 38's -14.5 ps at the same stage, for a tree that differs by one sink, and
run 40 was not routed in detail, so whether the ECO recovers it is not known.

Not run
-------

Run 39's sign-off run was stopped once its timing checks had reported, and no
own check ran on it. It is not kept. The own checks of run 38 ran on its final database with its
SPEF, one corner to a session.
