Protocol models
===============

The migration protocol of the specification, section Migration, is checked by
two Murphi models before its RTL is written. The message model holds the
protocol at the level of slots, directory entries and DIMM commands, and any
number of events can fall between two steps of a request. The pipeline model
holds the demand pipeline cycle by cycle, with the directory row, its
read-modify-write and the slot table, so that it checks the timing of each
decision against the state it reads. Both models are at the smallest size at
which requests collide.

Running the models
------------------

``make model`` runs both models through ``model/Makefile``. Each model is
translated by rumur (Debian package ``rumur``, 2025.02.02), compiled with
``cc -O2 -mcx16`` and run on four threads. A run fails on any error, on a
deadlock, or when it is still running after five minutes. The models are not
part of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (in ``model/``)
     - Action
   * - ``make all``
     - Both models. Each prints its state count, or the first error and the
       log that holds its trace.
   * - ``make messages``, ``make pipeline``
     - One model.
   * - ``make mutants``
     - Every patch in ``model/mutants/`` breaks one rule of the protocol. Each
       patched model must fail with the error named in its patch.

Build products and logs go to ``build/model/``. A log ends with the error
trace, state by state, when a run fails.

Message model
-------------

The message model (``model/migration_messages.m``) holds one set of two ways,
three pages of two lines (so a promotion needs a victim), two copy slots, two
demand requests, flush, and one queue a DIMM for copy read data on its way
back. A request looks up the directory in one step and issues its command in a
later one. Requests issue in the order of their lookups. The hot list may
offer any page at any time, which covers a late duplicate of a page already
promoted or held, and a slot may take any way that rule 2 allows.

These abstractions keep the model small without hiding a fault:

* A command takes effect on its DIMM line when the arbiter issues it. The
  scheduler keeps commands to one DIMM line in order, so a read returns what
  its line held at its turn. Only the return of copy data is delayed, because
  the slot acts on its arrival.
* Data is kept for one host line, chosen at the start. Pages are symmetric, so
  this covers every line. A DIMM line that holds another page's data is
  undefined, and reading it for the watched line is an error.
* Each copy of the watched line holds its version counted back from the
  latest write: 0 is current and 1 is older. A stale copy can therefore never
  pass for the current one.
* Lines other than the watched line are copied in one step.
* A directory write takes effect when it is queued, which is what every
  lookup sees through forwarding. The timing of the write path is checked in
  the pipeline model.

The model leaves out the sketch, the order of the hot list, other sets, more
ways, subchannels, the copy buffer's banks and check bits, and the starvation
bound of the command port.

Pipeline model
--------------

The pipeline model (``model/migration_pipeline.m``) holds, cycle by cycle:

* the five stages of section Demand pipeline, which never stop, and the route
  queue behind the command register;
* one directory row holding sets 0 and 1, one way each, with a five-entry
  queue of pending changes (set, field, and the tag of a fill), forwarding to
  lookups, and the maintenance port that reads the row and writes it in the
  next cycle;
* two slots, one for each set, with pointers, superseded bit, copy data and
  drain count;
* three pages of one line (pages 0 and 2 share set 0), up to two requests in
  flight, flush, and a return queue for copy read data.

Every cycle the model chooses freely whether a host request arrives (read or
write, any page), whether ``sched_cmd_ready`` is high, whether the hot list
offers a page, and whether copy data returns. The only stalls and forwards
are these:

* ``host_req_ready`` is low for the two cycles before each use of the
  maintenance port (a directory read-modify-write, a victim choice or a walk
  step), and while the pending-change queue lacks room (decision 8);
* a lookup takes pending changes of its row by forwarding;
* the route stage sees every slot update made in its own cycle (decision 4);
* a demand command goes before a copy command, and a copy command takes the
  port only when the route queue is empty.

The model leaves out the sketch, other rows, four ways, lines within a page,
a third request in flight, the starvation bound, the write lanes and check
bits. The watched page is page 0 or page 1, since page 2 mirrors page 0. The
slot's wait for requests in flight before its first copy command (section
Migration) is not modelled, and the model passes without it. The model
writes a late dirty mark for every write that a slot steers after the fill,
where the specification writes one only for a clean fill and a write with no
directory hit. The narrower form was not run in the model.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - How it is checked
   * - Ownership
     - Invariants: no two slots hold one page (hot page or victim) or one
       frame; no two valid ways hold one page (message model); a frame being
       promoted holds no valid entry. The route asserts that at most one slot
       copies a page.
   * - Data
     - A demand read of the watched line must find the current version on the
       DIMM line it is sent to. A copy write must carry the current version.
       When flush raises done, no way is valid and the persistent copy is
       current.
   * - Order
     - Commands take effect in arbiter order on each DIMM line. A copy command
       that passes a demand command to its line fails one of the data checks.
   * - Unexpected messages
     - A fill that finds its way valid, an invalidate or dirty mark that finds
       its way holding another page or none, and copy data that reaches a
       slot not copying or not waiting for it are errors.
   * - Progress
     - From any state the host, the hot list and software may go quiet. The
       scheduler is then ready and copy data returns, and every path must
       reach rest: flush done, every slot free, every queue empty. A state
       with no step left short of rest is reported as a deadlock. Quiet runs
       have no cycles, because every step moves a request, a pointer, a
       change or a phase. Overflow of the pending changes, the route queue or
       the return queue is an error.

