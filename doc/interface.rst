Kericho-HPP interface
=====================

The block sits between the fabric router (north), the channel scheduler and the
AHB-Lite control fabric (west) and the PHY of one DDR5 channel (south). It
receives 64-byte line requests from the host, sends each one as a command to
the scheduler, steers read data from the PHY back to the host and copies hot
persistent pages into DRAM frames. This section states what you can observe at
the ports and registers. It is the reference for the testbench and the
reference model.

Every time below counts rising edges of ``core_clk`` unless another clock is
named. A transfer on a valid/ready link takes place at an edge where both are
high.

Lines and addresses
-------------------

A line is 576 bits: data ``[511:0]`` and check bits ``[575:512]``. The block
never computes or checks the check bits. It carries them unchanged from the
host to the DIMMs, between the DIMMs during a copy, and back to the host.

=====================  =============================================  ==========
Field                  Bits of ``host_req_addr``                      Width
=====================  =============================================  ==========
byte in line           ``[5:0]``, ignored                             6
line in page           ``[11:6]``                                     6
host line address      ``[45:6]``                                     40
host page ``P``        ``[45:12]``                                    34
region                 ``[45:40]``                                    6
DIMM line address      ``[39:6]``                                     34
directory set          ``P[8:0]`` (``[20:12]``)                       9
directory tag          ``P[33:9]`` (``[45:21]``)                      25
subchannel             ``[6]`` (line address bit 0)                   1
=====================  =============================================  ==========

A request whose region equals ``PMEM_REGION.REGION`` is persistent. Every other
request is a DRAM request. Both go to their DIMM at the DIMM line address
``host_req_addr[39:6]``, except persistent pages that are promoted.

The promotion area holds 2,048 frames of 4 KB in the DRAM DIMM. Directory entry
(set, way) owns frame ``set * 4 + way``, whose lines have the DRAM line address
``{PROMO_BASE.BASE[16:0], set[8:0], way[1:0], line[5:0]}``. Software must not
map host DRAM addresses onto the promotion area. The subchannel of a line is
the same in both DIMMs, so a copy keeps every line on its subchannel.

Host request link
-----------------

==========================  ====  ====  ==========================================
Port                        Dir   Bits  Meaning
==========================  ====  ====  ==========================================
``host_req_valid``          in    1     request offered
``host_req_ready``          out   1     request accepted at this edge if valid
``host_req_write``          in    1     1 for a write, 0 for a read
``host_req_addr``           in    46    byte address, ``[5:0]`` ignored
``host_req_tag``            in    8     returned with the response
``host_req_wdata``          in    576   write line, ignored for a read
==========================  ====  ====  ==========================================

The block accepts at most one request at each edge, and can accept one at every
edge. ``host_req_ready`` depends only on the block's state, never on the
request offered in the same cycle. It is low:

* while the core reset is asserted and until the clear sweep that follows it
  has finished (see `Resets`_);
* for two consecutive cycles for each directory row write (a fill, an
  invalidate or a dirty mark);
* for one cycle for each directory set that a copy slot reads at its choice
  or that the flush walk reads, since the directory SRAMs have one port (only
  when a request was offered in the cycle before);
* while the write-completion queue has no free entry, because a write is
  accepted only with a free completion entry;
* while the pipeline is full behind a command that the scheduler has not
  accepted, or behind a read to a subchannel that already has 32 reads
  outstanding.

The host may withdraw or change a request while ``host_req_ready`` is low.
Tags need not be unique.

Host response link
------------------

==========================  ====  ====  ==========================================
Port                        Dir   Bits  Meaning
==========================  ====  ====  ==========================================
``host_rsp_valid``          out   1     one response in this cycle
``host_rsp_write``          out   1     1 for a write completion
``host_rsp_tag``            out   8     tag of the request
``host_rsp_rdata``          out   576   read line, 0 for a write completion
==========================  ====  ====  ==========================================

The link has no ready, so the host must take a response in every cycle that
``host_rsp_valid`` is high. Every accepted request gets exactly one response
with its tag:

