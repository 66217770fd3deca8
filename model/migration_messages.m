-- Migration engine message model

const
  PAGE_COUNT: 3;
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  REQUEST_COUNT: 2;
  VERSION_COUNT: 2;

type
  Page: scalarset(PAGE_COUNT);
  Way: scalarset(WAY_COUNT);
  SlotId: scalarset(SLOT_COUNT);
  RequestId: scalarset(REQUEST_COUNT);
  Line: 0..LINE_COUNT-1;
  Pointer: 0..LINE_COUNT;
  Version: 0..VERSION_COUNT-1;
  Dimm: enum { Dram, Pmem };
  ReturnIndex: 0..SLOT_COUNT-1;
  ReturnCount: 0..SLOT_COUNT;

  Entry: record
    valid: boolean;
    dirty: boolean;
    tag: Page;
  end;

  Stage: enum { Idle, Looked };
  Request: record
    stage: Stage;
    write: boolean;
    page: Page;
    line: Line;
    hit: boolean;
    way: Way;
    dirty: boolean;
  end;

  -- Superseded, in flight, present and buffer belong to the watched line of
  -- the copy page. Other lines are copied in one step, since no check reads
  -- their data.
  Phase: enum { Free, Demote, DemoteDrain, Promote, PromoteDrain };
  Slot: record
    phase: Phase;
    flush: boolean;
    hot: Page;
    victim: Page;
    way: Way;
    read_pointer: Pointer;
    write_pointer: Pointer;
    superseded: boolean;
    in_flight: boolean;
    present: boolean;
    buffer: Version;
    took_write: boolean;
    drain: array [RequestId] of boolean;
  end;

  -- Copy read data on its way back, taken from the line when the read issued
  CopyReturn: record
    slot: SlotId;
    data: Version;
  end;
  ReturnQueue: record
    entry: array [ReturnIndex] of CopyReturn;
    count: ReturnCount;
  end;

  Route: record
    dimm: Dimm;
    way: Way;
    steered: boolean;
    slot: SlotId;
  end;

  FlushState: enum { FlushIdle, FlushWait, FlushWalk };

var
  directory: array [Way] of Entry;

  -- Data of one host line, chosen at the start. Every copy holds its version
  -- counted back from the latest write, so 0 is current and older versions
  -- stop at VERSION_COUNT - 1. A frame whose watched line holds another
  -- page's data is undefined.
  watched_page: Page;
  watched_line: Line;
  persistent: Version;
  frame: array [Way] of Version;

  returns: array [Dimm] of ReturnQueue;
  request: array [RequestId] of Request;
  first: RequestId;
  slot: array [SlotId] of Slot;
  flush: FlushState;
  walked: array [Way] of boolean;
  quiet: boolean;

-- Directory

function holds(w: Way; p: Page): boolean;
begin
  return directory[w].valid & directory[w].tag = p;
end;

procedure fill(w: Way; p: Page; dirty: boolean);
begin
  if directory[w].valid then
    error "fill reaches a valid way";
  endif;
  directory[w].valid := true;
  directory[w].dirty := dirty;
  directory[w].tag := p;
end;

procedure invalidate(w: Way; p: Page);
begin
  if !holds(w, p) then
    error "invalidate reaches a way that does not hold its page";
  endif;
  directory[w].valid := false;
  directory[w].dirty := false;
  undefine directory[w].tag;
end;

procedure mark_dirty(w: Way; p: Page);
begin
  if !holds(w, p) then
    error "dirty mark reaches a way that does not hold its page";
  endif;
  directory[w].dirty := true;
end;

-- Slots

function active(s: SlotId): boolean;
begin
  return slot[s].phase != Free;
end;

function demoting(s: SlotId): boolean;
begin
  return slot[s].phase = Demote | slot[s].phase = DemoteDrain;
end;

function copying(s: SlotId): boolean;
begin
  return slot[s].phase = Demote | slot[s].phase = Promote;
