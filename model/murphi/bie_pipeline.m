-- Laager-BIE engine pipeline model

const
  LINES: 3;
  WAYS: 2;
  BI_DEPTH: 2;
  HOST_DEPTH: 3;
  HOST_WRITE_RESERVE: 2;
  HOST_READS_MAX: 2;
  PENDING_DEPTH: 3;
  NDR_DEPTH: 3;
  HOST_BUDGET: 3;
  ACC_BUDGET: 2;

  -- Seeded faults, each false in a normal run
  BUG_BLOCK_RWD: false;
  BUG_NO_FORWARD: false;
  BUG_NO_SAME_CYCLE: false;
  BUG_NO_STAGE5_MATCH: false;
  BUG_NO_STAGE5_BI_MATCH: false;
  BUG_BIRSP_FIRST: false;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  BiIndex: scalarset(BI_DEPTH);
  HostIndex: scalarset(HOST_DEPTH);

  FilterState: enum { FILTER_I, FILTER_S, FILTER_E, FILTER_BI };
  CacheState: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  Lane: enum { LANE_HOST, LANE_RWD, LANE_ACC };
  Op: enum { OP_RD_SHARED, OP_RD_OWN, OP_MEMWR, OP_BICONFLICT, OP_ACC_READ, OP_ACC_WRITE };
  NdrOp: enum { NDR_CMP, NDR_CMP_S, NDR_CMP_E, NDR_BICONFLICTACK };
  BiKind: enum { BI_ACC_READ, BI_ACC_WRITE, BI_EVICT };
  BiResponse: enum { RSP_NONE, RSP_I, RSP_S };
  WritebackPhase: enum { WB_NONE, WB_HELD, WB_ISSUED, WB_WRITTEN };
  EntryPhase: enum { ENTRY_FREE, ENTRY_ACTIVE, ENTRY_BLOCKED, ENTRY_REPLAY, ENTRY_WRITE };
  SnoopPhase: enum { SNOOP_NONE, SNOOP_WAIT_ACK, SNOOP_RESPOND };
  Where: enum { AT_MEMORY, AT_HOST, AT_WRITEBACK };
  Channel: enum { MC_HRD, MC_HWR, MC_ARD, MC_AWR };
  Age: 0..3;

  WayEntry: record
    state: FilterState;
    tag: Line;
  end;
  SetImage: array [Way] of WayEntry;
  LineFlags: array [Line] of boolean;

  Stage: record
    valid: boolean;
    lane: Lane;
    op: Op;
    line: Line;
    entry: HostIndex;
    fresh: boolean;
    image: SetImage;
  end;

  Pending: record
    count: 0..PENDING_DEPTH;
    image: array [0..PENDING_DEPTH-1] of SetImage;
    way: array [0..PENDING_DEPTH-1] of Way;
  end;

  BiEntry: record
    valid: boolean;
    line: Line;
    kind: BiKind;
    snoopSent: boolean;
    response: BiResponse;
    writeback: WritebackPhase;
    wbFresh: boolean;
    ackDue: boolean;
    ownWay: boolean;
  end;

  HostEntry: record
    phase: EntryPhase;
    line: Line;
    op: Op;
    blocker: BiIndex;
    fromBi: boolean;
  end;

  HostLine: record
    state: CacheState;
    req: boolean;
    reqOp: Op;
    gotCmp: boolean;
    passed: boolean;
    fill: boolean;
    filled: boolean;
    wb: boolean;
    wbAccepted: boolean;
    snoop: SnoopPhase;
    snoopInv: boolean;
    ackFirst: boolean;
  end;

  NdrMsg: record
    op: NdrOp;
    line: Line;
  end;

  SnoopMsg: record
    inv: boolean;
    line: Line;
  end;

  ChannelReg: record
    valid: boolean;
    line: Line;
    age: Age;
    fresh: boolean;
    entry: HostIndex;
    bi: BiIndex;
    fromBi: boolean;
  end;

