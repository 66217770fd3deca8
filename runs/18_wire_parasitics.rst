Run 18: wire parasitics fitted to the extracted layout
=====================================================

Run 17 routed clean, but sign-off read setup -139.4 ps, hold -23.5 ps and 490
slew misses, where its own global-route stage had read -20.9 ps, +1.3 ps and 21
pins. The flow's estimate was wrong, so its repair worked on the wrong figures.

Diagnosis
---------

Run 17's final database was loaded at SS with its global routes, once with the
platform's wire values and once with sign-off's extracted parasitics, and the
same path was read both ways:

.. code-block:: text

   estimate    worst slack max -21.0     worst slack min -6.1
   extracted   worst slack max -139.4    worst slack min -36.4

   net of _092474_/Y (AND4x1)    wire 13.04 fF estimated, 18.88 fF extracted
   net of _092750_/Y (OAI21x1)   wire 17.17 fF estimated, 25.95 fF extracted
   net of wire7473/Y             158 um routed (99 um on M4), 6,250 ohm extracted

The worst path runs from the write-data select ``demand_upper_select`` through
its fanout tree and the write-buffer multiplexer into the write-lane launch
flops, with nets of 40 to 160 um driven by single-strength cells. Every long
wire on it carried 1.2 to 1.5 times the estimated capacitance and 1.3 to 1.7
times the estimated resistance. Fitted over the 42,168 routed nets of more
than 2 um, M4 and M6 carry 0.233 and 0.235 fF/um where the platform assumes
0.189 and 0.176, and with the vias folded in, every layer's resistance is
higher than the platform's.

Fix
---

``flow/rc/fit_wire_rc.py`` fits capacitance and resistance per layer from the
final DEF and SPEF and writes ``flow/scripts/wire_rc.tcl``, which every stage
now reads in place of the platform's values (commit ``cb1d911``). On run 17's
layout the global-route estimate then read -95.6 ps on the worst path and 396
slew misses. Run 18 also put a buffer in front of each ``tck`` gate's enable
and scan enable, took away tree buffers without a load, let leaves take 28
sinks and levels fan out by 8, and timed the rerouted nets before the setup
repair at global route, with margins of 20 ps on slew and 15 ps on hold.

Results
-------

Run 18 reused run 17's synthesis (the same RTL and settings) and ran at 12
threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 17
     - Run 18
   * - Placed ``core_clk`` WNS
     - 0.0 ps
     - 0.0 ps
   * - ``core_clk`` insertion, skew (estimate)
     - 299 to 338 ps, 39.0 ps
     - 275 to 342 ps, 66.2 ps
   * - Tree repair, setup and hold
     - +0.1 ps, -3.3 ps
     - -0.7 ps, +0.9 ps
   * - Global-route overflow
     - 0
     - 0
   * - Global route before repair, setup and hold
     - -161.6 ps, -15.5 ps
     - -120.9 ps, -48.1 ps
   * - After setup repair at global route
     - -20.9 ps
     - -17.7 ps (15 endpoints, sketch counter path)

The global-route stage's hold repair then found 8,154 endpoints, the worst
-48.1 ps, and was stopped after 55 minutes without an end in sight:

.. code-block:: text

   [INFO RSZ-0046] Found 8154 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -48.126 | -21379.514 | u_host_if.g_write[2].entry_lower_q[282]$_DFF_P_/SI

The worst endpoint was read on the tree stage's database with both estimates.
Its launch clock moved by 12 ps, but the capture clock behind the gate of
write-buffer entry 2 arrived 70 ps later on the global routes (296.4 ps at FF
against 226.3 ps), most of it on the head buffer's net to its four second-level
buffers (82.1 ps against 53.7 ps). The trees had been balanced with clock
wires at 19.8 ohm/um, but the leaf nets route on M2 and M3 (26,000 of run 17's
29,600 um of clock wire) and the trunks on M4.

Clock wire values were then compared at all 13,493 ``core_clk`` sinks of run
18's tree, placement estimate against global-route estimate (SS):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ohm/um
     - Estimated skew
     - Mean error
     - rms error
     - Correlation
   * - 19.8
     - 66.2 ps
     - +25.4 ps
     - 11.8 ps
     - 0.584
   * - 30
     - 64.0 ps
     - +5.5 ps
     - 8.1 ps
     - 0.826
   * - 40
     - 85.7 ps
     - -14.5 ps
     - 13.9 ps
     - 0.704
   * - 50
     - 105.3 ps
     - -26.0 ps
     - 19.8 ps
     - 0.634
   * - 63
     - 128.7 ps
     - -41.4 ps
     - 27.3 ps
     - 0.579

The global routes of this tree read 292 to 376 ps of insertion and 84.1 ps of
skew. Clock wires are estimated at 30 ohm/um from run 19 on, and the tree
stage repairs hold with the same 15 ps margin as the global-route stage, so
that little is left for the slower repair there.

Not run
-------

Run 18 did not reach detailed routing, so nothing of it was extracted or
signed off.
