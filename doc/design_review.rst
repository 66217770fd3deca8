Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each finding below is a failing case that the
reviewers worked through the plan. The table gives its severity, the fix that
the specification now carries (or the reason for none), and the testbench run,
model or flow run that covers it. Testbench runs are named by their plusargs
(``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two pages of one set, all ways invalid. Two slots both see way 0
       invalid, both copy into one frame, and one page's writes are lost.
     - Serious
     - A slot records page, set and way at its choice. The choice skips ways
       that another slot holds, and no two slots hold one page. An entry whose
       set has no free way stays listed.
     - Message model. ``test=same_set``.
   * - R2
     - A fill of set 6 way 1, written from the row read at victim choice,
       clears a dirty mark that a write set on set 7 way 1 in the meantime.
     - Serious
     - Every directory write is a read-modify-write of its row in two
       back-to-back cycles with ``host_req_ready`` low. Pending changes carry
       set, way and field only, and lookups of the row take them by
       forwarding.
     - Pipeline model. ``test=dir_row``.
   * - R3
     - A write to a clean page looks up its frame, the page is then chosen as
       a clean victim and invalidated, and the write reaches the frame after
       the promotion has started.
     - Serious
     - A clean victim is a zero-line demotion held by the slot from its
       choice and invalidated only after the drain. Its dirty state includes
       pending dirty marks. Flush invalidates through the same path.
     - Message model. ``test=victim_race``.
   * - R4
     - A write inside the copy window waited for the write pointer, about 110
       request slots a write, so the host rate could not hold during a copy.
     - Serious
     - A demand write to a held page goes to the destination and sets its
       line's superseded bit. Reads of superseded lines go to the destination.
       No demand request waits for a copy.
     - Both models. ``test=copy_window``.
   * - R5
     - Copy lines on both lanes pop their beat 0 in one cycle and each needs
       the single write port of the check-bit file.
     - Serious
     - Each lane holds beat 0's check bits and writes the line's 64 bits with
       beat 1. A one-row holding register delays the second lane by a cycle,
       alternating. A line is present once its check row is written.
     - ``test=lanes``.
   * - R6
     - Flush finds a page still being promoted as invalid and ends, and a
       demand write to the frame is lost at the next core reset.
     - Serious
     - Flush stops new slots, waits for every slot's copy, directory write and
       drain, then walks the directory. A fill is dirty if the frame took a
       demand write during the copy.
     - Message model. ``test=flush``.
   * - R7
     - An AHB read waits for the core side, the core reset arrives, and
       ``ahb_hreadyout`` stays low for the whole reset.
     - Serious
     - The core reset is synchronized into ``hclk``. While it is asserted the
       control port answers with ERROR, and the core side of the bridge is
       reset by either reset.
     - ``test=core_reset``, ``test=resets``.
   * - R8
     - The first transfer after an AHB reset finds the control port still in
       a synchronized reset and completes OKAY with no effect.
     - Serious
     - The AHB side takes ``ahb_hresetn`` directly as its synchronous reset,
       and only the core side synchronizes it. The AHB side holds
       ``ahb_hreadyout`` low until the core side answers.
     - ``test=ahb_reset``.
   * - R9
     - With ``tck`` gated at the root of a two-level lane tree, the 5% derate
       on about 520 ps of unshared path leaves about 2 ps of window.
     - Serious
     - The launch flops and the ``tck`` gate of a lane hang on one leaf net
       with matched output structure (see case 5 of the second review).
     - Per-lane report and ``phy_wr*`` timing on the routed design (not run
       yet).
   * - R10
     - The first floorplan needed 164.8 um of a 154 um core.
     - Serious
     - The directory is flush north at the west, the copy pairs sit above the
       lane band in their own x ranges. Every macro box is checked.
     - Floorplan stage and its check in CI.
   * - R11
     - A halving sweep and an update of one word undo each other.
     - Minor
     - The sweep's write is a bypass source in both directions.
     - ``test=sketch``, against the reference model.
   * - R12
     - Completions pile up behind a long read return burst and the queue
       overflows.
     - Minor
     - A write is accepted only with a reserved completion entry.
     - ``test=sketch`` (read burst with writes).
   * - R13
     - Drops add across levels but the block takes the full 3%.
     - Minor
     - None. The block is this project's only level, so the limit is its own.
       The integration notes give its figure.
     - Sign-off's ir figure (not run yet).
   * - R14
     - Macro clock pins are 18, not 13.
     - Minor
     - The clock plan counts 18.
     - Clock-tree run record (not run yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Updates still in the sketch queue put a page back in the hot list
       after a slot took it. After the promotion a second slot copies the old
       persistent page into another way, and two ways match.
     - Serious
     - At its choice a slot compares the hot page with every way of the set,
       pending directory writes included, and with every slot. On a match the
       entry is removed.
     - Message model (late hot-list entry). ``test=same_set``.
   * - 2
     - A write that missed the directory before the fill issues during the
       drain, goes to the frame through the slot, and leaves the page clean.
       A later clean eviction loses it.
     - Serious
     - Such a write makes the slot write a dirty mark before it is freed.
     - Message model. ``test=victim_race``.
   * - 3
     - After a core reset old read beats return under new tags.
     - Serious
     - The core reset must reset the scheduler and the PHY data path, which
       drop accepted commands. Beats taken before the ``rck`` domain leaves
       reset are discarded.
     - ``test=core_reset`` with reads and writes outstanding.
   * - 4
     - While a clean victim is removed, reads and writes of the hot page go to
       the victim's frame.
     - Serious
     - Pointers and mask apply only to the page of the slot's current copy.
       Until its promotion starts, the hot page is served from its persistent
       page.
     - Message model. ``test=copy_window``.
   * - 5
     - The write-lane derate budget holds only for bits on the same leaf net
       as the ``tck`` gate. Several leaf nets share only the lane root.
     - Serious
     - Each lane's ``tck`` gate and 289 launch flops hang on one lane root,
       which drives eight leaves directly. The derate of the window covers
       the root wire and the leaf buffers on both paths (clocking section,
       Write-lane window).
     - Per-lane report on the routed layout (``make lane_final``).
