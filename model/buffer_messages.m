-- ============================================================================
-- buffer_messages.m  write-buffer messages and entry states
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------

-- Every switch is true for the design. A false switch removes one rule so
-- that the properties can be seen to fail.
const
  BURSTS           : 2;
  ENTRIES          : 2;
  WRITES           : 2;
  READS            : 2;
  IDS              : 2;
  STAGED_BURSTS    : 2;
  COMMANDS         : 4;

  W_STAGING        : true;
  DRAIN_CLOSES     : true;
  YOUNGEST_MATCH   : true;
  OLDEST_DRAIN     : true;
  FORWARD_HOLD     : true;
  OLDER_FORWARDS   : true;
  READ_WRITE_ORDER : true;
  FORWARD_ORDER    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- A burst holds one value per beat. Value k is the data of write k and 0 is
-- the initial memory content, so a larger value is always the newer one.
type
  BurstId      : scalarset(BURSTS);
  EntryId      : scalarset(ENTRIES);
  WriteId      : 1..WRITES;
  WriteCount   : 0..WRITES;
  ReadId       : 1..READS;
  ReadCount    : 0..READS;
  AxiId        : scalarset(IDS);
  Beat         : 0..1;
  Value        : 0..WRITES;
  CommandIndex : 1..COMMANDS;
  CommandCount : 0..COMMANDS;

  BeatValues   : array [Beat] of Value;
  BeatFlags    : array [Beat] of boolean;

  EntryState   : enum { FREE, FILLING, VALID, MERGING, DRAINING };
  ReadPhase    : enum { RD_IDLE, RD_WAIT, RD_MISS, RD_FORWARD, RD_ISSUED, RD_DONE };
  CommandKind  : enum { CMD_READ, CMD_WRITE };

  Entry : record
    state    : EntryState;
    burst    : BurstId;
    owner    : WriteId;
    data     : BeatValues;
    strobe   : BeatFlags;
    writing  : boolean;
    writer   : WriteId;
    urgent   : boolean;
    accepted : boolean;
    drained  : boolean;
    forwards : ReadCount;
  end;

  Write : record
    burst  : BurstId;
    strobe : BeatFlags;
    entry  : EntryId;
  end;

  Read : record
    phase   : ReadPhase;
    burst   : BurstId;
    id      : AxiId;
    entry   : EntryId;
    buffer  : boolean;
    floor   : BeatValues;
    data    : BeatValues;
    present : boolean;
  end;

  Command : record
    kind      : CommandKind;
    burst     : BurstId;
    read      : ReadId;
    owner     : WriteId;
    entry     : EntryId;
    loaded    : boolean;
    performed : boolean;
    data      : BeatValues;
    strobe    : BeatFlags;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  batching    : boolean;
  holding     : boolean;
  entries     : array [EntryId] of Entry;
  writes      : array [WriteId] of Write;
  reads       : array [ReadId] of Read;
  awCount     : WriteCount;
  wCount      : WriteCount;
  placed      : WriteCount;
  written     : WriteCount;
  arCount     : ReadCount;
  tokenCount  : ReadCount;
  tokens      : array [ReadId] of ReadId;
  queueCount  : CommandCount;
  queue       : array [CommandIndex] of Command;
  memory      : array [BurstId] of BeatValues;

-- ----------------------------------------------------------------------------
-- Tag lookups
-- ----------------------------------------------------------------------------

function Older(a : EntryId; b : EntryId) : boolean;
begin
  return entries[a].owner < entries[b].owner;
end;

function ReadMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return entries[e].state != FREE & entries[e].burst = burst;
end;

function WriteMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return entries[e].state != FREE & entries[e].burst = burst
    & (entries[e].state != DRAINING | !DRAIN_CLOSES);
end;

function DrainMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return entries[e].state = DRAINING & entries[e].burst = burst;
end;

function Open(e : EntryId) : boolean;
begin
  return entries[e].state = VALID | entries[e].state = MERGING;
end;

function AnyReadMatch(burst : BurstId) : boolean;
begin
  return exists e : EntryId do ReadMatch(e, burst) end;
end;

function AnyWriteMatch(burst : BurstId) : boolean;
begin
  return exists e : EntryId do WriteMatch(e, burst) end;
