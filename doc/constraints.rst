Constraints
===========

The block is timed in two modes, each with its own SDC file. The functional
mode runs the clocks at their own rates with ``scan_en`` held low. The shift
mode runs every clock at 100 MHz with ``scan_en`` held high. Both files are in
ps and fF, are read from the project's root, and name only ports, clocks and
leaf pins that a query finds on the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - File
     - Case analysis
   * - ``func``
     - ``constraints/hpp_func.sdc``
     - ``scan_en`` = 0
   * - ``shift``
     - ``constraints/hpp_shift.sdc``
     - ``scan_en`` = 1

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``core_clk`` port
     - 937 ps
     - 10,000 ps
     - 28 ps, 8 ps
   * - ``rck0``, ``rck1``
     - their ports
     - 937 ps
     - 10,000 ps
     - 28 ps, 8 ps
   * - ``tck0``, ``tck1``
     - generated on their ports from ``core_clk``
     - 937 ps
     - 10,000 ps
     - 28 ps, 8 ps
   * - ``hclk``
     - ``hclk`` port
     - 2,500 ps
     - 10,000 ps
     - 75 ps, 8 ps

In the shift mode every clock has 75 ps of setup uncertainty.

Each ``tck`` is a generated clock on its output port, with the clock pin of
its lane's gate (``u_wr_lane<s>.u_tck_gate.u_cell``) as source, so its
latency at the pin covers the gate, the output buffer and the wire. The SDC
finds the gate by instance name and ICG cell type, which works on a flat and on
a hierarchical netlist. If the gate is renamed or bypassed, the SDC stops with
an error rather than time the lane against the wrong clock.

Every cell and net is derated by 5%, early and late. The three SRAM types
(``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeram7_64x256``) are
derated by 10%, because their Liberty has a typical view only.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock ports included.
The lane outputs and ``tck0`` and ``tck1`` carry 10 fF, and every other output
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 14 14 14

   * - Interface
     - Ports
     - Clock
     - Input max, min
     - Output max, min
     - Counted from
   * - Host links
     - ``host_*``
     - ``core_clk``
     - 420, 0 ps
     - 420, 0 ps
     - mean arrival
   * - Scheduler
     - ``sched_*``
     - ``core_clk``
     - 470, 0 ps
     - 470, 0 ps
     - mean arrival
   * - AHB-Lite
     - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1250, 0 ps
     - 1250, 0 ps
     - mean arrival
   * - Read lane ``s``
     - ``phy_rd<s>_*``
     - ``rck<s>``
     - 697, 240 ps
     -
     - ``rck<s>`` pin
   * - Write lane ``s``
     - ``phy_wr<s>_*``
     - ``tck<s>``
     -
     - -45, 45 ps
     - ``tck<s>`` pin
   * - Reset, scan enable
     - ``core_rst_n``, ``scan_en``
     - ``core_clk``
     - 470, 0 ps
     -
     - mean arrival
   * - Scan
     - ``scan_in[k]``, ``scan_out[k]``
     - chain's clock
     - 470, 0 ps
     - 470, 0 ps
     - mean arrival

In the shift mode every port has 3,000 ps (minimum 0) against the mean
arrival of its clock. That clock is ``hclk`` for ``ahb_*``, ``rck<s>`` for
``phy_rd<s>_*``, the chain's clock for the scan ports, and ``core_clk`` for
the rest, the write lanes included.

A budget that counts from the mean arrival leaves the rest of the period, less
the setup uncertainty, to the path between the pin and its register. That is
489 ps for the host links (937 - 420 - 28), 439 ps for the scheduler port and
1,175 ps for the AHB port (2,500 - 1,250 - 75). Before the clock tree is built,
``at_mean_arrival`` returns the clock alone. After it, with
``::clock_tree_built`` set to 1, it adds the register clock pin nearest the
mean arrival as reference pin, so you must read the SDC again after clock tree
synthesis.

