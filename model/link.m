-- Memory links of the miss and write-back unit

const
  MISS_ENTRIES: 4;
  WB_ENTRIES: 2;
  FILL_SLOTS: 2;
  RD_CREDITS: 4;
  FILL_CREDITS: 4;
  WB_CREDITS: 4;
  LINES: 4;
  WAYS: 2;
  VALUES: 2;

  -- each wire is one register deep, so a sender waits while it is full
  WIRE_DEPTH: 1;

  -- A miss to a line whose write-back is unacknowledged holds its request
  -- until the acknowledgement. Setting this false shows the stale fill.
  HOLD_READ_FOR_WB: true;

type
  Line: scalarset(LINES);
  MissId: scalarset(MISS_ENTRIES);
  WbId: scalarset(WB_ENTRIES);
  Value: 0..VALUES-1;
  Beat: 0..1;

  LineState: enum { Absent, Clean, Dirty };

  MissState: enum { MissFree, MissHeld, MissSent, MissBeat0, MissFull };
  MissEntry: record
    state: MissState;
    line: Line;
    data: Value;
    failed: boolean;
  end;

  WbState: enum { WbFree, WbBeat0, WbBeat1, WbWaitAck };
  WbEntry: record
    state: WbState;
    line: Line;
    data: Value;
  end;

  -- messages
  ReadRequest: record
    id: MissId;
    line: Line;
  end;
  FillBeat: record
    id: MissId;
    beat: Beat;
    data: Value;
    failed: boolean;
  end;
  WbBeat: record
    id: WbId;
    line: Line;
    beat: Beat;
    data: Value;
  end;
  WbAck: record
    id: WbId;
    failed: boolean;
  end;

  -- memory side
  Pending: record
    valid: boolean;
    line: Line;
  end;
  Sender: record
    active: boolean;
    id: MissId;
    beat: Beat;
    data: Value;
    failed: array [Beat] of boolean;
  end;
  WbBufferState: enum { BufEmpty, BufBeat0, BufBoth };
  WbBuffer: record
    state: WbBufferState;
    line: Line;
    data: Value;
  end;

var
  -- cache side
  cached: array [Line] of LineState;
  value: array [Line] of Value;
  miss: array [MissId] of MissEntry;
  wb: array [WbId] of WbEntry;
  rd_credits: 0..RD_CREDITS;
  wb_credits: 0..WB_CREDITS;

  -- wires, in order per direction
  rd_wire: array [0..WIRE_DEPTH-1] of ReadRequest;
  rd_wire_count: 0..WIRE_DEPTH;
  fill_wire: array [0..WIRE_DEPTH-1] of FillBeat;
  fill_wire_count: 0..WIRE_DEPTH;
  wb_wire: array [0..WIRE_DEPTH-1] of WbBeat;
  wb_wire_count: 0..WIRE_DEPTH;
  ack_wire: array [0..WIRE_DEPTH-1] of WbAck;
  ack_wire_count: 0..WIRE_DEPTH;
  rd_credit_wire: 0..RD_CREDITS;
  fill_credit_wire: 0..FILL_CREDITS;
  wb_credit_wire: 0..WB_CREDITS;

  -- memory side
  pending: array [MissId] of Pending;
  sender: Sender;
  fill_credits: 0..FILL_CREDITS;
  wb_buffer: array [WbId] of WbBuffer;
  memory: array [Line] of Value;

  -- latest value of each line as the core has written it
  latest: array [Line] of Value;

  -- the core has stopped issuing, so all work must now drain
  quiet: boolean;
  resting: boolean;

-- counts