var
  -- Lane stages 1 to 3 and 6, bank stages 4 and 5
  host1: Stage; host2: Stage; host3: Stage; host6: Stage;
  rwd1: Stage; rwd2: Stage; rwd3: Stage; rwd6: Stage;
  acc1: Stage; acc2: Stage; acc3: Stage; acc6: Stage;
  bank4: Stage; bank5: Stage;
  birspValid: boolean; birspLine: Line; birspShared: boolean;

  sram: SetImage;
  pending: Pending;
  bi: array [BiIndex] of BiEntry;
  hostTracker: array [HostIndex] of HostEntry;
  mc: array [Channel] of ChannelReg;

  ndrCount: 0..NDR_DEPTH;
  ndr: array [0..NDR_DEPTH-1] of NdrMsg;
  snoopValid: boolean;
  snoop: SnoopMsg;

  host: array [Line] of HostLine;
  accBusy: boolean;
  accWaitBi: boolean;
  latestAt: array [Line] of Where;
  hostBudget: 0..HOST_BUDGET;
  accBudget: 0..ACC_BUDGET;

-- Small helpers

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure PushNdr(op: NdrOp; l: Line);
begin
  assert ndrCount < NDR_DEPTH "NDR queue overflow";
  ndr[ndrCount].op := op;
  ndr[ndrCount].line := l;
  ndrCount := ndrCount + 1;
end;

function ChannelCount(): Age;
var n: Age;
begin
  n := 0;
  for c: Channel do
    if mc[c].valid then n := n + 1; end;
  end;
  return n;
end;

procedure Issue(c: Channel; l: Line; fresh: boolean);
begin
  assert !mc[c].valid "channel register overwritten";
  mc[c].age := ChannelCount();
  mc[c].valid := true;
  mc[c].line := l;
  mc[c].fresh := fresh;
  mc[c].fromBi := false;
end;

procedure Retire(c: Channel);
begin
  for o: Channel do
    if mc[o].valid & mc[o].age > mc[c].age then
      mc[o].age := mc[o].age - 1;
    end;
  end;
  undefine mc[c];
  mc[c].valid := false;
end;

function BiLive(l: Line): boolean;
begin
  return exists i: BiIndex do bi[i].valid & bi[i].line = l end;
end;

function BiFree(): boolean;
begin
  return exists i: BiIndex do !bi[i].valid end;
end;

function HostTracked(l: Line): boolean;
begin
  return exists e: HostIndex do hostTracker[e].phase != ENTRY_FREE & hostTracker[e].line = l end;
end;

function ReadEntries(): 0..HOST_DEPTH;
var n: 0..HOST_DEPTH;
begin
  n := 0;
  for e: HostIndex do
    if hostTracker[e].phase != ENTRY_FREE & hostTracker[e].phase != ENTRY_WRITE then
      n := n + 1;
    end;
  end;
  return n;
end;

function EntryFree(): boolean;
begin
  return exists e: HostIndex do hostTracker[e].phase = ENTRY_FREE end;
end;

-- A MemWr in stage 1, or in stage 2 before it has a host-tracker entry, is not
-- yet seen by the host tracker, so an accelerator request to its line waits.
function MemWrUntracked(l: Line): boolean;
begin
  return (rwd1.valid & rwd1.op = OP_MEMWR & rwd1.line = l) |
         (rwd2.valid & rwd2.op = OP_MEMWR & rwd2.line = l & isundefined(rwd2.entry));
end;

-- Newest set image, with every pending whole-set write forwarded
function Newest(base: SetImage): SetImage;
begin
  if pending.count > 0 & !BUG_NO_FORWARD then
    return pending.image[pending.count-1];
  end;
  return base;
end;

function PendingWay(w: Way): boolean;
begin
  return exists p: 0..PENDING_DEPTH-1 do p < pending.count & pending.way[p] = w end;
end;

procedure QueueUpdate(image: SetImage; w: Way);
begin
  assert pending.count < PENDING_DEPTH "pending update overflow";
  pending.image[pending.count] := image;
  pending.way[pending.count] := w;
  pending.count := pending.count + 1;
end;

function HitWay(image: SetImage; l: Line; var w: Way): boolean;
begin
  for x: Way do
    if image[x].state != FILTER_I & image[x].tag = l then
      w := x;
      return true;
    end;
  end;
  return false;
end;

-- A host request that passed the race check and has not queued its Cmp
function HostPassed(l: Line): boolean;
begin
  return (host3.valid & host3.line = l) | (host6.valid & host6.line = l) |
         (bank4.valid & bank4.lane = LANE_HOST & bank4.line = l) |
         (bank5.valid & bank5.lane = LANE_HOST & bank5.line = l);
end;