* a read gets its line once both beats have arrived on its read lane;
* a write gets a completion in some cycle after the edge at which the
  scheduler accepted its write command.

Responses leave in any order. Read data has priority over completions, which
wait in a 64-entry queue. When both read lanes finish a line in the same cycle,
one response leaves a cycle later, and the lanes alternate in taking the first
place. A read's response leaves at most 7 ``core_clk`` edges after its beat 1
is taken at ``rck<s>``, and one edge later for the second of two lines that
finish in the same cycle. It is on the link from that edge, and the host takes
it at the next. The 7 edges are the six of the read-lane FIFO (see `Scheduler
command link`_) and the response register.

A read returns the data of the last write to the same host line that was
accepted before it. This holds for every line, whether the page is promoted,
being copied or persistent, and across promotions, demotions and flushes. It
does not hold across a core reset for lines of promoted pages (see
`Resets`_).

Scheduler command link
----------------------

==========================  ====  ====  ==========================================
Port                        Dir   Bits  Meaning
==========================  ====  ====  ==========================================
``sched_cmd_valid``         out   1     command offered
``sched_cmd_ready``         in    1     command accepted at this edge if valid
``sched_cmd_write``         out   1     1 for a write, 0 for a read
``sched_cmd_pmem``          out   1     1 for the persistent DIMM, 0 for DRAM
``sched_cmd_sub``           out   1     subchannel, equal to ``sched_cmd_addr[0]``
``sched_cmd_addr``          out   34    DIMM line address
==========================  ====  ====  ==========================================

Once offered, a command stays on the link unchanged until the scheduler
accepts it. Read beats that arrive for no outstanding read are dropped. A demand request that finds the pipeline and the link free is
offered in the cycle after edge 4, counting its acceptance as edge 0, so a
ready scheduler accepts it at edge 5.

The scheduler must keep these rules, which the block relies on:

* it returns each subchannel's reads on that subchannel's read lane in the
  order in which it accepted them;
* it keeps commands to one DIMM line in the order it accepted them;
* it takes the write data of a write accepted at edge ``t`` from the write lane
  of its subchannel in the two cycles after edges ``t+2`` and ``t+3``.

At most 32 reads a subchannel are outstanding, counted from the edge at which
the scheduler accepts the read to the ``core_clk`` edge at which its beat 1
leaves the lane's FIFO. That edge comes at most six ``core_clk`` edges after
beat 1 is taken at ``rck<s>``. The block offers no further read to a
subchannel at that limit, so the full request rate holds for read latencies
(acceptance to beat 1 at the pin) up to 58 cycles.

The block offers the commands of demand requests in the order in which it
accepted the requests. Copy commands are interleaved with them. Demand commands
win the link, but a copy command that has lost eight times in a row goes next.
A copy command is offered no earlier than the second cycle after the previous
one was taken, so under a full demand stream copy commands get one cycle in
ten. The block never offers a write to a subchannel at the edge after a write
to the same subchannel, so the write beats on a lane never overlap.

PHY write lanes
---------------

==========================  ====  ====  ==========================================
Port                        Dir   Bits  Meaning
==========================  ====  ====  ==========================================
``tck<s>``                  out   1     forwarded clock of lane ``s``
``phy_wr<s>_valid``         out   1     a beat in this cycle
``phy_wr<s>_data``          out   288   beat: 256 data bits, then 32 check bits
==========================  ====  ====  ==========================================

``tck<s>`` is ``core_clk`` passed through a clock gate. When the core reset
is asserted, its last rising edge is the third ``core_clk`` edge after the
first edge that samples ``core_rst_n`` low. After the reset, its first rising
edge is the fourth ``core_clk`` edge after the first edge that samples
``core_rst_n`` high, which falls inside the clear sweep (see `Resets`_).

For a write accepted at edge ``t`` on subchannel ``s``, beat 0 is
driven from edge ``t+2`` to edge ``t+3`` and beat 1 from edge ``t+3`` to edge
``t+4``, with ``phy_wr<s>_valid`` high for both. A PHY register on ``tck<s>``
therefore captures beat 0 at edge ``t+3`` and beat 1 at edge ``t+4``.

