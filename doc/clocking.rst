Clocking
========

The block has four clock trees and two forwarded clocks. ``core_clk`` enters
on the east edge and clocks the core, the 18 SRAM clock pins and the write
lanes. ``rck0`` and ``rck1`` enter at the middle of their subchannel on the
south edge and clock their read lane's capture register and FIFO. ``hclk``
enters on the west edge and clocks the AHB side of the control port. ``tck0``
and ``tck1`` leave on the south edge from a clock gate in each write lane.

The trees are built by ``flow/scripts/cts.tcl``, which sources
``flow/scripts/lane_clocks.tcl`` for the write lanes. You run the stage in two
steps, each in a session of its own:

.. code-block:: text

   make -f flow/flow.mk cts          # 4_1_cts.odb, then 4_2_cts_repair.odb
   make -f flow/flow.mk lane_report  # reports/lane_SS.txt and reports/lane_FF.txt
   make -f flow/flow.mk lane_final   # the same on 6_final.odb with its SPEF
   make clock-check                  # skew and insertion on 6_final.odb, SS and FF

``CTS_STEP=tree`` reads ``3_4_dplace.odb`` at SS and writes ``4_1_cts.odb``.
``CTS_STEP=repair`` reads ``4_1_cts.odb`` with SS and FF loaded, reads the
constraints again with ``::clock_tree_built`` set, repairs setup and hold and
writes ``4_2_cts_repair.odb``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Sinks
     - Target
   * - ``core_clk``
     - About 13,500 register clock pins and 18 SRAM clock pins
     - Skew at most 80 ps, insertion at most 350 ps at SS
   * - ``rck<s>``
     - 1,448 registers, of which 289 capture flops
     - Skew at most 60 ps over the capture flops, insertion at most 250 ps
       from the pin, aim 150 to 200 ps
   * - ``tck<s>``
     - 289 write-lane bits
     - Every bit changes within 45 ps of ``tck`` at the pins, at SS and FF
   * - ``hclk``
     - 82 registers
     - Insertion within the 350 ps that the reset bound of the constraints
       section assumes

Insertion and skew are measured from the clock pin to every register clock pin,
midway between the early and the late arrival, as sign-off measures latency.
The figures in this section are placement estimates, with clock wires at
0.215 fF/um and 30 ohm/um, and will move after routing and extraction. Leaf
nets route on M2 and M3 and the trunks on M4, so no single layer serves. Of
19.8, 30, 40, 50 and 63 ohm/um, 30 brought the placement estimate of run 18's
tree nearest its global-route estimate at every ``core_clk`` sink (8.1 ps rms
against 11.8 ps at 19.8). With 19.8 the tree was balanced on delays that the
routed clock does not have, and global routing read 84 ps of skew and 48 ps
of hold misses behind the write-buffer gates.

Tree structure
--------------

Every tree is built by the script, not by ``clock_tree_synthesis``. Leaves
and levels are ``BUFx12_ASAP7_75t_SL``. The feed stages, the gate heads and
the SRAM buffers, which drive long wires, are ``BUFx16f_ASAP7_75t_SL``, and the
root, which the port drives, is ``BUFx24_ASAP7_75t_SL``. The flow's tree builder reached 386 ps of mean
insertion and 96 ps of skew on ``core_clk``, because it buffers every binary
level of its H-tree and then adds balancing buffers ahead of the register tree
to match the gated branches. The script builds each tree in four steps:

#. A ``core_clk`` gate whose registers span more than 64 um gets a copy for
   each part of them: the registers are cut along the wider side into parts
   of equal count, each at most 64 um wide, and each part gets a copy of the
   gate that shares its enable and test enable. Each entry of the host write
   buffer holds 576 registers along the whole south band (x 2 to 248 um),
   because its data go to both write lanes, so it gets four gates; the
   first-beat buffers, the held request, the copy stages and the read-lane
   beat registers get two each, 47 gates in all for 16 in the RTL. Every gate
   then moves to the middle of its registers and gets a tree of its own below
   its ``GCLK`` pin, with a head buffer next to it, so that it drives a single
   short load. The read-lane FIFO gates move likewise, because the placer
   leaves them up to 100 um from the far end (see below).