procedure AllocBi(l: Line; kind: BiKind; ownWay: boolean);
var done: boolean;
begin
  done := false;
  for i: BiIndex do
    if !done & !bi[i].valid then
      bi[i].valid := true;
      bi[i].line := l;
      bi[i].kind := kind;
      bi[i].snoopSent := false;
      bi[i].response := RSP_NONE;
      bi[i].writeback := WB_NONE;
      bi[i].ackDue := false;
      bi[i].ownWay := ownWay;
      done := true;
    end;
  end;
  assert done "no free back-invalidate entry";
end;

procedure EndBi(i: BiIndex; state: FilterState);
var image: SetImage;
    w: Way;
begin
  if bi[i].ownWay then
    image := Newest(sram);
    if HitWay(image, bi[i].line, w) then
      assert image[w].state = FILTER_BI "entry way lost its BI code";
      image[w].state := state;
      if state = FILTER_I then undefine image[w].tag; end;
      QueueUpdate(image, w);
    else
      error "entry way lost";
    end;
  end;
  for e: HostIndex do
    if hostTracker[e].phase = ENTRY_BLOCKED & hostTracker[e].blocker = i then
      hostTracker[e].phase := ENTRY_REPLAY;
      undefine hostTracker[e].blocker;
    end;
  end;
  undefine bi[i];
  bi[i].valid := false;
end;

-- The host may send BIRsp in the cycle after its MemWr handshake. An entry
-- therefore does not end while a MemWr to its line is ahead of the stage 2
-- attach, or it would end without its writeback.
function MemWrAhead(l: Line): boolean;
begin
  return !BUG_BIRSP_FIRST &
    ((rwd1.valid & rwd1.op = OP_MEMWR & rwd1.line = l) |
     (rwd2.valid & rwd2.op = OP_MEMWR & rwd2.line = l));
end;

function EndReady(i: BiIndex): boolean;
begin
  return bi[i].valid & bi[i].response != RSP_NONE & !bi[i].ackDue & !MemWrAhead(bi[i].line) &
    (bi[i].writeback = WB_NONE | bi[i].writeback = WB_WRITTEN) &
    (bi[i].kind != BI_ACC_WRITE | !mc[MC_AWR].valid) &
    (bi[i].kind != BI_ACC_READ | bi[i].writeback = WB_WRITTEN | !mc[MC_ARD].valid);
end;

-- Bank stage 5 decision, false while the request must stay
function Decide(var s: Stage): boolean;
var image: SetImage;
    w: Way;
    found: boolean;
begin
  image := Newest(s.image);

  switch s.lane
  case LANE_HOST:
    if host6.valid then return false; end;
    if HitWay(image, s.line, w) then
      if image[w].state = FILTER_BI then
        error "host request met a BI way";
      end;
      if s.op = OP_RD_OWN then
        image[w].state := FILTER_E;
      elsif image[w].state != FILTER_E then
        image[w].state := FILTER_S;
      end;
    else
      found := false;
      for x: Way do
        if !found & image[x].state = FILTER_I then
          found := true;
          w := x;
        end;
      end;
      if !found & BiFree() then
        -- A way with a pending write is never a victim
        for x: Way do
          if !found & (image[x].state = FILTER_S | image[x].state = FILTER_E) & !PendingWay(x) then
            found := true;
            w := x;
            AllocBi(image[x].tag, BI_EVICT, false);
          end;
        end;
      end;
      if !found then return false; end;
      image[w].tag := s.line;
      image[w].state := (s.op = OP_RD_OWN ? FILTER_E : FILTER_S);
    end;
    QueueUpdate(image, w);
    host6 := s;
    undefine host6.image;

  case LANE_RWD:
    if rwd6.valid then return false; end;
    if HitWay(image, s.line, w) then
      if image[w].state != FILTER_BI then
        image[w].state := FILTER_I;
        undefine image[w].tag;
        QueueUpdate(image, w);
      end;
    end;
    rwd6 := s;
    undefine rwd6.image;

  case LANE_ACC:
    -- Repeat both tracker matches. A host request that was behind in stage 2 has
    -- an entry by now, and one ahead in the bank may have evicted this line.
    if (!BUG_NO_STAGE5_MATCH & (HostTracked(s.line) | MemWrUntracked(s.line))) |
       (!BUG_NO_STAGE5_BI_MATCH & BiLive(s.line)) then
      acc2 := s;
      undefine acc2.image;
      return true;
    end;
    if HitWay(image, s.line, w) then
      if image[w].state = FILTER_BI then
        error "accelerator request met a BI way";
      end;
      if image[w].state = FILTER_E | s.op = OP_ACC_WRITE then
        if !BiFree() then return false; end;
        AllocBi(s.line, s.op = OP_ACC_WRITE ? BI_ACC_WRITE : BI_ACC_READ, true);
        image[w].state := FILTER_BI;
        QueueUpdate(image, w);
        accWaitBi := true;
        return true;
      end;
    end;
    if acc6.valid then return false; end;
    acc6 := s;
    undefine acc6.image;
  end;
  return true;
