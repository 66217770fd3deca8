Kericho-HPP specification
=========================

Kericho-HPP is the hot-page promoter of one DDR5-8533 channel of a
memory-expansion controller. Each of the controller's eight channels carries
one DRAM DIMM and one persistent DIMM, and this block is hardened once in
ASAP7 and placed once per channel. Host requests of one 64-byte line arrive on
the north edge, at up to one per core cycle (68.3 GB/s at 1.067 GHz). Each
request is looked up in a remap directory, counted in an access sketch when it
goes to the persistent DIMM, and sent as a command to the channel scheduler on
the west edge. Read data comes back from the PHY on the south edge through
asynchronous FIFOs and leaves on the north response link. A migration engine
copies hot persistent pages into DRAM frames, and dirty victims back, while
demand traffic continues.

What you can observe at the ports and registers is given in the interface
section, which is the reference for verification. This section describes how
the block is built.

Units
-----

The RTL is SystemVerilog, one module per file. SRAMs, clock gates and
synchronizers sit behind wrappers (``hpp_sram_*``, ``hpp_clock_gate``,
``hpp_sync``, ``hpp_reset_sync``), so that the kit's cells appear in one place
each.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - ``hpp_host_if``
     - Request register, write-data staging, response merge and register,
       write-completion queue
     - Flops
   * - ``hpp_lookup``
     - Demand pipeline, directory lookup and row read-modify-write, route and
       command formation, clear sweep
     - 4 x ``fakeram_256x128``, one way each
   * - ``hpp_sketch``
     - Hash, counter read-modify-write with same-counter bypass, halving sweep
     - 4 x ``fakeregfile_128x64``, one row each
   * - ``hpp_hotlist``
     - ``HOT_ENTRIES`` hottest persistent pages with their estimates
     - Flops
   * - ``hpp_migrate``
     - Four copy slots, victim choice, promotion, demotion, flush, copy buffer
     - 4 x ``fakeram7_64x256`` (line data), 1 x ``fakeregfile_128x64`` (check
       bits)
   * - ``hpp_cmd``
     - Command arbitration, write-lane spacing, return-id queues, read-beat
       steering
     - Flops
   * - ``hpp_rd_lane`` (x2)
     - Capture register on ``rck<s>``, 4-deep asynchronous FIFO, popped beat
       on ``core_clk`` (its users register it beside their own logic)
     - Flops
   * - ``hpp_wr_lane`` (x2)
     - Launch register on ``core_clk``, ``tck<s>`` clock gate
     - Flops
   * - ``hpp_ahb``
     - AHB-Lite slave on ``hclk``, request and acknowledge handshake into
       ``core_clk``
     - Flops
   * - ``hpp_regs``
     - Configuration, status and event counters on ``core_clk``
     - Flops

The thirteen macros have 18 clock pins, because each register file has
``rclk`` and ``wclk``. The sketch uses two-port register files because it
reads one word and writes another in the same cycle. The copy-buffer banks
have one port, so a read beat from a lane (which cannot wait) always wins the
bank, and the write side reads a line into a staging register in free cycles
before it offers the write command.

``HOT_ENTRIES`` sets the hot-list size between 8 and 32. It is the only
parameter, and is set to bring the placed cell count nearest the planned
50,000. The first synthesis at 16 entries placed about 71,000 cells, because
the write buffer, the read-lane FIFOs and the copy engine hold about 16,400
flops against the planned 11,000. Each entry costs about 75 flops and 480
cells, so the smallest list, 8 entries, comes nearest. At 8 entries,
however, global placement did not converge in its 5,000 iterations and repair
then failed (run 7), so the default stays at 16 until that is mended.

Directory
---------

The directory has 512 sets of four ways and maps up to 2,048 promoted 4 KB
persistent pages to DRAM frames. Way ``w`` is one ``fakeram_256x128``, whose
row ``r`` holds the entries of sets ``2r`` (bits ``[63:0]``) and ``2r+1`` (bits
``[127:64]``).

=========  ======  ================================================
Bits       Field   Meaning
=========  ======  ================================================
63         valid   the way holds a promoted page
62         dirty   the frame has data newer than the persistent page
61:37      tag     ``P[33:9]`` of the promoted page
36:0       —       written as 0
=========  ======  ================================================

