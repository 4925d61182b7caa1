-- Port pipeline and miss unit of the data cache, one rule firing per clock

const
  PORTS: 2;
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  WORDS: 2;
  BYTES: 2;
  QUEUE_DEPTH: 4;
  BUFFER_DEPTH: 4;
  MISS_ENTRIES: 2;
  WB_ENTRIES: 2;
  PROGRAM_MAX: 5;
  MIXED_LENGTH: 2;
  MIXED_CHOICES: 7;
  VALUE_MAX: 7;
  WAIT_LIMIT: 4;
  LOSS_LIMIT: 2;

  -- Rules under check. Each one set false gives the alternative that the
  -- model rejects, and model/Makefile runs those variants as well.
  CLAIMED_SET_IN_TOP_CLASS: true;
  SECOND_MISS_PORT0_WINS: true;
  HELD_PORT_GOES_FIRST: true;
  -- Without this a fill in error after its victim read-out leaves the victim
  -- dirty in the cache, and the next eviction sends a second write-back.
  READ_OUT_AFTER_LAST_BEAT: true;
  CLAIM_AT_FIRST_BEAT: true;
  FILL_WAITS_FOR_SET: true;
  SECOND_MISS_SEES_S3: true;
  CANCEL_OLDER_ENTRY: true;
  RESERVE_BUFFER_AT_S1: true;
  FLUSH_WAITS_FOR_MISSES: true;
  FLUSH_CLAIMS_SET: true;

type
  Port: 0..PORTS-1;
  SetIndex: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  LineIndex: 0..LINES-1;
  WordIndex: 0..WORDS-1;
  ByteIndex: 0..BYTES-1;
  Value: 0..VALUE_MAX;
  WordData: array [ByteIndex] of Value;
  LineData: array [WordIndex] of WordData;
  ProgramIndex: 0..PROGRAM_MAX;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  MissIndex: 0..MISS_ENTRIES-1;
  WbIndex: 0..WB_ENTRIES-1;
  WaitCount: 0..WAIT_LIMIT+1;

  Scenario: enum {
    TwoPortsOneWord,
    FlushAgainstBuffer,
    BufferReservation,
    BothPortsStore,
    PollOtherSet,
    PollSameSet,
    SecondMisses,
    ReplayQueue,
    StoreMissDirtyVictim,
    StoreAcrossFillStart,
    Mixed
  };
  MixedChoice: 0..MIXED_CHOICES-1;

  Access: record
    write: boolean;
    line: LineIndex;
    word: WordIndex;
    enable: array [ByteIndex] of boolean;
    value: Value;
    index: ProgramIndex;   -- PROGRAM_MAX marks a poll
  end;

  StageKind: enum { Empty, LoadHit, StoreHit, MissOut, ReplayOut };

  Stage3: record
    kind: StageKind;
    access: Access;
    way: WayIndex;
    data: WordData;
    make_dirty: boolean;
  end;

  BufferEntry: record
    line: LineIndex;
    way: WayIndex;
    word: WordIndex;
    data: WordData;
    make_dirty: boolean;
  end;

  Response: record
    valid: boolean;
    index: ProgramIndex;
  end;

  PortState: record
    queue: array [QueueIndex] of Access;
    count: QueueCount;
    ready: boolean;
    next: ProgramIndex;
    head_wait: boolean;
    head_replay: boolean;
    s2_valid: boolean;
    s2_slot: 0..1;
    s2_hit: boolean;
    s2_way: WayIndex;
    s2_dirty: boolean;
    s2_data: WordData;
    s3: Stage3;
    buffer: array [BufferIndex] of BufferEntry;
    buffer_count: BufferCount;
    response: array [0..1] of Response;
    done: array [0..PROGRAM_MAX-1] of boolean;
    losses: 0..LOSS_LIMIT+1;   -- cycles running in which S1 lost to the other port
  end;

  MissState: enum { MissFree, MissHeld, MissSent, MissBeat0, MissFull };
  MissEntry: record
    state: MissState;
    access: Access;
    port: Port;
    failed: boolean;
    fill: LineData;
    wait: WaitCount;
  end;

  WbEntry: record
    busy: boolean;
    line: LineIndex;
    data: LineData;
  end;

  Tag: record
    valid: boolean;
    dirty: boolean;
    line: LineIndex;
  end;

  SeqState: enum { SeqIdle, SeqFillReadOut, SeqFillInstall, SeqFlushReadOut,
                   SeqFlushInvalidate };
  SeqAction: enum { ActNone, ActFillStart, ActFillReadOut, ActFillInstall,
                    ActDiscard, ActFlushStart, ActFlushReadOut, ActFlushInvalidate };
  FlushState: enum { FlushOff, FlushWaitMisses, FlushWalk, FlushWaitAcks, FlushDone };

var
  scenario: Scenario;
  mixed: array [Port] of array [0..MIXED_LENGTH-1] of MixedChoice;
  port: array [Port] of PortState;
  tag: array [SetIndex] of array [WayIndex] of Tag;
  data: array [SetIndex] of array [WayIndex] of LineData;
  memory: array [LineIndex] of LineData;
  miss: array [MissIndex] of MissEntry;
  wb: array [WbIndex] of WbEntry;
  victim: WayIndex;
  seq: SeqState;
  seq_entry: MissIndex;
  seq_way: WayIndex;
  flush: FlushState;
  flush_set: SetIndex;
  flush_snapshot: array [MissIndex] of boolean;
  flush_wait: WaitCount;

  -- latest value of every byte in a legal order, and the lines a flush covers
  ghost: array [LineIndex] of LineData;
  covered: array [LineIndex] of boolean;
  must_leave: array [LineIndex] of boolean;
  flush_wb: array [WbIndex] of boolean;
  resting: boolean;

------------------------------------------------------------------------------
-- scenarios

-- lines 0 to 2 map to set 0 and line 3 to set 1, and word w is in bank w
function SetOf(l: LineIndex): SetIndex;
begin
  return (l = 3) ? 1 : 0;
end;

function Load(l: LineIndex; w: WordIndex; i: ProgramIndex): Access;
var a: Access;
begin
  a.write := false;
  a.line := l;
  a.word := w;
  undefine a.enable;
  undefine a.value;
  a.index := i;
  return a;
end;

-- enables: 1 is byte 0, 2 is byte 1, 3 is both
function Store(l: LineIndex; w: WordIndex; enables: 1..3; v: Value; i: ProgramIndex): Access;
var a: Access;
begin
  a.write := true;
  a.line := l;
  a.word := w;
  a.enable[0] := enables != 2;
  a.enable[1] := enables != 1;
  a.value := v;
  a.index := i;
  return a;
end;

