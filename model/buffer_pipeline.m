-- ============================================================================
-- buffer_pipeline.m  write-buffer bank pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------

-- One bank with all its tables. Every switch is true for the design. A false
-- switch removes one rule so that the properties can be seen to fail.
const
  BURSTS                : 1;
  ENTRIES               : 3;
  WRITES                : 3;
  READS                 : 2;
  IDS                   : 1;
  STAGED_BURSTS         : 2;
  PORT_DEPTH            : 2;
  DRAIN_BEATS           : 4;
  COMMANDS              : 5;
  CORRUPT               : 4;

  -- A correct bank is quiet for at most four cycles, from a write's lookup to
  -- its B, while the back end is ready.
  STALL_LIMIT           : 8;

  DRAIN_CLOSES          : true;
  YOUNGEST_MATCH        : true;
  OLDER_FORWARDS        : true;
  SAME_ID_LINK          : true;
  ROW_COLLISION         : true;
  WAKE_BYPASS           : true;
  READ_WRITE_ORDER      : true;
  FIRST_WRITE_ENDS_FILL : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- A beat holds one value. Value k is the data of write k, 0 the initial
-- memory content and CORRUPT what the macro returns on a row collision.
type
  BurstId      : scalarset(BURSTS);
  EntryId      : scalarset(ENTRIES);
  EntryIndex   : 1..ENTRIES;
  EntryCount   : 0..ENTRIES;
  AxiId        : scalarset(IDS);
  WriteId      : 1..WRITES;
  WriteCount   : 0..WRITES;
  ReadId       : 1..READS;
  ReadCount    : 0..READS;
  Beat         : 0..1;
  Value        : 0..CORRUPT;
  PortIndex    : 1..PORT_DEPTH;
  PortCount    : 0..PORT_DEPTH;
  DrainIndex   : 1..DRAIN_BEATS;
  DrainCount   : 0..DRAIN_BEATS;
  CommandIndex : 1..COMMANDS;
  CommandCount : 0..COMMANDS;

  BeatValues   : array [Beat] of Value;
  BeatFlags    : array [Beat] of boolean;

  EntryState   : enum { FREE, FILLING, VALID, MERGING, DRAINING };
  ReadPhase    : enum { RD_IDLE, RD_LOOKUP, RD_LOOKED, RD_QUEUED, RD_ISSUED, RD_DONE };
  HitKind      : enum { MISS, FORWARD, WAIT };
  CommandKind  : enum { CMD_READ, CMD_WRITE };

  Tag : record
    state    : EntryState;
    burst    : BurstId;
    owner    : WriteId;
    full     : BeatFlags;
    forwards : ReadCount;
    writing  : 0..2;
    urgent   : boolean;
    issued   : boolean;
    accepted : boolean;
    drained  : BeatFlags;
  end;

  Write : record
    burst  : BurstId;
    strobe : BeatFlags;
  end;

  Read : record
    phase   : ReadPhase;
    burst   : BurstId;
    id      : AxiId;
    kind    : HitKind;
    entry   : EntryId;
    floor   : BeatValues;
    data    : BeatValues;
    present : BeatFlags;
    sent    : BeatFlags;
  end;

  WriteStage : record
    valid  : boolean;
    write  : WriteId;
    entry  : EntryId;
    strobe : BeatFlags;
  end;

  PortSlot : record
    kind  : CommandKind;
    read  : ReadId;
    entry : EntryId;
  end;

  DrainSlot : record
    owner  : WriteId;
    beat   : Beat;
    data   : Value;
    strobe : boolean;
  end;

  Command : record
    kind      : CommandKind;
    burst     : BurstId;
    read      : ReadId;
    owner     : WriteId;
    beats     : 0..2;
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

  -- tag array and macros
  tags        : array [EntryId] of Tag;
  macroData   : array [EntryId] of BeatValues;
  macroStrobe : array [EntryId] of BeatFlags;

  -- master
  writes      : array [WriteId] of Write;
  reads       : array [ReadId] of Read;
  awCount     : WriteCount;
  wCount      : WriteCount;
  arCount     : ReadCount;
  bCount      : WriteCount;

  -- write intake
  awSkid      : WriteCount;
  placed      : WriteCount;
  m0Stage     : WriteStage;
  m1Stage     : WriteStage;
  fullStage   : WriteStage;
  strobeRead  : BeatFlags;
  bPending    : WriteCount;

  -- return tracker and bank read port
  tokenCount  : ReadCount;
  tokens      : array [ReadId] of ReadId;
  drainTurn   : boolean;

  -- command port and drain data
  portCount   : PortCount;
  port        : array [PortIndex] of PortSlot;
  drainCount  : DrainCount;
  drainFifo   : array [DrainIndex] of DrainSlot;
  orderCount  : EntryCount;
  drainOrder  : array [EntryIndex] of EntryId;

  -- back end
  queueCount  : CommandCount;
  queue       : array [CommandIndex] of Command;
  dataCount   : DrainCount;
  dataFifo    : array [DrainIndex] of DrainSlot;
  returning   : boolean;
  memory      : array [BurstId] of BeatValues;

  -- cycles without progress while the back end is ready
  stall       : 0..STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Tag searches