The reference pin is chosen when the SDC is read, from the parasitics loaded
at that moment. Read with no parasitics, run 38's final layout chose
``u_rd_lane1.beat_data[1]``, 16 ps at SS from the register that sign-off
chooses with its SPEF loaded, and the hold of ``scan_in[10]`` read -26.6 ps
against sign-off's -12.3 ps. So every stage after the tree, the lane report and
the view stage load the parasitics first, read the SDC, and then load the
parasitics again, because a load that the SDC sets after them is not timed
until they are read again. In that order run 38's layout gives exactly
sign-off's figures (-2.9 ps setup, -12.3 ps hold).

Each scan port is timed against the clock of its chain, because no chain
crosses a domain. The stitching script shares the chains out by flop count,
which gives the map below for the synthesized netlist. If the share-out
changes, both SDC files must change with it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Clock
   * - 0 to 10
     - ``core_clk``
   * - 11, 12
     - ``rck0``
   * - 13, 14
     - ``rck1``
   * - 15
     - ``hclk``

Read lanes
----------

Read data is valid at the pin from 240 ps before to 240 ps after each rising
``rck`` edge. Counted from the launching edge at 0, it changes at 240 ps and
is settled from 697 ps (937 - 240). The input delays count from the ``rck``
pin, not from the mean arrival, because the window belongs to the PHY.

With ``rck`` insertion ``L`` from the pin to a capture flop and data delay
``d`` from the pin to that flop, both at SS:

.. code-block:: text

   setup:  697 + d + t_setup + 28 <= 937 + L   so   d - L <= 212 - t_setup
   hold:   240 + d >= L + t_hold + 8           so   L - d <= 232 - t_hold

With the SS setup and hold times of the capture flops, this is roughly
``d - L < 190`` ps and ``L - d < 220`` ps, and the 5% derate on ``L`` and
``d`` takes a few ps from each side. Aim at ``L`` of 150 to 200 ps and keep
``d`` above 30 ps, so that the insertion limit of 250 ps still meets hold.
Both relations must hold at the earliest and the latest capture flop of the
lane.

Write lanes
-----------

Every write-lane bit must change within 45 ps of its ``tck`` edge at the pins.
The SDC sets an output delay of -45 ps (max) and 45 ps (min) against
``tck<s>``, with a multicycle of 0 for setup and -1 for hold, so that each bit
is compared with the ``tck`` edge that the same ``core_clk`` edge launches.
With the offset ``o`` defined as data minus ``tck`` at the pins:

.. code-block:: text

   setup:  o <= 45 - 28 = +17 ps
   hold:   o >= -45 + 8 = -37 ps

Sign-off also derates the part of the launch and ``tck`` paths that is not
shared by 5%, early and late, which narrows this window further. The lane's
clock structure and the window that is left are given in the clocking section
(Write lanes).

Exceptions
----------

``core_clk``, ``rck0``, ``rck1`` and ``hclk`` are mutually asynchronous. Every
path between two of them ends in a two-flop synchronizer or carries data that a
synchronized pointer or handshake qualifies, so hold is not checked on it, and
setup is replaced by a bound with ``set_max_delay -ignore_clock_latency``.
There is no blanket false path and no clock group.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Paths
     - Exception
     - Reason
   * - ``rck<s>`` to ``core_clk``
     - max delay 700 ps, no hold
     - Gray write pointer into ``hpp_sync``, FIFO entries into the beat
       register under the synchronized pointer
   * - ``core_clk`` to ``rck<s>``
     - max delay 700 ps, no hold
     - ``core_clk`` copy of the core reset into the ``rck`` reset
       synchronizer
   * - ``hclk`` to ``core_clk``
     - max delay 700 ps, no hold
     - Request into ``hpp_sync``, held address and write data into the
       payload register
   * - ``core_clk`` to ``hclk``
     - max delay 700 ps, no hold
     - Acknowledge into ``hpp_sync``, held read data into ``ahb_hrdata``
   * - ``core_rst_n`` to ``hclk``
     - max delay 1,520 ps (4,050 in shift)
     - Core reset into the ``hclk`` reset synchronizer
   * - ``ahb_hresetn`` to ``core_clk``
     - max delay 2,300 ps (4,050 in shift)
     - AHB reset into the ``core_clk`` reset synchronizer
   * - ``core_clk`` to ``tck<s>``
     - multicycle 0 (setup), -1 (hold)
     - Same-edge comparison of the write-lane window
   * - ``scan_en``
     - case analysis 0 (``func``), 1 (``shift``)
     - Selects the functional or the scan inputs of flops and clock gates