=======  ===========================================================
Beat     ``phy_wr<s>_data`` and ``phy_rd<s>_data``
=======  ===========================================================
0        ``[255:0]`` line data ``[255:0]``, ``[287:256]`` check ``[543:512]``
1        ``[255:0]`` line data ``[511:256]``, ``[287:256]`` check ``[575:544]``
=======  ===========================================================

In cycles without a beat, ``phy_wr<s>_valid`` is low and the data bits hold
their last value. The data bits are not reset. A write accepted in the
first four edges of a core reset can change them at the fifth edge, with
``phy_wr<s>_valid`` low and ``tck<s>`` stopped. After that they hold their
last value through the reset. Before the first beat after power-up they are
undefined. At the pins every data and valid bit changes within 45 ps of
the rising edge of ``tck<s>``, at the slow and fast corners.

PHY read lanes
--------------

==========================  ====  ====  ==========================================
Port                        Dir   Bits  Meaning
==========================  ====  ====  ==========================================
``rck<s>``                  in    1     forwarded clock of lane ``s``
``phy_rd<s>_valid``         in    1     a beat at this ``rck<s>`` edge
``phy_rd<s>_data``          in    288   beat, as for the write lanes
==========================  ====  ====  ==========================================

``rck0`` and ``rck1`` have the frequency of ``core_clk`` with any phase, and
keep running during a core reset. A beat is taken at a rising edge of
``rck<s>`` at which ``phy_rd<s>_valid`` is high. The two beats of a line come at
consecutive edges. Data and valid must be stable at the pin from 240 ps before
to 240 ps after the edge. The lane has no backpressure: a beat taken on
``rck<s>`` is always delivered. Beats taken while the core reset is asserted,
or before it has been released in the ``rck<s>`` domain (up to about four
cycles after ``core_rst_n`` rises), are discarded.

Control port (AHB-Lite)
-----------------------

The control port is an AHB-Lite slave on ``hclk`` with 32-bit data and a 12-bit
address. It accepts single word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]``
= 0). A transfer with another size or alignment gets the two-cycle ERROR
response and has no effect. Every OKAY transfer inserts wait states
(``ahb_hreadyout`` low) while the register access crosses into ``core_clk``
and back. IDLE and BUSY transfers get a zero-wait OKAY response.

Reads of unmapped offsets return 0 and writes to them are ignored, both with
OKAY. Writes to read-only registers are ignored. Writing any value to a
counter clears it, and an event in the same cycle as that write is not
counted. Counters are 32 bits and wrap. An OKAY transfer has between 5 and 7
wait states, and a read of ``SKETCH_VALUE`` can wait longer for a free sketch
cycle.

Registers
~~~~~~~~~

=======  ===================  ====  ===========  ===========================================
Offset   Name                 Type  Reset        Fields
=======  ===================  ====  ===========  ===========================================
0x000    ``ID``               RO    0x4B485050   block identifier
0x004    ``CTRL``             RW    0x00000002   [0] ``PROMOTE_EN``, [1] ``SKETCH_EN``,
                                                 [2] ``FLUSH`` (write 1 to start, reads 0)
0x008    ``STATUS``           RO    0x00000000   [0] ``CLEAR_BUSY``, [1] ``FLUSH_BUSY``,
                                                 [2] ``FLUSH_DONE``, [3] ``SWEEP_BUSY``,
                                                 [7:4] ``SLOT_ACTIVE`` (one bit a slot)