function CachedLines(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if cached[l] != Absent then n := n + 1; end;
  end;
  return n;
end;

function MissBusy(l: Line): boolean;
begin
  return exists e: MissId do miss[e].state != MissFree & miss[e].line = l end;
end;

function WbHolds(l: Line): boolean;
begin
  return exists k: WbId do wb[k].state != WbFree & wb[k].line = l end;
end;

function FillSlotsUsed(): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for e: MissId do
    if miss[e].state = MissBeat0 | miss[e].state = MissFull then n := n + 1; end;
  end;
  return n;
end;

function FillBeatsHeld(): 0..2*MISS_ENTRIES;
var n: 0..2*MISS_ENTRIES;
begin
  n := 0;
  for e: MissId do
    if miss[e].state = MissBeat0 then n := n + 1; end;
    if miss[e].state = MissFull then n := n + 2; end;
  end;
  return n;
end;

function PendingCount(): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for e: MissId do
    if pending[e].valid then n := n + 1; end;
  end;
  return n;
end;

function WbBeatsBuffered(): 0..2*WB_ENTRIES;
var n: 0..2*WB_ENTRIES;
begin
  n := 0;
  for k: WbId do
    if wb_buffer[k].state = BufBeat0 then n := n + 1; end;
    if wb_buffer[k].state = BufBoth then n := n + 2; end;
  end;
  return n;
end;

procedure FreeMiss(e: MissId);
begin
  miss[e].state := MissFree;
  undefine miss[e].line;
  undefine miss[e].data;
  undefine miss[e].failed;
end;

procedure FreeWb(k: WbId);
begin
  wb[k].state := WbFree;
  undefine wb[k].line;
  undefine wb[k].data;
end;

-- wire pops

procedure PopFill();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < fill_wire_count then fill_wire[i] := fill_wire[i + 1]; end;
  end;
  fill_wire_count := fill_wire_count - 1;
  undefine fill_wire[fill_wire_count];
end;

procedure PopRead();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < rd_wire_count then rd_wire[i] := rd_wire[i + 1]; end;
  end;
  rd_wire_count := rd_wire_count - 1;
  undefine rd_wire[rd_wire_count];
end;

procedure PopWb();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < wb_wire_count then wb_wire[i] := wb_wire[i + 1]; end;
  end;
  wb_wire_count := wb_wire_count - 1;
  undefine wb_wire[wb_wire_count];
end;

procedure PopAck();
begin
  for i: 0..WIRE_DEPTH-1 do
    if i + 1 < ack_wire_count then ack_wire[i] := ack_wire[i + 1]; end;
  end;
  ack_wire_count := ack_wire_count - 1;
  undefine ack_wire[ack_wire_count];
end;

startstate "reset"
begin
  for l: Line do
    cached[l] := Absent;
    undefine value[l];
    memory[l] := 0;
    latest[l] := 0;
  end;
  for e: MissId do
    FreeMiss(e);
    pending[e].valid := false;
    undefine pending[e].line;
  end;
  for k: WbId do
    FreeWb(k);
    wb_buffer[k].state := BufEmpty;
    undefine wb_buffer[k].line;
    undefine wb_buffer[k].data;
  end;
  rd_credits := RD_CREDITS;
  wb_credits := WB_CREDITS;
  fill_credits := FILL_CREDITS;
  quiet := false;
  undefine resting;
  undefine rd_wire;
  undefine fill_wire;
  undefine wb_wire;
  undefine ack_wire;
  rd_wire_count := 0;
  fill_wire_count := 0;
  wb_wire_count := 0;
  ack_wire_count := 0;
  rd_credit_wire := 0;
  fill_credit_wire := 0;
  wb_credit_wire := 0;
  sender.active := false;
  undefine sender.id;
  undefine sender.beat;
  undefine sender.data;
  undefine sender.failed;
end;

------------------------------------------------------------------------------
-- cache side

-- core accesses
ruleset l: Line; e: MissId do
  rule "miss allocates"
    !quiet & cached[l] = Absent & !MissBusy(l) & miss[e].state = MissFree
  ==>
  begin
    miss[e].state := MissHeld;
    miss[e].line := l;
  end;
end;

ruleset l: Line do
  rule "store hits"
    !quiet & cached[l] = Clean
  ==>
  begin
    value[l] := (value[l] + 1) % VALUES;
    cached[l] := Dirty;
    latest[l] := value[l];
  end;
end;

-- miss request
ruleset e: MissId do
  rule "send miss request"
    miss[e].state = MissHeld & rd_credits > 0 & rd_wire_count < WIRE_DEPTH
    & (!HOLD_READ_FOR_WB | !WbHolds(miss[e].line))
  ==>
  begin
    rd_credits := rd_credits - 1;
    rd_wire[rd_wire_count].id := e;
    rd_wire[rd_wire_count].line := miss[e].line;
    rd_wire_count := rd_wire_count + 1;
    miss[e].state := MissSent;
  end;
end;

-- fill beats
rule "receive fill beat"
  fill_wire_count > 0
==>
var beat: FillBeat;
begin
  beat := fill_wire[0];
  PopFill();
  alias entry: miss[beat.id] do
    if entry.state = MissSent & beat.beat = 0 then
      if FillSlotsUsed() >= FILL_SLOTS then
        error "fill beat 0 with both fill slots in use";
      end;
      entry.state := MissBeat0;
      entry.data := beat.data;
      entry.failed := beat.failed;
    elsif entry.state = MissBeat0 & beat.beat = 1 then
      entry.state := MissFull;
      entry.failed := entry.failed | beat.failed;
      if !entry.failed & beat.data != entry.data then
        error "fill beats of one line disagree";
      end;
    else
      error "fill beat that its miss entry does not expect";
    end;
  end;
end;

-- install into a free way
ruleset e: MissId do
  rule "install fill"
    miss[e].state = MissFull & !miss[e].failed & CachedLines() < WAYS
  ==>
  begin
    alias l: miss[e].line do
      assert cached[l] = Absent "fill of a line already cached";
      assert miss[e].data = latest[l] "fill returned stale data";
      cached[l] := Clean;
      value[l] := miss[e].data;
    end;
    FreeMiss(e);
    fill_credit_wire := fill_credit_wire + 2;
  end;
end;

-- install over a clean victim
ruleset e: MissId; v: Line do
  rule "install fill over clean victim"
    miss[e].state = MissFull & !miss[e].failed & CachedLines() = WAYS
    & cached[v] = Clean
  ==>
  begin
    cached[v] := Absent;
    undefine value[v];
    alias l: miss[e].line do
      assert cached[l] = Absent "fill of a line already cached";
      assert miss[e].data = latest[l] "fill returned stale data";
      cached[l] := Clean;
      value[l] := miss[e].data;
    end;
    FreeMiss(e);
    fill_credit_wire := fill_credit_wire + 2;
  end;
end;

-- install over a dirty victim, which waits for a free write-back entry
ruleset e: MissId; v: Line; k: WbId do
  rule "install fill over dirty victim"
    miss[e].state = MissFull & !miss[e].failed & CachedLines() = WAYS
    & cached[v] = Dirty & wb[k].state = WbFree
  ==>
  begin
    wb[k].state := WbBeat0;
    wb[k].line := v;
    wb[k].data := value[v];
    cached[v] := Absent;
    undefine value[v];
    alias l: miss[e].line do
      assert cached[l] = Absent "fill of a line already cached";
      assert miss[e].data = latest[l] "fill returned stale data";
      cached[l] := Clean;
      value[l] := miss[e].data;
    end;
    FreeMiss(e);
    fill_credit_wire := fill_credit_wire + 2;
  end;
end;

-- a fill in error is dropped and its access faults
ruleset e: MissId do
  rule "drop fill in error"
    miss[e].state = MissFull & miss[e].failed
  ==>
  begin
    FreeMiss(e);
    fill_credit_wire := fill_credit_wire + 2;
  end;
end;

-- write-back beats
ruleset k: WbId do
  rule "send write-back beat"
    (wb[k].state = WbBeat0 | wb[k].state = WbBeat1) & wb_credits > 0
    & wb_wire_count < WIRE_DEPTH
  ==>
  begin
    wb_credits := wb_credits - 1;
    wb_wire[wb_wire_count].id := k;
    wb_wire[wb_wire_count].line := wb[k].line;
    wb_wire[wb_wire_count].data := wb[k].data;
    if wb[k].state = WbBeat0 then
      wb_wire[wb_wire_count].beat := 0;
      wb[k].state := WbBeat1;
    else
      wb_wire[wb_wire_count].beat := 1;
      wb[k].state := WbWaitAck;
    end;
    wb_wire_count := wb_wire_count + 1;
  end;
end;

rule "receive write-back acknowledgement"
  ack_wire_count > 0
==>
var ack: WbAck;
begin
  ack := ack_wire[0];
  PopAck();
  if wb[ack.id].state != WbWaitAck then
    error "write-back acknowledgement that its entry does not expect";
  end;
  -- a failed write-back loses its data, and the error log is the record
  if ack.failed then
    latest[wb[ack.id].line] := memory[wb[ack.id].line];
  end;
  FreeWb(ack.id);
end;

rule "receive request credit"
  rd_credit_wire > 0
==>
begin
  if rd_credits = RD_CREDITS then
    error "request credit above its initial count";
  end;
  rd_credits := rd_credits + 1;
  rd_credit_wire := rd_credit_wire - 1;
end;

rule "receive write-back credit"
  wb_credit_wire > 0
==>
begin
  if wb_credits = WB_CREDITS then
    error "write-back credit above its initial count";
  end;
  wb_credits := wb_credits + 1;
  wb_credit_wire := wb_credit_wire - 1;
end;

------------------------------------------------------------------------------
-- memory side

rule "memory receives miss request"
  rd_wire_count > 0
==>
var request: ReadRequest;
begin
  request := rd_wire[0];
  PopRead();
  if PendingCount() >= RD_CREDITS then
    error "miss request without a credit";
  end;
  if pending[request.id].valid | (sender.active & sender.id = request.id) then
    error "miss request reuses an id whose fill is outstanding";
  end;
  pending[request.id].valid := true;
  pending[request.id].line := request.line;
end;

-- Requests are served in any order, each read when it is served. An error on
-- both beats acts as one on beat 0, so that case is left out.
ruleset e: MissId; failed_beat: 0..2 do
  rule "memory serves a request"
    pending[e].valid & !sender.active
  ==>
  begin
    sender.active := true;
    sender.id := e;
    sender.beat := 0;
    sender.data := memory[pending[e].line];
    sender.failed[0] := failed_beat = 0;
    sender.failed[1] := failed_beat = 1;
    pending[e].valid := false;
    undefine pending[e].line;
    rd_credit_wire := rd_credit_wire + 1;
  end;
end;

-- the two beats of a fill are sent in order and not interleaved
rule "memory sends fill beat"
  sender.active & fill_credits > 0 & fill_wire_count < WIRE_DEPTH
==>
begin
  fill_credits := fill_credits - 1;
  fill_wire[fill_wire_count].id := sender.id;
  fill_wire[fill_wire_count].beat := sender.beat;
  fill_wire[fill_wire_count].data := sender.data;
  fill_wire[fill_wire_count].failed := sender.failed[sender.beat];
  fill_wire_count := fill_wire_count + 1;
  if sender.beat = 0 then
    sender.beat := 1;
  else
    sender.active := false;
    undefine sender.id;
    undefine sender.beat;
    undefine sender.data;
    undefine sender.failed;
  end;
end;

rule "memory receives fill-beat credit"
  fill_credit_wire > 0
==>
begin
  if fill_credits = FILL_CREDITS then
    error "fill-beat credit above its initial count";
  end;
  fill_credits := fill_credits + 1;
  fill_credit_wire := fill_credit_wire - 1;
end;

rule "memory receives write-back beat"
  wb_wire_count > 0
==>
var beat: WbBeat;
begin
  beat := wb_wire[0];
  PopWb();
  if WbBeatsBuffered() >= WB_CREDITS then
    error "write-back beat without a credit";
  end;
  alias buffer: wb_buffer[beat.id] do
    if buffer.state = BufEmpty & beat.beat = 0 then
      buffer.state := BufBeat0;
      buffer.line := beat.line;
      buffer.data := beat.data;
    elsif buffer.state = BufBeat0 & beat.beat = 1 then
      if beat.line != buffer.line | beat.data != buffer.data then
        error "write-back beats of one entry disagree";
      end;
      buffer.state := BufBoth;
    else
      error "write-back beat that the memory side does not expect";
    end;
  end;
end;

-- translated and accepted, at any time after both beats, independent of fills
ruleset k: WbId; refused: boolean do
  rule "memory accepts write-back"
    wb_buffer[k].state = BufBoth & ack_wire_count < WIRE_DEPTH
  ==>
  begin
    if !refused then
      memory[wb_buffer[k].line] := wb_buffer[k].data;
    end;
    ack_wire[ack_wire_count].id := k;
    ack_wire[ack_wire_count].failed := refused;
    ack_wire_count := ack_wire_count + 1;
    wb_credit_wire := wb_credit_wire + 2;
    wb_buffer[k].state := BufEmpty;
    undefine wb_buffer[k].line;
    undefine wb_buffer[k].data;
  end;
end;

------------------------------------------------------------------------------
-- properties

invariant "request credits are conserved"
  rd_credits + rd_wire_count + PendingCount() + rd_credit_wire = RD_CREDITS;

invariant "fill-beat credits are conserved"
  fill_credits + fill_wire_count + FillBeatsHeld() + fill_credit_wire = FILL_CREDITS;

invariant "write-back credits are conserved"
  wb_credits + wb_wire_count + WbBeatsBuffered() + wb_credit_wire = WB_CREDITS;

invariant "at most two fill slots in use"
  FillSlotsUsed() <= FILL_SLOTS;

invariant "a line has at most one miss entry"
  forall e1: MissId do forall e2: MissId do
    e1 = e2 | miss[e1].state = MissFree | miss[e2].state = MissFree
    | miss[e1].line != miss[e2].line
  end end;

invariant "a missing line is not cached"
  forall e: MissId do
    miss[e].state = MissFree | cached[miss[e].line] = Absent
  end;

invariant "a line has at most one unacknowledged write-back"
  forall k1: WbId do forall k2: WbId do
    k1 = k2 | wb[k1].state = WbFree | wb[k2].state = WbFree
    | wb[k1].line != wb[k2].line
  end end;

invariant "a cached line matches the latest value"
  forall l: Line do
    cached[l] = Absent | value[l] = latest[l]
  end;

invariant "a clean line matches memory"
  forall l: Line do
    cached[l] != Clean | memory[l] = latest[l]
  end;

invariant "a write-back entry holds the latest value"
  forall k: WbId do
    wb[k].state = WbFree | wb[k].data = latest[wb[k].line]
  end;

invariant "an uncached line without a write-back matches memory"
  forall l: Line do
    cached[l] != Absent | WbHolds(l) | memory[l] = latest[l]
  end;

invariant "the cache holds at most its ways"
  CachedLines() <= WAYS;

-- Once the core stops, every path must end with all entries free and the
-- wires empty. The checker is run with stuck-state detection, so a path
-- that stops short of that is reported as a deadlock.
function Drained(): boolean;
begin
  return (forall e: MissId do miss[e].state = MissFree end)
    & (forall k: WbId do wb[k].state = WbFree end)
    & rd_wire_count = 0 & fill_wire_count = 0 & wb_wire_count = 0
    & ack_wire_count = 0 & rd_credit_wire = 0 & fill_credit_wire = 0
    & wb_credit_wire = 0 & PendingCount() = 0 & !sender.active;
end;

rule "core stops issuing"
  !quiet
==>
begin
  quiet := true;
  resting := false;
end;

rule "rest"
  quiet & Drained()
==>
begin
  resting := !resting;
end;

invariant "credits are all home when drained"
  !(quiet & Drained()) | (rd_credits = RD_CREDITS & wb_credits = WB_CREDITS
  & fill_credits = FILL_CREDITS);