function Length(p: Port): ProgramIndex;
begin
  switch scenario
  case TwoPortsOneWord: return (p = 0) ? 3 : 2;
  case FlushAgainstBuffer: return (p = 0) ? 2 : 1;
  case BufferReservation: return (p = 0) ? 5 : 2;
  case BothPortsStore: return 3;
  case PollOtherSet, PollSameSet: return (p = 0) ? 0 : 3;
  case SecondMisses: return 2;
  case ReplayQueue: return (p = 0) ? 5 : 1;
  case StoreMissDirtyVictim: return 2;
  case StoreAcrossFillStart: return (p = 0) ? 3 : 1;
  case Mixed: return MIXED_LENGTH;
  end;
  return 0;
end;

function Program(p: Port; i: ProgramIndex): Access;
begin
  switch scenario
  case TwoPortsOneWord:
    -- two stores to disjoint bytes of one word while a fill holds the set
    if p = 0 then
      switch i
      case 0: return Store(0, 0, 2, 2, i);
      case 1: return Store(3, 1, 3, 3, i);
      else return Load(0, 0, i);
      end;
    else
      if i = 0 then return Store(0, 0, 1, 1, i); end;
      return Load(1, 0, i);
    end;
  case FlushAgainstBuffer:
    -- a store to a dirty line and a parked store, against a flush
    if p = 0 then
      if i = 0 then return Store(0, 0, 3, 1, i); end;
      return Load(0, 1, i);
    end;
    return Store(1, 0, 1, 2, i);
  case BufferReservation:
    -- a stream of stores to clean lines, while a fill needs their set
    if p = 0 then
      switch i
      case 0: return Store(0, 0, 1, 1, i);
      case 1: return Store(3, 0, 1, 2, i);
      case 2: return Store(2, 0, 1, 3, i);
      case 3: return Store(0, 1, 1, 4, i);
      else return Store(3, 1, 1, 5, i);
      end;
    end;
    if i = 0 then return Load(1, 0, i); end;
    return Store(2, 1, 2, 6, i);
  case BothPortsStore:
    -- both ports store into clean lines of way 0, so their dirty-bit writes meet
    if p = 0 then
      switch i
      case 0: return Store(0, 0, 1, 1, i);
      case 1: return Store(3, 0, 1, 2, i);
      else return Store(0, 1, 1, 3, i);
      end;
    end;
    switch i
    case 0: return Store(3, 1, 2, 4, i);
    case 1: return Store(0, 0, 2, 5, i);
    else return Store(3, 0, 2, 6, i);
    end;
  case PollOtherSet, PollSameSet:
    -- port 1 waits on a fill while port 0 polls
    switch i
    case 0: return Store(0, 0, 1, 1, i);
    case 1: return Load(1, 0, i);
    else return Load(1, 1, i);
    end;
  case SecondMisses:
    -- both ports miss on one line
    if p = 0 then
      return Load(1, i, i);
    end;
    if i = 0 then return Load(1, 1, i); end;
    return Store(1, 0, 3, 1, i);
  case ReplayQueue:
    -- misses beyond the two entries, issued back to back
    if p = 0 then
      switch i
      case 0: return Load(1, 0, i);
      case 1: return Load(2, 0, i);
      case 2: return Load(3, 1, i);
      case 3: return Load(1, 1, i);
      else return Load(2, 1, i);
      end;
    end;
    return Load(3, 0, i);
  case StoreMissDirtyVictim:
    -- a parked store evicts a dirty line that is read again at once
    if p = 0 then
      if i = 0 then return Store(1, 0, 1, 1, i); end;
      return Load(1, 0, i);
    end;
    if i = 0 then return Load(1, 0, i); end;
    return Load(0, 0, i);
  case StoreAcrossFillStart:
    -- stores to the victim line around the start of its replacement
    if p = 0 then
      switch i
      case 0: return Store(0, 0, 1, 1, i);
      case 1: return Store(0, 1, 3, 2, i);
      else return Load(0, 0, i);
      end;
    end;
    return Load(1, 0, i);
  case Mixed:
    -- every pair of short programs over a small alphabet
    switch mixed[p][i]
    case 0: return Load(0, 0, i);
    case 1: return Store(0, 0, 1, 1 + 3 * p + i, i);
    case 2: return Store(0, 0, 2, 1 + 3 * p + i, i);
    case 3: return Load(1, 0, i);
    case 4: return Store(1, 1, 3, 1 + 3 * p + i, i);
    case 5: return Store(2, 0, 3, 1 + 3 * p + i, i);
    else return Load(3, 1, i);
    end;
  end;
  return Load(0, 0, i);
end;

function PollAllowed(p: Port): boolean;
begin
  return p = 0 & (scenario = PollOtherSet | scenario = PollSameSet);
end;

function PollAccess(): Access;
begin
  if scenario = PollOtherSet then
    return Load(3, 0, PROGRAM_MAX);
  end;
  return Load(0, 1, PROGRAM_MAX);
end;

function FlushAllowed(): boolean;
begin
  return scenario = FlushAgainstBuffer | scenario = TwoPortsOneWord
    | scenario = StoreMissDirtyVictim | scenario = StoreAcrossFillStart;
end;

function ErrorsAllowed(): boolean;
begin
  return scenario = SecondMisses | scenario = ReplayQueue
    | scenario = StoreMissDirtyVictim;
end;

procedure Install(s: SetIndex; w: WayIndex; l: LineIndex; dirty: boolean; v: Value);
begin
  tag[s][w].valid := true;
  tag[s][w].dirty := dirty;
  tag[s][w].line := l;
  for i: WordIndex do
    for b: ByteIndex do
      data[s][w][i][b] := v;
      ghost[l][i][b] := v;
    end;
  end;
end;

procedure Preload();
begin
  switch scenario
  case TwoPortsOneWord, PollOtherSet, PollSameSet, SecondMisses, BothPortsStore:
    Install(0, 0, 0, false, 0);
    Install(1, 0, 3, false, 0);
  case BufferReservation:
    Install(0, 0, 0, false, 0);
    Install(0, 1, 2, false, 0);
    Install(1, 0, 3, false, 0);
  case FlushAgainstBuffer:
    Install(0, 0, 0, true, VALUE_MAX);
    Install(1, 0, 3, false, 0);
  case ReplayQueue:
  case StoreMissDirtyVictim, StoreAcrossFillStart:
    Install(0, 0, 0, true, VALUE_MAX);
    Install(0, 1, 2, false, 0);
  case Mixed:
    Install(0, 0, 0, false, 0);
    Install(0, 1, 2, true, VALUE_MAX);
    Install(1, 0, 3, false, 0);
  end;
end;

------------------------------------------------------------------------------
-- state queries

-- the miss unit is working on the set, between its tag read and its last write
function Replacing(s: SetIndex): boolean;
begin
  switch seq
  case SeqFillReadOut, SeqFillInstall:
    return SetOf(miss[seq_entry].access.line) = s;
  case SeqFlushReadOut, SeqFlushInvalidate:
    return flush_set = s;
  end;
  return false;
end;

-- the way is a fill's victim, or the flush walk is on its set
function ReplacingWay(s: SetIndex; w: WayIndex): boolean;
begin
  switch seq
  case SeqFillReadOut, SeqFillInstall:
    return SetOf(miss[seq_entry].access.line) = s & seq_way = w;
  case SeqFlushReadOut, SeqFlushInvalidate:
    return flush_set = s;
  end;
  return false;