0x00C    ``PMEM_REGION``      RW    0x00000020   [5:0] ``REGION``
0x010    ``PROMO_BASE``       RW    0x00000000   [16:0] ``BASE``, DRAM line address bits [33:17]
0x014    ``HOT_THRESHOLD``    RW    0x00000040   [15:0] ``THRESHOLD``
0x018    ``AGING_PERIOD``     RW    0x00100000   [31:0] cycles between halving sweeps, 0 stops aging
0x01C    ``CONFIG``           RO    HOT_ENTRIES  [5:0] hot-list entries
0x040    ``REQUESTS``         CNT   0            requests accepted
0x044    ``HITS``             CNT   0            persistent request commands to a DRAM frame
0x048    ``PROMOTIONS``       CNT   0            fills written
0x04C    ``DEMOTIONS``        CNT   0            dirty victims copied back
0x050    ``DIR_WRITES``       CNT   0            directory row writes
0x054    ``SKETCH_DROPS``     CNT   0            sketch updates dropped
0x058    ``COPY_LINES``       CNT   0            copy write commands
0x060    ``SKETCH_SELECT``    RW    0x00000000   [8:0] counter index, [10:9] row
0x064    ``SKETCH_VALUE``     RO    —            [15:0] selected counter
0x068    ``HOT_SELECT``       RW    0x00000000   [4:0] hot-list entry
0x06C    ``HOT_PAGE``         RO    —            [31:0] page ``P[31:0]`` of the selected entry
0x070    ``HOT_STATE``        RO    —            [15:0] estimate, [17:16] ``P[33:32]``,
                                                 [31] valid
=======  ===================  ====  ===========  ===========================================

Bits outside the listed fields read as 0, and writes to them are ignored. A
write of ``FLUSH`` while a flush is running is ignored. ``DIR_WRITES``
counts row writes (the clear sweep is not counted), ``PROMOTIONS`` counts
fills as they are written, ``DEMOTIONS`` counts dirty copies as they end, and
``HITS`` and ``COPY_LINES`` count commands as the scheduler accepts them.

``FLUSH_DONE`` clears when ``FLUSH`` is written with 1 and rises when the flush
has ended (see `Flush`_). A write of ``FLUSH`` in the cycle that the flush ends
wins, so ``FLUSH_DONE`` stays low. ``FLUSH_BUSY`` falls one cycle before
``FLUSH_DONE`` rises, so a read can show neither. Wait for ``FLUSH_DONE``.
``SLOT_ACTIVE`` bit ``k`` is high while copy slot ``k`` holds a page.

A read of ``SKETCH_VALUE`` returns the counter's value at some cycle during the
read's wait states, once every update accepted before the read has been
applied. ``HOT_PAGE`` and ``HOT_STATE`` show the hot list as it stood at most
one cycle before the read is sampled. For an invalid entry, ``HOT_PAGE`` and
``HOT_STATE[17:0]`` are undefined. ``HOT_SELECT`` values at or above
``HOT_ENTRIES`` read as 0 in ``HOT_PAGE`` and ``HOT_STATE``.

Promotion
---------

Software enables promotion with ``CTRL.PROMOTE_EN``. The block then works as
follows, and the outcome that you can observe is stated with each step.
Clearing ``PROMOTE_EN`` stops new choices, drops a choice in progress (its
entry stays listed), and lets copies already begun finish.

Counting
~~~~~~~~

While ``CTRL.SKETCH_EN`` is set, every accepted persistent request to a page
that is neither promoted nor held by a copy slot updates the sketch. The
sketch has four rows of 512 counters of 16 bits. Row ``r`` uses the counter
whose index ``h_r(P)`` is the XOR of the constants ``M_r[i]`` over the bits
``i`` of ``P`` that are 1, where

.. code-block:: text

   v      = ((i + 1) * C_r) mod 65536
   M_r[i] = (v XOR (v >> 7)) mod 512
   C      = {0x2D5, 0x1B3, 0x3A7, 0x0CB}

An update adds 1 to each of the four counters, saturating at 65,535. Its
estimate is the least of the four new values. Every update whose estimate is
at or above ``HOT_THRESHOLD`` offers the page to the hot list. If the page is
listed, its estimate is replaced. Otherwise it takes the free entry with the
lowest index, or replaces the entry with the lowest estimate (the highest
index among equals) if that estimate is lower than its own. The slots are
offered the entry with the highest estimate (the lowest index among equals).