end;

function AnyDrainMatch(burst : BurstId) : boolean;
begin
  return exists e : EntryId do DrainMatch(e, burst) end;
end;

function AnyFree() : boolean;
begin
  return exists e : EntryId do entries[e].state = FREE end;
end;

-- The searches below are called only when a candidate exists.

function MatchForRead(burst : BurstId) : EntryId;
var
  found : EntryId;
  any   : boolean;
begin
  any := false;
  for e : EntryId do
    if ReadMatch(e, burst) then
      if !any then
        found := e;
        any := true;
      elsif YOUNGEST_MATCH & Older(found, e) then
        found := e;
      elsif !YOUNGEST_MATCH & Older(e, found) then
        found := e;
      endif;
    endif;
  endfor;
  return found;
end;

function MatchForWrite(burst : BurstId) : EntryId;
var
  found : EntryId;
  any   : boolean;
begin
  any := false;
  for e : EntryId do
    if WriteMatch(e, burst) then
      if !any then
        found := e;
        any := true;
      elsif Older(found, e) then
        found := e;
      endif;
    endif;
  endfor;
  return found;
end;

function YoungestDraining(burst : BurstId) : EntryId;
var
  found : EntryId;
  any   : boolean;
begin
  any := false;
  for e : EntryId do
    if DrainMatch(e, burst) then
      if !any then
        found := e;
        any := true;
      elsif Older(found, e) then
        found := e;
      endif;
    endif;
  endfor;
  return found;
end;

function Full(e : EntryId) : boolean;
begin
  return entries[e].strobe[0] & entries[e].strobe[1];
end;

function OldestOpen(e : EntryId) : boolean;
begin
  return Open(e) & !exists o : EntryId do Open(o) & Older(o, e) end;
end;

-- ----------------------------------------------------------------------------
-- Drain requests
-- ----------------------------------------------------------------------------

procedure MakeUrgent(target : EntryId);
begin
  entries[target].urgent := true;
  for e : EntryId do
    if entries[e].state = DRAINING & entries[e].burst = entries[target].burst
       & !entries[e].accepted & Older(e, target) then
      entries[e].urgent := true;
    endif;
  endfor;
end;

procedure StartDrain(e : EntryId; urgent : boolean);
begin
  entries[e].state := DRAINING;
  entries[e].urgent := false;
  entries[e].accepted := false;
  entries[e].drained := false;
  if urgent then
    MakeUrgent(e);
  endif;
end;

function BatchActive() : boolean;
begin
  return batching | !AnyFree();
end;

-- ----------------------------------------------------------------------------
-- Message delivery
-- ----------------------------------------------------------------------------

-- Each delivery checks that the receiving entry is in a state that expects
-- the message. Anything else is a protocol error.

procedure DeliverBeats(e : EntryId; k : WriteId);
begin
  alias entry : entries[e] do
    if !(entry.state = FILLING | entry.state = MERGING | entry.state = DRAINING)
       | !entry.writing then
      error "write beats reached an entry that does not expect them";
    endif;
    if entry.writer != k then
      error "write beats reached an entry that waits for another write";
    endif;
    for b : Beat do
      if writes[k].strobe[b] then
        entry.data[b] := k;
        entry.strobe[b] := true;
      endif;
    endfor;
    entry.writing := false;
    undefine entry.writer;
    if entry.state != DRAINING then
      entry.state := VALID;
    endif;
  endalias;
end;

procedure DeliverForward(e : EntryId; r : ReadId);
begin
  alias entry : entries[e] do
    if entry.state = FREE | entry.state = FILLING then
      error "forward read reached an entry that holds no data";
    endif;
    if entry.burst != reads[r].burst | entry.forwards = 0 then
      error "forward read reached an entry that was reused";
    endif;
    reads[r].data := entry.data;
    reads[r].present := true;
    entry.forwards := entry.forwards - 1;
  endalias;
end;