end;

function InFillBuffer(e: MissIndex): boolean;
begin
  return miss[e].state = MissBeat0 | miss[e].state = MissFull;
end;

function Claimed(s: SetIndex): boolean;
begin
  if FLUSH_CLAIMS_SET & flush = FlushWalk & flush_set = s then
    return true;
  end;
  if !CLAIM_AT_FIRST_BEAT then
    return Replacing(s);
  end;
  return exists e: MissIndex do
    (miss[e].state = MissBeat0 | miss[e].state = MissFull)
    & SetOf(miss[e].access.line) = s
  end;
end;

function InCache(k: StageKind): boolean;
begin
  return k = LoadHit | k = StoreHit | k = MissOut;
end;

function BufferNames(p: Port; s: SetIndex): boolean;
begin
  return exists i: BufferIndex do
    i < port[p].buffer_count & SetOf(port[p].buffer[i].line) = s
  end;
end;

-- no access to the set in S2 or S3 and no store buffer entry names it
function SetClear(s: SetIndex): boolean;
begin
  for p: Port do
    if port[p].s2_valid then
      if SetOf(port[p].queue[port[p].s2_slot].line) = s then return false; end;
    end;
    if InCache(port[p].s3.kind) then
      if SetOf(port[p].s3.access.line) = s then return false; end;
    end;
    if BufferNames(p, s) then return false; end;
  end;
  return true;
end;

function FreeWb(): boolean;
begin
  return exists k: WbIndex do !wb[k].busy end;
end;

function WbHolds(l: LineIndex): boolean;
begin
  return exists k: WbIndex do wb[k].busy & wb[k].line = l end;
end;

function MissFreeCount(): 0..MISS_ENTRIES;
var n: 0..MISS_ENTRIES;
begin
  n := 0;
  for e: MissIndex do
    if miss[e].state = MissFree then n := n + 1; end;
  end;
  return n;
end;

-- S1 takes the entry after the one in S2. In the cycle after a replay is
-- registered the replaying access is skipped, and its younger accesses
-- still issue until the squash at the end of that cycle.
function S1Slot(p: Port): 0..QUEUE_DEPTH;
var k: 0..QUEUE_DEPTH;
begin
  alias ps: port[p] do
    if ps.s3.kind = ReplayOut then
      k := ps.s2_valid ? ps.s2_slot + 1 : 1;
    elsif ps.head_wait then
      return QUEUE_DEPTH;
    elsif ps.s2_valid then
      k := ps.s2_slot + 1;
    else
      k := 0;
    end;
    if k < ps.count then return k; end;
    return QUEUE_DEPTH;
  end;
end;

function StoresInFlight(p: Port): 0..2;
var n: 0..2;
begin
  n := 0;
  alias ps: port[p] do
    if ps.s2_valid then
      if ps.queue[ps.s2_slot].write then n := n + 1; end;
    end;
    if ps.s3.kind != Empty then
      if ps.s3.access.write then n := n + 1; end;
    end;
  end;
  return n;
end;

-- the word an access in S2 sees: the newest of both ports' S3 stores and
-- store buffer entries, else what S1 read
function Forward(p: Port): WordData;
var result: WordData;
var found: boolean;
begin
  alias ps: port[p] do
  alias a: ps.queue[ps.s2_slot] do
    result := ps.s2_data;
    found := false;
    for q: Port do
      if port[q].s3.kind = StoreHit then
        if port[q].s3.access.line = a.line & port[q].s3.access.word = a.word then
          assert !found "two S3 stores to one word";
          result := port[q].s3.data;
          found := true;
        end;
      end;
    end;
    if !found then
      for q: Port do
        for i: BufferIndex do
          if i < port[q].buffer_count then
            if port[q].buffer[i].line = a.line & port[q].buffer[i].word = a.word then
              result := port[q].buffer[i].data;
            end;
          end;
        end;
      end;
    end;
  end;
  end;
  return result;
end;

------------------------------------------------------------------------------
-- updates

procedure ClearS3(p: Port);
begin
  port[p].s3.kind := Empty;
  undefine port[p].s3.access;
  undefine port[p].s3.way;
  undefine port[p].s3.data;
  undefine port[p].s3.make_dirty;
end;

procedure ClearS2(p: Port);
begin
  port[p].s2_valid := false;
  undefine port[p].s2_slot;
  undefine port[p].s2_hit;
  undefine port[p].s2_way;
  undefine port[p].s2_dirty;
  undefine port[p].s2_data;
end;

procedure RemoveBufferEntry(p: Port; i: BufferIndex);
begin
  alias ps: port[p] do
    for j: BufferIndex do
      if j >= i & j + 1 < ps.buffer_count then
        ps.buffer[j] := ps.buffer[j + 1];
      end;
    end;
    ps.buffer_count := ps.buffer_count - 1;
    undefine ps.buffer[ps.buffer_count];
  end;
end;

procedure PopQueue(p: Port);
begin
  alias ps: port[p] do
    for j: QueueIndex do
      if j + 1 < ps.count then
        ps.queue[j] := ps.queue[j + 1];
      end;
    end;
    ps.count := ps.count - 1;
    undefine ps.queue[ps.count];
  end;
end;

procedure FreeMiss(e: MissIndex);
begin
  miss[e].state := MissFree;
  undefine miss[e].access;
  undefine miss[e].port;
  undefine miss[e].failed;
  undefine miss[e].fill;
  undefine miss[e].wait;
end;

-- a response at the port: accesses of one port to one word complete in order
procedure Respond(p: Port; i: ProgramIndex);
var a: Access;
var b: Access;
begin
  if i < PROGRAM_MAX then
    a := Program(p, i);
    for j: 0..PROGRAM_MAX-1 do
      if j < i then
        b := Program(p, j);
        if b.line = a.line & b.word = a.word then
          assert port[p].done[j] "accesses to one word completed out of order";
        end;
      end;
    end;
    assert !port[p].done[i] "access answered twice";
    port[p].done[i] := true;
  end;
end;

function FlushBusy(): boolean;
begin
  return flush != FlushOff & flush != FlushDone;
end;

-- a parked access that was in its miss entry when the flush was written
function ParkedBeforeFlush(e: MissIndex): boolean;
begin
  if FlushBusy() then return flush_snapshot[e]; end;
  return false;
end;

procedure ReleaseSnapshot(e: MissIndex);
begin
  if FlushBusy() then flush_snapshot[e] := false; end;
end;

-- a store takes effect: the ghost follows, and a flush no longer covers the line
procedure Linearize(a: Access; parked_before_flush: boolean);
begin
  for b: ByteIndex do
    if a.enable[b] then ghost[a.line][a.word][b] := a.value; end;
  end;
  if FlushBusy() & !parked_before_flush then
    covered[a.line] := false;
  end;
end;

------------------------------------------------------------------------------
-- one clock cycle