The frame of entry (set, way) is fixed, so no frame number is stored. The
victim order of the interface section (invalid, clean, dirty, then a rotating
pointer) needs no replacement state in the entry.

The SRAM has no write mask, so every directory write is a read-modify-write of
the row. The row is read in one cycle and written in the next, and
``host_req_ready`` is low for both cycles. A pending write carries only set,
way and field (valid, dirty, tag), never a row image, so two writes to the two
sets of one row cannot undo each other. Lookups of a row with a write pending
take the pending fields by forwarding. Directory writes are rare (fills,
invalidates and first writes to clean promoted pages) and are counted in
``DIR_WRITES``.

Demand pipeline
---------------

The pipeline takes one request a cycle. Counting the edge at which a request
is accepted as edge 0:

=====  =========================================================================
Edge   Stage
=====  =========================================================================
0      Request register, in the north band.
1      Directory address into the four SRAMs, sketch hash, region decode.
2      Lookup register: 4-way tag compare and way select in the cycle after the
       SRAM clock, with the copy-slot page compare.
3      Route register: DIMM, DIMM line address, subchannel, copy-window decision.
4      Command register, which drives ``sched_cmd_*``.
=====  =========================================================================

An uncontended request is therefore on the command port four cycles after it
is accepted, one under the bound of five. The spare cycle is kept for a wire
stage if placement needs it. The lookup pipeline never stops. When the
scheduler holds a command, routed commands wait in a five-entry route queue
behind the command register, and ``host_req_ready`` falls before the queue can
overflow. A command counts as offered once it has entered that queue, which
keeps the order of rule 5.

Write data waits in an eight-entry line buffer in ``hpp_host_if`` from
acceptance until its two beats leave on the write lane. At full rate a write
holds its entry for eight edges (four in the pipeline, up to two in the route
queue, two beats), so eight entries never stall a write stream.

Migration
---------

The migration protocol was model-checked before its RTL was written (see
`Protocol models <protocol_models.html>`_). Its rules are:

1. A demand access to a persistent page that is neither promoted nor held by a
   slot increments the page's four sketch counters. When their minimum reaches
   ``HOT_THRESHOLD`` the page enters the hot list, displacing the coldest
   entry if that is colder.
2. A free slot takes the hottest entry whose page no slot holds and reads the
   directory set. If a way of the set, or a pending directory write, already
   holds the page, the entry is removed. Otherwise the slot picks a victim way
   that no other slot holds (invalid, clean, dirty, then a rotating pointer).
   If there is none the entry stays listed. The slot records page, set and way
   at once, so the route stage sees the victim from the cycle it is chosen.
3. A dirty victim ``V`` is demoted (frame to persistent page), and then the hot
   page ``H`` is promoted into the same frame. A clean victim is demoted with
   zero lines copied. From the choice the slot holds ``V``, so requests for it
   go to its persistent page by rule 4, and it is invalidated after the drain
   of rule 6. The victim's dirty state includes dirty marks still pending in
   the directory's write path.
4. Each slot keeps, for the page of its current copy only, a read pointer, a
   write pointer and a 64-bit superseded mask. A demand write to that page
   goes to the destination and sets its line's superseded bit. The copy never
   reads or writes a superseded line afterwards, and drops its write if the
   line is in flight. A demand read goes to the destination when its line is
   below the write pointer or superseded, and to the source otherwise. While
   ``V`` is demoted, ``H`` is served from its persistent page. No demand
   request waits for a copy.
5. The decisions of rule 4 are made against the slot table as the same cycle
   leaves it, so a slot that starts or ends a copy in that cycle is seen in
   its new state, and the command port keeps the order in which the
   arbiter offered commands, so a copy write and a demand write to one line
   never pass each other.
6. The directory write that ends a copy (invalidate or fill) is made before
   the slot moves on, and the slot stays visible to the route stage until
   every request that read the directory before that write has left the
   pipeline (the drain). A fill is dirty when the frame took a demand write
   during the copy. A write that the slot sent to the frame after the fill's
   dirty bit was taken makes the slot write a dirty mark before it is freed.