end;

-- One mclk cycle of the engine

rule "clock"
  true
==>
var ended: boolean;
    granted: boolean;
    liveAtStart: LineFlags;
begin
  for l: Line do
    liveAtStart[l] := BiLive(l);
  end;

  -- end one back-invalidate entry
  ended := false;
  for i: BiIndex do
    if !ended & EndReady(i) then
      switch bi[i].kind
      case BI_ACC_READ:
        if bi[i].writeback = WB_WRITTEN then
          assert bi[i].wbFresh "forwarded line is stale";
          accBusy := false;
          accWaitBi := false;
          ended := true;
          EndBi(i, bi[i].response = RSP_S ? FILTER_S : FILTER_I);
        else
          assert latestAt[bi[i].line] = AT_MEMORY "accelerator read of a stale line";
          Issue(MC_ARD, bi[i].line, true);
          accWaitBi := false;
          ended := true;
          EndBi(i, bi[i].response = RSP_S ? FILTER_S : FILTER_I);
        end;
      case BI_ACC_WRITE:
        if !accWaitBi then
          -- awr accepted, the entry may end
          ended := true;
          EndBi(i, FILTER_I);
        elsif !mc[MC_AWR].valid then
          Issue(MC_AWR, bi[i].line, true);
          mc[MC_AWR].fromBi := true;
          mc[MC_AWR].bi := i;
        end;
      case BI_EVICT:
        ended := true;
        EndBi(i, FILTER_I);
      end;
    end;
  end;

  -- send one BISnp, issue one attached writeback, queue acks
  granted := false;
  for i: BiIndex do
    if !granted & bi[i].valid & !bi[i].snoopSent & !snoopValid then
      snoop.inv := bi[i].kind != BI_ACC_READ;
      snoop.line := bi[i].line;
      snoopValid := true;
      bi[i].snoopSent := true;
      granted := true;
    end;
  end;
  for i: BiIndex do
    if bi[i].valid & bi[i].writeback = WB_HELD & !mc[MC_HWR].valid & !rwd6.valid then
      Issue(MC_HWR, bi[i].line, bi[i].wbFresh);
      mc[MC_HWR].fromBi := true;
      mc[MC_HWR].bi := i;
      bi[i].writeback := WB_ISSUED;
    end;
  end;
  for i: BiIndex do
    if bi[i].valid & bi[i].ackDue & !HostPassed(bi[i].line) & ndrCount < NDR_DEPTH then
      PushNdr(NDR_BICONFLICTACK, bi[i].line);
      bi[i].ackDue := false;
    end;
  end;

  -- take BIRsp
  if birspValid then
    granted := false;
    for i: BiIndex do
      if bi[i].valid & bi[i].line = birspLine then
        if !bi[i].snoopSent | bi[i].response != RSP_NONE | (birspShared & bi[i].kind != BI_ACC_READ) then
          error "unexpected BIRsp";
        end;
        bi[i].response := birspShared ? RSP_S : RSP_I;
        granted := true;
      end;
    end;
    if !granted then error "BIRsp for no back-invalidate"; end;
    birspValid := false;
    undefine birspLine;
    undefine birspShared;
  end;

  -- stage 6, host lane
  if host6.valid & ndrCount < NDR_DEPTH & !mc[MC_HRD].valid &
     !(mc[MC_AWR].valid & mc[MC_AWR].line = host6.line) &
     !(acc6.valid & acc6.op = OP_ACC_WRITE & acc6.line = host6.line) then
    PushNdr(host6.op = OP_RD_OWN ? NDR_CMP_E : NDR_CMP_S, host6.line);
    Issue(MC_HRD, host6.line, false);
    undefine hostTracker[host6.entry];
    hostTracker[host6.entry].phase := ENTRY_FREE;
    ClearStage(host6);
  end;

  -- stage 6, RwD lane
  if rwd6.valid & !mc[MC_HWR].valid then
    Issue(MC_HWR, rwd6.line, rwd6.fresh);
    mc[MC_HWR].entry := rwd6.entry;
    ClearStage(rwd6);
  end;

  -- stage 6, accelerator lane
  if acc6.valid then
    if acc6.op = OP_ACC_READ & !mc[MC_ARD].valid then
      assert latestAt[acc6.line] = AT_MEMORY "accelerator read of a stale line";
      Issue(MC_ARD, acc6.line, true);
      ClearStage(acc6);
    elsif acc6.op = OP_ACC_WRITE & !mc[MC_AWR].valid then
      Issue(MC_AWR, acc6.line, true);
      ClearStage(acc6);
    end;
  end;

  -- stage 5 decision
  if bank5.valid then
    if Decide(bank5) then
      ClearStage(bank5);
    end;
  end;

  -- stage 4 forwarding
  if bank4.valid & !bank5.valid then
    bank5 := bank4;
    bank5.image := Newest(bank4.image);
    ClearStage(bank4);
  end;

  -- bank port: a pending write goes first, else one lookup
  if pending.count > 0 then
    sram := pending.image[0];
    for p := 0 to PENDING_DEPTH-2 do
      if p + 1 < pending.count then
        pending.image[p] := pending.image[p+1];
        pending.way[p] := pending.way[p+1];
      else
        undefine pending.image[p];
        undefine pending.way[p];
      end;
    end;
    undefine pending.image[PENDING_DEPTH-1];
    undefine pending.way[PENDING_DEPTH-1];
    pending.count := pending.count - 1;
  elsif !bank4.valid then
    if rwd3.valid then
      bank4 := rwd3;
      bank4.image := sram;
      ClearStage(rwd3);
    elsif host3.valid then
      bank4 := host3;
      bank4.image := sram;
      ClearStage(host3);
    elsif acc3.valid then
      bank4 := acc3;
      bank4.image := sram;
      ClearStage(acc3);
    end;
  end;

  -- stage 2, accelerator lane
  if acc2.valid & !acc3.valid then
    if !(BUG_NO_SAME_CYCLE ? liveAtStart[acc2.line] : BiLive(acc2.line)) &
       !HostTracked(acc2.line) & !MemWrUntracked(acc2.line) then
      acc3 := acc2;
      ClearStage(acc2);
    end;
  end;

  -- stage 2, RwD lane
  if rwd2.valid then
    if rwd2.op = OP_BICONFLICT then
      granted := false;
      for i: BiIndex do
        if bi[i].valid & bi[i].line = rwd2.line then
          bi[i].ackDue := true;
          granted := true;
        end;
      end;
      if !granted then error "BIConflict for no back-invalidate"; end;
      ClearStage(rwd2);
    elsif !(BUG_BLOCK_RWD & BiLive(rwd2.line)) &
          (!isundefined(rwd2.entry) | EntryFree()) then
      if isundefined(rwd2.entry) then
        granted := false;
        for e: HostIndex do
          if !granted & hostTracker[e].phase = ENTRY_FREE then
            hostTracker[e].phase := ENTRY_WRITE;
            hostTracker[e].line := rwd2.line;
            hostTracker[e].op := OP_MEMWR;
            hostTracker[e].fromBi := false;
            rwd2.entry := e;
            granted := true;
          end;
        end;
        assert granted "free MemWr entry missing";
      end;
      if BiLive(rwd2.line) then
        -- attach the line to its back-invalidate
        for i: BiIndex do
          if bi[i].valid & bi[i].line = rwd2.line then
            if bi[i].writeback != WB_NONE then
              error "second writeback for one back-invalidate";
            end;
            bi[i].writeback := WB_HELD;
            bi[i].wbFresh := rwd2.fresh;
          end;
        end;
        hostTracker[rwd2.entry].fromBi := true;
        ClearStage(rwd2);
      elsif !rwd3.valid then
        rwd3 := rwd2;
        ClearStage(rwd2);
      end;
    end;
  end;

  -- stage 2, host lane: race check, then allocation
  if host2.valid & !host3.valid then
    -- The race check sees entries allocated by stage 5 in this cycle
    if (BUG_NO_SAME_CYCLE ? liveAtStart[host2.line] : BiLive(host2.line)) then
      for i: BiIndex do
        if bi[i].valid & bi[i].line = host2.line then
          hostTracker[host2.entry].blocker := i;
        end;
      end;
      hostTracker[host2.entry].phase := ENTRY_BLOCKED;
      ClearStage(host2);
    else
      hostTracker[host2.entry].phase := ENTRY_ACTIVE;
      host[host2.line].passed := true;
      host3 := host2;
      ClearStage(host2);
    end;
  end;

  -- stage 1 to 2, replay first
  if !host2.valid then
    granted := false;
    for e: HostIndex do
      if !granted & hostTracker[e].phase = ENTRY_REPLAY then
        host2.valid := true;
        host2.lane := LANE_HOST;
        host2.op := hostTracker[e].op;
        host2.line := hostTracker[e].line;
        host2.entry := e;
        hostTracker[e].phase := ENTRY_ACTIVE;
        granted := true;
      end;
    end;
    if !granted & host1.valid & ReadEntries() < HOST_DEPTH - HOST_WRITE_RESERVE & EntryFree() then
      for e: HostIndex do
        if !granted & hostTracker[e].phase = ENTRY_FREE then
          hostTracker[e].phase := ENTRY_ACTIVE;
          hostTracker[e].line := host1.line;
          hostTracker[e].op := host1.op;
          host1.entry := e;
          granted := true;
        end;
      end;
      host2 := host1;
      ClearStage(host1);
    end;
  end;
  if !rwd2.valid & rwd1.valid then
    rwd2 := rwd1;
    ClearStage(rwd1);
  end;
  if !acc2.valid & acc1.valid then
    acc2 := acc1;
    ClearStage(acc1);
  end;