procedure Clock(present0: 0..2; present1: 0..2; beat_event: 0..2*MISS_ENTRIES;
                ack_event: 0..WB_ENTRIES; flush_write: boolean);
var
  claimed: array [SetIndex] of boolean;
  free_of: array [SetIndex] of boolean;
  bank_busy: array [WordIndex] of boolean;
  tag_busy: array [Port] of array [WayIndex] of boolean;
  drain: array [Port] of boolean;
  drain_index: array [Port] of BufferIndex;
  s1_class: array [Port] of 0..1;
  order: array [0..1] of Port;
  yield_next: array [Port] of boolean;
  chosen: Port;
  action: SeqAction;
  target: MissIndex;
  action_way: WayIndex;
  action_go: boolean;
  slot: array [Port] of 0..QUEUE_DEPTH;
  s1_go: array [Port] of boolean;
  s1_hold: array [Port] of boolean;
  s1_hit: array [Port] of boolean;
  s1_way: array [Port] of WayIndex;
  s1_dirty: array [Port] of boolean;
  s1_data: array [Port] of WordData;
  squash: array [Port] of boolean;
  out: array [Port] of StageKind;
  out_data: array [Port] of WordData;
  raw_miss: array [Port] of boolean;
  allocating: 0..PORTS;
  free_entries: 0..MISS_ENTRIES;
  old_s3: array [Port] of Stage3;
  released: boolean;
  e_new: 0..MISS_ENTRIES;
  k_new: 0..WB_ENTRIES;
  fire: array [Port] of boolean;
  parked_response: array [Port] of boolean;
  parked_index: array [Port] of ProgramIndex;
  parked_valid: array [Port] of boolean;
  a: Access;
  s: SetIndex;
  l: LineIndex;
  w: WayIndex;
  ok: boolean;
  present: array [Port] of 0..2;
  n: 0..QUEUE_DEPTH;