Every ``AGING_PERIOD`` cycles a halving sweep shifts every counter right by one
bit. The sweep takes one cycle in eight from the updates while it runs (1,024
cycles). An update and a halving of the same counter take effect in the order
of their cycles, so neither is lost. The update queue holds two updates. An
update is dropped and counted in ``SKETCH_DROPS`` when the queue holds two and
none leaves in that cycle, so a sweep under a full update stream drops 126
or 127 updates, depending on the queue's state when it starts. The hot list is not aged.

The period is counted from the release of the core reset and from the start
of each sweep, and the count is held at 0 while ``AGING_PERIOD`` is 0. A sweep
starts when the count reaches ``AGING_PERIOD``, so writing a period below the
count already reached starts one at once. Sweeps therefore start exactly
``AGING_PERIOD`` cycles apart, but never less than 1,025 cycles apart, so a
shorter period runs them back to back with one idle cycle between. Writing 0
stops new sweeps and lets a running one finish. No sweep starts during the
clear sweep after reset, and one that falls due then starts when it ends.
Aging runs whether or not ``SKETCH_EN`` is set.

Copy slots
~~~~~~~~~~

Four copy slots work side by side. A free slot picks the hot-list entry with
the highest estimate whose page no slot holds, and reads its directory set.

* If a valid way of the set already holds the page, or a directory write still
  pending would make it do so, the entry is removed and nothing else happens.
* Otherwise the slot chooses a victim way that no other slot holds: an invalid
  way first, then a clean one, then a dirty one, taking the lowest such way at
  or after a rotating pointer, and takes the entry. If every way is held by
  another slot, the entry stays listed and the slot tries again later.

The entry leaves the hot list when a slot takes it.

From the cycle of its choice the slot holds the hot page ``H``, the set, the
way and, for a valid way, the victim page ``V``. No two slots hold one page or
one way.

A dirty victim is demoted first: its 64 lines are copied from its frame to
``V``'s persistent page. A clean victim is demoted with no lines copied. The
way is then invalidated by a directory write, and the slot waits until every
request that read the directory before that write has been offered to the
scheduler. Then ``H`` is promoted: its 64 lines are copied from its persistent
page to the frame, the way is filled (valid, tag of ``H``), and the slot again
waits for the requests that read the directory before the fill. A write that
the slot sent to the frame after the fill's dirty bit was taken makes the slot
write a dirty mark before it is freed. The fill is dirty if a demand write
reached the frame during the copy.

Demand requests during a copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy goes from a source to a destination: frame to ``V`` for a demotion,
``H`` to frame for a promotion. Each slot keeps, for the page of its current
copy only, a read pointer, a write pointer (lines below it have had their
destination write offered) and a 64-bit superseded mask. A demand request to
that page is routed when its command is formed:

* a write goes to the destination and sets its line's superseded bit;
* a read goes to the destination when its line is below the write pointer or
  superseded, and to the source otherwise.

The copy never reads or writes a superseded line afterwards. While a slot
demotes ``V``, requests to ``H`` go to ``H``'s persistent page. No demand
request waits for a copy, so ``host_req_ready`` is not lowered by copies. Copy
commands and demand commands to one line are offered in the order in which
their routing was decided.

Flush
~~~~~

Writing ``CTRL.FLUSH`` stops new slots, waits until every slot has ended, and
then walks the directory. It demotes each dirty page through a slot and
invalidates each clean one in the same way. ``STATUS.FLUSH_DONE`` rises when
the walk has ended with no slot active. A slot ends only once the scheduler
has accepted every command of its copies and the two write beats of every
copy write have left the write lane, so at ``FLUSH_DONE`` every demoted line
is with the scheduler. Afterwards every directory entry is invalid and every
line is in its persistent page. Promotion resumes after the flush if
``CTRL.PROMOTE_EN`` is set.

Where requests meet
-------------------

==============================================  =======================================================
Meeting                                         Outcome
==============================================  =======================================================
Two requests to one host line                   Executed in acceptance order. Their responses may
                                                leave in either order.
Demand request and copy on one line             The demand request wins (see `Demand requests
                                                during a copy`_).