The 700 ps bound must keep every bit of a Gray pointer within one 937 ps
period of the others, so that a synchronizer never sees two steps at once. It
must also let held data settle before the synchronized pointer or handshake
that qualifies it is used, which is at least one destination period later. One
period less the ``core_clk`` skew (80 ps), the ``rck`` skew (60 ps) and the
setup uncertainty (28 ps) leaves 769 ps. The SDC uses 700 ps, which leaves
69 ps for the ``hclk`` tree, whose skew the specification does not bound. The
shift mode keeps the same bounds, because the crossings stay in the netlist and
no chain crosses a domain.

A reset port's path starts at the outside clock edge, so its bound adds the
port budget and the clock insertion to the 700 ps. With the 350 ps insertion
limit of ``core_clk``, that is 1,520 ps for ``core_rst_n`` (470 + 350 + 700)
and 2,300 ps for ``ahb_hresetn`` (1,250 + 350 + 700). The ``hclk`` tree must
therefore stay within 350 ps of insertion as well. In the shift mode both are
4,050 ps (3,000 + 350 + 700).

The multicycle and the false hold paths are not proved by sign-off. The
multicycle follows from the PHY's capture of each bit on the ``tck`` edge that
leaves with it. The false hold paths follow from the synchronizer and
qualifier structure, which the crossing check of sign-off examines in the
final netlist.

Tool notes
----------

* ``tck0`` and ``tck1`` have an output delay against ``core_clk`` (0 ps, and
  3,000 ps in the shift mode). A clock network is not a data path, so the delay
  times nothing. Without it, OpenSTA's ``check_setup`` lists the two ports as
  unconstrained endpoints, which stops the flow.
* The crossing exceptions come before the port budgets because
  ``at_mean_arrival`` times the design. Without them it warns that
  ``core_clk`` and ``hclk`` have no common period.
* Before the clock tree is built, ``tck`` is ideal, so each write-lane bit
  misses setup by the delay of its launch flop and buffer (about 150 ps in the
  synthesized netlist). Judge and repair the write lanes only with propagated
  clocks.
* The ASAP7 ICG model passes no rising edge while ``ENA`` or ``SE`` is held
  at 1. In a plain OpenSTA session of the shift mode, the ``tck`` clocks, every
  register behind a clock gate, and the paths that only those registers start
  (such as the 1,024 data pins of the copy-buffer SRAMs) are therefore untimed.
  Sign-off corrects the model. The ``tck`` gates' enable (``tck_enable``) comes
  from a register, so the functional mode is not affected.
* For the same reason the shift SDC holds ``scan_en`` only after the port
  budgets. Set earlier, the case left the read-lane FIFO registers out of the
  mean ``rck`` arrival in the flow but not in sign-off, and the two chose
  different reference registers, 6 ps apart at FF. The flow then saw the
  read-lane inputs 6 ps better than sign-off did, and run 45 missed hold there
  by 4.3 ps. The flow's shift sessions (hold repair and ECO) also move the case
  from the ``scan_en`` port to the ``SE`` pins of the scan flops and make the
  gates' ``SE`` pins false path ends, so that the registers behind the gates
  are timed there as in sign-off.
* The SRAM Liberty files are in ns and pF. Read a standard-cell Liberty first,
  so that the session keeps ps and fF.