end;

function copy_page(s: SlotId): Page;
begin
  if demoting(s) then
    return slot[s].victim;
  endif;
  return slot[s].hot;
end;

function slot_holds(s: SlotId; p: Page): boolean;
begin
  if !active(s) then
    return false;
  endif;
  if !isundefined(slot[s].hot) then
    if slot[s].hot = p then
      return true;
    endif;
  endif;
  if !isundefined(slot[s].victim) then
    if slot[s].victim = p then
      return true;
    endif;
  endif;
  return false;
end;

function duplicate(p: Page): boolean;
begin
  return (exists w: Way do holds(w, p) end)
       | (exists s: SlotId do slot_holds(s, p) end);
end;

function way_open(s: SlotId; w: Way): boolean;
begin
  return forall t: SlotId do t = s | !active(t) | slot[t].way != w end;
end;

function source_dimm(s: SlotId): Dimm;
begin
  if demoting(s) then
    return Dram;
  endif;
  return Pmem;
end;

function destination_dimm(s: SlotId): Dimm;
begin
  if demoting(s) then
    return Pmem;
  endif;
  return Dram;
end;

procedure clear_copy(s: SlotId);
begin
  slot[s].read_pointer := 0;
  slot[s].write_pointer := 0;
  slot[s].superseded := false;
  slot[s].in_flight := false;
  slot[s].present := false;
  undefine slot[s].buffer;
  slot[s].took_write := false;
  for r: RequestId do
    slot[s].drain[r] := false;
  endfor;
end;

procedure take_victim(s: SlotId; w: Way);
begin
  slot[s].way := w;
  slot[s].victim := directory[w].tag;
  slot[s].phase := Demote;
  clear_copy(s);

  -- A clean victim is a copy of zero lines, so both pointers start at the end.
  if !directory[w].dirty then
    slot[s].read_pointer := LINE_COUNT;
    slot[s].write_pointer := LINE_COUNT;
  endif;
end;

-- Watched line

function is_watched(p: Page; l: Line): boolean;
begin
  return p = watched_page & l = watched_line;
end;

-- Read the watched line at a DIMM line, undefined for another page's data
procedure read_line(d: Dimm; w: Way; var value: Version);
begin
  undefine value;
  if d = Dram then
    if !isundefined(frame[w]) then
      value := frame[w];
    endif;
  elsif !isundefined(persistent) then
    value := persistent;
  endif;
end;

-- Age every copy of the watched line by one write
procedure age_copies();
begin
  if !isundefined(persistent) then
    if persistent < VERSION_COUNT - 1 then
      persistent := persistent + 1;
    endif;
  endif;
  for w: Way do
    if !isundefined(frame[w]) then
      if frame[w] < VERSION_COUNT - 1 then
        frame[w] := frame[w] + 1;
      endif;
    endif;
  endfor;
  for s: SlotId do
    if !isundefined(slot[s].buffer) then
      if slot[s].buffer < VERSION_COUNT - 1 then
        slot[s].buffer := slot[s].buffer + 1;
      endif;
    endif;
  endfor;
  for d: Dimm do
    for i: ReturnIndex do
      if i < returns[d].count then
        if !isundefined(returns[d].entry[i].data) then
          if returns[d].entry[i].data < VERSION_COUNT - 1 then
            returns[d].entry[i].data := returns[d].entry[i].data + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Write a line of page p, which only matters where the watched line can live
procedure write_line(d: Dimm; w: Way; p: Page; l: Line; value: Version);
begin
  if l = watched_line then
    if d = Dram then
      if p = watched_page & !isundefined(value) then
        frame[w] := value;
      else
        undefine frame[w];
      endif;
    elsif p = watched_page then
      if isundefined(value) then
        undefine persistent;
      else
        persistent := value;
      endif;
    endif;
  endif;
end;