-- ----------------------------------------------------------------------------

function Older(a : EntryId; b : EntryId) : boolean;
begin
  return tags[a].owner < tags[b].owner;
end;

function Open(e : EntryId) : boolean;
begin
  return tags[e].state = VALID | tags[e].state = MERGING;
end;

function ReadMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return tags[e].state != FREE & tags[e].burst = burst;
end;

function WriteMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return tags[e].state != FREE & tags[e].burst = burst
    & (tags[e].state != DRAINING | !DRAIN_CLOSES);
end;

function DrainMatch(e : EntryId; burst : BurstId) : boolean;
begin
  return tags[e].state = DRAINING & tags[e].burst = burst;
end;

function Full(e : EntryId) : boolean;
begin
  return tags[e].full[0] & tags[e].full[1];
end;

function AnyFree() : boolean;
begin
  return exists e : EntryId do tags[e].state = FREE end;
end;

function BatchActive() : boolean;
begin
  return batching | !AnyFree();
end;

-- The searches below are called only when a candidate exists.

function ReadHit(burst : BurstId) : EntryId;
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

function WriteHit(burst : BurstId) : EntryId;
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

-- ----------------------------------------------------------------------------
-- Read queue and command port
-- ----------------------------------------------------------------------------

function Unissued(r : ReadId) : boolean;
begin
  return reads[r].phase = RD_LOOKUP | reads[r].phase = RD_LOOKED
    | reads[r].phase = RD_QUEUED;
end;

function Eligible(r : ReadId) : boolean;
begin
  return (reads[r].phase = RD_LOOKED | reads[r].phase = RD_QUEUED)
    & reads[r].kind != WAIT
    & (SAME_ID_LINK -> !exists o : ReadId do
         o < r & Unissued(o) & reads[o].id = reads[r].id end);
end;

function DrainReady(e : EntryId) : boolean;
begin
  return tags[e].state = DRAINING & !tags[e].issued & tags[e].writing = 0
    & !exists o : EntryId do
        tags[o].state = DRAINING & tags[o].burst = tags[e].burst
        & !tags[o].issued & Older(o, e) end
    & (OLDER_FORWARDS -> !exists o : EntryId do
         tags[o].state != FREE & tags[o].burst = tags[e].burst
         & tags[o].forwards > 0 & Older(o, e) end);
end;

function DrainCandidate(e : EntryId; urgent : boolean) : boolean;
begin
  return DrainReady(e) & tags[e].urgent = urgent
    & !exists o : EntryId do
        DrainReady(o) & tags[o].urgent = urgent & Older(o, e) end;
end;

-- ----------------------------------------------------------------------------
-- Bank read port
-- ----------------------------------------------------------------------------

-- Forward reads are served in token order, drain reads in the order that
-- their commands entered the port.
function ForwardHead() : ReadCount;
begin
  for t : ReadId do
    if t <= tokenCount then
      if reads[tokens[t]].kind = FORWARD
         & !(reads[tokens[t]].present[0] & reads[tokens[t]].present[1]) then
        return tokens[t];
      endif;
    endif;
  endfor;
  return 0;
end;

