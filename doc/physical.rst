Physical design
===============

The block is placed and routed as one flat level in ASAP7. Synthesis runs in
OpenROAD-flow-scripts, and every later step is an OpenROAD script of the
project's own under ``flow/scripts``. Each stage reads the database of the stage
before it and writes its own, so you can restart a run from the stage that
changed. Floorplan, macro places, pins and the power grid are derived from the
synthesized netlist and the LEF views, and found by query, so the same scripts
served every synthesis until RTL freeze fixed the outline.

Running the flow
----------------

Run the flow from the project's root. Every output goes to ``build/flow``.

.. code-block:: text

   make -f flow/flow.mk synth        # ORFS synthesis, build/flow/orfs/...
   make -f flow/flow.mk floorplan    # 2_1 to 2_4
   make -f flow/flow.mk global_place # 3_1 and 3_2, as far as CI runs
   make -f flow/flow.mk place        # 3_1 to 3_4
   make -f flow/flow.mk check        # floorplan and scan targets on 3_4
   make -f flow/flow.mk image        # build/flow/reports/3_4_dplace.png
   make -f flow/flow.mk cts          # 4_1 and 4_2, see the clocking guide
   make -f flow/flow.mk grt          # 5_1
   make -f flow/flow.mk route        # 5_2 and its routing repair
   make -f flow/flow.mk final        # 5_3, 5_4 and 6_final, with the netlist and SPEF
   make -f flow/flow.mk gds          # 6_final.gds
   make -f flow/flow.mk views        # build/flow/views, the hand-off set

``NUM_CORES`` (default 8) sets the thread count of every OpenROAD session, so
runs repeat. ``HOT_ENTRIES`` (default 16) sets the top parameter of the same
name. The sources come from ``design.json`` and the constraints from
``constraints/hpp_func.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Database
     - Script
     - Step
   * - ``1_2_yosys.v``
     - ``flow/config.mk``
     - Synthesis at the slow corner (``CORNER = WC``), LVT and RVT, with
       ``DFFHQx4`` barred because it has no scan twin
   * - ``2_1_floorplan.odb``
     - ``floorplan.tcl``
     - Outline, macros, tap cells
   * - ``2_2_scan.odb``
     - ``scan_swap.tcl``
     - ``DFFHQN`` swapped to ``SDFH``, ``SE`` on ``scan_en``
   * - ``2_3_pdn.odb``
     - ``pdn.tcl``
     - Power grid, supply connectivity check
   * - ``2_4_pins.odb``
     - ``pins.tcl``
     - Pins, clear of the supply straps
   * - ``3_1_gplace.odb``
     - ``global_place.tcl``
     - Lane regions, port buffers, fanout trees, timing-driven global
       placement
   * - ``3_2_stitch.odb``
     - ``scan_stitch.tcl``
     - Scan chains stitched by location, constraint check
   * - ``3_3_repair.odb``
     - ``repair.tcl``
     - Tie cells, one buffer for each wide macro fanout, slew and
       capacitance repair, setup repair
   * - ``3_4_dplace.odb``
     - ``detail_place.tcl``
     - Legal placement, setup and slew repair of what legalization lost,
       placed timing and cell reports
   * - ``4_1_cts.odb``, ``4_2_cts_repair.odb``
     - ``cts.tcl``, ``lane_clocks.tcl``
     - Clock trees, write-lane trees and bit stacks, SRAM clock taps,
       repair at SS and FF
   * - ``5_1_grt.odb``
     - ``global_route.tcl``, ``shift_hold.tcl``
     - Global routing, slew, setup and hold repair on routed parasitics,
       antenna repair, then hold repair in ``shift``
   * - ``5_2_route.odb``
     - ``detail_route.tcl``
     - Slew repair on the global routes, detailed routing, up to three rounds
       of antenna repair
   * - ``5_3_eco.odb``
     - ``eco.tcl``, ``eco_fast.tcl``
     - Extraction at SS, then threshold swaps alone, which move no cell and
       no wire: early ``core_clk`` leaves, write-lane balance, setup repair,
       hold, slew
   * - ``5_3_hold.odb``
     - ``eco_hold.tcl``
     - Delay cells in front of the pins that still miss hold at FF, TT or SS
       in either mode, and the design routed again
   * - ``5_4_mend.odb``
     - ``route_mend.tcl``
     - Where the last routing left violations, the cells beside them moved
       and the design routed again
   * - ``5_5_eco.odb``
     - ``eco.tcl``, ``eco_fast.tcl``
     - The threshold swaps again, on the last routes
   * - ``5_6_fill.odb``
     - ``fill.tcl``
     - Decap and filler cells
   * - ``6_final.odb``
     - ``final.tcl``
     - Supply connection, DEF, netlist, extraction (``6_final.spef``),
       timing at both corners