begin
  present[0] := present0;
  present[1] := present1;

  -- set ownership
  for x: SetIndex do
    claimed[x] := Claimed(x);
    free_of[x] := SetClear(x);
  end;

  -- miss unit command
  action := ActNone;
  undefine target;
  undefine action_way;
  switch seq
  case SeqIdle:
    for e: MissIndex do
      if action = ActNone & miss[e].state = MissFull & miss[e].failed then
        action := ActDiscard;
        target := e;
      end;
    end;
    if action = ActNone & flush = FlushWalk then
      if free_of[flush_set] | !FLUSH_CLAIMS_SET then
        action := ActFlushStart;
      end;
    end;
    for e: MissIndex do
      if action = ActNone & InFillBuffer(e) & !miss[e].failed then
        if free_of[SetOf(miss[e].access.line)] | !FILL_WAITS_FOR_SET then
          action := ActFillStart;
          target := e;
        end;
      end;
    end;
  case SeqFillReadOut:
    target := seq_entry;
    action_way := seq_way;
    if miss[seq_entry].failed then
      action := ActDiscard;
    elsif FreeWb() & (miss[seq_entry].state = MissFull | !READ_OUT_AFTER_LAST_BEAT) then
      action := ActFillReadOut;
    end;
  case SeqFillInstall:
    target := seq_entry;
    action_way := seq_way;
    if miss[seq_entry].failed then
      action := ActDiscard;
    elsif miss[seq_entry].state = MissFull then
      action := ActFillInstall;
    end;
  case SeqFlushReadOut:
    if FreeWb() then
      action := ActFlushReadOut;
      action_way := seq_way;
    end;
  case SeqFlushInvalidate:
    action := ActFlushInvalidate;
  end;

  -- a fill owns its set from the cycle it starts
  if action = ActFillStart then
    claimed[SetOf(miss[target].access.line)] := true;
  end;

  -- responses of parked accesses use the port's response slot
  for p: Port do
    parked_response[p] := false;
  end;
  if action = ActDiscard | action = ActFillInstall then
    parked_response[miss[target].port] := true;
  end;

  -- arbitration, highest class first, one read or one write a bank
  for y: WordIndex do bank_busy[y] := false; end;
  for x: WayIndex do
    for p: Port do tag_busy[p][x] := false; end;
  end;

  -- full buffers, and entries whose set is claimed, each the oldest that fits
  for q: Port do
    drain[q] := false;
    undefine drain_index[q];
    for i: BufferIndex do
      if !drain[q] & i < port[q].buffer_count then
        alias entry: port[q].buffer[i] do
          if port[q].buffer_count = BUFFER_DEPTH
             | (CLAIMED_SET_IN_TOP_CLASS & claimed[SetOf(entry.line)]) then
            ok := !bank_busy[entry.word];
            if entry.make_dirty then
              ok := ok & !tag_busy[0][entry.way] & !tag_busy[1][entry.way];
            end;
            if ok then
              drain[q] := true;
              drain_index[q] := i;
              bank_busy[entry.word] := true;
              if entry.make_dirty then
                tag_busy[0][entry.way] := true;
                tag_busy[1][entry.way] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- miss unit
  action_go := false;
  switch action
  case ActNone, ActDiscard:
    action_go := action = ActDiscard;
  case ActFillStart, ActFlushStart:
    ok := forall x: WayIndex do !tag_busy[0][x] end;
    if ok then
      action_go := true;
      for x: WayIndex do tag_busy[0][x] := true; end;
    end;
  case ActFillReadOut, ActFlushReadOut:
    ok := forall y: WordIndex do !bank_busy[y] end;
    if ok then
      action_go := true;
      for y: WordIndex do bank_busy[y] := true; end;
    end;
  case ActFillInstall:
    ok := (forall y: WordIndex do !bank_busy[y] end)
          & !tag_busy[0][action_way] & !tag_busy[1][action_way];
    if ok then
      action_go := true;
      for y: WordIndex do bank_busy[y] := true; end;
      tag_busy[0][action_way] := true;
      tag_busy[1][action_way] := true;
    end;
  case ActFlushInvalidate:
    ok := forall x: WayIndex do !tag_busy[0][x] & !tag_busy[1][x] end;
    if ok then
      action_go := true;
      for x: WayIndex do
        tag_busy[0][x] := true;
        tag_busy[1][x] := true;
      end;
    end;
  end;

  -- S1 accesses: replays, then new accesses
  for p: Port do
    slot[p] := S1Slot(p);
    s1_go[p] := false;
    s1_hold[p] := slot[p] = QUEUE_DEPTH;
    if !s1_hold[p] then
      alias x: port[p].queue[slot[p]] do
        if claimed[SetOf(x.line)] | parked_response[p] then
          s1_hold[p] := true;
        end;
        if RESERVE_BUFFER_AT_S1 & x.write then
          if port[p].buffer_count + StoresInFlight(p) >= BUFFER_DEPTH then
            s1_hold[p] := true;
          end;
        end;
      end;
    end;
  end;
  if HELD_PORT_GOES_FIRST & port[1].losses > 0 then
    order[0] := 1;
    order[1] := 0;
  else
    order[0] := 0;
    order[1] := 1;
  end;
  for q: Port do
    s1_class[q] := (slot[q] = 0 & port[q].head_replay) ? 0 : 1;
  end;
  for level: 0..1 do
    for n_port: 0..1 do
      chosen := order[n_port];
      if !s1_hold[chosen] & !s1_go[chosen] & s1_class[chosen] = level then
        alias x: port[chosen].queue[slot[chosen]] do
          ok := !bank_busy[x.word] & forall y: WayIndex do !tag_busy[chosen][y] end;
          if ok then
            s1_go[chosen] := true;
            bank_busy[x.word] := true;
            for y: WayIndex do
              tag_busy[chosen][y] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- a port held by the other port's access of its own class goes first next
  for q: Port do
    yield_next[q] := false;
    if !s1_hold[q] & !s1_go[q] & s1_go[1 - q] then
      if s1_class[q] = s1_class[1 - q]
         & port[q].queue[slot[q]].word = port[1 - q].queue[slot[1 - q]].word then
        yield_next[q] := true;
      end;
    end;
  end;

  -- store buffers with a free entry, into macros left over
  for q: Port do
    for i: BufferIndex do
      if !drain[q] & i < port[q].buffer_count then
        alias entry: port[q].buffer[i] do
          ok := !bank_busy[entry.word];
          if entry.make_dirty then
            ok := ok & !tag_busy[0][entry.way] & !tag_busy[1][entry.way];
          end;
          if ok then
            drain[q] := true;
            drain_index[q] := i;
            bank_busy[entry.word] := true;
            if entry.make_dirty then
              tag_busy[0][entry.way] := true;
              tag_busy[1][entry.way] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- S1 reads tags and data
  for p: Port do
    s1_hit[p] := false;
    undefine s1_way[p];
    undefine s1_dirty[p];
    undefine s1_data[p];
    if s1_go[p] then
      alias x: port[p].queue[slot[p]] do
        s := SetOf(x.line);
        for y: WayIndex do
          if tag[s][y].valid then
            if tag[s][y].line = x.line then
              s1_hit[p] := true;
              s1_way[p] := y;
              s1_dirty[p] := tag[s][y].dirty;
              s1_data[p] := data[s][y][x.word];
            end;
          end;
        end;
      end;
    end;
  end;

  -- S2 outcomes; a replay in S3 squashes S2 and S1 of its port
  free_entries := MissFreeCount();
  for p: Port do
    squash[p] := port[p].s3.kind = ReplayOut;
    raw_miss[p] := port[p].s2_valid & !squash[p] & !port[p].s2_hit;
    if port[p].s3.kind = MissOut then
      free_entries := free_entries - 1;
    end;
  end;
  allocating := 0;
  for p: Port do
    out[p] := Empty;
    undefine out_data[p];
    if port[p].s2_valid & !squash[p] then
      alias x: port[p].queue[port[p].s2_slot] do
        if port[p].s2_hit then
          out_data[p] := Forward(p);
          if x.write then
            out[p] := StoreHit;
            for b: ByteIndex do
              if x.enable[b] then out_data[p][b] := x.value; end;
            end;
          else
            out[p] := LoadHit;
          end;
        else
          ok := true;
          for e: MissIndex do
            if miss[e].state != MissFree then
              if miss[e].access.line = x.line then ok := false; end;
            end;
          end;
          for q: Port do
            if SECOND_MISS_SEES_S3 & port[q].s3.kind = MissOut then
              if port[q].s3.access.line = x.line then ok := false; end;
            end;
            if q != p & raw_miss[q] & (!SECOND_MISS_PORT0_WINS | q < p) then
              if port[q].queue[port[q].s2_slot].line = x.line then ok := false; end;
            end;
          end;
          if free_entries <= allocating then ok := false; end;
          if ok then
            out[p] := MissOut;
            allocating := allocating + 1;
          else
            out[p] := ReplayOut;
          end;
        end;
      end;
    end;
  end;

  -- response slot of parked accesses
  for p: Port do
    fire[p] := port[p].response[1].valid;
    if fire[p] then
      assert port[p].s3.kind != LoadHit & port[p].s3.kind != StoreHit
        "parked response meets an S3 response";
    end;
  end;

  ----------------------------------------------------------------------------
  -- apply

  if flush_write then
    flush := FlushWaitMisses;
    for e: MissIndex do
      flush_snapshot[e] := miss[e].state != MissFree;
    end;
    for x: LineIndex do
      covered[x] := true;
      must_leave[x] := false;
    end;
    for x: SetIndex do
      for y: WayIndex do
        if tag[x][y].valid then must_leave[tag[x][y].line] := true; end;
      end;
    end;
  end;

  -- store buffer writes
  for q: Port do
    if drain[q] then
      alias entry: port[q].buffer[drain_index[q]] do
        s := SetOf(entry.line);
        assert tag[s][entry.way].valid & tag[s][entry.way].line = entry.line
          "store lands in a way that holds another line";
        assert !ReplacingWay(s, entry.way) "store lands in a way being replaced";
        data[s][entry.way][entry.word] := entry.data;
        if entry.make_dirty then tag[s][entry.way].dirty := true; end;
      end;
      RemoveBufferEntry(q, drain_index[q]);
    end;
  end;

  -- S3
  for p: Port do
    old_s3[p] := port[p].s3;
  end;
  for p: Port do
    alias t: old_s3[p] do
      switch t.kind
      case LoadHit:
        Respond(p, t.access.index);
      case StoreHit:
        Linearize(t.access, false);
        assert t.data = ghost[t.access.line][t.access.word]
          "store merged a stale word";
        if CANCEL_OLDER_ENTRY then
          for q: Port do
            for i := BUFFER_DEPTH - 1 to 0 by -1 do
              if i < port[q].buffer_count then
                if port[q].buffer[i].line = t.access.line
                   & port[q].buffer[i].word = t.access.word then
                  t.make_dirty := t.make_dirty | port[q].buffer[i].make_dirty;
                  RemoveBufferEntry(q, i);
                end;
              end;
            end;
          end;
        end;
        assert port[p].buffer_count < BUFFER_DEPTH "store finds its buffer full";
        alias entry: port[p].buffer[port[p].buffer_count] do
          entry.line := t.access.line;
          entry.way := t.way;
          entry.word := t.access.word;
          entry.data := t.data;
          entry.make_dirty := t.make_dirty;
        end;
        port[p].buffer_count := port[p].buffer_count + 1;
        Respond(p, t.access.index);
      case MissOut:
        e_new := MISS_ENTRIES;
        for e: MissIndex do
          if e_new = MISS_ENTRIES & miss[e].state = MissFree then e_new := e; end;
        end;
        assert e_new < MISS_ENTRIES "miss finds no free entry";
        miss[e_new].state := MissHeld;
        miss[e_new].access := t.access;
        miss[e_new].port := p;
        miss[e_new].failed := false;
      end;
    end;
  end;

  -- S2 to S3, releasing the queue entry unless the access replays
  for p: Port do
    alias ps: port[p] do
      released := false;
      if squash[p] then
        ClearS3(p);
      else
        switch out[p]
        case Empty:
          ClearS3(p);
        case LoadHit:
          assert out_data[p] = ghost[ps.queue[ps.s2_slot].line][ps.queue[ps.s2_slot].word]
            "load returns a value that is not the latest";
          ps.s3.kind := LoadHit;
          ps.s3.access := ps.queue[ps.s2_slot];
          ps.s3.way := ps.s2_way;
          undefine ps.s3.data;
          undefine ps.s3.make_dirty;
          released := true;
        case StoreHit:
          ps.s3.kind := StoreHit;
          ps.s3.access := ps.queue[ps.s2_slot];
          ps.s3.way := ps.s2_way;
          ps.s3.data := out_data[p];
          ps.s3.make_dirty := !ps.s2_dirty;
          released := true;
        case MissOut:
          ps.s3.kind := MissOut;
          ps.s3.access := ps.queue[ps.s2_slot];
          undefine ps.s3.way;
          undefine ps.s3.data;
          undefine ps.s3.make_dirty;
          released := true;
        case ReplayOut:
          ps.s3.kind := ReplayOut;
          ps.s3.access := ps.queue[ps.s2_slot];
          undefine ps.s3.way;
          undefine ps.s3.data;
          undefine ps.s3.make_dirty;
          ps.head_wait := true;
          ps.head_replay := false;
        end;
      end;
      if released then
        assert ps.s2_slot = 0 "released access is not the oldest";
      end;
      ClearS2(p);

      -- S1 to S2
      if s1_go[p] & !squash[p] then
        ps.s2_valid := true;
        ps.s2_slot := released ? slot[p] - 1 : slot[p];
        ps.s2_hit := s1_hit[p];
        if s1_hit[p] then
          ps.s2_way := s1_way[p];
          ps.s2_dirty := s1_dirty[p];
          ps.s2_data := s1_data[p];
        end;
        if slot[p] = 0 then ps.head_replay := false; end;
      end;
      if released then PopQueue(p); end;

      -- acceptance
      if ps.ready & present[p] != 0 then
        assert ps.count < QUEUE_DEPTH "accepted access finds the queue full";
        if present[p] = 1 then
          ps.queue[ps.count] := Program(p, ps.next);
          ps.next := ps.next + 1;
        else
          ps.queue[ps.count] := PollAccess();
        end;
        ps.count := ps.count + 1;
      end;
      ps.ready := ps.count <= QUEUE_DEPTH - 1;
    end;
  end;

  -- miss requests wait for any write-back of their line
  ok := false;
  for e: MissIndex do
    if !ok & miss[e].state = MissHeld then
      if !WbHolds(miss[e].access.line) then
        miss[e].state := MissSent;
        miss[e].fill := memory[miss[e].access.line];
        ok := true;
      end;
    end;
  end;

  -- fill beats
  if beat_event > 0 then
    alias entry: miss[(beat_event - 1) % MISS_ENTRIES] do
      if entry.state = MissSent then
        entry.state := MissBeat0;
        entry.wait := 0;
      else
        entry.state := MissFull;
      end;
      if beat_event > MISS_ENTRIES then entry.failed := true; end;
    end;
  end;

  -- miss unit command
  released := false;
  for p: Port do
    parked_valid[p] := false;
    undefine parked_index[p];
  end;
  if action_go then
    switch action
    case ActFillStart:
      s := SetOf(miss[target].access.line);
      w := victim;
      for y := WAYS - 1 to 0 by -1 do
        if !tag[s][y].valid then w := y; end;
      end;
      seq_entry := target;
      seq_way := w;
      if tag[s][w].valid & tag[s][w].dirty then
        seq := SeqFillReadOut;
      else
        seq := SeqFillInstall;
      end;
      undefine miss[target].wait;
    case ActFillReadOut, ActFlushReadOut:
      s := (action = ActFillReadOut) ? SetOf(miss[target].access.line) : flush_set;
      k_new := WB_ENTRIES;
      for k: WbIndex do
        if k_new = WB_ENTRIES & !wb[k].busy then k_new := k; end;
      end;
      wb[k_new].busy := true;
      wb[k_new].line := tag[s][action_way].line;
      wb[k_new].data := data[s][action_way];
      if action = ActFillReadOut then
        seq := SeqFillInstall;
      else
        seq := SeqFlushInvalidate;
        for y := WAYS - 1 to 0 by -1 do
          if y > action_way & tag[s][y].valid & tag[s][y].dirty then
            seq := SeqFlushReadOut;
            seq_way := y;
          end;
        end;
        if seq = SeqFlushInvalidate then undefine seq_way; end;
      end;
    case ActFillInstall:
      alias entry: miss[target] do
        a := entry.access;
        s := SetOf(a.line);
        assert !FILL_WAITS_FOR_SET | (!BufferNames(0, s) & !BufferNames(1, s))
          "fill installs while a store buffer entry names its set";
        assert entry.fill = ghost[a.line] "fill returned stale data";
        if !a.write then
          assert entry.fill[a.word] = ghost[a.line][a.word]
            "parked load returns a value that is not the latest";
        end;
        data[s][action_way] := entry.fill;
        if a.write then
          for b: ByteIndex do
            if a.enable[b] then data[s][action_way][a.word][b] := a.value; end;
          end;
          Linearize(a, ParkedBeforeFlush(target));
        end;
        if tag[s][action_way].valid & FlushBusy() then
          must_leave[tag[s][action_way].line] := false;
        end;
        tag[s][action_way].valid := true;
        tag[s][action_way].dirty := a.write;
        tag[s][action_way].line := a.line;
        victim := (victim + 1) % WAYS;
        if FlushBusy() then
          must_leave[a.line] := ParkedBeforeFlush(target);
        end;
        parked_valid[entry.port] := true;
        parked_index[entry.port] := a.index;
        ReleaseSnapshot(target);
        FreeMiss(target);
      end;
      released := true;
      seq := SeqIdle;
      undefine seq_entry;
      undefine seq_way;
    case ActDiscard:
      parked_valid[miss[target].port] := true;
      parked_index[miss[target].port] := miss[target].access.index;
      ReleaseSnapshot(target);
      FreeMiss(target);
      released := true;
      seq := SeqIdle;
      undefine seq_entry;
      undefine seq_way;
    case ActFlushStart:
      seq := SeqFlushInvalidate;
      for y := WAYS - 1 to 0 by -1 do
        if tag[flush_set][y].valid & tag[flush_set][y].dirty then
          seq := SeqFlushReadOut;
          seq_way := y;
        end;
      end;
    case ActFlushInvalidate:
      for y: WayIndex do
        if tag[flush_set][y].valid then must_leave[tag[flush_set][y].line] := false; end;
        tag[flush_set][y].valid := false;
        tag[flush_set][y].dirty := false;
        undefine tag[flush_set][y].line;
        undefine data[flush_set][y];
      end;
      seq := SeqIdle;
      undefine seq_way;
      undefine flush_wait;
      if flush_set = SETS - 1 then
        flush := FlushWaitAcks;
        undefine flush_set;
        for k: WbIndex do flush_wb[k] := wb[k].busy; end;
      else
        flush_set := flush_set + 1;
        flush_wait := 0;
      end;
    end;
  end;

  -- A release wakes every replay slot that waits on a miss. A release in the
  -- S2 cycle of a replaying access is missed, which is safe only because a
  -- fill claims its set from the first beat, so no access to its line can
  -- be in S2 when its entry is released.
  if released then
    for p: Port do
      if port[p].head_wait & (old_s3[p].kind = ReplayOut
                              | port[p].s3.kind != ReplayOut) then
        port[p].head_wait := false;
        port[p].head_replay := true;
      end;
    end;
  end;

  -- write-back acknowledgement
  if ack_event > 0 then
    if flush = FlushWaitAcks then flush_wb[ack_event - 1] := false; end;
    alias k: wb[ack_event - 1] do
      memory[k.line] := k.data;
      k.busy := false;
      undefine k.line;
      undefine k.data;
    end;
  end;

  -- flush progress
  switch flush
  case FlushWaitMisses:
    if !FLUSH_WAITS_FOR_MISSES | forall e: MissIndex do !flush_snapshot[e] end then
      flush := FlushWalk;
      flush_set := 0;
      flush_wait := 0;
    end;
  case FlushWaitAcks:
    if forall k: WbIndex do !flush_wb[k] end then
      flush := FlushDone;
      for x: LineIndex do
        if covered[x] then
          assert memory[x] = ghost[x] "flush completes with a store not in memory";
          for y: WayIndex do
            if tag[SetOf(x)][y].valid & tag[SetOf(x)][y].line = x then
              assert !tag[SetOf(x)][y].dirty "flush completes with a covered line dirty";
            end;
          end;
        end;
      end;
      for x: SetIndex do
        for y: WayIndex do
          if tag[x][y].valid then
            assert !must_leave[tag[x][y].line] "flush completes with a line it must invalidate";
          end;
        end;
      end;
      undefine covered;
      undefine must_leave;
      undefine flush_wb;
      undefine flush_snapshot;
    end;
  end;

  -- waiting counters: cycles in which only the pipeline holds a fill back
  for e: MissIndex do
    if InFillBuffer(e) & !miss[e].failed & seq = SeqIdle
       & !SetClear(SetOf(miss[e].access.line)) then
      if miss[e].wait <= WAIT_LIMIT then miss[e].wait := miss[e].wait + 1; end;
    end;
  end;
  if flush = FlushWalk & seq = SeqIdle & !SetClear(flush_set) then
    if flush_wait <= WAIT_LIMIT then flush_wait := flush_wait + 1; end;
  end;

  for q: Port do
    if !yield_next[q] then
      port[q].losses := 0;
    elsif port[q].losses <= LOSS_LIMIT then
      port[q].losses := port[q].losses + 1;
    end;
  end;

  -- parked responses, two cycles after their slot
  for p: Port do
    alias ps: port[p] do
      if fire[p] then Respond(p, ps.response[1].index); end;
      ps.response[1] := ps.response[0];
      if !parked_valid[p] then
        ps.response[0].valid := false;
        undefine ps.response[0].index;
      else
        ps.response[0].valid := true;
        ps.response[0].index := parked_index[p];
      end;
    end;
  end;