-- Undefine the watched line of a frame that no entry, slot or request uses
procedure retire_frames();
begin
  for w: Way do
    if !directory[w].valid
       & (forall s: SlotId do !active(s) | slot[s].way != w end)
       & (forall r: RequestId do
            request[r].stage != Looked | !request[r].hit | request[r].way != w
          end) then
      undefine frame[w];
    endif;
  endfor;
end;

-- Demand routing at issue

function route(r: RequestId): Route;
var target: Route;
var toward_destination: boolean;
begin
  undefine target;
  target.steered := false;
  for s: SlotId do
    if active(s) then
      if copy_page(s) = request[r].page then
        assert !target.steered "two slots copy one page";
        target.steered := true;
        target.slot := s;
      endif;
    endif;
  endfor;

  if target.steered then
    toward_destination := request[r].write
                        | request[r].line < slot[target.slot].write_pointer
                        | (is_watched(request[r].page, request[r].line)
                           & slot[target.slot].superseded);
    if toward_destination = demoting(target.slot) then
      target.dimm := Pmem;
    else
      target.dimm := Dram;
      target.way := slot[target.slot].way;
    endif;
  elsif request[r].hit then
    target.dimm := Dram;
    target.way := request[r].way;
  else
    target.dimm := Pmem;
  endif;
  return target;
end;

ruleset p: Page; l: Line do
  startstate
  begin
    watched_page := p;
    watched_line := l;
    persistent := 0;

    for w: Way do
      directory[w].valid := false;
      directory[w].dirty := false;
      undefine directory[w].tag;
      undefine frame[w];
      walked[w] := false;
    endfor;

    for d: Dimm do
      undefine returns[d].entry;
      returns[d].count := 0;
    endfor;

    for r: RequestId do
      undefine request[r];
      request[r].stage := Idle;
    endfor;
    undefine first;

    for s: SlotId do
      undefine slot[s];
      slot[s].phase := Free;
    endfor;
    flush := FlushIdle;
    quiet := false;
  end;
end;

-- Host requests

ruleset r: RequestId; p: Page; l: Line; w: boolean do
  rule "host request looks up the directory"
    !quiet & request[r].stage = Idle
  ==>
  begin
    request[r].stage := Looked;
    request[r].write := w;
    request[r].page := p;
    request[r].line := l;
    request[r].hit := false;
    for v: Way do
      if holds(v, p) then
        request[r].hit := true;
        request[r].way := v;
        request[r].dirty := directory[v].dirty;
      endif;
    endfor;

    for o: RequestId do
      if o != r & request[o].stage = Looked then
        first := o;
      endif;
    endfor;
  end;
end;

-- The scheduler keeps commands to one DIMM line in order, so a command takes
-- effect on the line when the arbiter issues it.
ruleset r: RequestId do
  rule "host request issues its command"
    request[r].stage = Looked
    & (isundefined(first) | first = r)
  ==>
  var target: Route;
  var value: Version;
  begin
    alias current: request[r] do
    target := route(r);

    -- Read or write the line
    if current.write then
      if is_watched(current.page, current.line) then
        age_copies();
      endif;
      write_line(target.dimm, target.way, current.page, current.line, 0);
    elsif is_watched(current.page, current.line) then
      read_line(target.dimm, target.way, value);
      assert !isundefined(value) "demand read returns another page's line";
      assert value = 0 "demand read returns a stale line";
    endif;

    -- Mark the entry dirty
    -- A write that a slot steers leaves the entry to that slot, because the
    -- slot may already have invalidated it.
    if current.write then
      if target.steered then
        alias holder: slot[target.slot] do
        if is_watched(current.page, current.line) then
          holder.superseded := true;
        endif;
        if holder.phase = Promote then
          holder.took_write := true;
        elsif holder.phase = PromoteDrain then
          mark_dirty(holder.way, holder.hot);
        endif;
        endalias;
      elsif current.hit & !current.dirty then
        mark_dirty(current.way, current.page);
      endif;
    endif;

    -- Leave the pipeline
    for s: SlotId do
      if active(s) then
        slot[s].drain[r] := false;
      endif;
    endfor;
    if !isundefined(first) then
      if first = r then
        undefine first;
      endif;
    endif;
    undefine request[r];
    request[r].stage := Idle;
    endalias;
    retire_frames();
  end;