A stage fails, and writes no database, on any of these: a constraint that
names nothing, a macro that overlaps another or breaks the edge rule, a supply
pin left unconnected, a port without a place, an unconstrained endpoint after
stitching, or more than a quarter of the cells in SLVT.

Outline
-------

The outline was fixed at RTL freeze from the frozen netlist (run 12's
synthesis). The cell area counts every flop at the size of its scan twin, and
the 13 macros are added at their LEF sizes. That sum, at the 56% starting
utilization, gives the core area, and a 1.6:1 rectangle of that area gives the
core. The height is rounded up to whole rows (0.54 um) and the width to the
nearest 0.108 um:

.. code-block:: text

   cells with scan   10,881 um2
   macros            13,247 um2
   core area         (10,881 + 13,247) / 0.56 = 43,086 um2
   core height       sqrt(43,086 / 1.6) = 164.10, rounded up to 304 rows = 164.160 um
   core width        43,086 / 164.160 = 262.46, rounded to 262.440 um

The directory ways are 84 um tall and stand over copy pair 0, which sits on the
lane band, so the core can never be lower than the lane band, a copy bank, a
3.2 um channel and a directory way (154.0 um). The frozen height clears that by
10 um. The die adds 1.08 um (four rows) on every side of the core, so that the
outer rails get their vias and the pins stay clear of the core grid. All
places below count from the core's lower-left corner, which is at (1.08, 1.08)
in the die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen outline
     - Core
     - Die
   * - Width x height
     - 262.440 x 164.160 um
     - 264.600 x 166.320 um
   * - Area
     - 43,082 um2
     - 44,008 um2
   * - Aspect
     - 1.60
     - 1.59
   * - Utilization at the floorplan
     - 56.0%
     -

``flow/scripts/floorplan.tcl`` takes the core as fixed numbers, and the
floorplan check fails on any other core. The utilization at the floorplan
follows the netlist and must stay within one point of 56%.

Macro placement
---------------

Every SRAM has its signal and supply pins on M4. The signal pins sit on the
west edge of the LEF view, so ``R0`` faces them west and ``MY`` faces them
east. No macro is rotated. A macro is either flush with a core edge (less than
one row away) or at least 14 um from it, so that no short rows without taps
form along the edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Master
     - Width (um)
     - Height (um)
     - Instances
   * - ``fakeram_256x128``
     - 16.720
     - 84.000
     - 4 directory ways
   * - ``fakeram7_64x256``
     - 33.250
     - 46.800
     - 4 copy-buffer banks
   * - ``fakeregfile_128x64``
     - 8.360
     - 33.600
     - 4 sketch rows, 1 check-bit file

The script finds each macro by its master and the index in its instance name
(``u_lookup.g_way[w].u_dir_ram.u_macro`` and so on) and places it by rule. The
core width ``W`` and height ``H`` are those of the outline. Each origin is
snapped to the M4 pitch (0.048 um) in y, so the macro pins sit on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - Instance
     - Orient
     - Rule (lower-left)
     - Run 17 (x0, y0 to x1, y1)
   * - ``u_lookup.g_way[w]``, w = 0 to 3
     - ``MY``
     - x = 14 + 23.22 w, flush north
     - way 0: 14.000, 80.136 to 30.720, 164.136
   * - ``u_migrate.g_bank[0]``
     - ``R0``
     - x = 14, y = 20
     - 14.000, 19.992 to 47.250, 66.792
   * - ``u_migrate.g_bank[1]``
     - ``MY``
     - against bank 0
     - 47.250, 19.992 to 80.500, 66.792
   * - ``u_migrate.g_bank[2]``
     - ``R0``
     - x = W - 74.5, y = 20
     - 187.940, 19.992 to 221.190, 66.792
   * - ``u_migrate.g_bank[3]``
     - ``R0``
     - flush east, y = 20
     - 229.190, 19.992 to 262.440, 66.792
   * - ``u_migrate.u_check_ram``
     - ``R0``
     - 6.5 um west of bank 2, 6.5 um above the copy buffer
     - 173.080, 73.320 to 181.440, 106.920
   * - ``u_sketch.g_row[r]``, r = 0 to 3
     - ``R0``
     - x = 113.38 + 14.86 r, centred between the copy buffer and the host band
     - row 0: 113.380, 91.704 to 121.740, 125.304