end;

------------------------------------------------------------------------------
-- start states and rules

procedure Reset();
begin
  for p: Port do
    alias ps: port[p] do
      undefine ps.queue;
      ps.count := 0;
      ps.ready := true;
      ps.next := 0;
      ps.head_wait := false;
      ps.head_replay := false;
      ClearS2(p);
      ClearS3(p);
      undefine ps.buffer;
      ps.buffer_count := 0;
      for i: 0..1 do
        ps.response[i].valid := false;
        undefine ps.response[i].index;
      end;
      for i: 0..PROGRAM_MAX-1 do ps.done[i] := false; end;
      ps.losses := 0;
    end;
  end;
  for x: SetIndex do
    for y: WayIndex do
      tag[x][y].valid := false;
      tag[x][y].dirty := false;
      undefine tag[x][y].line;
      undefine data[x][y];
    end;
  end;
  for x: LineIndex do
    for i: WordIndex do
      for b: ByteIndex do
        memory[x][i][b] := 0;
        ghost[x][i][b] := 0;
      end;
    end;
  end;
  for e: MissIndex do FreeMiss(e); end;
  for k: WbIndex do
    wb[k].busy := false;
    undefine wb[k].line;
    undefine wb[k].data;
  end;
  victim := 0;
  seq := SeqIdle;
  undefine seq_entry;
  undefine seq_way;
  flush := FlushOff;
  undefine flush_set;
  undefine flush_snapshot;
  undefine flush_wait;
  undefine covered;
  undefine must_leave;
  undefine flush_wb;
  undefine resting;