procedure DeliverAcceptance(e : EntryId);
begin
  alias entry : entries[e] do
    if entry.state != DRAINING | entry.accepted | entry.writing then
      error "drain acceptance reached an entry that is not waiting for it";
    endif;
    entry.accepted := true;
    entry.urgent := false;
  endalias;
  for r : ReadId do
    if reads[r].phase = RD_WAIT then
      if reads[r].entry = e then
        reads[r].phase := RD_MISS;
        undefine reads[r].entry;
      endif;
    endif;
  endfor;
end;

procedure DeliverDrainRead(e : EntryId; c : CommandIndex);
begin
  alias entry : entries[e] do
    if entry.state != DRAINING | !entry.accepted | entry.drained then
      error "drain read reached an entry that is not draining";
    endif;
    if entry.owner != queue[c].owner then
      error "drain read reached an entry that was reused";
    endif;
    queue[c].data := entry.data;
    queue[c].strobe := entry.strobe;
    queue[c].loaded := true;
    entry.drained := true;
  endalias;
end;

procedure DeliverReturn(r : ReadId; c : CommandIndex);
begin
  if reads[r].phase != RD_ISSUED | reads[r].buffer | reads[r].present then
    error "read return reached a read that does not wait for memory";
  endif;
  reads[r].data := queue[c].data;
  reads[r].present := true;
end;

-- ----------------------------------------------------------------------------
-- Back end queue
-- ----------------------------------------------------------------------------

procedure Remove(c : CommandIndex);
begin
  for i : CommandIndex do
    if i >= c & i < queueCount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queueCount];
  queueCount := queueCount - 1;
end;

function EarlierWrite(c : CommandIndex) : boolean;
begin
  return exists i : CommandIndex do
    i < c & queue[i].kind = CMD_WRITE & queue[i].burst = queue[c].burst
  end;
end;

function EarlierRead(c : CommandIndex) : boolean;
begin
  return exists i : CommandIndex do
    i < c & queue[i].kind = CMD_READ & queue[i].burst = queue[c].burst
    & !queue[i].performed
  end;
end;

-- ----------------------------------------------------------------------------
-- Read lookup
-- ----------------------------------------------------------------------------

procedure WaitFor(r : ReadId; e : EntryId);
begin
  reads[r].phase := RD_WAIT;
  reads[r].entry := e;
  MakeUrgent(e);
end;

procedure Lookup(r : ReadId);
var
  hit   : EntryId;
  drain : EntryId;
begin
  if !AnyReadMatch(reads[r].burst) then
    reads[r].phase := RD_MISS;
    return;
  endif;

  -- Youngest matching entry decides
  hit := MatchForRead(reads[r].burst);
  switch entries[hit].state
  case VALID, MERGING:
    if Full(hit) then
      reads[r].phase := RD_FORWARD;
      reads[r].entry := hit;
      entries[hit].forwards := entries[hit].forwards + 1;
    else
      StartDrain(hit, true);
      WaitFor(r, hit);
    endif;
  case DRAINING:
    if entries[hit].accepted then
      reads[r].phase := RD_MISS;
    else
      WaitFor(r, hit);
    endif;
  case FILLING:
    if AnyDrainMatch(reads[r].burst) then
      drain := YoungestDraining(reads[r].burst);
      if !entries[drain].accepted then
        WaitFor(r, drain);
        return;
      endif;
    endif;
    reads[r].phase := RD_MISS;
  else
    error "read lookup matched a free entry";
  endswitch;
end;

function UnissuedOlder(r : ReadId) : boolean;
begin
  return exists o : ReadId do
    o < r
    & (reads[o].phase = RD_WAIT | reads[o].phase = RD_MISS
       | reads[o].phase = RD_FORWARD)
    & reads[o].id = reads[r].id
  end;
end;

function Position(r : ReadId) : ReadCount;
begin
  for t : ReadId do
    if t <= tokenCount then
      if tokens[t] = r then
        return t;
      endif;
    endif;
  endfor;
  return 0;
end;

function Outstanding() : boolean;
begin
  return exists r : ReadId do
    r <= arCount & reads[r].phase != RD_DONE
  end;
end;