function ForwardBeat(r : ReadId) : Beat;
begin
  if reads[r].present[0] then
    return 1;
  endif;
  return 0;
end;

function DrainBeat(e : EntryId) : Beat;
begin
  if tags[e].drained[0] then
    return 1;
  endif;
  return 0;
end;

function RowWritten(e : EntryId; b : Beat) : boolean;
begin
  return (b = 0 & m0Stage.valid & m0Stage.entry = e & m0Stage.strobe[0])
    | (b = 1 & m1Stage.valid & m1Stage.entry = e & m1Stage.strobe[1]);
end;

-- ----------------------------------------------------------------------------
-- Back end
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

-- Write beats pair with write commands in command order.
procedure PairData();
var
  done : boolean;
begin
  done := false;
  while !done & dataCount > 0 do
    done := true;
    for c : CommandIndex do
      if done & c <= queueCount then
        if queue[c].kind = CMD_WRITE & queue[c].beats < 2 then
          assert dataFifo[1].owner = queue[c].owner
                 & dataFifo[1].beat = queue[c].beats
            "write data reached the back end out of command order";
          if dataFifo[1].strobe then
            queue[c].data[queue[c].beats] := dataFifo[1].data;
          endif;
          queue[c].strobe[queue[c].beats] := dataFifo[1].strobe;
          queue[c].beats := queue[c].beats + 1;
          for i : DrainIndex do
            if i < dataCount then
              dataFifo[i] := dataFifo[i + 1];
            endif;
          endfor;
          undefine dataFifo[dataCount];
          dataCount := dataCount - 1;
          done := false;
        endif;
      endif;
    endfor;
  endwhile;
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

function ReturnReady() : CommandCount;
begin
  for c : CommandIndex do
    if c <= queueCount then
      if queue[c].kind = CMD_READ then
        if queue[c].performed then
          return c;
        endif;
        return 0;
      endif;
    endif;
  endfor;
  return 0;
end;

function BackEndCanPerform() : boolean;
begin
  return exists c : CommandIndex do
    c <= queueCount
    & ((queue[c].kind = CMD_WRITE & queue[c].beats = 2 & !EarlierWrite(c)
        & (READ_WRITE_ORDER -> !EarlierRead(c)))
       | (queue[c].kind = CMD_READ & !queue[c].performed & !EarlierWrite(c)))
  end;
end;

function WorkOutstanding() : boolean;
begin
  return (exists r : ReadId do
            reads[r].phase != RD_IDLE & reads[r].phase != RD_DONE end)
    | (awSkid != 0 & placed < wCount)
    | m0Stage.valid | m1Stage.valid | fullStage.valid | bPending > 0;
end;

function Finished() : boolean;
begin
  return arCount = READS & bCount = WRITES
    & forall r : ReadId do reads[r].phase = RD_DONE end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure Reset(batch : boolean; hold : boolean);
begin
  batching := batch;
  holding := hold;
  for e : EntryId do
    undefine tags[e];
    tags[e].state := FREE;
    undefine macroData[e];
    undefine macroStrobe[e];
  endfor;
  undefine writes;
  for r : ReadId do
    undefine reads[r];
    reads[r].phase := RD_IDLE;
  endfor;
  awCount := 0;
  wCount := 0;
  arCount := 0;
  bCount := 0;
  awSkid := 0;
  placed := 0;
  undefine m0Stage;
  m0Stage.valid := false;
  undefine m1Stage;
  m1Stage.valid := false;
  undefine fullStage;
  fullStage.valid := false;
  undefine strobeRead;
  bPending := 0;
  tokenCount := 0;
  undefine tokens;
  drainTurn := false;
  portCount := 0;
  undefine port;
  drainCount := 0;
  undefine drainFifo;
  orderCount := 0;
  undefine drainOrder;
  queueCount := 0;
  undefine queue;
  dataCount := 0;
  undefine dataFifo;
  returning := false;
  stall := 0;
  for b : BurstId do
    memory[b][0] := 0;
    memory[b][1] := 0;
  endfor;
end;

ruleset batch : boolean; hold : boolean do
  startstate "reset"
  begin
    Reset(batch, hold);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Master
-- ----------------------------------------------------------------------------