The directory ways step by 23.22 um, so each way leaves a 6.5 um channel east
of its pins for its part of the tag compare and the SRAM input buffers. The
four ways end at x = 100.4, and their channels at 106.9. Copy banks 0 and 1
stand back to back under the directory, flush with the west strip, with their
pins outward. Bank 3 is flush with the east edge, so both banks of pair 1 face
west, with an 8 um channel between them. The check-bit file stands above the
copy buffer, west of pair 1.

Pair 0 was first placed near the middle (runs 5 to 16), where bank 0 and the
east end of the directory shared the column from x = 88 to 100 um. That column
was closed on M2 and M4 from the copy buffer's foot to the top edge, apart from
a 13 um gap, and held nearly all of the global-route overflow of run 16. With
pair 0 under the directory, the open middle of the die holds the write and copy
staging, and the same route of the placed design gives one overflowed edge.

The remaining area holds the logic:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Region
     - Place (um)
     - Content
   * - Lane band
     - y 0 to 20, full width
     - Subchannel 0 in the west half, subchannel 1 in the east half
   * - West strip
     - x 0 to 14, above the lane band
     - Scheduler and AHB pins and registers
   * - Host band
     - x 107 to W, y H - 14 to H
     - Host request and response pins and registers
   * - Centre
     - between the macro groups
     - Lookup, command, migration control, hot list, response merge

The write lanes' bits are packed into legal rows over their pins before
global placement and held there while it runs: the output buffers nearest the
edge, then the inverters, the launch flops and the hold multiplexers, each kind
in as many rows as keep its cells in pin order. Every free site left in those
ten rows (up to y 3.78 um) is then covered by a placement blockage that stays
until the filler stage, so no other cell is placed among the lane cells. In
run 43, without the blockages, other cells had filled the first rows along the
edge to about 92%, and detailed routing stuck there (see Routing). On run 43's
pin database the blockages took the fullest 5.4 um column of the first 16 rows
from 84% to 75% at detailed placement, with the same setup estimate (-67.7 ps
against -67.4 ps). In run 44 the fullest column after global routing was 84%,
and detailed routing ended with no violation after 17 iterations. A second kind of blockage keeps the
rows below each copy bank's pin corner free of cells, 8 um down from the bank
and from the grid's via column nearest the pin edge on the inside of the bank
to 2.4 um past the pin edge (x 75.88 to 83.98 um for copy bank 1, whose pins
face east). The bank's pin nets turn down into the lane band there. Runs 46
and 47 held their last routing violations on the inner column's M4 pads, and
run 48, with a strip over that column alone, held them on the next column,
0.75 um outside the pin edge. The rest of the
logic is then placed against the flops' final places. No other placement region is used. With
the read and write lanes held in their halves of the band by regions (up to run
16), global placement diverged and fell back to a snapshot at 23% overflow.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - South
     - ``phy_rd<s>_*``, ``phy_wr<s>_*``, ``rck<s>``, ``tck<s>``
     - M5, M7
     - subchannel 0 in x 1 to W/2 - 1, subchannel 1 in x W/2 + 1 to W - 1
   * - North
     - ``host_req_*``, then ``host_rsp_*``
     - M5, M7
     - x 107.9 to W - 1
   * - West
     - ``ahb_*``, ``hclk`` (y 24 to 90), ``sched_*`` (y 94 to H - 14)
     - M4, M6
     - as listed
   * - East
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - M4, M6
     - y 72.8 to H - 14, above copy pair 1