function Finished() : boolean;
begin
  return arCount = READS & written = WRITES
    & forall r : ReadId do reads[r].phase = RD_DONE end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset batch : boolean; hold : boolean do
  startstate "reset"
  begin
    batching := batch;
    holding := hold;
    for e : EntryId do
      undefine entries[e];
      entries[e].state := FREE;
    endfor;
    undefine writes;
    for r : ReadId do
      undefine reads[r];
      reads[r].phase := RD_IDLE;
    endfor;
    awCount := 0;
    wCount := 0;
    placed := 0;
    written := 0;
    arCount := 0;
    tokenCount := 0;
    undefine tokens;
    queueCount := 0;
    undefine queue;
    for b : BurstId do
      memory[b][0] := 0;
      memory[b][1] := 0;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Master
-- ----------------------------------------------------------------------------

-- A master that holds W until every read it has issued has its R is legal
-- AXI. Any other master sends W with the AW whenever W order and staging
-- room allow.
ruleset burst : BurstId; lower : boolean; upper : boolean do
  rule "AW handshake"
    awCount < WRITES & (lower | upper)
  ==>
  var
    k : WriteId;
  begin
    k := awCount + 1;
    writes[k].burst := burst;
    writes[k].strobe[0] := lower;
    writes[k].strobe[1] := upper;
    awCount := k;
    if W_STAGING & !holding & wCount = k - 1
       & wCount - written < STAGED_BURSTS then
      wCount := k;
    endif;
  end;
endruleset;

rule "W handshake"
  wCount < awCount
  & (W_STAGING -> wCount - written < STAGED_BURSTS)
  & (!W_STAGING -> placed = wCount + 1)
  & (!holding | !Outstanding())
==>
begin
  wCount := wCount + 1;
end;

ruleset burst : BurstId; id : AxiId do
  rule "AR handshake"
    arCount < READS
  ==>
  var
    r : ReadId;
  begin
    r := arCount + 1;
    arCount := r;
    reads[r].burst := burst;
    reads[r].id := id;
    reads[r].present := false;

    -- Floor from acknowledged writes
    for b : Beat do
      reads[r].floor[b] := 0;
      for k : WriteId do
        if k <= written & writes[k].burst = burst & writes[k].strobe[b] then
          reads[r].floor[b] := k;
        endif;
      endfor;
    endfor;

    Lookup(r);
  end;
endruleset;

-- A returned read is kept only while a later read of its ID and burst may
-- still compare against it.
procedure Forget();
begin
  for o : ReadId do
    if reads[o].phase = RD_DONE & !isundefined(reads[o].id) then
      if !exists x : ReadId do
           x > o & (x > arCount
                    | (reads[x].phase != RD_DONE & reads[x].id = reads[o].id
                       & reads[x].burst = reads[o].burst)) end then
        undefine reads[o];
        reads[o].phase := RD_DONE;
      endif;
    endif;
  endfor;
end;

rule "R handshake"
  tokenCount > 0 & reads[tokens[1]].present
==>
var
  r : ReadId;
begin
  r := tokens[1];

  -- Data checks
  for b : Beat do
    assert reads[r].data[b] >= reads[r].floor[b]
      "read returned data older than a write acknowledged before its AR";
    if reads[r].data[b] != 0 then
      assert reads[r].data[b] <= awCount
             & writes[reads[r].data[b]].burst = reads[r].burst
             & writes[reads[r].data[b]].strobe[b]
        "read returned data that was never written to its burst";
    endif;
  endfor;

  -- Same-ID order
  for o : ReadId do
    if o < r then
      if reads[o].phase != RD_DONE then
        assert reads[o].id != reads[r].id "same-ID reads returned out of AR order";
      elsif !isundefined(reads[o].id) then
        if reads[o].id = reads[r].id & reads[o].burst = reads[r].burst then
          for b : Beat do
            assert reads[o].data[b] <= reads[r].data[b]
              "same-ID reads of one burst saw new data and then old data";
          endfor;
        endif;
      endif;
    endif;
  endfor;

  -- Retire the token
  reads[r].phase := RD_DONE;
  undefine reads[r].floor;
  undefine reads[r].buffer;
  undefine reads[r].present;
  Forget();
  for t : ReadId do
    if t < tokenCount then
      tokens[t] := tokens[t + 1];
    endif;
  endfor;
  undefine tokens[tokenCount];
  tokenCount := tokenCount - 1;
