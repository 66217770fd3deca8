Verification
============

The block is verified by one self-checking testbench, ``hpp_tb``, written from
the interface specification and not from the RTL. It instantiates ``hpp`` once
as ``dut`` with its default parameters, drives every port from models of the
fabric router, the channel scheduler, the two DIMMs, the PHY and an AHB-Lite
master, and compares everything that the block shows at its ports and
registers with a reference model. A short four-state simulation in Icarus
checks that no control output is unknown after reset.

Testbench
---------

================================  ==============================================================
File                              Contents
================================  ==============================================================
``tb/hpp_tb_pkg.sv``              register map, run state, scheduler settings, DIMM contents
``tb/hpp_ref_model.sv``           reference model: host view of every line, address map,
                                  configuration, sketch hash and counters, hot list
``tb/hpp_sched_model.sv``         channel scheduler, both DIMMs and both PHY lanes
``tb/hpp_ahb_master.sv``          AHB-Lite master
``tb/hpp_tb.sv``                  clocks, resets, host agent, monitors and the runs
``tests/xprop/hpp_xprop_tb.sv``   four-state reset check
``tests/xprop/run.sh``            builds and runs the four-state check in Icarus
================================  ==============================================================

List the bench files in the order of the table, after the RTL and the macro
models. The time scale is 1 ns / 1 ps.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` runs at the period given by ``+period_ns`` (0.937 ns), ``hclk`` at
2.5 ns, and ``rck0`` and ``rck1`` at the ``core_clk`` period with a phase drawn
from the seed. In the lanes run the two ``rck`` clocks are 1 ps and 2 ps
slower than ``core_clk``, so that over the run their phases pass through every
offset against ``core_clk`` and against each other. Each run starts with both
resets asserted and releases ``core_rst_n`` between clock edges.

Environment models
~~~~~~~~~~~~~~~~~~

The host agent offers one request per cycle at most, keeps every tag unique
while it is outstanding and takes every response, since the response link has
no ready. In some runs it withdraws or changes a request in cycles where
``host_req_ready`` is low, which the specification allows.

The scheduler model accepts commands with a per-run probability, or always. It
keeps each subchannel's reads in acceptance order and returns each read as two
beats on consecutive ``rck`` edges of its own lane, after a random latency. The
read data is taken from the DIMM at edge *t* + 4 of a read accepted at edge
*t*, when every write accepted before it has landed. A write accepted at edge
*t* takes its beats at edges *t* + 3 and *t* + 4, and the model writes the line
into its DIMM then. Lane beats are driven at the falling ``rck`` edge, half a
period away from the sampling edge. The model counts each read as outstanding
from its acceptance to the rising ``rck`` edge that takes its beat 1. When
``core_rst_n`` falls the model drops every command that it has accepted, and
while the reset is asserted it sends random beats that the block must discard.
It takes no command while ``core_rst_n`` is low, including any that the block
still offers in the four edges after the fall, because the scheduler is reset
with the block.

Unwritten lines of both DIMMs hold pseudo-random data and check bits derived
from the line address and the seed, so that a line read from the wrong address
or with its check bits mixed is always seen.

The AHB master runs one transfer at a time, with ``ahb_hready`` fed back from
``ahb_hreadyout``. A test posts a transfer between ``hclk`` edges and the master
starts its address phase at the next rising edge, which is how a transfer is
placed in the first cycle after a reset.

Reference model
~~~~~~~~~~~~~~~

The model holds the host view of every line that the host has written, keyed
by DIMM and DIMM line address, as the address map of the specification gives
it. A read takes its expected data from the model at the edge at which the
request is accepted, and a write updates the model at its own acceptance edge.
A core reset loses whatever the DIMMs have not taken, so the model then takes
its contents from the DIMM models.

The model also holds the configuration registers, the reset value and the
writable bits of every register, the sketch counters and the hot list. The
sketch and hot list are exact only while nothing is promoted or held by a
slot, which is true in the sketch run, where promotion stays off, and after
every core reset. The hot list is compared as a set, and a check that would
depend on which of two equal lowest estimates is replaced fails instead of
passing.

Checks
------

=====================================  ============================================================
Check                                  Rule
=====================================  ============================================================
Read data                              equals the model's line at the request's acceptance,
                                       all 576 bits
One response a request                 every tag answered exactly once, with its write flag, a
                                       zero data field for completions, and no response for an
                                       unknown tag
Write completion                       not before the edge at which its command could be accepted
Completion queue                       no more than 65 writes without completions (64 in the
                                       queue and one in the response register)
Command link                           a command stays unchanged until accepted,
                                       ``sched_cmd_sub`` equals ``sched_cmd_addr[0]``, and no
                                       write is offered at the edge after a write to its
                                       subchannel
Write lanes                            ``phy_wr<s>_valid`` high at exactly *t* + 3 and *t* + 4 for
                                       each write, data held in cycles without a beat
Forwarded clocks                       every ``tck<s>`` edge on a ``core_clk`` edge, ``tck<s>``
                                       low whenever ``core_clk`` is low, and an edge at every
                                       ``core_clk`` edge once the block is out of reset
``host_req_ready``                     changes only at ``core_clk`` edges
Resets                                 ``host_req_ready``, ``host_rsp_valid``,
                                       ``sched_cmd_valid`` and ``phy_wr<s>_valid`` low, and no
                                       ``tck<s>`` edge, from the fifth ``core_clk`` edge after
                                       ``core_rst_n`` falls until it rises, the valid outputs
                                       low through the clear sweep, ``host_req_ready`` rising
                                       256 to 272 edges after ``core_rst_n`` rises
Control port in a core reset           every transfer in every run, judged against the ``hclk``
                                       edges *F* and *R* after which ``core_rst_n`` last fell
                                       and rose: ERROR when its address phase is at *R* or
                                       earlier and it ends at *F* + 5 or later, either response
                                       when its address phase is at *R* + 1 to *R* + 3, and OKAY
                                       otherwise. A transfer waiting when ``core_rst_n`` falls
                                       ends before it rises, and an OKAY read returns the old or
                                       the reset value
Outstanding reads                      no read offered to a subchannel that has 32 reads
                                       outstanding, counted from the scheduler's acceptance to
                                       the ``rck<s>`` edge that takes beat 1. In a quiet window
                                       the oldest demand read, once due, is on the link unless
                                       its subchannel had 32 outstanding at the edge before
AHB responses                          ERROR takes exactly two cycles, IDLE and BUSY get a
                                       zero-wait OKAY, no transfer waits more than 400 ``hclk``
                                       cycles
Stranded reads                         at the end of a run the scheduler holds no read that the
                                       block never took back
=====================================  ============================================================

In a quiet window, which is entered after promotion is switched off and
``STATUS.SLOT_ACTIVE`` reads 0, no copy can run, so every command belongs to a
demand request and the bench matches them in order. It then also checks the
route of each request (DRAM, persistent page, or the frame
``{PROMO_BASE, set, way, line}`` of its set), that no page changes way inside
the window, and the latency. A request that finds the pipeline and the link
free, with a scheduler that is always ready, must be accepted by the scheduler
exactly five edges after it was accepted itself. A request behind another one
must follow it by one edge, and a write held back by the spacing of writes to
its subchannel ends the exact check until the pipeline is empty again. The
``HITS`` counter is compared with the requests seen going to a frame.

The bench explains every cycle in which ``host_req_ready`` is low in the
copy_window run and during one flush walk. The allowance is two cycles for each
directory row write (``DIR_WRITES``), one for each directory set that a slot
reads at its choice, and one for each set that the flush walk reads, besides
cycles with the completion queue full or the pipeline full. A slot's choice
cannot be seen at the ports, so the copy_window run arranges that every choice
ends in a promotion and counts the choices in ``PROMOTIONS``. Each hot page is
picked so that one of its sketch counters is still 0 and no other page of the
round reaches it, which makes its estimate equal its own count. Four reads then
list it exactly once, and the sketch is switched off before any further
request, so that no late hot-list entry adds a choice.

Running the testbench
---------------------

You build the bench with Verilator and run it once for each run name, from the
root of the checkout::

   verilator --binary --timing --top-module hpp_tb rtl/hpp_pkg.sv <other rtl/*.sv> \
     sim/*.v tb/hpp_tb_pkg.sv tb/hpp_ref_model.sv tb/hpp_sched_model.sv \
     tb/hpp_ahb_master.sv tb/hpp_tb.sv
   obj_dir/Vhpp_tb +test=random +seed=3 +period_ns=0.937

``+test`` selects the run and ``+seed`` the random choices. Each run prints its
steps as it goes, prints the first 30 failed checks on lines that contain
``MISMATCH``, and ends with ``BENCH PASS`` or with ``BENCH FAIL``, the number of
failures and the first one. ``+test`` also takes a comma-separated list, which
runs the tests in order with a core reset between them. A watchdog ends a run
that has not finished after 300 us of simulated time for each listed test. The
twelve entries of the run list (21 tests) take about 43 s together on the
RTL when four runs share the machine.

The workload run prints ``FIGURE host_gbps`` followed by the host throughput:
64 bytes times the requests accepted in 20,000 cycles of a random mix,
counted from the first acceptance, divided by that time in nanoseconds. It
fails below 68.0 GB/s.

Responses share one link and read data goes first, so completions wait while
reads return. The writes awaiting completion stay below the number of reads
accepted between a write's completion and a read's return, about the read
latency, which the 64-entry queue covers up to the 58 cycles allowed at full
rate. The plusargs ``+mix_cycles``, ``+mix_latency`` and ``+watchdog_ns`` set
the mix's length, the scheduler model's read latency and the watchdog, for
runs outside the bench list:

=========================================  =========  ==============  ============  ==========
Workload plusargs                          Beat 1 at  Ready low       Most waiting  GB/s
=========================================  =========  ==============  ============  ==========
(bench list)                               52         0 of 20,000     31            68.30
``+mix_cycles=1000000``                    52         0 of 1,000,000  36            68.30
``+mix_cycles=1000000 +mix_latency=56``    58         0 of 1,000,000  38            68.30
=========================================  =========  ==============  ============  ==========

With the 16-entry queue of the earlier RTL the bench's mix gave 67.44 GB/s,
with ``host_req_ready`` low in 253 of 20,000 cycles.

Runs
----

The last column names the findings of the design review (R1 to R12) and the
sections of the specification that each run covers.

================  ====================================================  ====================================
Run               Drives and checks                                     Covers
================  ====================================================  ====================================
``workload``      Offers one request every cycle for 20,000 cycles to   throughput target, demand latency
                  sequential lines, each a read or a write at random    bound, ``REQUESTS`` and ``HITS``
                  and half of them persistent, with promotion off, the
                  scheduler always ready and beat 1 of every read at
                  the pin 52 cycles after its acceptance. This gives
                  the throughput figure. After a core reset it
                  promotes eight pages and dirties them, then offers
                  one request every cycle for 4,096 cycles in strict
                  alternation (reads on one subchannel and writes on
                  the other) to frames, persistent pages and DRAM,
                  which must also reach 68.0 GB/s. Every command must
                  come exactly five edges after its request.
                  Promotions run after the window for power activity.
``random``        Ten rounds of mixed traffic with a random             specification, sections Promotion
                  ``PMEM_REGION``, ``PROMO_BASE``, threshold,           and Where requests meet
                  scheduler readiness and read latency, over three
                  crowded sets, with requests withdrawn while ready
                  is low. Quiet windows compare every promoted frame
                  with its page. Two flushes with promotion on, and
                  a final flush after which every page must be in
                  its persistent page.
``copy_window``   With the scheduler holding every read, so that no     R4, the lowest free slot
                  copy can end, five pages are listed one after         (specification, section Migration),
                  another. ``SLOT_ACTIVE`` (bit 3 first) must read      and reads of a hot page while its
                  0001, 0011, 0111, 1111 and 1111, and all five pages   clean victim is removed
                  must be promoted once the reads return. Three of
                  them are then written and flushed, again with every
                  read held, and ``SLOT_ACTIVE`` must read 0111 while
                  the walk waits for their demotions. Then fills four
                  sets with clean pages and dirties two of them. In
                  each of three rounds four pages of fresh sets take
                  every slot, a hot page of each full set is listed
                  behind them, and the hot pages are read and written
                  at half load while the slots take them. All four
                  ``SLOT_ACTIVE`` bits must read 1 while the pages
                  wait. Each cycle with ``host_req_ready`` low must be
                  explained by a directory row write, a slot's choice,
                  a full completion queue or a full pipeline.
``same_set``      Four hot pages of one set at once must take four      R1, and a late hot-list entry
                  ways. Two more must take the two clean ways, and
                  two more after that two different dirty ways, with
                  ``DEMOTIONS`` at 2. A page hammered at full rate
                  while its slot takes it must be promoted once and
                  leave the hot list, and a second hot page listed
                  behind it must start its copy before the first
                  page's copy ends (``PROMOTIONS``, 128
                  ``COPY_LINES``). Last, with ``PMEM_REGION`` at 0, a
                  dirty promoted page of tag 0 is read and written
                  while the fourth slot fills an invalid way of its
                  set.
``hits_hold``     Runs in the ``same_set`` entry. The read of line 7    ``HITS`` counts at acceptance
                  of a promoted page is held on the link from edge
                  *a* + 4. ``HITS`` read 30 edges later must equal its
                  value from before the read, and must rise by one
                  after the release.
``copy_hold``     Runs in the ``same_set`` entry. The 10th copy write   ``COPY_LINES`` counts at acceptance
                  into a frame is held from its first cycle on the
                  link. ``COPY_LINES`` read 20 edges later must equal
                  the copy writes accepted at the port (9), and 64
                  after the promotion.
``dir_row``       Back-to-back first writes to the pages of sets 2k     R2, lookups of a row with a dirty
                  and 2k+1 that share a way, in both orders, mixed      mark pending
                  with further writes to the same pages right behind
                  them. ``DIR_WRITES`` must rise by exactly one for
                  each clean page written. First writes to the four
                  pages of set 2k+1 at 0 to 10 cycles after the last
                  copy write of a fill of set 2k. A flush and a
                  read-back of every page follow.
``victim_race``   Twelve sets hold three dirty pages and one clean      R3, a victim's dirty mark still
                  one. With three slots busy, the fourth slot takes a   pending
                  hot page of the set while the clean page gets its
                  first write 20 to 31 cycles after the hot access, on
                  both sides of the choice. First writes to two clean
                  pages of set 2k+1 come just ahead of it, one of them
                  in the clean page's directory row, so that its dirty
                  mark waits behind theirs. Writes to a page at 2 to 9
                  cycles after its 63rd copy write, across the fill.
                  The written pages are evicted by new promotions and
                  by a flush and read back. Each step bounds
                  ``DIR_WRITES`` by the fills, invalidates and marks
                  that its writes can cause.
``victim_write``  Runs in the ``victim_race`` entry. Set 150 holds      victim dirty state at the choice
                  three dirty pages and a clean one. For each slot in   (specification, section Migration)
                  turn, with the lower slots busy, a fifth page of the
                  set is made hot, and the clean page's first write is
                  moved a request at a time until it goes to the
                  persistent page instead of the frame. The last write
                  that reaches the frame lands in the cycle in which
                  the slot records its victim. ``DEMOTIONS`` must rise
                  by one exactly when the write reached the frame,
                  ``DIR_WRITES`` by the fills, invalidate and mark,
                  and every line of the written page must read back.
``late_mark``     Runs in the ``victim_race`` entry. Set 330 holds      a dirty mark in the first cycle of
                  three dirty pages and a fourth is promoted into the   its row write
                  last way, with its line 7 written 0 or 1 edges after
                  its 64th copy write. A fifth page gets its fourth
                  access 2 to 10 edges after the 62nd copy write, so
                  that its choice reads the set while the mark waits
                  in the change register. ``DEMOTIONS`` must read 1
                  and the written line must read back.
``lanes``         Ten batches of four promotions beside demand reads    R5, both lanes finishing a line in
                  while both ``rck`` drift. Every copied line,          one cycle
                  check bits included, is compared in the DRAM model
                  and read back.
``flush``         Starts a flush while four pages are being copied      R6, specification, section Flush
                  and written, then checks ``FLUSH_DONE``, every
                  persistent line in the DIMM model and every page's
                  route. A second flush with promotion on must be
                  followed by a promotion. Last, a flush of an empty
                  directory while a read is offered every cycle may
                  hold ``host_req_ready`` low for at most 512 cycles.
``flush_hold``    Runs in the ``flush`` entry. Two promoted pages of    specification, sections Flush and
                  sets 37 and 470 are fully written, then flushed.      Resets, ``STATUS.FLUSH_DONE``
                  The scheduler holds the 128th demotion write for
                  2,000 edges from its first cycle on the link, while
                  ``STATUS`` is read back to back: ``FLUSH_DONE`` must
                  read 0 with 127 writes accepted. After it reads 1,
                  a 64-cycle core reset follows at once, and all 128
                  lines must hold their data in the DIMM model and
                  on read-back.
``flush_stall``   Runs in the ``flush`` entry. Six rounds of the        the same
                  same flush with random readiness (50 to 90%),
                  random ready-low bursts, and the last demotion write
                  held 1 to 400 edges. ``FLUSH_DONE`` may read 1 only
                  once all 128 writes are accepted and edge *t* + 4 of
                  the last has passed. Reset and read-back as above.
``core_reset``    Runs together with ``ahb_reset`` in one entry         R7, specification, section Resets
                  (``+test=core_reset,ahb_reset``), first.
                  Three core resets of 64 cycles in mid-traffic with
                  copies running, with a request offered from the
                  release and ``STATUS.CLEAR_BUSY`` read during the
                  sweep. Configuration, counters, hot list, sketch
                  and directory must read as reset. Then 32 core
                  resets, each with one AHB transfer started in one
                  ``hclk`` cycle from 8 before to 7 after the
                  assertion or the release: ERROR, or OKAY with the
                  right data, and a written register left as the
                  response says.
``ahb_reset``     Register semantics: reset values, writable bits,      R8, specification, section Control
                  read-only and unmapped offsets, counters cleared by   port, event counters
                  a write, ERROR for every other size and for
                  misaligned addresses, IDLE, BUSY and unselected
                  transfers, ``FLUSH``. Then counts past 65,535. After
                  65,520 reads at one a cycle to a promoted page,
                  ``REQUESTS`` and ``HITS`` must read exactly 65,520,
                  and after 48 more exactly 65,568. A write must clear
                  both. Last, six AHB resets of four ``hclk`` cycles
                  in mid-traffic, each followed by a transfer in the
                  first cycle after release, with configuration and
                  ``REQUESTS`` unchanged.
``resets``        An AHB reset at each cycle of a register write.       specification, section Resets
                  Core resets of 64 cycles from random start states
                  and at six phases against ``rck0``. Both resets
                  together, with the AHB reset at four places in the
                  core reset. Each reset is followed by a transfer
                  in its first cycle and by the first host request.
``sketch``        Exact counters and hot list against the model with    R11, R12, specification, section
                  aging stopped, one page updated 600 times in a row,   Counting, outstanding-read limit
                  ``SKETCH_EN`` off, pairs of pages whose counters
                  share a word (in lanes 2 and 0, for either layout of
                  the word) updated in alternate cycles, one page
                  updated 65,600 times so that its counters saturate,
                  one sweep with no updates, and a core reset. Then 32
                  halving sweeps in which each of 512 pages, which
                  together reach every counter once, is updated once,
                  so that every counter must stay at 1. An update
                  every cycle through one sweep must raise
                  ``SKETCH_DROPS`` by 126 or 127. With the scheduler
                  holding every read, the block must offer exactly 32
                  reads to each subchannel, and none past a subchannel
                  at its limit. Reads at one a cycle, each with beat 1
                  taken within 62 cycles, must never see
                  ``host_req_ready`` low. Last, a burst of returned
                  reads while writes are accepted every cycle.
================  ====================================================  ====================================

The R11 sweeps do not depend on the order in which the sweep visits the words,
because a counter at 1 that takes one update and one halving ends at 1 in
either order, and a lost update or halving leaves 0 or 2. The update order
only decides how close each update comes to its word's halving. Updates follow
the counter index, once as if a word held four consecutive counters and once
as if it held four counters 128 apart, and their start moves by one cycle from
sweep to sweep, so that they pass each word at offsets from about 12 cycles
before to 9 cycles after the detected start of its halving.

Four-state reset check
----------------------

``tests/xprop/run.sh`` builds the RTL, the macro models and
``hpp_xprop_tb`` with Icarus and simulates them. The AHB reset is held for 8
``hclk`` cycles and the core reset for 80 core cycles. After the release the
bench reads two registers, waits for the clear sweep, sends a read and two
writes, and writes and reads a register. From the release on, every output
except ``host_rsp_rdata``, ``phy_wr0_data`` and ``phy_wr1_data`` is sampled
200 ps after each edge of ``core_clk`` and each rising edge of ``hclk``, away
from the zero-delay ordering at the edge itself. The script fails when any of
them is X or Z, and names the signals.

Not covered
-----------

* The 32-bit wrap of the event counters is not reached in runs of this
  length. Counts past 65,535 are checked only for ``REQUESTS`` and ``HITS``.
  ``SKETCH_DROPS`` would need over 524,000 cycles of updates to get there, and
  the other counters never get there in runs of this length.
* Sweeps that start back to back, with ``AGING_PERIOD`` at 1,024 or less, are
  not checked against a full update stream.
* An update every cycle through a sweep may drop 126 or 127 updates, because
  the specification does not say whether an update waits a cycle in the
  two-entry queue. The bench accepts both.
* A slot's choice is not seen at the ports. The copy_window run avoids choices
  that do not end in a promotion (retries and late hot-list entries) instead
  of counting them, and ``host_req_ready`` during a flush walk is checked only
  on an empty directory.
* Scan shift is not simulated here.
* ``SLOT_ACTIVE`` is checked bit by bit only as the slots of an idle block
  fill one after another, in one flush walk, and where all four slots are
  busy. Which slot a page takes when a lower slot frees while a higher one is
  busy is not seen.
* The order of the two responses when both lanes finish a line in one cycle
  is free, so it is not checked, and neither is the alternation.
* Outside quiet windows the bench does not tell copy commands from demand
  commands, so routing and latency there are checked through the data only.
* The late hot-list entry in the same_set run is provoked but not read back,
  since the hot list cannot be read fast enough to see it. Only its effect on
  a second hot page is checked.
* The R11 sweeps reach the halving of a word at each offset only if the
  words are visited in index order at eight-cycle steps. Any other order
  still gets checked, but less closely.
* The flush request of PM1 and the end of the victim's drain in PM2 cannot
  be seen at the ports. The pm1 and pm2 tests place their stimulus against
  edges measured in an undisturbed attempt (see `Protocol model cases`_), so
  they cover the stated cycles only as far as the timing repeats from one
  attempt to the next, which it does on the RTL.
* The late attempts of the pm3 test, and the victim_write and late_mark
  tests, reach their cycles only at the present pipeline timing. If that
  timing moves, they still pass on a correct design but may no longer reach
  those cycles. The pm3 late attempts no longer reach a late dirty mark on the
  present RTL (every attempt gives three directory writes), and late_mark
  covers that case.

Protocol model cases
--------------------

The cases PM1 to PM3 of the protocol models section (counterexamples C1 and
C2) have tests of their own, ``pm1``, ``pm2`` and ``pm3``. The sign-off list
runs them as one run, ``+test=pm1,pm2,pm3``, because ``+test`` takes a list of
tests separated by commas and the bench resets the core between them. Each
attempt of these tests starts from a core reset, with ``HOT_THRESHOLD`` at 4,
promotion on, a scheduler that is always ready and a read latency of exactly
8 cycles, so that its timing repeats. An attempt without the timed stimulus
comes first in each test and fixes the edges that the other attempts are
placed against. A write offered for an edge at which ``host_req_ready`` is low
is accepted later, and the test then checks that the edge was indeed low (2 of
the 27 edges of pm2 and 2 of the 21 of pm3 on the RTL).

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Case
     - Stimulus as the bench places it
     - Checks
   * - PM1
     - The bench measures how many edges after the address phase of a
       ``FLUSH`` write the walk of an empty directory first holds
       ``host_req_ready`` low (11 on the RTL). A page of set 0, which the walk
       reads first, is made hot by four writes, and ``FLUSH`` is written with
       promotion on, then promotion is switched off. The write is placed so
       that the walk delay would end 0 to 15 edges after the choice's first
       cycle with ``host_req_ready`` low, which puts the request into each of
       the choice's cycles whatever part of that delay the crossing takes.
       Only ``hclk`` edges near the middle of a ``core_clk`` period are used,
       so that the crossing delay is the same in every attempt. Writes to the
       page go on until ``FLUSH_DONE``.
     - After ``FLUSH_DONE`` no slot is active, and ``PROMOTIONS``,
       ``DEMOTIONS``, ``DIR_WRITES`` and ``COPY_LINES`` stay unchanged for 200
       cycles. A promoted page was also demoted, since it was written
       throughout its copy. The page is routed to its persistent page, and
       every line reads back its last write.
   * - PM2
     - Four clean pages fill set 21, and a fifth page is made hot by four
       reads. Its line 0 is written at each edge from 12 edges before the
       victim's invalidate (the first pair of cycles with ``host_req_ready``
       low) to 10 edges after the first copy read of the page, both as the
       undisturbed attempt saw them. The line is read 3 cycles after the
       write and again after the fill.
     - ``DEMOTIONS`` stays 0, the page is promoted, its frame equals the
       reference model's page, and every read returns the write.
   * - PM3
     - A page promoted into the empty set 37 has its line 7 written at each
       edge from 10 edges before to 10 edges after its last copy write. Three
       more pages of the set then take the three free ways while every read
       is held, so that a fifth hot page must take the written page's way. In
       16 further attempts three dirty pages fill set 45 beside the written
       page, the write is offered 3 or 4 cycles after the 63rd copy write so
       that the slot ends with a late dirty mark, and a fifth page of the set
       gets its fourth access 7 or 8 edges before the last copy write, so that
       its choice reads the set while that mark may still be pending. Up to
       three reads after the write lengthen the fill's drain by a cycle each.
     - ``SLOT_ACTIVE`` reads 0111 and then 1111, and ``DEMOTIONS`` rises by
       exactly 1, which shows that the written page's entry was dirty. In the
       further attempts every way left to the choice is dirty, so
       ``DEMOTIONS`` reads 1 and ``DIR_WRITES`` rises by 3 or 4. The written
       page reads back the write, whether it was evicted or not.

The run ``test=pm1,pm2,pm3`` passes on the RTL in about 5 s. Each test was seen to
fail on a scratch copy of the RTL with one rule broken:

==================================================  ======  =====================================================
RTL change                                          Test    First failure
==================================================  ======  =====================================================
flush walk starts while a choice is being assigned  pm1     ``FLUSH_DONE with 1 promotions and 0 demotions``, at
(decision 7 left out)                                       one of the 16 placements
superseded bits never set (rule 4)                  pm2     read of line 0 returned wrong data
every fill clean (rule 6)                           pm3     ``DEMOTIONS rose by 0`` when the written page was
                                                            evicted
==================================================  ======  =====================================================

Mutants
-------

Sign-off's mutant check catches 26 of 30 mutants over all modules, which
meets the bar of 26, and 18 of 20 in control logic. The draw follows the RTL's
lines, so the change to command acceptance and the completion queue drew two
new mutants as 3 and 21, which the bench then missed. Both columns below count
on the present RTL, before and after the victim_write and late_mark tests.

==============================  ===========  ==========
Draw                            Before       After
==============================  ===========  ==========
All modules (bar 26 of 30)      24 of 30     26 of 30
Control logic (bar 14 of 20)    18 of 20     18 of 20
==============================  ===========  ==========

The two survivors of the control draw, 97 and 102, were not looked at.

==========  ==============================================  =================================================
Survivor    Change                                          Outcome
==========  ==============================================  =================================================
3           a slot compares a dirty mark that lands         caught by victim_write
            during its choice drain with the set of
            slot ``k`` XOR 2
21          a dirty mark in the first cycle of its row      caught by late_mark
            write is not forwarded to a set read
2           the carry into the upper half of                survives, not reachable in a short run
            ``SKETCH_DROPS`` is not added to a read in
            the cycle the lower half wraps
17          counter 2 of the word is written with every     survives, no change at the ports
            update of sketch row 1
23          slot 3 is taken as free when no slot is free    survives, no change at the ports
24          bit 2 of a slot's read pointer is forced in     survives, equivalent
            the test for lines left to read
==========  ==============================================  =================================================

Mutant 3 misses a first write to the clean victim that lands in the cycle in
which the slot records it, so the victim is invalidated as clean and the
write is lost. Mutant 21 reads the way as clean while a finished slot's dirty
mark waits in the change register, the only place that holds it in that
cycle, so the next choice demotes the page with no lines copied.

Mutant 5 is caught by a step added to the copy_window run after its first
step. With every read held, a page is read 40 times at one a cycle, so that
it comes back as a late entry in hot-list entry 0 while its slot copies it. A
second page is then listed behind it while a write is offered every cycle.
The free slot must take the second page with a single set read, so
``host_req_ready`` may be low for one cycle at most, and ``SLOT_ACTIVE`` must
read 0011. The mutant keeps offering the held entry and retries the choice,
which holds ``host_req_ready`` low for 13 cycles.

The other four survivors were examined against the RTL, and none of them can
be caught by a run of the present length:

* Mutant 2 changes a read of ``SKETCH_DROPS`` only if the read is sampled in
  the one cycle in which the lower half wraps, where it returns a value
  65,536 too low. The next cycle carries the upper half. Reaching the wrap
  takes 65,536 dropped updates, about 520,000 cycles of a full update stream
  through back-to-back sweeps, and a control-port read cannot be placed on a
  given ``core_clk`` cycle, since its crossing varies by a cycle.
* Mutant 17 writes counter 2 of row 1 with the value that the update's word
  already holds there. Each update writes the newest copy of the whole word
  (from the write stage, from the word written in the cycle before, or from
  the register file) with only its own counter changed, and halving and
  clearing write whole words anyway. This was argued from the RTL and not
  proved, because the proof leaves the register file out.
* Mutant 23 changes the slot that a choice takes only when no slot is free.
  A choice starts only with a slot free, and only the chooser assigns slots,
  so the slot stays free until its decision. The RTL asserts the same
  (``take_slot`` only with ``any_free``). This was argued and not proved.
* Mutant 24 is equivalent. A 7-bit pointer is below 64 exactly when its bit 6
  is 0, so forcing bit 2 to 1 leaves the compare unchanged for all 128 values.
  The check's own proof did not finish within its time limit.
