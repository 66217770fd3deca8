-- Migration engine demand pipeline model

const
  PAGE_COUNT: 3;
  SET_COUNT: 2;
  SLOT_COUNT: SET_COUNT;
  IN_FLIGHT_LIMIT: 2;
  PENDING_DEPTH: 5;
  RETURN_DEPTH: 2;
  VERSION_COUNT: 2;

type
  -- Page p maps to set p mod 2, so pages 0 and 2 share set 0. Each set has
  -- one way, and its frame is the set number.
  Page: 0..PAGE_COUNT-1;
  Set: 0..SET_COUNT-1;
  SetPointer: 0..SET_COUNT;
  -- With one way a set, the slot that holds a frame is named by its set.
  -- That removes states that differ only in slot numbers.
  SlotId: Set;
  StageIndex: 0..3;
  CommandIndex: 0..IN_FLIGHT_LIMIT-1;
  CommandCount: 0..IN_FLIGHT_LIMIT;
  Version: 0..VERSION_COUNT-1;
  RequestCount: 0..IN_FLIGHT_LIMIT;
  PendingIndex: 0..PENDING_DEPTH-1;
  PendingCount: 0..PENDING_DEPTH;
  ReturnIndex: 0..RETURN_DEPTH-1;
  ReturnCount: 0..RETURN_DEPTH;
  HostInput: 0..2*PAGE_COUNT;
  HotInput: 0..PAGE_COUNT;
  Dimm: enum { Dram, Pmem };

  Entry: record
    valid: boolean;
    dirty: boolean;
    tag: Page;
  end;

  -- A pending change carries set and field only. Its page is the fill's tag,
  -- and a checking field for the other two.
  Field: enum { Fill, Invalidate, DirtyMark };
  Change: record
    set: Set;
    field: Field;
    page: Page;
    dirty: boolean;
  end;

  -- Lookup fields live in stage 2 only, the DIMM from stage 3 on
  Request: record
    valid: boolean;
    write: boolean;
    page: Page;
    hit: boolean;
    dirty: boolean;
    dimm: Dimm;
  end;

  Phase: enum { Free, Demote, DemoteDrain, Promote, PromoteDrain };
  Slot: record
    phase: Phase;
    flush: boolean;
    hot: Page;
    victim: Page;
    set: Set;
    read_done: boolean;
    write_done: boolean;
    superseded: boolean;
    in_flight: boolean;
    present: boolean;
    buffer: Version;
    took_write: boolean;
    drain: RequestCount;
  end;

  -- The maintenance port takes the SRAM for a row read and one more cycle,
  -- after two cycles with host_req_ready low.
  Job: enum { NoJob, ChangeJob, ChoiceJob, WalkJob };
  Step: enum { Arm, ArmAgain, UseRow };
  Port: record
    job: Job;
    step: Step;
    row: array [Set] of Entry;
    hot: Page;
  end;

  CopyReturn: record
    slot: SlotId;
    data: Version;
  end;

  FlushState: enum { FlushIdle, FlushWait, FlushWalk };

  -- The head of the route queue is the command register
  Hardware: record
    stage: array [StageIndex] of Request;
    command: array [CommandIndex] of Request;
    command_count: CommandCount;
    directory: array [Set] of Entry;
    pending: array [PendingIndex] of Change;
    pending_count: PendingCount;
    port: Port;
    slot: array [SlotId] of Slot;
    returns: array [ReturnIndex] of CopyReturn;
    return_count: ReturnCount;
    flush: FlushState;
    walk: SetPointer;
  end;

var
  hw: Hardware;

  -- Register values before the edge, defined only inside the clock rule
  before: Hardware;

  -- Data of the watched page. Every copy holds its version counted back from
  -- the latest write, so 0 is current and older versions stop at
  -- VERSION_COUNT - 1. A frame holding another page is undefined.
  watched_page: Page;
  persistent: Version;
  frame: array [Set] of Version;

  quiet: boolean;

-- Pages and sets

function set_of(p: Page): Set;
begin
  return p % SET_COUNT;
end;

-- Directory as a lookup sees it, with pending changes forwarded