7. Flush stops new slots, waits until every slot has finished its copy,
   directory write and drain, then walks the directory. It demotes each dirty
   page through a slot and invalidates each clean one with the same drain.
   ``FLUSH_DONE`` rises when the walk ends with no slot active. A victim
   choice in progress counts as an active slot, and a slot stays active
   until beat 1 of its last copy write has left the write lane. The walk
   takes the lowest valid way of a set that no slot holds. Promoted dirty
   data is volatile until demoted, so software flushes before a core reset.

The pipeline model showed three faults in the first form of these rules,
each now part of them (see `Protocol models <protocol_models.html>`_): a
flush that started while a victim choice was deciding, a write routed against
the slot table of the previous cycle, and an overflow of the pending-change
queue. A request is therefore accepted only while the pending-change queue
has room for one change from every request in flight, the new request and
every slot. The page compare at a choice covers each active slot's hot page
and its victim until the victim's demotion has drained. A write that a slot
steers never marks the directory itself: the slot records it for the fill, or
writes the dirty mark after the fill.

The lowest free slot takes each choice. A slot records page, way and victim
in the cycle after the decision, then waits until every request in flight has
been offered before its first copy command, and takes the victim's clean or
dirty state at the end of that wait, so a dirty mark still in the pipeline is
seen. An invalid victim needs no invalidate write. A late dirty mark (rule 6)
is written only when the fill was clean and the write had no directory hit.
The rotating victim pointer is one for the block and moves to the way after
each promotion's victim. The starvation count of the command port counts only
cycles in which a copy command could have gone, and only a copy's win resets
it.

The copy buffer holds 128 lines shared by the four slots. Bank ``2s+h`` holds
half ``h`` of the lines of subchannel ``s``, and the check-bit file holds the
64 check bits of every line. Each read lane keeps the 32 check bits of beat 0
in flops and writes the line's 64 bits once, with beat 1. When both lanes
finish a line in the same cycle, one writes a cycle later from a one-row
holding register, the lanes taking turns. Each lane finishes at most one line
every two cycles, so one write port keeps up. A line counts as present only
once its check row is written.

Sketch
------

Four H3 hashes of the 34-bit page number select one 16-bit counter in each of
four rows (the constants are given in the interface section). Row ``r`` is one
register file of 128 words of four counters. An update reads the word, adds
one to its counter (saturating) and writes the word back through a 16-bit
mask two cycles later. An update of the same counter inside that window takes
the bypassed value, so the loop runs at one update a cycle.

The halving sweep visits the 128 words of all four rows together and shifts
each counter right by one. Its write is a bypass source in both directions,
so an update and a halving of one word never undo each other. It takes one
cycle in eight from the update stream while it runs. A two-entry queue absorbs
the taken cycles, and an update that finds the queue full is dropped and
counted. Each ``AGING_PERIOD`` starts a sweep.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 52

   * - Clock
     - Period
     - Source
     - Sinks and tree
   * - ``core_clk``
     - 937 ps
     - east pin
     - All core logic, 18 macro clock pins, the write launch flops and the
       ``tck`` gates. Skew at most 80 ps and insertion at most 350 ps at SS.
   * - ``rck0``, ``rck1``
     - 937 ps
     - south pin of the lane
     - The lane's capture register (289 flops) and FIFO storage only, each on
       its own tree. Skew at most 60 ps over the capture flops, insertion at
       most 250 ps from the pin.
   * - ``tck0``, ``tck1``
     - 937 ps
     - ``core_clk`` through the lane's clock gate
     - Forwarded to the south pin. Every write-lane bit must change within
       45 ps of ``tck`` at the pins, at SS and FF.
   * - ``hclk``
     - 2.5 ns
     - west pin
     - The AHB side of the control port.

``core_clk``, ``rck0``, ``rck1`` and ``hclk`` are mutually asynchronous.
``rck`` has the frequency of ``core_clk`` and any phase. The crossings are the
two read-lane FIFOs (Gray pointers through two-flop synchronizers, data
qualified by the pointers), the control-port handshake (qualified data) and the
resets. Each crossing is bounded by a maximum delay, not a false path.

The FIFO read side pops in the cycle that the synchronized write pointer
shows data, and nothing stalls it. At one beat a cycle the write-to-pop
latency (two synchronizer stages and up to one cycle of phase) fills three of
the four entries, so a beat is popped at most three cycles after it is
written, one before its entry is written again. The steering after the FIFO
therefore has no backpressure.