end;

-- ----------------------------------------------------------------------------
-- Write intake
-- ----------------------------------------------------------------------------

-- Writes are placed in AW order, one at a time. B follows the beats at once
-- because B leaves in AW order with BREADY held high.
function ReadyToPlace() : boolean;
begin
  return placed = written & placed < awCount
    & (W_STAGING -> placed < wCount);
end;

rule "merge"
  ReadyToPlace() & AnyWriteMatch(writes[placed + 1].burst)
==>
var
  k   : WriteId;
  hit : EntryId;
begin
  k := placed + 1;
  hit := MatchForWrite(writes[k].burst);
  if entries[hit].state = VALID then
    entries[hit].state := MERGING;
  endif;
  entries[hit].writing := true;
  entries[hit].writer := k;
  writes[k].entry := hit;
  placed := k;
end;

ruleset f : EntryId do
  rule "allocate"
    ReadyToPlace() & !AnyWriteMatch(writes[placed + 1].burst)
    & entries[f].state = FREE
  ==>
  var
    k : WriteId;
  begin
    k := placed + 1;
    entries[f].state := FILLING;
    entries[f].burst := writes[k].burst;
    entries[f].owner := k;
    entries[f].strobe[0] := false;
    entries[f].strobe[1] := false;
    entries[f].forwards := 0;
    entries[f].writing := true;
    entries[f].writer := k;
    writes[k].entry := f;
    placed := k;
  end;
endruleset;

rule "write beats and B"
  written < placed & written < wCount
==>
var
  k : WriteId;
begin
  k := written + 1;
  DeliverBeats(writes[k].entry, k);
  undefine writes[k].entry;
  written := k;
end;

-- ----------------------------------------------------------------------------
-- Drain engine
-- ----------------------------------------------------------------------------

-- Batches take the oldest open entry. Without watermark batches only a full
-- buffer forces one.
ruleset e : EntryId do
  rule "batch drain"
    BatchActive() & OldestOpen(e)
  ==>
  begin
    StartDrain(e, false);
  end;
endruleset;

ruleset e : EntryId do
  rule "drain command accepted"
    entries[e].state = DRAINING & !entries[e].accepted & !entries[e].writing
    & (entries[e].urgent | BatchActive())
    & queueCount < COMMANDS
    & (OLDEST_DRAIN -> !exists o : EntryId do
         entries[o].state = DRAINING & entries[o].burst = entries[e].burst
         & !entries[o].accepted & Older(o, e) end)
    & (OLDER_FORWARDS -> !exists o : EntryId do
         entries[o].state != FREE & entries[o].burst = entries[e].burst
         & entries[o].forwards > 0 & Older(o, e) end)
  ==>
  begin
    -- Drain order
    assert !exists o : EntryId do
             entries[o].state = DRAINING & entries[o].burst = entries[e].burst
             & !entries[o].accepted & Older(o, e) end
      "drains of one burst reached the back end out of age order";

    -- Write command to the back end
    queueCount := queueCount + 1;
    undefine queue[queueCount];
    queue[queueCount].kind := CMD_WRITE;
    queue[queueCount].burst := entries[e].burst;
    queue[queueCount].owner := entries[e].owner;
    queue[queueCount].entry := e;
    queue[queueCount].loaded := false;

    DeliverAcceptance(e);
  end;

  rule "free entry"
    entries[e].state = DRAINING & entries[e].accepted & entries[e].drained
    & (FORWARD_HOLD -> entries[e].forwards = 0)
  ==>
  begin
    undefine entries[e];
    entries[e].state := FREE;
  end;
endruleset;

-- Write data leaves in write-command order, read from the entry that owns
-- the oldest command still without data.
rule "drain data"
  exists c : CommandIndex do
    c <= queueCount & queue[c].kind = CMD_WRITE & !queue[c].loaded end
==>
var
  first : CommandCount;
begin
  first := 0;
  for c : CommandIndex do
    if first = 0 & c <= queueCount then
      if queue[c].kind = CMD_WRITE & !queue[c].loaded then
        first := c;
      endif;
    endif;
  endfor;
  DeliverDrainRead(queue[first].entry, first);
end;