-- Inside the clock rule the pending changes are those before the edge
function forwarded(row: Entry; s: Set): Entry;
var entry: Entry;
begin
  entry := row;
  alias prior: before do
  for i: PendingIndex do
    if i < prior.pending_count then
      if prior.pending[i].set = s then
        switch prior.pending[i].field
        case Fill:
          entry.valid := true;
          entry.dirty := prior.pending[i].dirty;
          entry.tag := prior.pending[i].page;
        case Invalidate:
          entry.valid := false;
          entry.dirty := false;
          undefine entry.tag;
        case DirtyMark:
          entry.dirty := true;
        endswitch;
      endif;
    endif;
  endfor;
  endalias;
  return entry;
end;

procedure queue_change(s: Set; field: Field; p: Page; dirty: boolean);
begin
  assert hw.pending_count < PENDING_DEPTH "pending directory changes overflow";
  hw.pending[hw.pending_count].set := s;
  hw.pending[hw.pending_count].field := field;
  hw.pending[hw.pending_count].page := p;
  hw.pending[hw.pending_count].dirty := dirty;
  hw.pending_count := hw.pending_count + 1;
end;

-- Slots, before the edge

function active(s: SlotId): boolean;
begin
  return before.slot[s].phase != Free;
end;

function copy_page(x: Slot): Page;
begin
  if x.phase = Demote | x.phase = DemoteDrain then
    return x.victim;
  endif;
  return x.hot;
end;

function slot_holds(x: Slot; p: Page): boolean;
begin
  if x.phase = Free then
    return false;
  endif;
  if !isundefined(x.hot) then
    if x.hot = p then
      return true;
    endif;
  endif;
  if !isundefined(x.victim) then
    if x.victim = p then
      return true;
    endif;
  endif;
  return false;
end;

function copying(x: Slot): boolean;
begin
  return x.phase = Demote | x.phase = Promote;
end;

function source_dimm(x: Slot): Dimm;
begin
  if x.phase = Demote then
    return Dram;
  endif;
  return Pmem;
end;

-- Watched data

procedure read_line(d: Dimm; p: Page; var value: Version);
begin
  undefine value;
  if d = Dram then
    if !isundefined(frame[set_of(p)]) then
      value := frame[set_of(p)];
    endif;
  elsif p = watched_page & !isundefined(persistent) then
    value := persistent;
  endif;
end;

-- Age every copy of the watched page by one write
procedure age_copies();
begin
  if !isundefined(persistent) then
    if persistent < VERSION_COUNT - 1 then
      persistent := persistent + 1;
    endif;
  endif;
  for s: Set do
    if !isundefined(frame[s]) then
      if frame[s] < VERSION_COUNT - 1 then
        frame[s] := frame[s] + 1;
      endif;
    endif;
  endfor;
  for s: SlotId do
    if !isundefined(hw.slot[s].buffer) then
      if hw.slot[s].buffer < VERSION_COUNT - 1 then
        hw.slot[s].buffer := hw.slot[s].buffer + 1;
      endif;
    endif;
  endfor;
  for i: ReturnIndex do
    if i < hw.return_count then
      if !isundefined(hw.returns[i].data) then
        if hw.returns[i].data < VERSION_COUNT - 1 then
          hw.returns[i].data := hw.returns[i].data + 1;
        endif;
      endif;
    endif;
  endfor;
end;

procedure write_line(d: Dimm; p: Page; value: Version);
begin
  if d = Dram then
    if p = watched_page & !isundefined(value) then
      frame[set_of(p)] := value;
    else
      undefine frame[set_of(p)];
    endif;
  elsif p = watched_page then
    if isundefined(value) then
      undefine persistent;
    else
      persistent := value;
    endif;
  endif;
end;

procedure retire_frames();
begin
  for s: Set do
    if !hw.directory[s].valid
       & (forall i: PendingIndex do
            i >= hw.pending_count | hw.pending[i].set != s
          end)
       & (forall t: SlotId do hw.slot[t].phase = Free | hw.slot[t].set != s end)
       & (forall k: StageIndex do
            !hw.stage[k].valid | set_of(hw.stage[k].page) != s
          end)
       & (forall i: CommandIndex do
            i >= hw.command_count | set_of(hw.command[i].page) != s
          end) then
      undefine frame[s];
    endif;
  endfor;
end;

-- Pipeline occupancy

function in_flight_count(): RequestCount;
var n: 0..5;
begin
  n := 0;
  for k: StageIndex do
    if hw.stage[k].valid then
      n := n + 1;
    endif;
  endfor;
  n := n + hw.command_count;
  assert n <= IN_FLIGHT_LIMIT "pipeline holds too many requests";
  return n;