end;

ruleset start: Scenario; first_victim: WayIndex do
  startstate "scenario"
  begin
    Reset();
    scenario := start;
    undefine mixed;
    if start = Mixed then
      -- duplicates one of the mixed start states
      for p: Port do
        for i: 0..MIXED_LENGTH-1 do mixed[p][i] := 0; end;
      end;
    end;
    victim := first_victim;
    Preload();
  end;
end;

ruleset c0: MixedChoice; c1: MixedChoice; c2: MixedChoice; c3: MixedChoice do
  startstate "mixed programs"
  begin
    Reset();
    scenario := Mixed;
    mixed[0][0] := c0;
    mixed[0][1] := c1;
    mixed[1][0] := c2;
    mixed[1][1] := c3;
    Preload();
  end;
end;

function Quiescent(): boolean;
begin
  return (forall p: Port do
      port[p].next = Length(p) & port[p].count = 0 & port[p].s3.kind = Empty
      & port[p].buffer_count = 0 & !port[p].response[0].valid
      & !port[p].response[1].valid
    end)
    & (forall e: MissIndex do miss[e].state = MissFree end)
    & (forall k: WbIndex do !wb[k].busy end)
    & seq = SeqIdle & (flush = FlushOff | flush = FlushDone);
end;

function BeatAllowed(event: 0..2*MISS_ENTRIES): boolean;
var e: MissIndex;
begin
  if event = 0 then return true; end;
  if event > MISS_ENTRIES & !ErrorsAllowed() then return false; end;
  e := (event - 1) % MISS_ENTRIES;
  if miss[e].state = MissBeat0 then return true; end;
  return miss[e].state = MissSent
    & forall x: MissIndex do miss[x].state != MissBeat0 end;
end;

function PresentAllowed(p: Port; choice: 0..2): boolean;
begin
  switch choice
  case 0: return true;
  case 1: return port[p].next < Length(p);
  else return PollAllowed(p);
  end;
end;