function Outstanding() : boolean;
begin
  return exists r : ReadId do
    r <= arCount & reads[r].phase != RD_DONE
  end;
end;

-- At most one AR and one AW handshake take place in each cycle, so each
-- waits for the stage it fills to be empty. A holding master sends W only
-- when none of its reads is outstanding. Any other master sends W with the
-- AW when W order and staging room allow.
ruleset burst : BurstId; id : AxiId do
  rule "AR handshake"
    arCount < READS
    & !exists r : ReadId do reads[r].phase = RD_LOOKUP end
  ==>
  var
    r : ReadId;
  begin
    r := arCount + 1;
    arCount := r;
    reads[r].phase := RD_LOOKUP;
    reads[r].burst := burst;
    reads[r].id := id;
    for b : Beat do
      reads[r].floor[b] := 0;
      for k : WriteId do
        if k <= bCount & writes[k].burst = burst & writes[k].strobe[b] then
          reads[r].floor[b] := k;
        endif;
      endfor;
      reads[r].present[b] := false;
      reads[r].sent[b] := false;
    endfor;
  end;
endruleset;

ruleset burst : BurstId; lower : boolean; upper : boolean do
  rule "AW handshake"
    awCount < WRITES & awSkid = 0 & (lower | upper)
  ==>
  var
    k : WriteId;
  begin
    k := awCount + 1;
    writes[k].burst := burst;
    writes[k].strobe[0] := lower;
    writes[k].strobe[1] := upper;
    awCount := k;
    awSkid := k;
    if !holding & wCount = k - 1 & wCount - placed < STAGED_BURSTS then
      wCount := k;
    endif;
  end;
endruleset;

rule "W burst staged"
  wCount < awCount & wCount - placed < STAGED_BURSTS
  & (!holding | !Outstanding())
==>
begin
  wCount := wCount + 1;
end;

-- ----------------------------------------------------------------------------
-- Back end between cycles
-- ----------------------------------------------------------------------------

-- Within its contract the back end may perform commands in any order.
ruleset c : CommandIndex do
  rule "back end performs write"
    c <= queueCount & queue[c].kind = CMD_WRITE & queue[c].beats = 2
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

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function BatchCanPick() : boolean;
begin
  return BatchActive() & exists e : EntryId do Open(e) end;
end;