end;

-- Requests that looked up before a change queued at this edge
function looked_up_count(): RequestCount;
var n: 0..5;
begin
  n := 0;
  for k: StageIndex do
    if k >= 2 & hw.stage[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n + hw.command_count;
end;

procedure clear_request(k: StageIndex);
begin
  undefine hw.stage[k];
  hw.stage[k].valid := false;
end;

procedure clear_copy(s: SlotId);
begin
  hw.slot[s].read_done := false;
  hw.slot[s].write_done := false;
  hw.slot[s].superseded := false;
  hw.slot[s].in_flight := false;
  hw.slot[s].present := false;
  undefine hw.slot[s].buffer;
  hw.slot[s].took_write := false;
  hw.slot[s].drain := 0;
end;

procedure free_slot(s: SlotId);
begin
  undefine hw.slot[s];
  hw.slot[s].phase := Free;
end;

-- Take a valid way as victim: a dirty one is copied, a clean one has no lines
procedure take_victim(s: SlotId; e: Entry; set: Set);
begin
  hw.slot[s].set := set;
  hw.slot[s].victim := e.tag;
  hw.slot[s].phase := Demote;
  clear_copy(s);
  if !e.dirty then
    hw.slot[s].read_done := true;
    hw.slot[s].write_done := true;
  endif;
end;

-- Page 2 mirrors page 0, so watching pages 0 and 1 covers all three
ruleset p: 0..1 do
  startstate
  begin
    watched_page := p;
    persistent := 0;
    undefine frame;
    undefine before;
    quiet := false;

    undefine hw;
    for k: StageIndex do
      hw.stage[k].valid := false;
    endfor;
    for s: Set do
      hw.directory[s].valid := false;
      hw.directory[s].dirty := false;
    endfor;
    hw.command_count := 0;
    hw.pending_count := 0;
    hw.port.job := NoJob;
    for s: SlotId do
      hw.slot[s].phase := Free;
    endfor;
    hw.return_count := 0;
    hw.flush := FlushIdle;
  end;
end;

-- Inputs that change nothing are left out of the clock rule, which keeps
-- the number of rule firings down without losing a state.

-- The pending changes keep room for a dirty mark from every request in
-- flight and one change from every slot, so a request is accepted only when
-- that room exists with it.
function host_ready(): boolean;
var n: RequestCount;
begin
  if hw.port.job != NoJob & hw.port.step != UseRow then
    return false;
  endif;
  n := in_flight_count();
  return n < IN_FLIGHT_LIMIT
       & hw.pending_count + n + 1 + SLOT_COUNT <= PENDING_DEPTH;
end;

function command_waiting(): boolean;
begin
  return hw.command_count > 0
       | exists s: SlotId do
           (hw.slot[s].phase = Demote | hw.slot[s].phase = Promote)
           & !hw.slot[s].superseded
           & (!hw.slot[s].read_done
              | (!hw.slot[s].write_done & hw.slot[s].present))
         end;
end;

function choice_open(p: Page): boolean;
begin
  return hw.port.job = NoJob
       & hw.pending_count = 0
       & hw.flush = FlushIdle
       & hw.slot[set_of(p)].phase = Free;
end;

-- Software

rule "software requests a flush"
  !quiet & hw.flush = FlushIdle
==>
begin
  hw.flush := FlushWait;
end;

-- Clock edge

-- Inputs: a host request (0 for none, then reads and writes by page), the
-- scheduler's ready, a hot-list page (PAGE_COUNT for none) and a copy read
-- return from the lanes.
ruleset host: HostInput; ready: boolean; hot: HotInput; lane: boolean do
  rule "core clock edge"
    (!lane | hw.return_count > 0)
    & (!quiet | (host = 0 & ready & hot = PAGE_COUNT
                 & (lane | hw.return_count = 0)))
    & (hot = PAGE_COUNT | choice_open(hot))
    & (ready | command_waiting())
    & (host = 0 | host_ready())
  ==>
  var accept: boolean;
  var port_busy: boolean;
  var issued: boolean;
  var value: Version;
  var entry: Entry;
  var request: Request;
  var steered: boolean;
  var holder: SlotId;
  var view: Slot;
  var arrival: CopyReturn;
  var toward_destination: boolean;
  begin
    accept := host > 0 & host_ready();
    before := hw;

    -- Run the maintenance port
    port_busy := before.stage[0].valid;
    alias maintenance: before.port do
    if maintenance.job = NoJob then
      if before.pending_count > 0 then
        hw.port.job := ChangeJob;
        hw.port.step := Arm;
      elsif before.flush = FlushWalk & before.walk < SET_COUNT then
        hw.port.job := WalkJob;
        hw.port.step := Arm;
      elsif hot < PAGE_COUNT then
        hw.port.job := ChoiceJob;
        hw.port.step := Arm;
        hw.port.hot := hot;
      endif;
    elsif maintenance.step = Arm then
      hw.port.step := ArmAgain;
    elsif maintenance.step = ArmAgain then
      if !port_busy then
        hw.port.row := before.directory;
        hw.port.step := UseRow;
        for s: Set do
          if (maintenance.job = ChoiceJob & s != set_of(maintenance.hot))
             | (maintenance.job = WalkJob & s != before.walk) then
            undefine hw.port.row[s];
          endif;
        endfor;
      endif;
    else
      switch maintenance.job
      case ChangeJob:
        alias change: before.pending[0]; target: hw.directory[before.pending[0].set] do
        entry := maintenance.row[change.set];
        switch change.field
        case Fill:
          if entry.valid then
            error "fill reaches a valid way";
          endif;
          entry.valid := true;
          entry.dirty := change.dirty;
          entry.tag := change.page;
        case Invalidate:
          if !entry.valid | entry.tag != change.page then
            error "invalidate reaches a way that does not hold its page";
          endif;
          entry.valid := false;
          entry.dirty := false;
          undefine entry.tag;
        case DirtyMark:
          if !entry.valid | entry.tag != change.page then
            error "dirty mark reaches a way that does not hold its page";
          endif;
          entry.dirty := true;
        endswitch;

        -- Write the whole row as read, with one field changed
        hw.directory := maintenance.row;
        target := entry;
        endalias;
        for i: PendingIndex do
          if i + 1 < before.pending_count then
            hw.pending[i] := before.pending[i + 1];
          endif;
        endfor;
        hw.pending_count := before.pending_count - 1;
        undefine hw.pending[hw.pending_count];

      case WalkJob:
        entry := forwarded(maintenance.row[before.walk], before.walk);
        if !entry.valid then
          hw.walk := before.walk + 1;
        else
          if before.slot[before.walk].phase = Free then
            take_victim(before.walk, entry, before.walk);
            hw.slot[before.walk].flush := true;
            hw.walk := before.walk + 1;
          endif;
        endif;

      case ChoiceJob:
        alias chosen_set: set_of(maintenance.hot) do
        entry := forwarded(maintenance.row[chosen_set], chosen_set);
        if !(entry.valid & entry.tag = maintenance.hot)
           & (forall s: SlotId do !slot_holds(before.slot[s], maintenance.hot) end)
           & before.slot[chosen_set].phase = Free then
          if entry.valid then
            take_victim(chosen_set, entry, chosen_set);
          else
            hw.slot[chosen_set].set := chosen_set;
            hw.slot[chosen_set].phase := Promote;
            clear_copy(chosen_set);
          endif;
          hw.slot[chosen_set].hot := maintenance.hot;
          hw.slot[chosen_set].flush := false;
        endif;
        endalias;
      endswitch;
      undefine hw.port;
      hw.port.job := NoJob;
    endif;
    endalias;

    -- Issue the demand command
    issued := before.command_count > 0 & ready;
    if issued then
      alias command: before.command[0] do
      if command.write then
        if command.page = watched_page then
          age_copies();
        endif;
        write_line(command.dimm, command.page, 0);
      elsif command.page = watched_page then
        read_line(command.dimm, command.page, value);
        assert !isundefined(value) "demand read returns another page's line";
        assert value = 0 "demand read returns a stale line";
      endif;
      endalias;
      for s: SlotId do
        if (before.slot[s].phase = DemoteDrain | before.slot[s].phase = PromoteDrain)
           & before.slot[s].drain > 0 then
          hw.slot[s].drain := before.slot[s].drain - 1;
        endif;
      endfor;
    endif;

    -- Return copy read data, aged by a demand write at this edge
    if lane & before.return_count > 0 then
      arrival := hw.returns[0];
      alias after: hw.slot[arrival.slot]; prior: before.slot[arrival.slot] do
      if !copying(prior) | !prior.in_flight then
        error "copy data reaches a slot that did not read";
      endif;
      after.in_flight := false;
      if !prior.superseded then
        after.present := true;
        if !isundefined(arrival.data) then
          after.buffer := arrival.data;
        endif;
      endif;
      endalias;
      for i: ReturnIndex do
        if i + 1 < hw.return_count then
          hw.returns[i] := hw.returns[i + 1];
        endif;
      endfor;
      hw.return_count := hw.return_count - 1;
      undefine hw.returns[hw.return_count];
    endif;

    -- Issue one copy command when the command register is empty
    if before.command_count = 0 & ready then
      for s: SlotId do
        alias prior: before.slot[s]; after: hw.slot[s] do
        if !issued & copying(prior) then
          if !prior.read_done & !prior.superseded then
            assert hw.return_count < RETURN_DEPTH "copy returns overflow";
            read_line(source_dimm(prior), copy_page(prior), value);
            hw.returns[hw.return_count].slot := s;
            undefine hw.returns[hw.return_count].data;
            if !isundefined(value) then
              hw.returns[hw.return_count].data := value;
            endif;
            hw.return_count := hw.return_count + 1;
            after.in_flight := true;
            after.read_done := true;
            issued := true;
          elsif prior.read_done & !prior.write_done & prior.present & !prior.superseded then
            if copy_page(prior) = watched_page then
              assert !isundefined(prior.buffer) "copy reads another page's line";
              assert prior.buffer = 0 "copy write carries a stale line";
            endif;
            if prior.phase = Demote then
              write_line(Pmem, copy_page(prior), prior.buffer);
            else
              write_line(Dram, copy_page(prior), prior.buffer);
            endif;
            after.present := false;
            undefine after.buffer;
            after.write_done := true;
            issued := true;
          endif;
        endif;
        endalias;
      endfor;
    endif;

    -- Skip a superseded line without a command
    for s: SlotId do
      alias prior: before.slot[s]; after: hw.slot[s] do
      if copying(prior) & prior.superseded then
        after.read_done := true;
        if prior.read_done then
          after.write_done := true;
          after.present := false;
          undefine after.buffer;
        endif;
      endif;
      endalias;
    endfor;

    -- End a copy with its directory change
    for s: SlotId do
      alias prior: before.slot[s]; after: hw.slot[s] do
      if copying(prior) & prior.write_done & !prior.in_flight then
        if prior.phase = Demote then
          queue_change(prior.set, Invalidate, prior.victim, false);
          after.phase := DemoteDrain;
        else
          queue_change(prior.set, Fill, prior.hot, prior.took_write);
          after.phase := PromoteDrain;
        endif;
        after.superseded := false;
        after.took_write := false;
      endif;
      endalias;
    endfor;

    -- Finish a drain
    for s: SlotId do
      alias prior: before.slot[s] do
      if (prior.phase = DemoteDrain | prior.phase = PromoteDrain) & prior.drain = 0 then
        if prior.phase = DemoteDrain & !prior.flush then
          hw.slot[s].phase := Promote;
          undefine hw.slot[s].victim;
          clear_copy(s);
        else
          free_slot(s);
        endif;
      endif;
      endalias;
    endfor;

    -- Move the route register into the route queue
    if before.command_count > 0 & ready then
      for i: CommandIndex do
        if i + 1 < before.command_count then
          hw.command[i] := before.command[i + 1];
        endif;
      endfor;
      hw.command_count := before.command_count - 1;
      undefine hw.command[hw.command_count];
    endif;
    if before.stage[3].valid then
      assert hw.command_count < IN_FLIGHT_LIMIT "route queue overflows";
      hw.command[hw.command_count] := before.stage[3];
      hw.command_count := hw.command_count + 1;
    endif;

    -- Advance the pipeline, which never stops
    -- Route against the slot table as this edge leaves it, so the route
    -- sees a choice, a promotion start or a copy end in its own cycle
    if before.stage[2].valid then
      request := before.stage[2];
      steered := false;
      for s: SlotId do
        if hw.slot[s].phase != Free then
          if copy_page(hw.slot[s]) = request.page then
            steered := true;
            holder := s;
            view := hw.slot[s];
          endif;
        endif;
      endfor;

      if steered then
        toward_destination := request.write | view.write_done | view.superseded;
        if toward_destination = (view.phase = Demote | view.phase = DemoteDrain) then
          request.dimm := Pmem;
        else
          request.dimm := Dram;
        endif;
        if request.write then
          if copying(view) then
            hw.slot[holder].superseded := true;
          endif;
          if view.phase = Promote then
            hw.slot[holder].took_write := true;
          elsif view.phase = PromoteDrain then
            queue_change(view.set, DirtyMark, view.hot, false);
          endif;
        endif;
      elsif request.hit then
        request.dimm := Dram;
        if request.write & !request.dirty then
          queue_change(set_of(request.page), DirtyMark, request.page, false);
        endif;
      else
        request.dimm := Pmem;
      endif;
      undefine request.hit;
      undefine request.dirty;
      hw.stage[3] := request;
    else
      clear_request(3);
    endif;

    -- Look up the row read at the last edge
    if before.stage[1].valid then
      request := before.stage[1];
      entry := forwarded(before.directory[set_of(request.page)], set_of(request.page));
      request.hit := entry.valid & entry.tag = request.page;
      request.dirty := request.hit & entry.dirty;
      hw.stage[2] := request;
    else
      clear_request(2);
    endif;

    hw.stage[1] := before.stage[0];

    -- Accept a host request
    clear_request(0);
    if accept then
      hw.stage[0].valid := true;
      hw.stage[0].write := host > PAGE_COUNT;
      hw.stage[0].page := (host - 1) % PAGE_COUNT;
    endif;

    -- Count requests that looked up before a change queued at this edge
    for s: SlotId do
      if (before.slot[s].phase = Demote & hw.slot[s].phase = DemoteDrain)
         | (before.slot[s].phase = Promote & hw.slot[s].phase = PromoteDrain) then
        hw.slot[s].drain := looked_up_count();
      endif;
    endfor;

    -- Flush
    -- A victim choice in progress counts as an active slot
    if before.flush = FlushWait
       & before.port.job != ChoiceJob
       & forall s: SlotId do before.slot[s].phase = Free end then
      hw.flush := FlushWalk;
      hw.walk := 0;
    elsif before.flush = FlushWalk & before.walk = SET_COUNT
          & before.port.job = NoJob
          & forall s: SlotId do before.slot[s].phase = Free end then
      for s: Set do
        entry := forwarded(before.directory[s], s);
        assert !entry.valid "flush ends with a valid way";
      endfor;
      assert !isundefined(persistent) & persistent = 0
        "flush ends with the watched line only in DRAM";
      hw.flush := FlushIdle;
      undefine hw.walk;
    endif;

    retire_frames();
    undefine before;
  end;
end;

-- Ownership

invariant "two slots hold one page or one frame"
  forall s: SlotId do forall t: SlotId do
    s = t | hw.slot[s].phase = Free | hw.slot[t].phase = Free
    | (hw.slot[s].set != hw.slot[t].set
       & forall p: Page do
           !(slot_holds(hw.slot[s], p) & slot_holds(hw.slot[t], p))
         end)
  end end;

function lookup_valid(s: Set): boolean;
var valid: boolean;
begin
  valid := hw.directory[s].valid;
  for i: PendingIndex do
    if i < hw.pending_count then
      if hw.pending[i].set = s & hw.pending[i].field != DirtyMark then
        valid := hw.pending[i].field = Fill;
      endif;
    endif;
  endfor;
  return valid;
end;

invariant "a promotion frame holds no other page"
  forall s: SlotId do
    hw.slot[s].phase != Promote | !lookup_valid(hw.slot[s].set)
  end;

-- Progress

-- With no host requests, hot pages or flush requests, a ready scheduler and
-- returning lanes, every path must reach rest. A state that cannot is
-- reported as a deadlock. Quiet runs have no cycles, because every edge left
-- moves a request, a copy, a change, a drain or the walk.

function at_rest(): boolean;
begin
  return hw.flush = FlushIdle
       & hw.port.job = NoJob
       & hw.pending_count = 0
       & hw.return_count = 0
       & (forall s: SlotId do hw.slot[s].phase = Free end)
       & (forall k: StageIndex do !hw.stage[k].valid end)
       & hw.command_count = 0;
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