Each write lane's 289 launch flops and its ``tck`` gate hang on one lane root
at mid-lane, which drives eight leaves. The gate is clocked from the middle
leaf. The structure and the window that it leaves at the pins are given in
the clocking section (Write lanes).

Resets
------

Resets are synchronous inside the block, since ASAP7 scan flops have no
asynchronous reset. ``core_rst_n`` is synchronized into ``core_clk``, ``rck0``,
``rck1`` and ``hclk``. ``ahb_hresetn`` is asserted and released on ``hclk``
edges, so the AHB side uses it directly as its synchronous reset, and only the
core side of the bridge synchronizes it. The core side of the bridge is reset
by either reset.

The minimum lengths in the interface section cover the following:

* Core reset, 64 ``core_clk`` cycles (60 ns). The slowest synchronizer is the
  two-stage one into ``hclk``, which takes up to three ``hclk`` cycles (7.5 ns,
  8 core cycles). A control-port handshake in flight completes its round trip
  (request into ``core_clk``, acknowledge back into ``hclk``) in at most 4
  ``hclk`` and 3 ``core_clk`` cycles (13 ns, 14 core cycles). Together that is
  22 core cycles. The remainder is margin for the scheduler and the PHY, which
  are reset with the block.
* AHB reset, 4 ``hclk`` cycles. The core side of the bridge must be reset,
  and its acknowledge must be low at the ``hclk`` synchronizer, before the AHB
  side samples the release, or a stale acknowledge can complete the first
  transfer. ``ahb_hresetn`` reaches the ``core_clk`` synchronizer within
  2.3 ns of the ``hclk`` edge that asserts it (the bound of the constraints
  section). Its two stages and the bridge flops take up to three ``core_clk``
  cycles (2.8 ns), and the acknowledge crosses back within 0.7 ns. The 5.8 ns
  in all is under the 7.5 ns after which the AHB side samples the release of a
  two-cycle reset, and four cycles leave two cycles of margin.

After the core reset, a sweep clears the directory (256 rows) and the sketch
(128 words) side by side before ``host_req_ready`` rises.

Scan
----

Sixteen scan chains are planned, none crossing a clock domain: 11 on
``core_clk``, 2 on each ``rck`` and 1 on ``hclk``. The counts are revised from
the synthesized flop counts. Flops are swapped to ``SDFH`` by an odb script
after the floorplan and stitched by location after global placement, since
the flow's ``scan_replace`` fails on ASAP7. Clock gates are ICG cells whose
test enable is ``scan_en``. No chain ends on the first stage of a
synchronizer. The shift mode runs every clock at 100 MHz.

Power
-----

The grid runs M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins, with M5 straps over every macro to reach its M4 supply
pins. The static drop must stay under 3% per rail, with 4 mW per SRAM (an
estimate, since the macro views carry no power). The block is this project's
only level, so the limit is its own, and the grid is planned to use a small
part of it. The integration notes give the measured figure.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Cells
     - About 11,000 flops and 35,000 to 40,000 logic cells. ``HOT_ENTRIES``
       brings the placed count nearest 50,000.
   * - Lookup cycle at SS
     - SRAM access 218 ps plus the 10% typical-view derate, tag compare and
       way encode about 150 ps, wire 40 ps, in 909 ps (937 less 28 ps
       uncertainty). The SRAM figure is an estimate from a typical-only view.
   * - Read lane at SS
     - With ``rck`` insertion ``L`` and pin-to-flop data delay ``d``, setup
       needs roughly ``d - L < 190`` ps and hold ``L - d < 220`` ps. Aim at
       ``L`` of 150 to 200 ps with ``d`` above 30 ps.
   * - Write lane
     - Offset (data minus ``tck``) aimed at -10 ps at SS and FF. The window
       left after uncertainty and derate is derived in the clocking section
       (Write-lane window).
   * - SLVT
     - At most 25% of cells. Synthesis maps LVT and RVT. SLVT is used on the
       write-lane launch and ``tck`` paths and by repair of failing paths.

Related sections
----------------

.. toctree::
   :maxdepth: 1

   interface
   protocol_models
   constraints
   clocking
   physical
   verification
   integration
   design_review