#. The ungated registers are halved along the wider side until each region
   holds at most 800 registers within 64 um, and each region gets its own
   tree.
#. A tree is built bottom up. Leaves hold at most 24 sinks within 20 um, and
   each higher level groups at most 8 buffers, each buffer at the centre of
   its group's box. Buffers that would land on a macro move to its edge.
#. A root buffer is placed at the clock pin. Each region, gate and lane root
   is fed from it through a chain of buffers along the straight line to it,
   with the first stage beside the root and the last at the group, so that
   the root's net stays short and no group hangs on a long wire. A group
   within 80 um of the root takes one stage, and a farther one a stage at the
   root and one for each 80 um. Every chain is first built with these least
   stages and timed, and the latest group sets the target. The other chains
   then get whole stages (about 25 ps each) and finally move their first
   input to the root or feed net whose arrival removes the rest. The aim is
   the mean of all registers, but never earlier than a group that already has
   its least stages, since no correction can bring such a group earlier.
   Gates at one place whose trees differ by less than 15 ps share a chain. The
   corrections stop on a measured state, once every group lies within 10 ps
   of the aim, or within 15 ps after three passes, since a correction can move
   the groups that hang on the chain it rebuilds.

After balancing, the root's loads (the first stages of the chains that start
beside it, 37 on run 54's tree) are shared between the root and a second
``BUFx24`` beside it, split by height. On run 54's placement and global routes
this took the root's output slew at SS from 64.7 to 38.3 ps and the latest
``core_clk`` sink from 374.9 to 372.4 ps. A third root loads the port's driver
more and gained less.