ruleset present0: 0..2; present1: 0..2; beat_event: 0..2*MISS_ENTRIES;
        ack_event: 0..WB_ENTRIES; flush_write: boolean do
  rule "clock"
    PresentAllowed(0, present0) & PresentAllowed(1, present1)
    & BeatAllowed(beat_event)
    & (ack_event = 0 | wb[ack_event - 1].busy)
    & (!flush_write | (FlushAllowed() & flush = FlushOff))
    & !Quiescent()
  ==>
  begin
    undefine resting;
    Clock(present0, present1, beat_event, ack_event, flush_write);
  end;
end;

-- a drained pipeline with every program done rests here
rule "rest"
  Quiescent()
==>
begin
  resting := isundefined(resting) ? true : !resting;
end;

------------------------------------------------------------------------------
-- properties

invariant "a set holds a line at most once"
  forall x: SetIndex do
    tag[x][0].valid & tag[x][1].valid -> tag[x][0].line != tag[x][1].line
  end;

invariant "a word has at most one store buffer entry"
  !CANCEL_OLDER_ENTRY |
  forall p: Port do forall i: BufferIndex do forall q: Port do forall j: BufferIndex do
    (p = q & i = j) | i >= port[p].buffer_count | j >= port[q].buffer_count
    | port[p].buffer[i].line != port[q].buffer[j].line
    | port[p].buffer[i].word != port[q].buffer[j].word
  end end end end;

invariant "a store buffer entry names the line in its way"
  forall p: Port do forall i: BufferIndex do
    i >= port[p].buffer_count
    | (tag[SetOf(port[p].buffer[i].line)][port[p].buffer[i].way].valid
       & tag[SetOf(port[p].buffer[i].line)][port[p].buffer[i].way].line
         = port[p].buffer[i].line)
  end end;

invariant "a line has at most one write-back entry"
  forall k1: WbIndex do forall k2: WbIndex do
    k1 = k2 | !wb[k1].busy | !wb[k2].busy | wb[k1].line != wb[k2].line
  end end;

invariant "a missing line is not cached"
  forall e: MissIndex do
    miss[e].state = MissFree
    | forall y: WayIndex do
        !tag[SetOf(miss[e].access.line)][y].valid
        | tag[SetOf(miss[e].access.line)][y].line != miss[e].access.line
      end
  end;

-- The latest value of every word lives in a store buffer entry, else in the
-- cache, else in a write-back entry, else in memory.
function Buffered(x: LineIndex; i: WordIndex): boolean;
begin
  return exists p: Port do exists j: BufferIndex do
    j < port[p].buffer_count & port[p].buffer[j].line = x & port[p].buffer[j].word = i
  end end;
end;

function BufferedLatest(x: LineIndex; i: WordIndex): boolean;
begin
  return exists p: Port do exists j: BufferIndex do
    j < port[p].buffer_count & port[p].buffer[j].line = x & port[p].buffer[j].word = i
    & port[p].buffer[j].data = ghost[x][i]
  end end;
end;

function WordLatest(x: LineIndex; i: WordIndex): boolean;
begin
  if Buffered(x, i) then return BufferedLatest(x, i); end;
  for y: WayIndex do
    if tag[SetOf(x)][y].valid then
      if tag[SetOf(x)][y].line = x then
        return data[SetOf(x)][y][i] = ghost[x][i];
      end;
    end;
  end;
  for k: WbIndex do
    if wb[k].busy then
      if wb[k].line = x then return wb[k].data[i] = ghost[x][i]; end;
    end;
  end;
  return memory[x][i] = ghost[x][i];
end;

invariant "every store is kept"
  forall x: LineIndex do forall i: WordIndex do WordLatest(x, i) end end;

-- a clean line with no dirty bit on its way in a buffer matches memory
invariant "a clean line matches memory"
  forall x: SetIndex do forall y: WayIndex do
    !tag[x][y].valid | tag[x][y].dirty
    | (exists p: Port do exists j: BufferIndex do
         j < port[p].buffer_count & port[p].buffer[j].line = tag[x][y].line
         & port[p].buffer[j].make_dirty
       end end)
    | memory[tag[x][y].line] = ghost[tag[x][y].line]
  end end;

invariant "a waiting fill starts within the limit"
  forall e: MissIndex do
    !InFillBuffer(e) | isundefined(miss[e].wait) | miss[e].wait <= WAIT_LIMIT
  end;

invariant "an S1 access loses to the other port at most twice running"
  forall q: Port do port[q].losses <= LOSS_LIMIT end;

invariant "a flush walk claims each set within the limit"
  flush != FlushWalk | isundefined(flush_wait) | flush_wait <= WAIT_LIMIT;

invariant "every accepted access is answered"
  !Quiescent() | forall p: Port do forall i: 0..PROGRAM_MAX-1 do
    i >= Length(p) | port[p].done[i]
  end end;

------------------------------------------------------------------------------
-- events that the scenarios must reach

cover "store buffer full"
  exists p: Port do port[p].buffer_count = BUFFER_DEPTH end;

cover "input queue holds four accesses"
  exists p: Port do port[p].count = QUEUE_DEPTH end;

cover "replay slot waits on a miss"
  exists p: Port do port[p].head_wait end;

cover "both miss entries busy"
  forall e: MissIndex do miss[e].state != MissFree end;

cover "dirty victim read out"
  seq = SeqFillReadOut;

cover "miss request held by a write-back"
  exists e: MissIndex do miss[e].state = MissHeld & WbHolds(miss[e].access.line) end;

cover "fill in error"
  exists e: MissIndex do miss[e].state = MissFull & miss[e].failed end;

cover "fill waits on a store buffer entry"
  exists e: MissIndex do miss[e].state = MissFull & !miss[e].failed & seq = SeqIdle
    & (BufferNames(0, SetOf(miss[e].access.line)) | BufferNames(1, SetOf(miss[e].access.line)))
  end;

cover "flush walk waits on a store buffer entry"
  flush = FlushWalk & (BufferNames(0, flush_set) | BufferNames(1, flush_set));

cover "flush waits on a parked access"
  flush = FlushWaitMisses & exists e: MissIndex do flush_snapshot[e] end;

cover "flush done"
  flush = FlushDone;

cover "fill starts before its last beat"
  seq != SeqIdle & (seq = SeqFillReadOut | seq = SeqFillInstall)
  & miss[seq_entry].state = MissBeat0;

cover "fill in error after its tag read"
  (seq = SeqFillReadOut | seq = SeqFillInstall) & miss[seq_entry].failed;

cover "port 1 goes first after a hold"
  port[1].losses > 0;

cover "store forwarded from the other port's S3"
  exists p: Port do port[p].s2_valid & port[p].s2_hit
    & port[1 - p].s3.kind = StoreHit
    & port[1 - p].s3.access.line = port[p].queue[port[p].s2_slot].line
    & port[1 - p].s3.access.word = port[p].queue[port[p].s2_slot].word
  end;

cover "two ports store into one way's tags"
  port[0].buffer_count > 0 & port[1].buffer_count > 0
  & port[0].buffer[0].make_dirty & port[1].buffer[0].make_dirty
  & port[0].buffer[0].way = port[1].buffer[0].way;