Two slots                                       Never hold one page or one way.
Late hot-list entry for a promoted page         Removed at the slot's choice. No second promotion.
Directory writes to one row                     One at a time, each two cycles with
                                                ``host_req_ready`` low. Lookups see every write
                                                that is pending.
Both read lanes finish a line in one cycle      Both responses leave, one a cycle later. The order
                                                is free.
Both read lanes finish a copy line in one       Both lines are kept. One line's check bits are
cycle (check-bit write port)                    written a cycle later, alternating.
Read beat and copy-buffer drain (one port)      The read beat always wins.
Read data and write completions                 Read data wins. Completions wait in their queue.
Demand and copy commands                        Demand wins, but a copy that has lost eight times in
                                                a row goes next.
Halving sweep and update on one counter         Both take effect, in cycle order.
Writes to one subchannel                        At least two edges apart.
AHB transfer during the core reset              ERROR response, no effect.
AHB transfer during the AHB reset               Not possible (the master is in reset too).
==============================================  =======================================================

Resets
------

=================  ======================================================  ==============================
Reset              Effect                                                  Minimum length
=================  ======================================================  ==============================
``core_rst_n``     Clears the state on ``core_clk``, ``rck0`` and          64 ``core_clk`` cycles, with
                   ``rck1``: configuration, counters, slots, queues,       ``core_clk``, ``hclk``, ``rck0``
                   pipeline and lane control. The directory and sketch     and ``rck1`` running
                   are cleared by a sweep after release.
``ahb_hresetn``    Clears the AHB side of the control port and the core    4 ``hclk`` cycles
                   side of its handshake. Traffic and configuration are
                   untouched.
=================  ======================================================  ==============================

Both resets are active low and taken synchronously. ``core_rst_n`` is
synchronized into every clock domain of the block and may change at any time.
``ahb_hresetn`` is asserted and released on ``hclk`` edges, as AHB-Lite
requires.

``core_rst_n`` takes effect by the fifth ``core_clk`` edge after it falls,
once it has passed the reset synchronizer. From then until the clear sweep
has ended, ``host_req_ready``, ``host_rsp_valid``, ``sched_cmd_valid`` and
``phy_wr<s>_valid`` are low. ``tck<s>`` is stopped until the core reset has
ended in ``core_clk``. Requests, responses and commands up to the fourth edge
may still take place. The clear sweep takes 256 cycles for the directory and
128 for the sketch, side by side, and ``STATUS.CLEAR_BUSY`` is high meanwhile.
A request can first be accepted at the 260th ``core_clk`` edge after the
first edge that samples ``core_rst_n`` high (two synchronizer stages, one
reset stage, the 256-cycle sweep and the ready register). A change of
``core_rst_n`` close to an edge can be sampled at that edge or the next, so
counted from the change itself each of these edges can come one cycle later.

The core reset also drops every request, command and read in flight, so the
controller must reset the channel scheduler and the PHY data path with it.
Both must drop the reads they have accepted and send no beat for them after
``core_rst_n`` has risen, and must complete every write whose two beats they
have taken. Dirty lines of promoted pages are lost, so software flushes before
a core reset (see `Flush`_).

While the ``hclk`` copy of the core reset is asserted, the control port
answers every NONSEQ and SEQ transfer with the two-cycle ERROR response. That
copy is asserted from the third ``hclk`` edge after ``core_rst_n`` falls and
released by the third ``hclk`` edge after it rises, so a transfer that starts
in those cycles after the release gets ERROR too. A register write during the core reset has no effect,
and a transfer waiting for the core side when the core reset is asserted ends
with ERROR. A transfer cut off by either reset may or may not have taken
effect.

After the AHB reset, the control port answers the first transfer, even in the
first cycle, like any other. It holds ``ahb_hreadyout`` low until the core
side has answered.

Scan
----

``scan_en`` selects shift in every scan flop and forces every clock gate open.
``scan_in[k]`` and ``scan_out[k]`` are the ends of chain ``k``. In functional
mode ``scan_en`` must be 0, and ``scan_out`` carries no meaning. In the RTL,
before the chains are stitched, ``scan_out`` is 0.