On the north and south edges the pins keep the order given below. They
alternate between M5 and M7, and each takes the first free track at or after
its share of the edge, clear of the supply straps and two pitches from the last
pin on its layer.

The PHY sees each subchannel as one group of 580 pins, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Pins
   * - 1 to 288
     - ``phy_rd<s>_data[7:0]``, ``phy_wr<s>_data[7:0]``,
       ``phy_rd<s>_data[15:8]``, ``phy_wr<s>_data[15:8]``, and so on to byte 17,
       lowest bit first
   * - 289 to 292
     - ``phy_rd<s>_valid``, ``rck<s>``, ``tck<s>``, ``phy_wr<s>_valid``
   * - 293 to 580
     - bytes 18 to 35 of both lanes in the same interleave

Subchannel 0 takes the west half of the edge and subchannel 1 the east half,
so ``rck<s>``, ``tck<s>`` and the two valid bits sit at the middle of their
half. On the north edge the request pins come first (``valid``, ``ready``,
``write``, ``addr[45:0]``, ``tag[7:0]``, ``wdata[575:0]``), then the response
(``valid``, ``write``, ``tag[7:0]``, ``rdata[575:0]``), each bus lowest bit
first.

Power grid
----------

The grid uses M1 to M7 only. The M7 straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - horizontal
     - rails on the rows
   * - M5
     - 0.120
     - 5.4
     - vertical
     - core straps, VSS 0.192 um from VDD
   * - M6
     - 0.288
     - 5.4
     - horizontal
     - core straps
   * - M7
     - 0.544
     - 10.8
     - vertical
     - block supply pins
   * - M5 (macros)
     - 0.120
     - 3.0
     - vertical
     - across each macro's M4 supply rails, tied to M6

The vias between M6 and M7 are placed at a cut pitch of 0.08 um, because the
default arrays break the 45 nm cut spacing of V6. The grid stage checks both
nets with ``check_power_grid`` and fails if any instance has a supply pin
without a net. The static drop limit is 3% per rail at 4 mW per SRAM (an
estimate, since the views carry no power).

Scan
----

Flops are swapped after the floorplan. ``DFFHQNx<n>`` becomes ``SDFHx<n>`` of
the same threshold voltage, with ``D``, ``CLK`` and ``QN`` kept and ``SE`` tied
to ``scan_en``. ``SDFH`` has only ``QN``, like the flop it replaces, so the
function is unchanged, but every chain stage inverts: the value at
``scan_out[c]`` is the value shifted in at ``scan_in[c]`` inverted once per flop
of the chain. The swap stops on any register without a scan twin (a flop with
asynchronous reset, a latch or ``DFFHQx4``). The 13 ICG clock gates take
``scan_en`` on ``SE`` in the RTL already, and the swap connects any that
does not.

After global placement the flops are grouped by the clock that reaches their
``CLK`` pin, and the 16 chains are shared out by flop count with at least one a
domain. Within a domain the flops are ordered along a serpentine of 10 um
bands (west to east, then east to west) and cut into equal chains. A chain
never ends on a synchronizer flop (``*sync*.stage_q``), because its output
would then leave the block unsynchronized. Each ``scan_in`` port gets a
``BUFx2`` at the first flop of its chain, and each ``scan_out`` port one at the
last.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops a chain
     - Flops in the domain
   * - 0 to 10
     - ``core_clk``
     - 1,213 to 1,223
     - 13,443
   * - 11, 12
     - ``rck0``
     - 724
     - 1,448
   * - 13, 14
     - ``rck1``
     - 724
     - 1,448
   * - 15
     - ``hclk``
     - 82
     - 82

The scan ports are constrained by chain clock in the SDC, so if a new netlist
changes this share-out, both SDC files must change with it.
``build/flow/reports/scan_chains.txt`` lists every chain in shift order, for
the shift simulation.

Wire parasitics
---------------