end;

-- Copy read returns

ruleset d: Dimm do
  rule "DIMM returns copy data"
    returns[d].count > 0
  ==>
  var arrival: CopyReturn;
  begin
    arrival := returns[d].entry[0];
    for i: ReturnIndex do
      if i + 1 < returns[d].count then
        returns[d].entry[i] := returns[d].entry[i + 1];
      endif;
    endfor;
    returns[d].count := returns[d].count - 1;
    undefine returns[d].entry[returns[d].count];

    alias receiver: slot[arrival.slot] do
    if !copying(arrival.slot) then
      error "copy data reaches a slot that is not copying";
    endif;
    if !receiver.in_flight | source_dimm(arrival.slot) != d then
      error "copy data reaches a slot that did not read";
    endif;
    receiver.in_flight := false;
    if !receiver.superseded then
      receiver.present := true;
      if !isundefined(arrival.data) then
        receiver.buffer := arrival.data;
      endif;
    endif;
    endalias;
  end;
end;

-- Victim choice

-- The hot list may offer any page, which covers a late duplicate of a page
-- already promoted or held. A duplicate is discarded, which leaves no trace.
ruleset s: SlotId; w: Way; p: Page do
  rule "slot takes a hot page"
    !quiet & slot[s].phase = Free & flush = FlushIdle
    & !duplicate(p)
    & way_open(s, w)
    & (!directory[w].valid
       | forall v: Way do !way_open(s, v) | directory[v].valid end)
  ==>
  begin
    if directory[w].valid then
      take_victim(s, w);
    else
      slot[s].way := w;
      undefine slot[s].victim;
      slot[s].phase := Promote;
      clear_copy(s);
    endif;
    slot[s].hot := p;
    slot[s].flush := false;
  end;
end;

-- Copy

ruleset s: SlotId do
  rule "slot copies a line it does not watch"
    copying(s)
    & slot[s].read_pointer = slot[s].write_pointer
    & slot[s].read_pointer < LINE_COUNT
    & !is_watched(copy_page(s), slot[s].read_pointer)
  ==>
  var value: Version;
  begin
    alias this: slot[s] do
    undefine value;
    write_line(destination_dimm(s), this.way, copy_page(s), this.read_pointer, value);
    this.read_pointer := this.read_pointer + 1;
    this.write_pointer := this.write_pointer + 1;
    endalias;
  end;

  rule "slot reads its watched line"
    copying(s)
    & slot[s].read_pointer < LINE_COUNT
    & is_watched(copy_page(s), slot[s].read_pointer)
  ==>
  var value: Version;
  begin
    alias this: slot[s]; queue: returns[source_dimm(s)] do
    if !this.superseded then
      assert queue.count < SLOT_COUNT "copy reads overflow the return queue";
      read_line(source_dimm(s), this.way, value);
      queue.entry[queue.count].slot := s;
      undefine queue.entry[queue.count].data;
      if !isundefined(value) then
        queue.entry[queue.count].data := value;
      endif;
      queue.count := queue.count + 1;
      this.in_flight := true;
    endif;
    this.read_pointer := this.read_pointer + 1;
    endalias;
  end;

  rule "slot writes its watched line"
    copying(s)
    & slot[s].write_pointer < slot[s].read_pointer
    & is_watched(copy_page(s), slot[s].write_pointer)
    & (slot[s].superseded | slot[s].present)
  ==>
  begin
    alias this: slot[s] do
    if !this.superseded then
      assert !isundefined(this.buffer) "copy reads another page's line";
      assert this.buffer = 0 "copy write carries a stale line";
      write_line(destination_dimm(s), this.way, copy_page(s), this.write_pointer,
                 this.buffer);
    endif;
    this.present := false;
    undefine this.buffer;
    this.write_pointer := this.write_pointer + 1;
    endalias;
  end;

  rule "slot ends its copy"
    copying(s)
    & slot[s].write_pointer = LINE_COUNT
    & !slot[s].in_flight
  ==>
  begin
    alias this: slot[s] do
    if this.phase = Demote then
      invalidate(this.way, this.victim);
      this.phase := DemoteDrain;
    else
      fill(this.way, this.hot, this.took_write);
      this.phase := PromoteDrain;
    endif;
    for r: RequestId do
      this.drain[r] := request[r].stage = Looked;
    endfor;
    endalias;
  end;

  rule "slot finishes its drain"
    (slot[s].phase = DemoteDrain | slot[s].phase = PromoteDrain)
    & forall r: RequestId do !slot[s].drain[r] end
  ==>
  begin
    alias this: slot[s] do
    if this.phase = DemoteDrain & !this.flush then
      undefine this.victim;
      this.phase := Promote;
      clear_copy(s);
    else
      undefine slot[s];
      this.phase := Free;
    endif;
    endalias;
    retire_frames();
  end;