-- Every decision below reads the registers as they stand at the start of the
-- cycle. The updates that follow are what the clock edge loads. An input
-- that cannot matter in a cycle is tried only low.
ruleset cmdReady : boolean; wdReady : boolean; rdValid : boolean; pick : boolean do
  rule "clock"
    !Finished()
    & (cmdReady -> portCount > 0)
    & (wdReady -> drainCount > 0)
    & (rdValid -> !returning & ReturnReady() != 0)
    & (pick -> BatchCanPick())
  ==>
  var
    rOut        : ReadCount;
    rBeat       : Beat;
    rdRead      : CommandCount;
    accepted    : boolean;
    head        : PortSlot;
    wdOut       : boolean;
    fwdRead     : ReadCount;
    fwdBeat     : Beat;
    fwdGo       : boolean;
    drainGo     : boolean;
    contested   : boolean;
    drainEntry  : EntryId;
    drainBeat   : Beat;
    bankValue   : Value;
    lookupWrite : WriteCount;
    lookupMerge : boolean;
    lookupEntry : EntryId;
    lookupRead  : ReadCount;
    hitKind     : HitKind;
    hitEntry    : EntryId;
    hitUrgent   : boolean;
    issueRead   : ReadCount;
    issueDrain  : boolean;
    issueEntry  : EntryId;
    batchEntry  : EntryId;
    batchGo     : boolean;
    freeEntry   : array [EntryId] of boolean;
    bGo         : boolean;
  begin

    -- R output
    rOut := 0;
    if tokenCount > 0 then
      if reads[tokens[1]].present[0] & !reads[tokens[1]].sent[0] then
        rOut := tokens[1];
        rBeat := 0;
      elsif reads[tokens[1]].present[1] & reads[tokens[1]].sent[0] then
        rOut := tokens[1];
        rBeat := 1;
      endif;
    endif;

    -- Read return beat
    rdRead := 0;
    if returning then
      rdRead := ReturnReady();
    elsif rdValid then
      rdRead := ReturnReady();
    endif;

    -- Command port and write data outputs
    accepted := cmdReady & portCount > 0;
    if accepted then
      head := port[1];
    endif;
    wdOut := wdReady & drainCount > 0;

    -- Bank read port
    fwdGo := false;
    drainGo := false;
    fwdRead := ForwardHead();
    if fwdRead != 0 then
      fwdBeat := ForwardBeat(fwdRead);
      fwdGo := !(ROW_COLLISION & RowWritten(reads[fwdRead].entry, fwdBeat));
    endif;
    if orderCount > 0 & drainCount < DRAIN_BEATS then
      drainEntry := drainOrder[1];
      drainBeat := DrainBeat(drainEntry);
      drainGo := !(ROW_COLLISION & RowWritten(drainEntry, drainBeat));
    endif;
    contested := fwdGo & drainGo;
    if contested then
      fwdGo := !drainTurn;
      drainGo := drainTurn;
    endif;

    -- Write lookup
    lookupWrite := 0;
    if !m0Stage.valid & awSkid != 0 & placed < wCount then
      lookupWrite := awSkid;
      if exists e : EntryId do WriteMatch(e, writes[awSkid].burst) end then
        lookupMerge := true;
        lookupEntry := WriteHit(writes[awSkid].burst);
      elsif AnyFree() then
        lookupMerge := false;
        for e : EntryId do
          if tags[e].state = FREE then
            lookupEntry := e;
          endif;
        endfor;
      else
        lookupWrite := 0;
      endif;
    endif;

    -- Read lookup
    lookupRead := 0;
    hitUrgent := false;
    for r : ReadId do
      if reads[r].phase = RD_LOOKUP then
        lookupRead := r;
      endif;
    endfor;
    if lookupRead != 0 then
      hitKind := MISS;
      if exists e : EntryId do ReadMatch(e, reads[lookupRead].burst) end then
        hitEntry := ReadHit(reads[lookupRead].burst);
        switch tags[hitEntry].state
        case VALID, MERGING:
          if Full(hitEntry) then
            hitKind := FORWARD;
          else
            hitKind := WAIT;
            hitUrgent := true;
          endif;
        case DRAINING:
          if !tags[hitEntry].accepted then
            hitKind := WAIT;
            hitUrgent := true;
          endif;
        case FILLING:
          if exists e : EntryId do DrainMatch(e, reads[lookupRead].burst) end then
            hitEntry := YoungestDraining(reads[lookupRead].burst);
            if !tags[hitEntry].accepted then
              hitKind := WAIT;
              hitUrgent := true;
            endif;
          endif;
        endswitch;
      endif;
      if hitKind = WAIT & WAKE_BYPASS & accepted then
        if head.kind = CMD_WRITE & head.entry = hitEntry then
          hitKind := MISS;
          hitUrgent := false;
        endif;
      endif;
    endif;

    -- Command port choice. Urgent drains go first, then batch drains during
    -- a batch, then reads. A forward read needs no port slot.
    issueDrain := false;
    if portCount < PORT_DEPTH then
      for e : EntryId do
        if DrainCandidate(e, true) then
          issueDrain := true;
          issueEntry := e;
        endif;
      endfor;
      if !issueDrain & BatchActive() then
        for e : EntryId do
          if DrainCandidate(e, false) then
            issueDrain := true;
            issueEntry := e;
          endif;
        endfor;
      endif;
    endif;
    issueRead := 0;
    for r : ReadId do
      if issueRead = 0 & Eligible(r) then
        if reads[r].kind = FORWARD
           | (portCount < PORT_DEPTH & !issueDrain) then
          issueRead := r;
        endif;
      endif;
    endfor;

    -- Batch choice of the oldest open entry
    batchGo := false;
    if pick & BatchActive() then
      for e : EntryId do
        if Open(e) & !exists o : EntryId do Open(o) & Older(o, e) end then
          batchEntry := e;
          batchGo := true;
        endif;
      endfor;
    endif;

    bGo := bPending > 0;

    -- Progress check. A cycle counts only when every back-end ready is high,
    -- the back end has nothing it could perform and batches may choose.
    if rOut != 0 | rdRead != 0 | accepted | wdOut | bGo | !WorkOutstanding() then
      stall := 0;
    elsif (cmdReady | portCount = 0) & (wdReady | drainCount = 0)
          & (rdValid | returning | ReturnReady() = 0)
          & (pick | !BatchCanPick()) & !BackEndCanPerform() then
      if stall + 1 = STALL_LIMIT then
        error "reads or writes made no progress with the back end ready";
      endif;
      stall := stall + 1;
    endif;

    -- Entry free
    for e : EntryId do
      freeEntry[e] := tags[e].state = DRAINING & tags[e].accepted
        & tags[e].drained[0] & tags[e].drained[1]
        & tags[e].forwards = 0 & tags[e].writing = 0;
    endfor;

    -- Clock edge

    -- R beat leaves
    if rOut != 0 then
      reads[rOut].sent[rBeat] := true;
      assert reads[rOut].data[rBeat] >= reads[rOut].floor[rBeat]
        "read returned data older than a write acknowledged before its AR";
      if reads[rOut].data[rBeat] != 0 then
        assert reads[rOut].data[rBeat] <= awCount
               & writes[reads[rOut].data[rBeat]].burst = reads[rOut].burst
               & writes[reads[rOut].data[rBeat]].strobe[rBeat]
          "read returned data that was never written to its burst";
      endif;
      for o : ReadId do
        if o < rOut then
          if reads[o].phase != RD_DONE then
            assert reads[o].id != reads[rOut].id
              "same-ID reads returned out of AR order";
          elsif !isundefined(reads[o].id) then
            if reads[o].id = reads[rOut].id & reads[o].burst = reads[rOut].burst then
              assert reads[o].data[rBeat] <= reads[rOut].data[rBeat]
                "same-ID reads of one burst saw new data and then old data";
            endif;
          endif;
        endif;
      endfor;
      if rBeat = 1 then
        reads[rOut].phase := RD_DONE;
        undefine reads[rOut].kind;
        undefine reads[rOut].entry;
        undefine reads[rOut].floor;
        undefine reads[rOut].present;
        undefine reads[rOut].sent;
        for t : ReadId do
          if t < tokenCount then
            tokens[t] := tokens[t + 1];
          endif;
        endfor;
        undefine tokens[tokenCount];
        tokenCount := tokenCount - 1;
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
      endif;
    endif;

    -- Read return beat arrives
    if rdRead != 0 then
      alias read : reads[queue[rdRead].read] do
        if read.phase != RD_ISSUED | read.kind != MISS then
          error "read return reached a read that does not wait for memory";
        endif;
        if !returning then
          read.data[0] := queue[rdRead].data[0];
          read.present[0] := true;
          returning := true;
        else
          read.data[1] := queue[rdRead].data[1];
          read.present[1] := true;
          returning := false;
          Remove(rdRead);
        endif;
      endalias;
    endif;

    -- Bank read port access
    if contested then
      drainTurn := !drainTurn;
    endif;
    if fwdGo then
      alias read : reads[fwdRead] do
        alias tag : tags[read.entry] do
          if tag.state = FREE | tag.state = FILLING | tag.forwards = 0
             | tag.burst != read.burst then
            error "forward read reached an entry that was reused";
          endif;
          bankValue := macroData[read.entry][fwdBeat];
          if !ROW_COLLISION & RowWritten(read.entry, fwdBeat) then
            bankValue := CORRUPT;
          endif;
          read.data[fwdBeat] := bankValue;
          read.present[fwdBeat] := true;
          if fwdBeat = 1 then
            tag.forwards := tag.forwards - 1;
          endif;
        endalias;
      endalias;
    endif;
    if drainGo then
      alias tag : tags[drainEntry] do
        if tag.state != DRAINING | !tag.issued | tag.writing != 0 then
          error "drain read reached an entry that is not draining";
        endif;
        drainCount := drainCount + 1;
        drainFifo[drainCount].owner := tag.owner;
        drainFifo[drainCount].beat := drainBeat;
        drainFifo[drainCount].strobe := macroStrobe[drainEntry][drainBeat];
        if macroStrobe[drainEntry][drainBeat] then
          drainFifo[drainCount].data := macroData[drainEntry][drainBeat];
        endif;
        tag.drained[drainBeat] := true;
      endalias;
      if drainBeat = 1 then
        for i : EntryIndex do
          if i < orderCount then
            drainOrder[i] := drainOrder[i + 1];
          endif;
        endfor;
        undefine drainOrder[orderCount];
        orderCount := orderCount - 1;
      endif;
    endif;

    -- Write data beat leaves
    if wdOut then
      dataCount := dataCount + 1;
      dataFifo[dataCount] := drainFifo[1];
      for i : DrainIndex do
        if i < drainCount then
          drainFifo[i] := drainFifo[i + 1];
        endif;
      endfor;
      undefine drainFifo[drainCount];
      drainCount := drainCount - 1;
    endif;

    -- Command accepted
    if accepted then
      queueCount := queueCount + 1;
      undefine queue[queueCount];
      queue[queueCount].kind := head.kind;
      if head.kind = CMD_WRITE then
        alias tag : tags[head.entry] do
          if tag.state != DRAINING | tag.accepted | !tag.issued then
            error "drain acceptance reached an entry that is not waiting for it";
          endif;
          assert !exists o : EntryId do
                   tags[o].state = DRAINING & tags[o].burst = tag.burst
                   & !tags[o].accepted & Older(o, head.entry) end
            "drains of one burst reached the back end out of age order";
          queue[queueCount].burst := tag.burst;
          queue[queueCount].owner := tag.owner;
          queue[queueCount].beats := 0;
          tag.accepted := true;
          tag.urgent := false;
        endalias;
        for r : ReadId do
          if (reads[r].phase = RD_LOOKED | reads[r].phase = RD_QUEUED)
             & reads[r].kind = WAIT then
            if reads[r].entry = head.entry then
              reads[r].kind := MISS;
              undefine reads[r].entry;
            endif;
          endif;
        endfor;
      else
        queue[queueCount].burst := reads[head.read].burst;
        queue[queueCount].read := head.read;
        queue[queueCount].performed := false;
      endif;
      for i : PortIndex do
        if i < portCount then
          port[i] := port[i + 1];
        endif;
      endfor;
      undefine port[portCount];
      portCount := portCount - 1;
    endif;
    PairData();

    -- B, full flags and macro writes
    if bGo then
      bPending := bPending - 1;
      bCount := bCount + 1;
    endif;
    if fullStage.valid then
      alias tag : tags[fullStage.entry] do
        tag.full := strobeRead;
        tag.writing := tag.writing - 1;
        if tag.writing = 0 & (tag.state = FILLING | tag.state = MERGING) then
          tag.state := VALID;
        elsif tag.state = FILLING & FIRST_WRITE_ENDS_FILL then
          tag.state := MERGING;
        endif;
      endalias;
      bPending := bPending + 1;
    endif;
    fullStage := m1Stage;
    if m1Stage.valid then
      if m1Stage.strobe[1] then
        macroData[m1Stage.entry][1] := m1Stage.write;
      endif;
      strobeRead := macroStrobe[m1Stage.entry];
    else
      undefine strobeRead;
    endif;
    m1Stage := m0Stage;
    if m0Stage.valid then
      if m0Stage.strobe[0] then
        macroData[m0Stage.entry][0] := m0Stage.write;
      endif;
      for b : Beat do
        if m0Stage.strobe[b] then
          macroStrobe[m0Stage.entry][b] := true;
        endif;
      endfor;
    endif;

    -- Write lookup result
    if lookupWrite != 0 then
      alias tag : tags[lookupEntry] do
        if lookupMerge then
          if tag.state = VALID then
            tag.state := MERGING;
          endif;
          tag.writing := tag.writing + 1;
        else
          tag.state := FILLING;
          tag.burst := writes[lookupWrite].burst;
          tag.owner := lookupWrite;
          tag.full[0] := false;
          tag.full[1] := false;
          tag.forwards := 0;
          tag.writing := 1;
          macroStrobe[lookupEntry][0] := false;
          macroStrobe[lookupEntry][1] := false;
        endif;
      endalias;
      m0Stage.valid := true;
      m0Stage.write := lookupWrite;
      m0Stage.entry := lookupEntry;
      m0Stage.strobe := writes[lookupWrite].strobe;
      placed := lookupWrite;
      awSkid := 0;
    else
      undefine m0Stage;
      m0Stage.valid := false;
    endif;

    -- Read lookup result
    if lookupRead != 0 then
      alias read : reads[lookupRead] do
        read.phase := RD_LOOKED;
        read.kind := hitKind;
        if hitKind = FORWARD then
          read.entry := hitEntry;
          tags[hitEntry].forwards := tags[hitEntry].forwards + 1;
        elsif hitKind = WAIT then
          read.entry := hitEntry;
        endif;
      endalias;
      if hitUrgent then
        if tags[hitEntry].state != DRAINING then
          tags[hitEntry].state := DRAINING;
          tags[hitEntry].issued := false;
          tags[hitEntry].accepted := false;
          tags[hitEntry].drained[0] := false;
          tags[hitEntry].drained[1] := false;
        endif;
        tags[hitEntry].urgent := true;
        for e : EntryId do
          if tags[e].state = DRAINING & tags[e].burst = tags[hitEntry].burst
             & !tags[e].accepted & Older(e, hitEntry) then
            tags[e].urgent := true;
          endif;
        endfor;
      endif;
    endif;

    -- Batch choice
    if batchGo then
      if tags[batchEntry].state != DRAINING then
        tags[batchEntry].state := DRAINING;
        tags[batchEntry].urgent := false;
        tags[batchEntry].issued := false;
        tags[batchEntry].accepted := false;
        tags[batchEntry].drained[0] := false;
        tags[batchEntry].drained[1] := false;
      endif;
    endif;

    -- Issue into the command port and the return tracker
    if issueDrain then
      portCount := portCount + 1;
      port[portCount].kind := CMD_WRITE;
      port[portCount].entry := issueEntry;
      tags[issueEntry].issued := true;
      orderCount := orderCount + 1;
      drainOrder[orderCount] := issueEntry;
    endif;
    if issueRead != 0 then
      if reads[issueRead].kind = MISS then
        portCount := portCount + 1;
        port[portCount].kind := CMD_READ;
        port[portCount].read := issueRead;
      endif;
      reads[issueRead].phase := RD_ISSUED;
      tokenCount := tokenCount + 1;
      tokens[tokenCount] := issueRead;
    endif;
    for r : ReadId do
      if reads[r].phase = RD_LOOKED & r != lookupRead then
        reads[r].phase := RD_QUEUED;
      endif;
    endfor;

    -- Entry free
    for e : EntryId do
      if freeEntry[e] then
        undefine tags[e];
        tags[e].state := FREE;
        undefine macroData[e];
        undefine macroStrobe[e];
      endif;
    endfor;
  end;