Every stage estimates wires with the values in ``flow/scripts/wire_rc.tcl``,
which are fitted to an extracted final layout rather than taken from the
platform. ``flow/rc/fit_wire_rc.py`` reads each routed net's wire length on M2
to M7 from the final DEF and its total capacitance and resistance from the
final SPEF, and fits a capacitance and a resistance per micron of each layer
by least squares. Via resistance is folded into the layers, because global
routes do not show the vias that detailed routing adds. Estimates before
routing use the totals over the routed length. The clock value is chosen
against the global-route estimate of the tree instead (see the clocking guide).
The file holds the fit to run 17 (42,168 nets of more
than 2 um, 1.3 fF rms residual):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Layer
     - fF/um
     - ohm/um
   * - M2
     - 0.190
     - 62.3
   * - M3
     - 0.161
     - 51.4
   * - M4
     - 0.233
     - 27.8
   * - M5
     - 0.172
     - 17.4
   * - M6
     - 0.235
     - 14.2
   * - M7
     - 0.176
     - 12.0
   * - Signal, before routing
     - 0.203
     - 34.6
   * - Clock
     - 0.215
     - 30.0

With the platform's values, run 17's global-route estimate read -21.0 ps of
setup where sign-off read -139.4 ps on the same path, because the long
horizontal wires on M4 and M6 carry more capacitance and resistance than the
platform assumes. With the fit, the same layout estimates -95.6 ps there.
Refit after the layout changes much, with ``make wire-rc RUN="run N"`` on a
finished build, and commit the result. The values only change when you do.

Placement
---------

Placement runs at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, their 5% derates and the 10% derate on the SRAMs. Before placing,
the script removes the synthesis buffers, buffers every port, and builds fanout
trees on nets of more than 24 pins. Repair after placement works without SLVT
for slew and capacitance, and with SLVT for setup. Setup is repaired once more
after legalization, which otherwise costs about 50 ps on the worst path, and
the slews that this sizing leaves are mended before the final legalization.

Before that repair, every net that drives eight or more macro input pins,
clock pins not counted, gets one ``BUFx4f`` at the centre of those pins. The
SRAM clock pins belong to the tree stage, and counting them put a buffer on
``core_clk`` that was left without loads on a clock leaf (run 38). The
buffered nets are the 16 write-mask
selects of the sketch register files, each of which drives 16 mask pins in a
line on the macro edge. Left to ``repair_design``, each became a chain of up to
15 buffers in series, about 600 ps, which made the mask the worst input of
every sketch register file in run 23 (-15.3 ps at SS).

From placement on, repair may size the scan flops (``SDFHx1`` to ``SDFHx4``, in
any threshold flavour). Synthesis bars every ``SDF*`` cell, and while the
stages barred them too, every flop stayed ``SDFHx1`` in LVT. Run 19's worst
path at global route started at such a flop driving 26.9 fF with 355 ps of
slew. On the same routes, setup repair with the flops open reached -28.1 ps
where it had stopped at -62.1 ps. ``SDFL*`` (the negative-edge flops) stays
barred.

``scan_en`` is left free in the flow, so that shift paths are timed and
repaired with the functional ones. The enable only switches in shift mode, so
the flow bounds it with ``set_max_delay 7000 -from [get_ports scan_en]`` (the
shift budget). This bound is the flow's own. Sign-off holds ``scan_en`` at 0 in
``func`` and times it in ``shift``.

The write-lane paths (groups ``tck0`` and ``tck1``) cannot be judged before the
clock tree. With ideal clocks ``tck`` arrives at its pin at time 0, while the
data carries the flop and its output buffer, so these groups show a few hundred
picoseconds of negative slack that the lane tree removes. Setup repair
therefore leaves the ``phy_wr*`` ports out, and you should read the placed
timing by group.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps a
quarter of the M2 tracks and a fifth of the M3 tracks for the detailed
router's pin access, and only 5% of M4 to M7, which reach no cell pin. Over
the macros only M5 to M7 are open, and M6 is the only horizontal layer there,
so the horizontal layers fill first in the columns where macros stand in line
(run 12 and the experiments of runs 13 to 15 in ``runs/``).

The global-route stage loads SS and FF and repairs slew, capacitance and setup
on the routed parasitics, with the write lanes left out as in the tree repair.
Its design repair also puts repeaters on every net longer than 150 um, because
run 21's extraction read up to 332 ps of slew (limit 320 ps) on output buffers
that drive about 190 um of wire, which the slew repair on the global routes
had left alone.
Hold is repaired there in at most four rounds, each bounded at 1% of the
instances in buffers, because hold repair on routed parasitics ran for 55
minutes in run 18 without finishing. The tree stage has by then met hold with
15 ps to spare on placement estimates. Both hold repairs use the kit's hold
buffers (``HB1xp67`` to ``HB4xp67``), which the platform bars together with
its other weak cells. The hold buffers can land ahead of wide
fanout trees, so the routing stage first repairs slew on the global routes and
routes the changed nets again before detailed routing.