Results
-------

Both models pass. The figures are from ``make model`` on four threads.

===============  ===========  ============  ========
Model            States       Rules fired   Run time
===============  ===========  ============  ========
Message model     3,302,334    12,043,679     35 s
Pipeline model   11,336,686    30,345,068    120 s
===============  ===========  ============  ========

All 18 mutants fail with the error their patch names.

Decisions
---------

Writing the models fixed the following points, which the specification now
states. The RTL was written alongside the models, and it is held to these
points only where a testbench case covers them (see the verification
section).

1. The page compare of rule 2 covers the hot page of every active slot and
   its victim until the victim's demotion has drained.
2. A write that a slot steers never marks the directory itself. During a
   promotion the slot records it for the fill, and after the fill is queued
   the slot queues the dirty mark (rule 6). The narrower condition of section
   Migration (a late mark only for a clean fill and a write without a
   directory hit) is equivalent only if such a write with a hit marks the
   entry through its own lookup after the fill, and never during a
   demotion. The model checks the unconditional form.
3. A demand write queues its dirty mark, sets the superseded bit and records
   a write for the fill at the route edge (edge 3).
4. The route stage decides rule 4 against the slot table as its own edge
   leaves it. A choice, a promotion start and a copy end are all seen in the
   cycle they happen (counterexample C2).
5. The drain of rule 6 counts the requests in stage 2, stage 3 and the route
   queue at the edge the change is queued, and ends when that many demand
   commands have been accepted. A request that looks up at that edge did not
   see the change.
6. A victim choice and each walk step read the row through the maintenance
   port and decide in the next cycle, with pending changes forwarded. The port
   serves one job at a time: pending changes first, then the walk, then a
   choice.
7. A victim choice in progress counts as an active slot for flush
   (counterexample C1).
8. A request is accepted only when the pending-change queue has room for one
   change from every request in flight, one from the new request and one
   from every slot (counterexample C3). The RTL sizes the queue by the same
   rule.
9. Changes queued at one edge keep this order: the slot's fill or invalidate,
   then the route stage's dirty mark.
10. A superseded line is skipped without a command, and copy data that
    arrives for a line superseded while in flight is dropped.

Counterexamples and tests
-------------------------

The pipeline model found three faults in the rules as first written for it.
Each was fixed by the smallest change and the model was run again.

C1. Flush during a victim choice. A choice for page A starts while every slot
is free, and flush is requested one cycle later. Flush sees no active slot and
starts its walk. The choice completes and promotes A into set 0, and the walk
reads set 0 before A's fill is queued, so done rises with A valid. The fix is
decision 7.

C2. Routing in the cycle a slot changes. A clean victim's drain ends and the
promotion of A starts at one edge. A write to A is routed at the same edge
against the old slot state and goes to A's persistent page. The copy read of A
takes the empty command port in the next cycle, ahead of the write, and the
frame receives the old line. In a second trace a write to A is routed at the
edge where A's copy ends. It sees the promotion still running, so it records a
write for a fill that was already taken clean, and no dirty mark is queued.
When A is later evicted as clean, the write is lost. The fix is decision 4.

C3. Pending-change overflow. With three entries, two fills (sets 0 and 1) and
two dirty marks from back-to-back writes were pending at once. The fix is
decision 8, with five entries in the model.