After that, each leaf whose registers sit more than 14 ps from the mean
may move its input to a nearby upper-level net of its own tree (never across a
clock gate, and never onto another leaf's net) whose arrival suits it. Each SRAM then gets a buffer of its own next to its
clock pins, driven from a tap buffer that sits on an upper tree level (a feed,
``l2`` or ``l3`` net) and drives the long wire to the SRAM. The tap is chosen
to arrive early, and delay pads (``BUFx4``, about 21 ps each at SS) beside the
SRAM's buffer make up the rest. Pads are added or taken away on the measured
error until every SRAM lies within -14 to +7 ps of its aim, and an SRAM that
is late without pads moves to an earlier tap. Trimming and the SRAM buffers can
leave a feed chain without a load, and such buffers are removed before
legalization.

The SRAMs are aimed ahead of the register mean, because they launch late data
(240 ps from the clock at SS) and hold their inputs 50 ps past it. The sketch
register files lead by 25 ps, since their read-modify-write loop (read data,
increment, written word) has the least slack, and the others by 5 ps. Run 23
hung the SRAM buffers directly on leaf nets. Each retap then changed the leaf's
load, moved the other SRAMs and the mean with it, and the errors swung by up
to 50 ps. On that run's worst path a sketch register file clocked 75 ps after the flop that
takes its read data, which cost 32.8 ps of setup at SS and 8.6 ps of hold at FF
on its write data. With the tap buffers the tree stage of run 25 placed the
SRAMs within -13.8 to +6.9 ps of their aims after one correction, and the
``core_clk`` skew at the tree stage fell from 73.6 to 55.3 ps.

No finished layout has this tree step yet. The last finished layout, run 51,
was built by the tree step of ``be659bb``, which differs in five ways. Every
buffer was ``BUFx12_ASAP7_75t_SL``. A region held at most 800 registers with
no bound on its span, and a leaf at most 28 sinks. A feed chain's stages were
spread along the line from the root to the group, its length chosen so that
the groups met one common arrival, and corrected by whole stages of about
30 ps. Leaves were moved only when their registers sat more than 20 ps from
the mean. That tree stage built these trees (buffers counted by name in run
51's ``4_1_cts.odb``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock
     - Regions
     - Gates
     - Buffers
     - Notes
   * - ``core_clk``
     - 16
     - 47 (16 in the RTL)
     - 1,077
     - 681 leaves, 242 feed stages, 13 SRAM buffers with their taps and 9 pads
   * - ``rck<s>``
     - 1
     - 4
     - 125, 150
     - The capture register is one region, the FIFO entries are gated
   * - ``hclk``
     - 1
     - 0
     - 10
     - Four feed stages cross the die to the AHB registers

Three smaller steps complete the tree stage. The eight host write-buffer
gates (``u_host_if.g_write[*].u_entry_gate``) are swapped to the SLVT gate
before the trees are built and copied, so their copies are SLVT too. Their
enables come from ``host_req_valid``, 420 ps into the cycle, and the regular
gate's 75 ps of setup left them 28 ps short after the tree stage of run 27,
when one gate served each entry. The SLVT gate needs 53 ps. The repair step
that follows the tree first repairs slew on the nets that the tree step
lengthened, above all the enable and test-enable nets that a gate shares with
its copies. An SRAM retap that lands
on the net it already had is not counted as a correction, so the SRAM loop
ends once nothing changes. A last pass of the leaf correction follows the SRAM
buffers, because their taps load upper tree nets (skew after the tree stage
75.6 ps without it and 68.1 ps with it, runs 30 and 31).

The SRAM clock pins are taken off the net before any tree is built and hung on
the register tree afterwards. Each pin carries 25 fF, as much as 50 flops, and
would slow the leaf it fell in.

Write lanes
-----------

Each lane's 289 launch flops (``u_wr_lane<s>.phy_data[*]`` and
``u_wr_lane<s>.phy_valid`` in the netlist) and its ``tck`` gate hang on one
lane root near mid-lane, which drives eight leaves of 36 or 37 flops. The
gate is clocked from the middle leaf, the one nearest the ``tck`` pin. The
lane root is fed from the ``core_clk`` root like a gate. The script finds
every bit by tracing each ``phy_wr<s>`` port back through its output buffer
and inverter to the flop, and stops if the structure differs.

Below the lane root the data and ``tck`` paths have the same form:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Step
     - Data bit
     - ``tck``
   * - Leaf
     - ``BUFx16f`` leaf, 36 or 37 flops
     - ``BUFx16f`` middle leaf, shared with its flops
   * - Delay
     -
     - Two ``BUFx4`` stages
   * - Launch
     - ``SDFHx4`` clock to ``QN``, ``INVx4``
     - ``ICGx2`` clock to ``GCLK``
   * - Output
     - ``BUFx6f`` at the pin
     - ``BUFx6f`` at the pin

Every cell of both branches is SLVT. Each bit's output buffer, inverter, flop
and hold multiplexer are stacked over its pin, so every bit sees the same
short wires. The scan input that each launch flop's ``QN`` drives is moved
behind a ``BUFx2`` of its own, because the chain was stitched before the flops
moved and its long wires would load ``QN`` unevenly. The output buffers,
inverters, the gate and their nets are marked do-not-touch, so that repair
leaves the balance alone. Repair cannot then buffer the nets into the gate, so
its ``ENA`` and ``SE`` are driven by a ``BUFx4`` beside it, whose input net
repair can mend (run 17 read 828 ps of slew at the enable without it).

A single leaf net for all 290 sinks does not work at this size. With all
290 sinks on one ``BUFx24`` at mid-lane, the estimate reads 357 ps of slew and
90 ps of skew across the 130 um lane. The lane therefore has eight leaves of
equal size, all driven by the lane root. The root wire reaches the outer
leaves about 16 ps after the inner ones (run 27, after the tree repair), and
the ECO stage evens them by slowing the inner leaves on the routed layout.

From run 30 to run 43 the root drove two branch buffers, each at the middle
of its half of the lane, with four leaves on each. That evened the leaves
(launch skew 6 ps after the tree repair in run 30) but put the branch buffers
and their wires outside the common path of every bit whose leaf was not on
the ``tck`` gate's branch. On run 43's final layout at SS the window of a bit
(setup plus hold slack) was 18 to 22 ps on the ``tck`` leaf, 9 to 11 ps on the
other leaves of its branch and -1.5 to 1.9 ps on the four leaves of the other
branch, which set lane 0's miss. Without the branches, the smallest window
after the tree repair (placement estimate, SS) rose from 9.7 ps in run 43 to
14.5 ps in run 44.

The flop and its inverter take about 50 ps more than the gate at SS, so the
gate is clocked through two ``BUFx4`` stages. Their size sets the offset and
was chosen from runs at SS and FF.

The leaf nets are routed on M2 and M3. The global router keeps the clock layers
(M4 to M7) for clock nets that drive no register, so the lane root runs on M4
and the leaves are routed as signals. On run 47's routed layout the wire from a
leaf to its flops took 0.8 to 11.4 ps, nearly the same at SS and FF. The ECO
stage balances the bits at SS with threshold swaps, whose delays shrink two to
four times at FF, so a bit at the far end of a leaf reaches its pin late at FF.
Lane 0's mean setup slack at FF fell from 12.3 ps for bits with less than 2 ps
of leaf wire to 3.5 ps for bits with more than 8 ps, and the two bits of lane 1
that missed at FF had 9.7 and 11.1 ps. Shorter leaf wires would remove the
cause. Sixteen leaves per lane, tried on run 49's placement, raised the launch
skew after the tree stage (placement estimate, SS) from 9.6 and 10.0 ps to 14.2
and 14.9 ps, and were not carried further.

Write-lane window
~~~~~~~~~~~~~~~~~

With ``D`` and ``T`` the parts of the data and ``tck`` paths below the lane
root, the 5% derate adds ``0.05 (D + T)`` to each side of the check, so the
offset ``o`` (data minus ``tck`` at the pins) must satisfy:

.. code-block:: text

   setup:  o <= 45 - 28 - 0.05 (D + T)
   hold:   o >= -45 + 8 + 0.05 (D + T)

A bit's setup limit is its offset plus its setup slack, and its hold limit
is its offset less its hold slack. On run 47's routed layout the per-lane
report (``make lane_final``, ps) reads:

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 16 16

   * - Write lane
     - Corner
     - Setup slack
     - Hold slack
     - Offset min
     - Offset max
   * - ``wr0``
     - SS
     - 0.8
     - 2.4
     - -12.4
     - -7.1
   * - ``wr1``
     - SS
     - 0.1
     - 1.8
     - -12.6
     - -6.7
   * - ``wr0``
     - FF
     - 2.2
     - 9.2
     - -14.8
     - 0.3
   * - ``wr1``
     - FF
     - -0.2
     - 11.2
     - -12.6
     - 2.7

The offsets of both lanes lie between -12.6 and -6.7 ps at SS and between
-14.8 and +2.7 ps at FF. The extreme bits put the window at about -14.5 to
-6.5 ps at SS and about -24 to +2.5 ps at FF, so the derate takes about 23 ps
from each side at SS and about 14 ps at FF. These limits are approximate,
because the bit with the worst slack need not be the one with the extreme
offset. The SS window is about 8 ps wide and centred near -10.5 ps, so the
offsets are aimed at -10 ps at both corners.

Read lanes
~~~~~~~~~~

The read window of the constraints section gives ``d - L < 190`` ps for setup
and ``L - d < 220`` ps for hold, with ``L`` the ``rck`` insertion at the
capture flops and ``d`` the data delay from the pin.

The capture flops form one register region of their ``rck`` tree, and the
FIFO entries hang below their four gates. The placer leaves those gates near
the lane's write pointer, up to 100 um from the far end of their entries, and
the gate trees then set the balance of the whole clock. In run 27 the capture
flops of ``rck0`` sat at 218 to 260 ps after the tree stage, fed through four
padding stages to meet the gate trees, and the routed layout of run 23 read
253.4 ps against the 250 ps limit. The tree script now moves each such gate
to the middle of its entries before it builds the gate's tree. The enables
have about 490 ps of slack at SS, so the longer enable wire costs nothing.
After the tree stage the capture flops of ``rck0`` then sit at 181 to 222 ps
and those of ``rck1`` at 173 to 213 ps (run 29).

Repair
------

The repair step reads SS and FF, because hold at FF is not visible at SS. With
two corners loaded, ``tck`` takes its latency from both, and its hold reads
140 ps short where one corner alone shows none, so the ``phy_wr`` ports are
left out of the repair. Setup is repaired with SLVT, hold without it and with a
margin of 15 ps, then setup again after the hold buffers are legalized. The
margin is that of the global-route stage, because routed clocks arrive up to
tens of picoseconds away from the estimate, and hold repair is much faster here
than on global-route parasitics.

At FF most misses are scan inputs, most of them by 10 to 30 ps. A chain steps
from one register region or gate tree to the next, and two such trees share
only the root, so the derate applies to almost the whole clock path on both
sides. Hold repair therefore uses the kit's hold buffer ``HB4xp67``, which the
platform bars with its other weak cells. It gives about 36 ps at FF where
``BUFx2`` gives 15 ps. On run 19's tree, with 11,013 endpoints short, one
round of 10,200 cells left 309 endpoints short by at most 13.4 ps, where
``BUFx2`` took 16,894 cells in two rounds to meet them all. The flow runs the
one round, bounded at 20% of the instances, and the global-route stage meets
what is left (run 21: -19.9 ps after the tree stage, +0.9 ps after global
routing).

Measured figures
----------------

The figures below come from ``scripts/lane_report.tcl`` on
``4_2_cts_repair.odb``, one corner to a session, with placement estimates of
the parasitics. They were taken on an earlier placement and have
not been taken again, so they show the kind of gap between the estimate and
the routed figures of the next section rather than the present tree. A second
placement of the same RTL gave the same write-lane figures and is shown in the
timing table. The repair does not move the trees, so ``4_1_cts.odb`` gives the
same clock figures. All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Clock
     - SS min
     - SS max
     - SS skew
     - FF min
     - FF max
     - FF skew
     - Target
   * - ``core_clk``
     - 254.9
     - 324.0
     - 69.1
     - 165.8
     - 217.8
     - 52.0
     - 350, 80
   * - ``rck0``
     - 147.7
     - 167.0
     - 19.3
     - 94.8
     - 105.7
     - 10.9
     - 250
   * - ``rck1``
     - 149.6
     - 175.0
     - 25.4
     - 95.4
     - 111.5
     - 16.1
     - 250
   * - ``hclk``
     - 218.1
     - 219.3
     - 1.2
     - 147.4
     - 149.1
     - 1.7
     - 350

``core_clk`` includes the SRAM clock pins. The ``rck`` rows cover the FIFO
entries too, and the read-lane table gives the capture flops alone.

.. list-table::
   :header-rows: 1
   :widths: 12 10 13 13 13 13 13 13

   * - Read lane
     - Corner
     - Setup slack
     - Hold slack
     - Skew
     - Insertion min
     - Insertion max
     - Capture flops
   * - ``rd0``
     - SS
     - 208.0
     - 100.9
     - 7.1
     - 147.7
     - 154.8
     - 289
   * - ``rd1``
     - SS
     - 225.3
     - 92.8
     - 7.2
     - 149.6
     - 156.7
     - 289
   * - ``rd0``
     - FF
     - 216.4
     - 140.2
     - 5.6
     - 94.8
     - 100.5
     - 289
   * - ``rd1``
     - FF
     - 227.1
     - 135.9
     - 6.7
     - 95.4
     - 102.2
     - 289

.. list-table::
   :header-rows: 1
   :widths: 12 10 13 13 13 13 13 13

   * - Write lane
     - Corner
     - Setup slack
     - Hold slack
     - Offset min
     - Offset max
     - Launch skew
     - Bits
   * - ``wr0``
     - SS
     - 1.9
     - 6.1
     - -12.4
     - -4.4
     - 6.7
     - 289
   * - ``wr1``
     - SS
     - 2.0
     - 5.6
     - -12.9
     - -4.5
     - 6.6
     - 289
   * - ``wr0``
     - FF
     - 6.9
     - 14.2
     - -11.7
     - -1.9
     - 8.5
     - 289
   * - ``wr1``
     - FF
     - 7.0
     - 13.7
     - -12.3
     - -2.0
     - 8.4
     - 289

The worst slack over all path groups in the functional mode (``scan_en`` held
at 0 by the constraints) after repair:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placement
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Current
     - -13.0
     - 5.6
     - 6.9
     - -3.1
   * - Earlier
     - -1.0
     - 5.6
     - 6.9
     - 4.3

Before repair the repair step reads -137.7 ps of setup and -30.8 ps of hold on
the current placement, worst of both corners with the write lanes left out.
After it, the SS setup miss is in the sketch's write-data register
(``u_sketch.write_data_q``) and the FF hold miss at one write-data pin of a
sketch register file. The FF setup and SS hold figures are the write lanes'.
Hold repair added 9,042 buffers on the current placement, which takes the cell
count from 72,278 to 81,430.

The write-lane margins at SS are under 2 ps on the setup side and will move
with routing, so you should run the lane report again on the routed database
with its SPEF (``LANE_SPEF``). The report's worst bit is the one farthest from
the -10 ps aim. It exits with status 1 when a lane misses its window or an
``rck`` figure misses its limit, and it does so on ``3_4_dplace.odb``, where no
tree exists yet.

On the routed layout
--------------------

From run 17 on the block routes without global-route overflow. The figures
below are those of run 47 (the RTL before the change to command acceptance)
and run 51 (the present RTL, with the tree step of ``be659bb``), with one
corner loaded at a time and ``6_final.spef`` (``make clock-check`` and
``make lane_final``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, corner
     - Run 47 skew (ps)
     - Run 47 insertion (ps)
     - Run 51 skew (ps)
     - Run 51 insertion (ps)
   * - ``core_clk``, SS (limits 80, 350)
     - 72.3
     - 275.2 to 347.5
     - 75.8
     - 298.0 to 373.8
   * - ``core_clk``, FF (limit 80)
     - —
     - —
     - 73.7
     - 199.6 to 273.3
   * - ``rck0``, SS (limits 60, 250)
     - at most 28.5
     - 221.1
     - 15.6
     - 205.1 to 220.8
   * - ``rck1``, SS (limits 60, 250)
     - at most 28.5
     - 207.6
     - 21.4
     - 178.9 to 200.3

The ``rck`` figures are over the capture flops. In run 51 the latest
``core_clk`` sinks are the write-buffer registers of the west part of the
south band (x 2 to 68 um), behind the feed chains that run about 230 um from
the root at the east edge. The tree step placed them within 15 ps of the
mean on its estimate; routed, such a branch read about 35 ps more than its
estimate at global route, and the last sinks reach 373.8 ps at SS against the
350 ps limit. Port-register skew is 40.8 ps at FF (limit 46.85 ps). Run 51's
read lanes meet their window with at least 63.7 ps of setup and 59.0 ps of
hold, and its write lanes with at least 1.3 ps at SS and FF (see the run
records).

Not yet checked
---------------

* The tree step described above on a finished layout. Without the second
  root it has been routed in detail only (runs 52 to 54), and run 53's first
  routes, extracted, read 263.9 to 356.4 ps at SS before the ECO. With the
  second root it has been routed only globally (run 54's placement), where
  ``core_clk`` reaches 372.4 ps at SS. The latest registers hang on feed
  chains with a stage beside a copy bank, where one hop takes 52 to 70 ps
  against about 25 ps elsewhere, so insertion under 350 ps at SS is not
  shown.
* Figures without SRAM estimates. The numbers ahead of the routed-layout
  section rest on placement estimates, and every number rests on SRAM models
  that have a typical view only.
* The shift mode. The repair step times the scan paths with ``scan_en`` left
  free, but the shift-mode constraints were not read here.
