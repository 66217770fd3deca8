Runs 46 and 47: the shift mode timed as sign-off times it
=========================================================

Cause
-----

Run 45 missed hold in ``shift`` at FF by 4.3 ps on 12 read-lane 0 inputs,
where the flow's own ECO session had read them met (``phy_rd0_data[128]`` at
+1.7 ps). The two timers read the same wires and the same arrivals at the
capture flop, 154.6 ps, but started the input at different registers:

.. code-block:: text

   sign-off   reference rck0 u_rd_lane0.g_entry[0].entry_q[49]$_DFF_P_/CLK   (1,448 sinks, mean 136.0 ps)
   flow ECO   reference rck0 u_rd_lane0.capture_data[155]$_DFF_P_/CLK        (296 sinks, mean 140.7 ps)

The shift SDC holds ``scan_en`` at 1 before the port budgets, and with ``SE``
held at 1 the ASAP7 clock gate passes no rising edge in OpenSTA. In the flow
the 1,156 FIFO registers behind their gates therefore had no clock, so the
mean ``rck0`` arrival left them out, and the reference register that
``at_mean_arrival`` chose was 6 ps later than sign-off's. Sign-off corrects the
clock gate model, so it counted every register. The flow saw every read-lane
input 6 ps better than sign-off did, and its FIFO registers were not timed in
``shift`` at all.

Fix
---

* The shift SDC holds ``scan_en`` after the port budgets, so the mean arrival
  counts every register in both timers (commit ``7406533``).
* The flow's shift sessions (the hold repair after global routing and the ECO
  at FF) move the case from the ``scan_en`` port to the ``SE`` pins of the
  scan flops, and make the gates' ``SE`` pins false path ends, so the
  registers behind the gates are timed. On run 45's final layout this view
  read ``phy_rd0_data[128]`` at -4.25 ps, ``phy_rd0_data[265]`` at -3.36 ps
  and ``phy_rd1_data[240]`` at -0.18 ps, and the worst shift setup at 498.9 ps,
  all as sign-off reads them.
* The ECO's shift session gives each read-lane input 2 ps of hold at FF
  rather than 1 ps.

Run 46
------

Run 46 is ``make signoff`` from a clean checkout of ``5fa373a`` at 8 threads.
Commit ``7406533`` (the SDC and the two shift sessions) was pulled into its
checkout while global routing ran, before the shift hold stage began, and the
content stamps were refreshed, so every stage ran the committed scripts of
``7406533``. Synthesis to global routing repeated run 44 exactly (global
routing -11.6 ps setup, +7.5 ps hold, no overflow).

The shift hold repair now saw the read-lane inputs as sign-off does, 9.2 ps
worse than in run 44, and needed 160 hold buffers where run 44 took 113:

.. code-block:: text

   run 44  shift hold: before repair  worst slack min -10.2   Inserted 113 hold buffers  after repair  5.2
   run 46  shift hold: before repair  worst slack min -19.4   Inserted 160 hold buffers  after repair -3.4

The repair itself ended at +5.0 ps on every endpoint. Placing its cells moved
them and their neighbours by up to 4 um, which left ``capture_data[91]`` and
``capture_data[86]`` of read lane 0 at -3.4 and -1.5 ps.

Detailed routing did not converge as run 44's did. It stood at 6 violations
from its 20th iteration to its 40th:

.. code-block:: text

   run 44  45737 12215 9851 1005 454 235 181 103 61 46 34 30 28 27 27 27 0
   run 46  47021 13616 11176 1684 914 746 666 657 543 446 405 208 138 46 33 33 7 7 7 6 6 6 ... 6

Run 47
------

Run 47 is ``make signoff`` from a clean checkout of ``c9833d0``, whose shift
hold repair runs a second pass when placement leaves a hold path short. It
repeated run 46 to the shift hold stage, where the second pass placed two
more buffers and met every endpoint:

.. code-block:: text

   shift hold: after repair pass 1   worst slack min -3.4
   [INFO RSZ-0032] Inserted 2 hold buffers.
   shift hold: after repair pass 2   worst slack min 5.0

Run 47 was stopped early in detailed routing, so that run 46 had the machine
to itself. Its routing, ECO and sign-off were not run.