Hold in the shift mode is repaired after that, in a session of its own with
the shift constraints (``flow/scripts/shift_hold.tcl``). The shift mode times
the read lanes' inputs from the mean ``rck`` arrival with no minimum delay,
about 100 ps ahead of the functional window at FF, so those paths need hold
buffers that the functional repair never asks for (run 21 missed them by 19.0
ps at FF). On run 22's global routes 119 endpoints missed hold in shift, none of
them in the ``core_clk`` and ``hclk`` groups, and 119 hold buffers met them.
Placing the new cells moves them and their neighbours by up to 4 um, which
left two read-lane inputs of run 46 at -3.4 ps after a repair that had met
every endpoint with 5 ps to spare, and detailed routing took up to 5.7 ps more
(run 47 read ``phy_rd1_data[240]`` at -0.7 ps at FF in sign-off). The repair
therefore leaves 10 ps, and runs a second pass when placement leaves any hold
path under 8 ps. The session holds ``scan_en`` at the
scan flops alone, so that the FIFO registers behind their clock gates are
timed as sign-off times them (see the constraints guide, tool notes). The repair is left out when any edge overflows, because the detoured
routes then misstate the parasitics. The stage reports timing and the overflow
in ``reports/5_1_grt_timing.txt`` and the congested edges in
``reports/5_1_congestion.rpt``. Antennas are repaired with diodes where the
check finds any, first on the global routes and then in up to three rounds
after detailed routing, each followed by another detailed route. Detailed
routing runs at most 40 iterations, or only its first when global routing left
overflow, and writes its violations to ``reports/5_2_route_drc.rpt``. The
router's late iterations only repeat a stuck solution (run 41 held three
violations from its 27th to its 50th iteration, run 43 eight from its 29th to
its 40th). Routing the nets of such violations again, with their wires removed
and the rest of the layout fixed, was tried in run 43 and made them worse
(eight, then 15 and 20 after two rounds), so the flow does not do it.

The router cannot work on a routed database either. Run 46's routed layout,
loaded and routed again with nothing changed, stopped in the first iteration
with ``[ERROR DRT-1231] Pin ... /SE does not have access point`` on a scan flop
that the first routing had connected. The same error would stop an antenna
round after detailed routing. Removing the wires of the net that the router
names, and routing again, gets past the error: on run 47's routed layout, with
the cells beside its seven markers moved and only their 57 nets and the one
named net removed, the second attempt routed, but held 194 violations from its
10th to its 40th iteration, shorts among the read-lane 0 port nets at their
pins. Antennas are repaired on the global routes
first, and runs 44 and 46 needed no round after detailed routing. Violations that routing holds are therefore cleared in a stage of
their own, ``flow/scripts/route_mend.tcl``, which follows the hold stage,
since that stage can route the design again. It reads the markers of the last
routing's report, ``reports/5_3_hold_drc.rpt`` (the hold stage copies
``reports/5_2_route_drc.rpt`` there when it routes nothing), and moves every movable cell within 1.5 um
(x) and two rows (y) of a marker 12 sites away from the marker's centre. Only
combinational cells on nets of at most 16 pins move, and detailed placement
legalizes them with every register, clock cell and cell on a wider net held
in place. The stage then removes every signal route, routes the moved cells'
nets globally with congestion allowed (run 48's repair stopped there with
GRT-0232 otherwise), and routes the design again with the same 40 iterations, and writes ``reports/5_4_mend_drc.rpt``.
With no marker it only copies the database. The stage fails when the
report is missing or gives a violation without its box.