-- ----------------------------------------------------------------------------
-- Read issue and forwarding
-- ----------------------------------------------------------------------------

ruleset r : ReadId do
  rule "read issued"
    (reads[r].phase = RD_MISS | reads[r].phase = RD_FORWARD)
    & !UnissuedOlder(r)
    & (reads[r].phase = RD_MISS -> queueCount < COMMANDS)
  ==>
  begin
    -- Miss to the back end
    if reads[r].phase = RD_MISS then
      queueCount := queueCount + 1;
      undefine queue[queueCount];
      queue[queueCount].kind := CMD_READ;
      queue[queueCount].burst := reads[r].burst;
      queue[queueCount].read := r;
      queue[queueCount].performed := false;
      reads[r].buffer := false;
    else
      reads[r].buffer := true;
    endif;

    -- Return token
    reads[r].phase := RD_ISSUED;
    tokenCount := tokenCount + 1;
    tokens[tokenCount] := r;
  end;

  -- Forward reads take the bank read port in token order. Otherwise a
  -- merge between two same-ID forwards can give the first read new data and
  -- the second old data.
  rule "forward data read"
    reads[r].phase = RD_ISSUED & reads[r].buffer & !reads[r].present
    & (FORWARD_ORDER -> !exists t : ReadId do
         t < Position(r) & t <= tokenCount & reads[tokens[t]].buffer
         & !reads[tokens[t]].present end)
  ==>
  begin
    DeliverForward(reads[r].entry, r);
    undefine reads[r].entry;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Back end
-- ----------------------------------------------------------------------------

-- Within the contract the back end may perform commands in any order, so
-- each allowed command is a separate choice. Reads return in command order.
ruleset c : CommandIndex do
  rule "back end performs write"
    c <= queueCount & queue[c].kind = CMD_WRITE & queue[c].loaded
    & !EarlierWrite(c)
    & (READ_WRITE_ORDER -> !EarlierRead(c))
  ==>
  begin
    for b : Beat do
      if queue[c].strobe[b] then
        memory[queue[c].burst][b] := queue[c].data[b];
      endif;
    endfor;
    Remove(c);
  end;

  rule "back end performs read"
    c <= queueCount & queue[c].kind = CMD_READ & !queue[c].performed
    & !EarlierWrite(c)
  ==>
  begin
    queue[c].data := memory[queue[c].burst];
    queue[c].performed := true;
  end;
endruleset;

rule "back end returns read"
  exists c : CommandIndex do
    c <= queueCount & queue[c].kind = CMD_READ & queue[c].performed
    & !exists i : CommandIndex do i < c & queue[i].kind = CMD_READ end
  end
==>
var
  first : CommandCount;
begin
  first := 0;
  for c : CommandIndex do
    if first = 0 & c <= queueCount then
      if queue[c].kind = CMD_READ then
        first := c;
      endif;
    endif;
  endfor;
  DeliverReturn(queue[first].read, first);
  Remove(first);
end;

-- A finished run stays in place, so that only a real hang is reported as a
-- deadlock.
rule "finished"
  Finished()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Ownership
invariant "two open entries for one burst"
  forall e : EntryId do
    forall o : EntryId do
      (e != o & entries[e].state != FREE & entries[o].state != FREE
       & entries[e].state != DRAINING & entries[o].state != DRAINING)
      -> entries[e].burst != entries[o].burst
    end
  end;

invariant "entry reused while a forward is pending"
  forall r : ReadId do
    ((reads[r].phase = RD_FORWARD)
     | (reads[r].phase = RD_ISSUED & reads[r].buffer & !reads[r].present))
    -> (entries[reads[r].entry].state != FREE
        & entries[reads[r].entry].state != FILLING
        & entries[reads[r].entry].burst = reads[r].burst
        & entries[reads[r].entry].forwards > 0)
  end;

invariant "entry reused while its drain is pending"
  forall c : CommandIndex do
    (c <= queueCount & queue[c].kind = CMD_WRITE & !queue[c].loaded)
    -> (entries[queue[c].entry].state = DRAINING
        & entries[queue[c].entry].owner = queue[c].owner)
  end;

-- Progress
liveness "every read and write completes"
  Finished();