end;

-- Flush

rule "software requests a flush"
  !quiet & flush = FlushIdle
==>
begin
  flush := FlushWait;
end;

rule "flush starts its walk"
  flush = FlushWait & forall s: SlotId do !active(s) end
==>
begin
  flush := FlushWalk;
  for w: Way do
    walked[w] := false;
  endfor;
end;

ruleset w: Way do
  rule "flush passes an invalid way"
    flush = FlushWalk & !walked[w] & !directory[w].valid
  ==>
  begin
    walked[w] := true;
  end;
end;

ruleset s: SlotId; w: Way do
  rule "flush demotes a way"
    flush = FlushWalk & !walked[w] & directory[w].valid & !active(s)
  ==>
  begin
    take_victim(s, w);
    undefine slot[s].hot;
    slot[s].flush := true;
    walked[w] := true;
  end;
end;

rule "flush raises done"
  flush = FlushWalk
  & forall w: Way do walked[w] end
  & forall s: SlotId do !active(s) end
==>
begin
  for w: Way do
    assert !directory[w].valid "flush ends with a valid way";
  endfor;
  assert !isundefined(persistent) & persistent = 0
    "flush ends with a line only in DRAM";
  flush := FlushIdle;
  for w: Way do
    walked[w] := false;
  endfor;
end;

-- Ownership

invariant "two slots hold one page or one frame"
  forall s: SlotId do forall t: SlotId do
    s = t | !active(s) | !active(t)
    | (slot[s].way != slot[t].way
       & forall p: Page do !(slot_holds(s, p) & slot_holds(t, p)) end)
  end end;

invariant "two valid ways hold one page"
  forall v: Way do forall w: Way do
    v = w | !(exists p: Page do holds(v, p) & holds(w, p) end)
  end end;

invariant "a promotion frame holds no other page"
  forall s: SlotId do
    slot[s].phase != Promote | !directory[slot[s].way].valid
  end;

-- Progress

-- Once the host, the hot list and software go quiet, every path must reach
-- rest: flush done, every slot free and every copy read returned. A state
-- that cannot is reported as a deadlock. Quiet runs have no cycles, because
-- every step left issues a request, returns data, moves a pointer or ends a
-- phase.

function at_rest(): boolean;
begin
  return flush = FlushIdle
       & (forall s: SlotId do !active(s) end)
       & (forall r: RequestId do request[r].stage = Idle end)
       & returns[Dram].count = 0
       & returns[Pmem].count = 0;
end;

rule "host, hot list and software go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "engine rests"
  quiet & at_rest()
==>
begin
  quiet := false;
end;