Run 17 routed without overflow (34% of the derated resources used) and
detailed routing ended with no violation after 10 iterations, 40 minutes at 8
threads. The extracted slews are higher than the global-route estimate (490
pins over the limit at SS in sign-off, against 21), which is why the routed
layout still misses on slew and setup, and why the wire values are now fitted
to the extraction (see Wire parasitics). Run 19, the first run with the fitted
values and with hold repaired in the tree stage, has 11,200 more cells than run
17, and its detailed routing still had 4,288 violations after eleven
iterations. With the hold buffers and the scan flops open to sizing, run 21
routed with no violation after ten iterations in 34 minutes at 12 threads, and
run 22, with the repeaters on long nets, after 17 iterations in 43 minutes,
with no slew miss left in sign-off.

What routing leaves short is mended on the routed layout by threshold swaps
alone (``flow/scripts/eco.tcl``). A swap changes only a cell's implant layers
and keeps its footprint and every pin, so the routes stand as they are. The
stage extracts the routed layout, reads the constraints over the extraction
(see Constraints, Port budgets) and times it at SS. It then makes these
swaps, in this order:

#. Early ``core_clk`` leaves. Each leaf whose earliest sink comes more than
   76 ps (the 80 ps limit less 4 ps) ahead of the latest sink goes one
   flavour slower, in up to four rounds. A leaf that is already RVT passes the
   swap to its driver, if that driver feeds only leaves and every sink below
   it is at least 20 ps ahead of the latest. In run 42, on run 38's routed
   layout, seven leaves of one to six sinks and one driver were slowed, and
   the spread went from 88.3 ps (253.5 to 341.8 ps) to 74.7 ps.
#. Write-lane balance. The launch flops, inverters and output buffers are
   SLVT already, so a bit can only be made later. First the ``tck`` delay and
   output buffers are slowed until every bit meets setup with 0.5 ps. Every
   picosecond more would come out of the hold of the earliest bits. Then each
   lane leaf, except the one that feeds the ``tck`` delay, is slowed while its
   bits keep that setup margin and their worst hold improves. A leaf moves
   about 36 bits on the rising edge alone, which costs their windows less than
   swaps in their own paths. A slower leaf also delays the capture of the
   paths into its flops. Some lane flops take their scan input straight from a
   host write-buffer flop, whose gated clock comes about 70 ps earlier, and in
   run 44 those inputs missed hold by 16.7 ps once their leaf was slowed. So
   the paths into a leaf's flops are first given up to 20 ps of hold by slower
   cells on the launching side where setup allows, and the leaf is never
   slowed below the hold those inputs then have, or below zero. Last, every flavour combination of each bit's flop
   (SLVT, LVT), inverter and output buffer (SLVT, LVT, RVT) is timed, and the
   one with the best of setup and hold is kept.
#. Setup repair by the resizer, threshold swaps only, with 2 ps of margin and
   the write lanes left out. A lane flop that it makes faster for another path
   gets its balanced flavour back.
#. Late clock for what setup repair leaves, in the second run of the ECO
   only. A path whose cells are all SLVT can gain only from a later capture
   clock. The clock buffer that drives such an endpoint goes one flavour
   slower at a time while the endpoint gains, the worst setup of the paths
   into and out of the registers below that buffer improves, their hold at
   SS keeps 20 ps (or what it had) and no sink below it becomes later than
   the latest ``core_clk`` sink. On run 53's first routes the scheduler's
   ready input reached ``u_cmd.g_sub[1].total_q[5]`` 8.7 ps late at SS
   through seven SLVT buffers, and its leaf, two flavours slower, took it to
   +4.7 ps.
#. Hold. Each endpoint that still misses hold is walked back through
   single-input cells to its launch flop, and those cells are slowed one step
   at a time while the endpoint gains and every setup path through the cell
   stays met.
#. Slew. The driver of every pin within 15 ps of the library's 320 ps limit
   at SS goes one flavour faster, unless a hold path through it would then
   miss. Sign-off read two pins at 320.5 ps in run 44 that this extraction
   put just under the limit.

Two more sessions load FF alone, with those swaps in place
(``flow/scripts/eco_fast.tcl``). In ``func``, a write-lane bit that reaches
its pin less than 0.5 ps ahead of the setup limit at FF gets the faster cell
that fixes it with the least change, provided its hold at SS, less twice the
gain at FF, keeps 0.5 ps. A bit whose cells are all SLVT cannot be helped
there. In ``shift``, each read-lane input path with less than 2 ps of hold at
FF is slowed in the same way as the hold step above, without the setup test,
since those paths keep at least 90 ps of setup at SS in ``func``.