Each counterexample, and each mutant trace that shows why a rule is needed,
is a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Stimulus
     - Expected outcome
   * - PM1 (C1)
     - Make page A hot so that a victim choice starts, and request a flush in
       each of the four cycles from the first cycle of ``host_req_ready`` low
       for that choice. Keep writing A.
     - ``FLUSH_DONE`` rises only after A's promotion has finished and A has
       been demoted. After done no directory entry is valid and every line of
       A reads back its last write.
   * - PM2 (C2)
     - With a clean victim in A's set and A hot, send a write to line 0 of A
       at each cycle offset from 10 cycles before to 10 cycles after the end
       of the victim's drain, then read the line.
     - Every read returns the write.
   * - PM3 (C2)
     - Promote A, and send a write to A at each cycle offset around the end of
       A's copy. Then make another page of A's set hot, so that A is chosen
       as its victim, and read A.
     - Every read returns the write, and A's entry is dirty before the
       eviction.
   * - PM4 (C3)
     - Promote clean pages in both sets of one directory row, and send
       back-to-back writes to them while their fills are pending.
     - ``host_req_ready`` falls while the pending changes lack room. After a
       flush every page reads back its writes.
   * - PM5 (rule 2)
     - Keep accessing page B while it is promoted, so that B re-enters the
       hot list after its fill.
     - The entry is discarded. B is held in exactly one way and no second
       copy of B starts.
   * - PM6 (decision 1)
     - While page V is demoted as a victim, make V hot again.
     - V is not chosen until its demotion has drained.
   * - PM7 (rule 6)
     - Send a write to page A that looks up before A's fill and reaches the
       command port after it (hold ``sched_cmd_ready`` low around the fill).
       Then evict A by a flush.
     - The persistent page of A holds the write.
   * - PM8 (rule 4)
     - While a dirty victim V is demoted for hot page H, read every line of
       H.
     - Every read returns H's data from its persistent page.
   * - PM9 (rule 3)
     - Send a write to a clean page C at each cycle offset around the choice
       of C as a victim.
     - C reads back the write after its demotion, and the way that C left is
       never marked dirty for the new page.
   * - PM10 (decision 2)
     - A write to clean page C hits C and reaches the command port after C's
       zero-line demotion has queued its invalidate.
     - No dirty mark reaches the way. The new page's entry is dirty only if
       the new page was written.
   * - PM11 (rule 2)
     - Offer two hot pages of one set at once.
     - The two slots take different ways.
   * - PM12 (rule 4)
     - Write line ``l`` of H between the copy read and the copy write of that
       line, then read it.
     - The read returns the write, and the copy write of that line is
       dropped.
   * - PM13 (rule 6)
     - Write H during its promotion, then evict H.
     - The fill is dirty and the persistent page receives the write.
   * - PM14 (rule 7)
     - Request a flush while two promotions run and writes go to both pages.
     - ``FLUSH_DONE`` waits for both slots. Every page reads back its writes
       from its persistent page.
   * - PM15 (decision 5)
     - Read page A at each cycle offset around the queueing of A's fill.
     - Every read returns A's current data.
   * - PM16 (rows)
     - Mark set ``2k+1`` dirty in each cycle around the read-modify-write of
       a fill of set ``2k`` of the same way, and write both sets back to back.
     - Both changes survive. A later eviction writes back set ``2k+1``.
   * - PM17 (forwarding)
     - Read a page in each cycle between the queueing of its fill and the
       write of the directory row.
     - Every read hits and returns the frame's data.

The mutants that produced these traces are listed below. Each fails with the
error shown, so each check is seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Mutant
     - Rule broken
     - Error
   * - ``messages_late_duplicate``
     - Rule 2 compares the hot page with other slots only.
     - two slots hold one page or one frame
   * - ``messages_hot_pages_only``
     - Rule 2 leaves out the victims of other slots.
     - two slots hold one page or one frame
   * - ``messages_shared_victim_way``
     - Rule 2 ignores ways that other slots hold.
     - two slots hold one page or one frame
   * - ``messages_clean_victim_at_choice``
     - A clean victim is invalidated at the choice, with no hold or drain.
     - dirty mark reaches a way that does not hold its page
   * - ``messages_steered_write_marks``
     - A steered write marks the entry its lookup hit.
     - dirty mark reaches a way that does not hold its page
   * - ``messages_hot_page_steered``
     - The slot steers its hot page during the demotion.
     - demand read returns another page's line
   * - ``messages_no_superseded``
     - A demand read ignores the superseded bit.
     - demand read returns a stale line
   * - ``messages_fill_clean``
     - A fill is always clean.
     - demand read returns a stale line
   * - ``messages_no_drain_mark``
     - No dirty mark for a write steered after the fill.
     - demand read returns a stale line
   * - ``messages_no_drain``
     - No drain after a directory write.
     - demand read returns a stale line
   * - ``messages_flush_no_wait``
     - Flush walks while slots copy.
     - two slots hold one page or one frame
   * - ``pipeline_flush_during_choice``
     - Decision 7 left out.
     - flush ends with a valid way
   * - ``pipeline_route_before_edge``
     - The route sees only a new choice in its own cycle.
     - demand read returns a stale line
   * - ``pipeline_no_reservation``
     - Three pending changes and no room kept.
     - pending directory changes overflow
   * - ``pipeline_short_drain``
     - The drain leaves out stage 2.
     - demand read returns a stale line
   * - ``pipeline_no_forwarding``
     - Lookups ignore pending changes.
     - demand read returns a stale line
   * - ``pipeline_choice_without_pending``
     - The choice ignores pending changes.
     - demand read returns a stale line
   * - ``pipeline_row_image``
     - A pending change carries the row as its writer saw it.
     - dirty mark reaches a way that does not hold its page