endruleset;

-- A finished run starts again from reset, so that the clock never stutters
-- and only a real hang is reported as a deadlock.
rule "finished"
  Finished()
==>
begin
  Reset(batching, holding);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Ownership
invariant "two open entries for one burst"
  forall e : EntryId do
    forall o : EntryId do
      (e != o & tags[e].state != FREE & tags[o].state != FREE
       & tags[e].state != DRAINING & tags[o].state != DRAINING)
      -> tags[e].burst != tags[o].burst
    end
  end;

function Forwarding(r : ReadId) : boolean;
begin
  return reads[r].phase != RD_IDLE & reads[r].phase != RD_LOOKUP
    & reads[r].phase != RD_DONE & reads[r].kind = FORWARD
    & !reads[r].present[1];
end;

function ForwardCount(e : EntryId) : ReadCount;
var
  count : ReadCount;
begin
  count := 0;
  for r : ReadId do
    if Forwarding(r) then
      if reads[r].entry = e then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "pending-forward count does not match the forward reads"
  forall e : EntryId do
    tags[e].state != FREE -> tags[e].forwards = ForwardCount(e)
  end;

invariant "entry reused while a forward is pending"
  forall r : ReadId do
    Forwarding(r)
    -> (tags[reads[r].entry].state != FREE
        & tags[reads[r].entry].state != FILLING
        & tags[reads[r].entry].burst = reads[r].burst)
  end;