The ECO times one corner per session. With SS and FF loaded together, OpenSTA
took the ``tck`` clocks' latency from the other corner (SS setup against the
FF delays of the ``tck`` path), so a write-lane balance at both corners at once
cannot be made that way.

In run 42 the lane balance took write lane 0 from -5.2 ps setup and -3.8 ps
hold to +0.3 ps, and lane 1 from -6.7 and -6.0 ps to +0.6 ps at SS, with both
lanes at least 5.9 ps inside the window at FF (lane report on the final
layout), and sign-off met every lane output. In trials on the same layout,
1.5 ps or 3.0 ps of setup margin at the ``tck`` step left lane 1 at -0.2 ps.

The sessions write the swaps to ``reports/5_3_eco_swaps.txt``, and a last
session applies them to a fresh copy of the routed database by plain master swaps, lifting and restoring
dont_touch where it is set, and checks that every connected net still has its
wire. Applied by the resizer, the swaps had dropped the detailed routes of the
nets that they touched (65 nets for 20 swaps on run 23's layout). The stage
runs ahead of fill, so that the fill sees the swapped implants.

A swap cannot slow a hold path whose cells are RVT already. In run 51 two
write-data inputs of copy RAM bank 3 missed hold at FF by up to 10.8 ps on
such paths. The hold stage (``flow/scripts/eco_hold.tcl``) therefore times
the swapped layout once for each corner and mode, FF first and SS last, and
records in ``reports/5_3_hold_endpoints.txt`` every register or SRAM pin with
less than 3 ps of hold, with its hold and setup in each session, so that the
slow corner reads the setup of every pin that a fast one found. Each session
also measures the delay of the ``HB4xp67`` hold cell, as the median over the
cells that hold repair placed. A last session puts a chain of these cells in
front of each such pin, as many as its worst shortfall needs (at most four)
and no more than leave 15 ps of setup in every session. The cells are
legalized with every other cell held, and the design is routed again from its
global routes, as in the routing repair stage. Where no pin needs a cell, the
stage copies the database.

Routing again only the nets that such a change touches does not serve. On run
52's layout, with the routes of the 114 nets of 50 moved cells removed, the
router stopped twice with DRT-1231, each time about 7 minutes into its first
iteration on the scan-enable pin of a register, and once the two named nets
had lost their wires too, the third start ended its 40 iterations with 758
violations, where the layout had held one.

Each routing moves the slacks and slews of the whole layout, so the swap ECO
runs a second time, as ``5_5_eco``, on the routes that the layout keeps, after
the hold and routing repair stages. It makes the same swaps in the same
sessions, and writes ``5_5_eco.spef`` and ``reports/5_5_eco_swaps.txt``.

Fill first removes the placement blockages of the write-lane rows and then
puts decap cells into the rows, and plain filler after them, of each threshold
flavour, since a gap takes the implant of its neighbours. With the blockages
left in (run 44), no filler went between the lane cells, and 331 of their
n-wells reached no tap. The
final stage connects the supplies of every added cell, writes the DEF and the
netlist, and extracts ``6_final.spef`` with the kit's extraction rules, which
hold one process model, so the one SPEF serves both corners.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings
to the floorplan and scan targets. It prints a line for each item and ends
with ``check_floorplan: pass``, or with the number of failures and exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Outline
     - Utilization at the floorplan within one point of 56%, core aspect
       1.5 to 1.7
   * - Macros
     - 13 macros, ``R0`` or ``MY``, fixed, no overlap, flush with each core
       edge or at least 14 um from it
   * - Pins
     - Every signal port placed on its interface's edge, the south pins of each
       subchannel in PHY order
   * - Layers
     - Pins, supply wires and the flow's routing settings within M1 to M7
   * - Chains
     - 16 chains, each traced from ``scan_in[c]`` through ``SI`` and ``QN`` to
       ``scan_out[c]`` on the clock that the SDC gives its ports, every scan
       flop on exactly one chain, no chain ending on a synchronizer flop

Run it with ``make -f flow/flow.mk check``. To check another database, set
``CHECK_ODB`` and run ``openroad -exit scripts/check_floorplan.tcl`` with the
flow's environment.