end;

-- Host cache agent

function HostReads(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if host[l].req then n := n + 1; end;
  end;
  return n;
end;

ruleset l: Line do

  ruleset own: boolean do
    rule "host MemRd"
      host[l].state = CACHE_I & !host[l].req & !host[l].wb & host[l].snoop = SNOOP_NONE &
      !host1.valid & HostReads() < HOST_READS_MAX & hostBudget > 0
    ==>
    begin
      hostBudget := hostBudget - 1;
      host[l].req := true;
      host[l].reqOp := own ? OP_RD_OWN : OP_RD_SHARED;
      host[l].gotCmp := false;
      host[l].passed := false;
      host[l].filled := false;
      host1.valid := true;
      host1.lane := LANE_HOST;
      host1.op := host[l].reqOp;
      host1.line := l;
    end;
  end;

  rule "host store"
    host[l].state = CACHE_E
  ==>
  begin
    host[l].state := CACHE_M;
    latestAt[l] := AT_HOST;
  end;

  -- Write a modified line back, on its own or to answer a snoop
  rule "host writeback"
    host[l].state = CACHE_M & !host[l].wb & !rwd1.valid &
    (host[l].snoop = SNOOP_NONE | (host[l].snoop = SNOOP_RESPOND & (!host[l].req | host[l].ackFirst)))
  ==>
  begin
    rwd1.valid := true;
    rwd1.lane := LANE_RWD;
    rwd1.op := OP_MEMWR;
    rwd1.line := l;
    rwd1.fresh := true;
    host[l].state := CACHE_I;
    host[l].wb := true;
    host[l].wbAccepted := true;
    latestAt[l] := AT_WRITEBACK;
  end;

  rule "host BIRsp"
    host[l].snoop = SNOOP_RESPOND & (!host[l].req | host[l].ackFirst) &
    host[l].state != CACHE_M & !(host[l].wb & !host[l].wbAccepted) & !birspValid
  ==>
  begin
    birspValid := true;
    birspLine := l;
    if host[l].snoopInv | host[l].state = CACHE_I then
      host[l].state := CACHE_I;
      birspShared := false;
    else
      host[l].state := CACHE_S;
      birspShared := true;
    end;
    host[l].snoop := SNOOP_NONE;
    undefine host[l].snoopInv;
    undefine host[l].ackFirst;
  end;

  rule "host fill"
    host[l].req & host[l].gotCmp & host[l].filled
  ==>
  begin
    assert host[l].fill "host filled with stale data";
    host[l].state := (host[l].reqOp = OP_RD_OWN ? CACHE_E : CACHE_S);
    host[l].req := false;
    undefine host[l].reqOp;
    undefine host[l].gotCmp;
    undefine host[l].passed;
    undefine host[l].fill;
    undefine host[l].filled;
  end;

end;

function CleanAnswer(l: Line): boolean;
begin
  return !host[l].req & host[l].state != CACHE_M & !host[l].wb;
end;

-- A clean line with nothing in flight is answered at once
rule "host takes BISnp"
  snoopValid &
  (CleanAnswer(snoop.line) -> !birspValid) &
  (host[snoop.line].req -> !rwd1.valid)
==>
var l: Line;
begin
  l := snoop.line;
  if host[l].snoop != SNOOP_NONE then
    error "second BISnp for one line";
  end;
  if CleanAnswer(l) then
    birspValid := true;
    birspLine := l;
    birspShared := !snoop.inv & host[l].state != CACHE_I;
    if snoop.inv then
      host[l].state := CACHE_I;
    elsif host[l].state = CACHE_E then
      host[l].state := CACHE_S;
    end;
  else
    host[l].snoopInv := snoop.inv;
    host[l].ackFirst := false;
    if host[l].req then
      rwd1.valid := true;
      rwd1.lane := LANE_RWD;
      rwd1.op := OP_BICONFLICT;
      rwd1.line := l;
      host[l].snoop := SNOOP_WAIT_ACK;
    else
      host[l].snoop := SNOOP_RESPOND;
    end;
  end;
  undefine snoop;
  snoopValid := false;
end;

rule "host takes NDR"
  ndrCount > 0
==>
var l: Line;
begin
  l := ndr[0].line;
  switch ndr[0].op
  case NDR_CMP:
    if !(host[l].wb & host[l].wbAccepted) then error "unexpected Cmp"; end;
    host[l].wb := false;
    undefine host[l].wbAccepted;
  case NDR_CMP_S:
    if !(host[l].req & host[l].reqOp = OP_RD_SHARED & !host[l].gotCmp) then error "unexpected Cmp-S"; end;
    host[l].gotCmp := true;
  case NDR_CMP_E:
    if !(host[l].req & host[l].reqOp = OP_RD_OWN & !host[l].gotCmp) then error "unexpected Cmp-E"; end;
    host[l].gotCmp := true;
  case NDR_BICONFLICTACK:
    if host[l].snoop != SNOOP_WAIT_ACK then error "unexpected BIConflictAck"; end;
    if host[l].req & !host[l].gotCmp & host[l].passed then
      error "BIConflictAck overtook the Cmp of a request ordered first";
    end;
    host[l].ackFirst := host[l].req & !host[l].gotCmp;
    host[l].snoop := SNOOP_RESPOND;
  end;
  for p := 0 to NDR_DEPTH-2 do
    if p + 1 < ndrCount then
      ndr[p] := ndr[p+1];
    else
      undefine ndr[p];
    end;
  end;
  undefine ndr[NDR_DEPTH-1];
  ndrCount := ndrCount - 1;
end;

-- Accelerator requester

ruleset l: Line do
  ruleset write: boolean do
    rule "accelerator request"
      !accBusy & !acc1.valid & accBudget > 0
    ==>
    begin
      accBudget := accBudget - 1;
      accBusy := true;
      accWaitBi := false;
      acc1.valid := true;
      acc1.lane := LANE_ACC;
      acc1.op := write ? OP_ACC_WRITE : OP_ACC_READ;
      acc1.line := l;
    end;
  end;
end;

-- Memory controller

ruleset c: Channel do
  rule "memory controller accepts"
    mc[c].valid &
    !(exists o: Channel do o != c & mc[o].valid & mc[o].line = mc[c].line &
        mc[o].age < mc[c].age & o = MC_AWR end) &
    (c != MC_HWR | ndrCount < NDR_DEPTH)
  ==>
  var l: Line;
  begin
    l := mc[c].line;

    -- check that nothing passes an older write to one line
    for o: Channel do
      if o != c & mc[o].valid & mc[o].line = l & mc[o].age < mc[c].age &
         (o = MC_HWR | o = MC_AWR) then
        error "memory controller reorders one line";
      end;
    end;

    switch c
    case MC_HRD:
      assert host[l].req & !host[l].filled "fill without a request";
      host[l].fill := latestAt[l] = AT_MEMORY;
      host[l].filled := true;
    case MC_ARD:
      accBusy := false;
    case MC_HWR:
      if mc[c].fresh then
        latestAt[l] := AT_MEMORY;
      elsif latestAt[l] = AT_MEMORY then
        error "stale writeback overwrote memory";
      end;
      if mc[c].fromBi then
        bi[mc[c].bi].writeback := WB_WRITTEN;
        for e: HostIndex do
          if hostTracker[e].phase = ENTRY_WRITE & hostTracker[e].fromBi & hostTracker[e].line = l then
            undefine hostTracker[e];
            hostTracker[e].phase := ENTRY_FREE;
          end;
        end;
      else
        undefine hostTracker[mc[c].entry];
        hostTracker[mc[c].entry].phase := ENTRY_FREE;
      end;
      PushNdr(NDR_CMP, l);
    case MC_AWR:
      if host[l].state != CACHE_I then
        error "accelerator write while the host holds the line";
      end;
      if latestAt[l] != AT_MEMORY then
        error "accelerator write under a newer line";
      end;
      accBusy := false;
      accWaitBi := false;
    end;
    Retire(c);
  end;
end;

-- Properties

invariant "one back-invalidate per line"
  forall i: BiIndex do forall j: BiIndex do
    (i != j & bi[i].valid & bi[j].valid) -> bi[i].line != bi[j].line
  end end;

function OneWayPerLine(): boolean;
var image: SetImage;
begin
  image := Newest(sram);
  return forall x: Way do forall y: Way do
    (x != y & image[x].state != FILTER_I & image[y].state != FILTER_I) -> image[x].tag != image[y].tag
  end end;
end;

function Covered(l: Line): boolean;
var image: SetImage;
begin
  image := Newest(sram);
  return BiLive(l) |
    exists x: Way do image[x].state != FILTER_I & image[x].tag = l &
      (host[l].state = CACHE_S | image[x].state != FILTER_S) end;
end;

invariant "one way per line"
  OneWayPerLine();

invariant "filter covers host copies"
  forall l: Line do
    host[l].state != CACHE_I -> Covered(l)
  end;

invariant "host copy is the latest"
  forall l: Line do
    ((host[l].state = CACHE_S | host[l].state = CACHE_E) -> latestAt[l] = AT_MEMORY) &
    (host[l].state = CACHE_M -> latestAt[l] = AT_HOST)
  end;

function Quiescent(): boolean;
begin
  return
  !accBusy & !birspValid & ndrCount = 0 & !snoopValid &
  !host1.valid & !host2.valid & !host3.valid & !host6.valid &
  !rwd1.valid & !rwd2.valid & !rwd3.valid & !rwd6.valid &
  !acc1.valid & !acc2.valid & !acc3.valid & !acc6.valid &
  !bank4.valid & !bank5.valid & pending.count = 0 &
  (forall i: BiIndex do !bi[i].valid end) &
  (forall e: HostIndex do hostTracker[e].phase = ENTRY_FREE end) &
  (forall c: Channel do !mc[c].valid end) &
  (forall l: Line do !host[l].req & !host[l].wb & host[l].snoop = SNOOP_NONE end);
end;

-- Requests are offered in bounded episodes, so that a stuck engine shows as a
-- state whose only move is a clock that changes nothing.
rule "new episode"
  Quiescent() & (hostBudget < HOST_BUDGET | accBudget < ACC_BUDGET)
==>
begin
  hostBudget := HOST_BUDGET;
  accBudget := ACC_BUDGET;
end;

startstate
begin
  ClearStage(host1); ClearStage(host2); ClearStage(host3); ClearStage(host6);
  ClearStage(rwd1); ClearStage(rwd2); ClearStage(rwd3); ClearStage(rwd6);
  ClearStage(acc1); ClearStage(acc2); ClearStage(acc3); ClearStage(acc6);
  ClearStage(bank4); ClearStage(bank5);
  birspValid := false;
  undefine birspLine;
  undefine birspShared;

  for w: Way do
    sram[w].state := FILTER_I;
    undefine sram[w].tag;
  end;
  undefine pending;
  pending.count := 0;
  for i: BiIndex do
    undefine bi[i];
    bi[i].valid := false;
  end;
  for e: HostIndex do
    undefine hostTracker[e];
    hostTracker[e].phase := ENTRY_FREE;
  end;
  for c: Channel do
    undefine mc[c];
    mc[c].valid := false;
  end;
  undefine ndr;
  ndrCount := 0;
  undefine snoop;
  snoopValid := false;

  for l: Line do
    undefine host[l];
    host[l].state := CACHE_I;
    host[l].req := false;
    host[l].wb := false;
    host[l].snoop := SNOOP_NONE;
    latestAt[l] := AT_MEMORY;
  end;
  accBusy := false;
  accWaitBi := false;
  hostBudget := HOST_BUDGET;
  accBudget := ACC_BUDGET;
end;
