const
  AGENT_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  REQUEST_LIMIT: 1;
  B_SLOT_COUNT: 1;
  A_SLOT_COUNT: 1;

type
  Agent: scalarset(AGENT_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);

  State: enum { Invalid, Shared, Owned };

  Opcode: enum {
    RdShared, RdOwn, Upgrade,
    SnpShared, SnpInv, WbReq,
    SnpRspI, SnpRspS, SnpRspIWb, SnpRspIData, SnpRspSData,
    CompAck, Grant, GrantData, WbGo,
    LineData
  };

  Holder: enum { TrackerHolder, WritebackHolder, EvictionHolder };

  -- one flit buffer, the credit of one virtual channel
  Message: record
    valid: boolean;
    op: Opcode;
    line: Line;
    agent: Agent;
    holder: Holder;
    entry: Entry;
    slot: boolean;
    fresh: boolean;
  end;

  Request: enum { NoRequest, WantShared, WantOwn, WantUpgrade };
  Completion: enum { NoCompletion, GotGrant, GotGrantData };
  AgentWriteback: enum { NoWriteback, WritebackWait, WritebackSend };

  AgentLine: record
    state: State;
    fresh: boolean;
    request: Request;
    completion: Completion;
    grant_entry: Entry;
    data: boolean;
    data_fresh: boolean;
    writeback: AgentWriteback;
    writeback_fresh: boolean;
    owe: boolean;
    owe_holder: Holder;
    owe_entry: Entry;
    owe_fresh: boolean;
  end;

  SnoopKind: enum { NoSnoop, SnoopForShared, SnoopForOwn };
  Answer: enum { NoAnswer, AnswerInvalid, AnswerShared };

  HomeLine: record
    slice: State;
    memory_fresh: boolean;
    local: State;
    local_fresh: boolean;
    snoop: SnoopKind;
    answer: Answer;
    answer_data: boolean;
    data: boolean;
    data_fresh: boolean;
    writeback_wait: boolean;
    ack_wait: boolean;
  end;

  Directory: record
    valid: boolean;
    line: Line;
    present: array[Agent] of boolean;
    owned: boolean;
  end;

  Crossing: enum { NoCrossing, CrossingSeen, CrossingAwait };
  HomeWriteback: enum { NoHomeWriteback, HomeWritebackSend, HomeWritebackSent, HomeWritebackGo };

  -- snoops in flight to B agents and their merged answers
  Gather: record
    target: array[Agent] of boolean;
    waiting: array[Agent] of boolean;
    crossing: array[Agent] of Crossing;
    shared: boolean;
    slot: boolean;
    data_header: boolean;
    data: boolean;
    data_fresh: boolean;
    home: HomeWriteback;
  end;

  Kind: enum { Free, SnoopEntry, RequestEntry };
  Phase: enum { Linked, Collect, ToHome, WaitHome, Deliver, WaitAck, AckHome };

  Tracker: record
    kind: Kind;
    phase: Phase;
    op: Opcode;
    line: Line;
    agent: Agent;
    after: array[Entry] of boolean;
    gather: Gather;
    reply: Completion;
    reply_fresh: boolean;
    header_sent: boolean;
    data_sent: boolean;
  end;

  Eviction: record
    valid: boolean;
    line: Line;
    gather: Gather;
  end;

  Writeback: record
    valid: boolean;
    line: Line;
    agent: Agent;
    data: boolean;
    data_fresh: boolean;
    home: HomeWriteback;
  end;

var
  -- port A, receive and transmit as seen from the slice
  a_rx_snp: Message;
  a_rx_rsp: Message;
  a_rx_dat: Message;
  a_tx_req: Message;
  a_tx_snp: Message;
  a_tx_rsp: Message;
  a_tx_dat: Message;

  -- port B
  b_rx_req: Message;
  b_rx_snp: Message;
  b_rx_rsp: Message;
  b_rx_dat: Message;
  b_tx_snp: Message;
  b_tx_rsp: Message;
  b_tx_dat: Message;

  home: array[Line] of HomeLine;
  agent: array[Agent] of array[Line] of AgentLine;

  directory: Directory;
  tracker: array[Entry] of Tracker;
  eviction: Eviction;
  writeback: Writeback;
  b_slots: 0 .. B_SLOT_COUNT;
  a_slots: 0 .. A_SLOT_COUNT;
  closing: boolean;

-- common functions

procedure Empty(var m: Message);
begin
  undefine m;
  m.valid := false;
end;

procedure Send(var m: Message; op: Opcode; line: Line);
begin
  assert !m.valid "send without credit";
  undefine m;
  m.valid := true;
  m.op := op;
  m.line := line;
end;

procedure ClearGather(var g: Gather);
begin
  undefine g;
  for k: Agent do
    g.target[k] := false;
    g.waiting[k] := false;
    g.crossing[k] := NoCrossing;
  end;
  g.shared := false;
  g.slot := false;
  g.data_header := false;
  g.data := false;
  g.home := NoHomeWriteback;
end;

procedure FreeTracker(e: Entry);
begin
  undefine tracker[e];
  tracker[e].kind := Free;
  for f: Entry do
    if tracker[f].kind != Free then
      tracker[f].after[e] := false;
    end;
  end;
end;

procedure ClearAgentLine(var a: AgentLine);
begin
  undefine a;
  a.state := Invalid;
  a.request := NoRequest;
  a.completion := NoCompletion;
  a.data := false;
  a.writeback := NoWriteback;
  a.owe := false;
end;

function Hit(l: Line): boolean;
begin
  return directory.valid & directory.line = l;
end;

function RequestCount(): 0 .. ENTRY_COUNT;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if tracker[e].kind = RequestEntry then
      count := count + 1;
    end;
  end;
  return count;
end;

function WritebackLive(l: Line): boolean;
begin
  return writeback.valid & writeback.line = l;
end;

function EvictionLive(l: Line): boolean;
begin
  return eviction.valid & eviction.line = l;
end;

-- a live entry that names the way keeps it from being chosen as victim
function WayNamed(): boolean;
begin
  if !directory.valid then
    return false;
  end;
  if WritebackLive(directory.line) then
    return true;
  end;
  return exists e: Entry do
    tracker[e].kind != Free & tracker[e].phase != Linked & tracker[e].line = directory.line
  endexists;
end;

function WayEmpty(): boolean;
begin
  return !directory.valid | forall k: Agent do !directory.present[k] endforall;
end;

function GatherDone(g: Gather): boolean;
begin
  return (forall k: Agent do !g.target[k] & !g.waiting[k] & g.crossing[k] != CrossingAwait endforall)
    & g.data_header = g.data;
end;

-- a writeback of the line is still on its way from B to A's memory
function WritebackPending(l: Line): boolean;
begin
  if WritebackLive(l) | home[l].writeback_wait then
    return true;
  end;
  if a_tx_snp.valid & a_tx_snp.line = l then
    return true;
  end;
  if EvictionLive(l) & (eviction.gather.home != NoHomeWriteback | eviction.gather.data_header) then
    return true;
  end;
  if exists e: Entry do
    tracker[e].kind = RequestEntry & tracker[e].line = l
    & (tracker[e].gather.home != NoHomeWriteback | tracker[e].gather.data_header)
  endexists then
    return true;
  end;
  return exists k: Agent do agent[k][l].writeback != NoWriteback endexists;
end;

-- a write makes every other copy of the line stale
procedure Write(l: Line);
begin
  if a_rx_dat.valid & a_rx_dat.line = l then a_rx_dat.fresh := false; end;
  if a_tx_dat.valid & a_tx_dat.line = l then a_tx_dat.fresh := false; end;
  if b_rx_dat.valid & b_rx_dat.line = l then b_rx_dat.fresh := false; end;
  if b_tx_dat.valid & b_tx_dat.line = l then b_tx_dat.fresh := false; end;
  home[l].memory_fresh := false;
  if home[l].local != Invalid then home[l].local_fresh := false; end;
  if home[l].data then home[l].data_fresh := false; end;
  for k: Agent do
    alias a: agent[k][l] do
      if a.state != Invalid then a.fresh := false; end;
      if a.data then a.data_fresh := false; end;
      if a.writeback != NoWriteback then a.writeback_fresh := false; end;
      if a.owe then a.owe_fresh := false; end;
    end;
  end;
  for e: Entry do
    alias t: tracker[e] do
      if t.kind != Free & t.line = l then
        if t.gather.data then t.gather.data_fresh := false; end;
        if t.reply = GotGrantData then t.reply_fresh := false; end;
      end;
    end;
  end;
  if EvictionLive(l) & eviction.gather.data then eviction.gather.data_fresh := false; end;
  if WritebackLive(l) & writeback.data then writeback.data_fresh := false; end;
end;

-- an answer from a B agent to one of the slice's snoops
procedure TakeAnswer(var g: Gather; k: Agent; op: Opcode; l: Line; snoop: Opcode);
begin
  if !g.waiting[k] then
    error "answer that no snoop waits for";
  end;
  g.waiting[k] := false;
  switch op
  case SnpRspI, SnpRspIWb:
    if Hit(l) then
      directory.present[k] := false;
      if directory.owned then directory.owned := false; end;
    end;
    if op = SnpRspIWb then
      if g.crossing[k] = CrossingSeen then
        g.crossing[k] := NoCrossing;
      else
        g.crossing[k] := CrossingAwait;
      end;
    end;
    if g.slot & !g.data_header then
      g.slot := false;
      b_slots := b_slots + 1;
    end;
  case SnpRspS:
    if snoop != SnpShared then
      error "shared answer to an invalidating snoop";
    end;
    g.shared := true;
  case SnpRspIData, SnpRspSData:
    if !g.slot then
      error "data answer to a snoop that named no slot";
    end;
    if op = SnpRspSData & snoop != SnpShared then
      error "shared answer to an invalidating snoop";
    end;
    g.data_header := true;
    if op = SnpRspSData then
      g.shared := true;
      if Hit(l) then directory.owned := false; end;
    else
      if Hit(l) then
        directory.present[k] := false;
        directory.owned := false;
      end;
    end;
  else
    error "unexpected answer opcode";
  end;
end;

procedure TakeData(var g: Gather; fresh: boolean);
begin
  if !g.slot | g.data then
    error "data into a slot that expects none";
  end;
  g.data := true;
  g.data_fresh := fresh;
end;

-- a writeback of recalled or evicted data to A, by the entry that holds it
procedure HomeWritebackStart(var g: Gather);
begin
  if g.data_header & g.home = NoHomeWriteback then
    g.home := HomeWritebackSend;
  end;
end;

startstate
begin
  Empty(a_rx_snp);
  Empty(a_rx_rsp);
  Empty(a_rx_dat);
  Empty(a_tx_req);
  Empty(a_tx_snp);
  Empty(a_tx_rsp);
  Empty(a_tx_dat);
  Empty(b_rx_req);
  Empty(b_rx_snp);
  Empty(b_rx_rsp);
  Empty(b_rx_dat);
  Empty(b_tx_snp);
  Empty(b_tx_rsp);
  Empty(b_tx_dat);
  for l: Line do
    undefine home[l];
    home[l].slice := Invalid;
    home[l].memory_fresh := true;
    home[l].local := Invalid;
    home[l].snoop := NoSnoop;
    home[l].answer := NoAnswer;
    home[l].answer_data := false;
    home[l].data := false;
    home[l].writeback_wait := false;
    home[l].ack_wait := false;
    for k: Agent do
      ClearAgentLine(agent[k][l]);
    end;
  end;
  undefine directory;
  directory.valid := false;
  for e: Entry do
    undefine tracker[e];
    tracker[e].kind := Free;
  end;
  undefine eviction;
  eviction.valid := false;
  undefine writeback;
  writeback.valid := false;
  b_slots := B_SLOT_COUNT;
  a_slots := A_SLOT_COUNT;
  closing := false;
end;

-- A home and the other caches of board A

-- one snoop from A at a time keeps the model small
function SnoopsIdle(): boolean;
begin
  return forall l: Line do home[l].snoop = NoSnoop endforall;
end;

ruleset l: Line do
  alias h: home[l] do

    rule "A local read"
      !closing & h.local = Invalid & SnoopsIdle() & !h.ack_wait & !h.writeback_wait
      & (h.slice != Owned | !a_rx_snp.valid)
    ==>
    begin
      if h.slice = Owned then
        Send(a_rx_snp, SnpShared, l);
        h.snoop := SnoopForShared;
      else
        h.local := Shared;
        h.local_fresh := h.memory_fresh;
      end;
    end;

    rule "A local write request"
      !closing & h.local != Owned & SnoopsIdle() & !h.ack_wait & !h.writeback_wait
      & (h.slice = Invalid | !a_rx_snp.valid)
    ==>
    begin
      if h.slice != Invalid then
        Send(a_rx_snp, SnpInv, l);
        h.snoop := SnoopForOwn;
      else
        if !h.memory_fresh then
          error "read returned a stale version";
        end;
        Write(l);
        h.local := Owned;
        h.local_fresh := true;
      end;
    end;

    rule "A local eviction"
      !closing & h.local != Invalid
    ==>
    begin
      if h.local = Owned then
        h.memory_fresh := h.local_fresh;
      end;
      h.local := Invalid;
      undefine h.local_fresh;
    end;

    rule "A home completes snoop"
      h.snoop != NoSnoop & h.answer != NoAnswer & h.answer_data = h.data & !h.writeback_wait
    ==>
    begin
      if !h.answer_data & WritebackPending(l) then
        error "snoop answer without data passed a writeback of the line";
      end;
      if h.data then
        h.memory_fresh := h.data_fresh;
      end;
      if h.answer = AnswerShared then
        h.slice := Shared;
      else
        h.slice := Invalid;
      end;
      if h.snoop = SnoopForShared then
        h.local := Shared;
        h.local_fresh := h.memory_fresh;
      else
        if h.answer = AnswerShared then
          error "slice kept a copy after SnpInv";
        end;
        if !h.memory_fresh then
          error "read returned a stale version";
        end;
        Write(l);
        h.local := Owned;
        h.local_fresh := true;
      end;
      h.snoop := NoSnoop;
      h.answer := NoAnswer;
      h.answer_data := false;
      h.data := false;
      undefine h.data_fresh;
    end;

    rule "A home serves slice request"
      a_tx_req.valid & a_tx_req.line = l & h.snoop = NoSnoop & !h.ack_wait & !h.writeback_wait
      & !a_rx_dat.valid & !a_rx_rsp.valid
    ==>
    begin
      if h.slice = Owned then
        error "request from the slice for a line that A records as owned by it";
      end;
      if h.local = Owned then
        h.memory_fresh := h.local_fresh;
      end;
      if a_tx_req.op = RdShared then
        if h.local = Owned then h.local := Shared; end;
      else
        h.local := Invalid;
        undefine h.local_fresh;
      end;
      if a_tx_req.op = Upgrade & h.slice = Shared then
        Send(a_rx_rsp, Grant, l);
        a_rx_rsp.holder := TrackerHolder;
        a_rx_rsp.entry := a_tx_req.entry;
      else
        Send(a_rx_dat, LineData, l);
        a_rx_dat.holder := TrackerHolder;
        a_rx_dat.entry := a_tx_req.entry;
        a_rx_dat.fresh := h.memory_fresh;
      end;
      if a_tx_req.op = RdShared then
        h.slice := Shared;
      else
        h.slice := Owned;
      end;
      h.ack_wait := true;
      Empty(a_tx_req);
    end;

  end;
endruleset;

rule "A home takes writeback request"
  a_tx_snp.valid & !a_rx_rsp.valid
==>
begin
  alias h: home[a_tx_snp.line] do
    if a_tx_snp.op != WbReq | h.slice != Owned | h.writeback_wait then
      error "writeback request that A does not expect";
    end;
    Send(a_rx_rsp, WbGo, a_tx_snp.line);
    a_rx_rsp.holder := a_tx_snp.holder;
    if a_tx_snp.holder = TrackerHolder then a_rx_rsp.entry := a_tx_snp.entry; end;
    h.writeback_wait := true;
  end;
  Empty(a_tx_snp);
end;

rule "A home takes response"
  a_tx_rsp.valid
==>
begin
  alias h: home[a_tx_rsp.line] do
    switch a_tx_rsp.op
    case CompAck:
      if !h.ack_wait then error "CompAck that A does not expect"; end;
      h.ack_wait := false;
    case SnpRspI, SnpRspS, SnpRspIData, SnpRspSData:
      if h.snoop = NoSnoop | h.answer != NoAnswer then
        error "snoop answer that A does not expect";
      end;
      if a_tx_rsp.op = SnpRspS | a_tx_rsp.op = SnpRspSData then
        h.answer := AnswerShared;
      else
        h.answer := AnswerInvalid;
      end;
      h.answer_data := a_tx_rsp.op = SnpRspIData | a_tx_rsp.op = SnpRspSData;
      if h.data & !h.answer_data then
        error "snoop data without a data answer";
      end;
    else
      error "response that A does not expect";
    end;
  end;
  Empty(a_tx_rsp);
end;

rule "A home takes data"
  a_tx_dat.valid
==>
begin
  alias h: home[a_tx_dat.line] do
    if h.writeback_wait then
      h.memory_fresh := a_tx_dat.fresh;
      h.writeback_wait := false;
      h.slice := Invalid;
    elsif h.snoop != NoSnoop & !h.data & (h.answer = NoAnswer | h.answer_data) then
      h.data := true;
      h.data_fresh := a_tx_dat.fresh;
    else
      error "data that A does not expect";
    end;
  end;
  Empty(a_tx_dat);
end;

-- B agents

-- one request or writeback at a time for each agent keeps the model small
function AgentBusy(k: Agent): boolean;
begin
  return exists l: Line do
    agent[k][l].request != NoRequest | agent[k][l].writeback != NoWriteback
  endexists;
end;

ruleset k: Agent; l: Line do
  alias a: agent[k][l] do

    rule "B read shared"
      !closing & a.state = Invalid & !AgentBusy(k) & !b_rx_req.valid
    ==>
    begin
      Send(b_rx_req, RdShared, l);
      b_rx_req.agent := k;
      a.request := WantShared;
    end;

    rule "B read own"
      !closing & a.state = Invalid & !AgentBusy(k) & !b_rx_req.valid
    ==>
    begin
      Send(b_rx_req, RdOwn, l);
      b_rx_req.agent := k;
      a.request := WantOwn;
    end;

    rule "B upgrade"
      !closing & a.state = Shared & !AgentBusy(k) & !b_rx_req.valid
    ==>
    begin
      Send(b_rx_req, Upgrade, l);
      b_rx_req.agent := k;
      a.request := WantUpgrade;
    end;

    rule "B drops shared line"
      !closing & a.state = Shared & a.request = NoRequest
    ==>
    begin
      a.state := Invalid;
      undefine a.fresh;
    end;

    rule "B writeback"
      !closing & a.state = Owned & !AgentBusy(k) & !b_rx_snp.valid
    ==>
    begin
      Send(b_rx_snp, WbReq, l);
      b_rx_snp.agent := k;
      a.writeback := WritebackWait;
      a.writeback_fresh := a.fresh;
      a.state := Invalid;
      undefine a.fresh;
    end;

    rule "B answers snoop"
      b_tx_snp.valid & b_tx_snp.agent = k & b_tx_snp.line = l & !b_rx_rsp.valid
    ==>
    var answer: Opcode;
    begin
      if a.completion != NoCompletion | a.data then
        error "snoop reached an agent between its completion and CompAck";
      end;
      if a.owe then
        error "snoop reached an agent that still owes snoop data";
      end;
      if a.writeback != NoWriteback then
        answer := SnpRspIWb;
      elsif a.state = Owned then
        if !b_tx_snp.slot then
          error "snoop to an owner named no slot";
        end;
        a.owe := true;
        a.owe_holder := b_tx_snp.holder;
        if b_tx_snp.holder = TrackerHolder then a.owe_entry := b_tx_snp.entry; end;
        a.owe_fresh := a.fresh;
        if b_tx_snp.op = SnpShared then
          answer := SnpRspSData;
          a.state := Shared;
        else
          answer := SnpRspIData;
          a.state := Invalid;
          undefine a.fresh;
        end;
      elsif a.state = Shared & b_tx_snp.op = SnpShared then
        answer := SnpRspS;
      else
        answer := SnpRspI;
        a.state := Invalid;
        undefine a.fresh;
      end;
      Send(b_rx_rsp, answer, l);
      b_rx_rsp.agent := k;
      b_rx_rsp.holder := b_tx_snp.holder;
      if b_tx_snp.holder = TrackerHolder then b_rx_rsp.entry := b_tx_snp.entry; end;
      Empty(b_tx_snp);
    end;

    rule "B sends snoop data"
      a.owe & !b_rx_dat.valid
    ==>
    begin
      Send(b_rx_dat, LineData, l);
      b_rx_dat.agent := k;
      b_rx_dat.holder := a.owe_holder;
      if a.owe_holder = TrackerHolder then b_rx_dat.entry := a.owe_entry; end;
      b_rx_dat.fresh := a.owe_fresh;
      a.owe := false;
      undefine a.owe_holder;
      undefine a.owe_entry;
      undefine a.owe_fresh;
    end;

    rule "B sends writeback data"
      a.writeback = WritebackSend & !b_rx_dat.valid
    ==>
    begin
      Send(b_rx_dat, LineData, l);
      b_rx_dat.agent := k;
      b_rx_dat.holder := WritebackHolder;
      b_rx_dat.fresh := a.writeback_fresh;
      a.writeback := NoWriteback;
      undefine a.writeback_fresh;
    end;

    rule "B takes response"
      b_tx_rsp.valid & b_tx_rsp.agent = k & b_tx_rsp.line = l
    ==>
    begin
      switch b_tx_rsp.op
      case WbGo:
        if a.writeback != WritebackWait then error "WbGo that the agent does not expect"; end;
        a.writeback := WritebackSend;
      case GrantData:
        if a.request = NoRequest | a.completion != NoCompletion then
          error "GrantData that the agent does not expect";
        end;
        a.completion := GotGrantData;
        a.grant_entry := b_tx_rsp.entry;
      case Grant:
        if a.request != WantUpgrade | a.completion != NoCompletion then
          error "Grant that the agent does not expect";
        end;
        a.completion := GotGrant;
        a.grant_entry := b_tx_rsp.entry;
      else
        error "response that the agent does not expect";
      end;
      Empty(b_tx_rsp);
    end;

    rule "B takes data"
      b_tx_dat.valid & b_tx_dat.agent = k & b_tx_dat.line = l
    ==>
    begin
      if a.request = NoRequest | a.data then
        error "data that the agent does not expect";
      end;
      a.data := true;
      a.data_fresh := b_tx_dat.fresh;
      Empty(b_tx_dat);
    end;

    rule "B completes request"
      a.request != NoRequest & (a.completion = GotGrant | (a.completion = GotGrantData & a.data))
      & !b_rx_rsp.valid
    ==>
    begin
      if a.completion = GotGrant then
        if a.state != Shared then
          error "Grant without data to an agent that has lost its copy";
        end;
        a.state := Owned;
      else
        if !a.data_fresh then
          error "read returned a stale version";
        end;
        if a.request = WantShared then
          a.state := Shared;
        else
          a.state := Owned;
        end;
      end;
      if a.state = Owned then
        Write(l);
      end;
      a.fresh := true;
      Send(b_rx_rsp, CompAck, l);
      b_rx_rsp.agent := k;
      b_rx_rsp.holder := TrackerHolder;
      b_rx_rsp.entry := a.grant_entry;
      a.request := NoRequest;
      a.completion := NoCompletion;
      undefine a.grant_entry;
      a.data := false;
      undefine a.data_fresh;
    end;

  end;
endruleset;

-- slice: ordering links

function BlocksSnoop(f: Entry): boolean;
begin
  return tracker[f].kind = SnoopEntry
    | (tracker[f].kind = RequestEntry & tracker[f].phase != Linked & tracker[f].phase != WaitHome);
end;

function SnoopMayStart(e: Entry): boolean;
begin
  return !EvictionLive(tracker[e].line)
    & forall f: Entry do !tracker[e].after[f] | !BlocksSnoop(f) endforall;
end;

-- a snoop that passed a linked request answers before the request starts
function RequestMayStart(e: Entry): boolean;
begin
  return !EvictionLive(tracker[e].line) & !WritebackLive(tracker[e].line)
    & forall f: Entry do
        !tracker[e].after[f]
        & !(tracker[f].kind = SnoopEntry & tracker[f].phase = Collect & tracker[f].line = tracker[e].line)
      endforall;
end;

function WayAvailable(l: Line): boolean;
begin
  return Hit(l) | !directory.valid
    | (!WayNamed() & (WayEmpty() | (!eviction.valid & (!directory.owned | b_slots > 0))));
end;

function RecallSlotAvailable(e: Entry): boolean;
begin
  return !(Hit(tracker[e].line) & directory.owned & !directory.present[tracker[e].agent])
    | b_slots > 0;
end;

-- the reply waits for every writeback of the line in cbr_wbbuf, not only for one
-- whose agent answered SnpRspIWb
function SnoopHoldReleased(e: Entry): boolean;
begin
  return !WritebackLive(tracker[e].line);
end;

procedure NoteWriteback(var g: Gather; k: Agent);
begin
  if g.crossing[k] = CrossingAwait then
    g.crossing[k] := NoCrossing;
  elsif g.target[k] | g.waiting[k] then
    g.crossing[k] := CrossingSeen;
  end;
end;

-- slice: tracker entries

ruleset e: Entry do
  alias t: tracker[e] do

    rule "slice takes snoop"
      a_rx_snp.valid & t.kind = Free
    ==>
    begin
      for f: Entry do
        t.after[f] := tracker[f].kind != Free & tracker[f].line = a_rx_snp.line;
      end;
      t.kind := SnoopEntry;
      t.phase := Linked;
      t.op := a_rx_snp.op;
      t.line := a_rx_snp.line;
      ClearGather(t.gather);
      Empty(a_rx_snp);
    end;

    rule "slice looks up snoop"
      t.kind = SnoopEntry & t.phase = Linked & SnoopMayStart(e)
      & !(Hit(t.line) & directory.owned & b_slots = 0)
    ==>
    begin
      if Hit(t.line) then
        for k: Agent do
          t.gather.target[k] := directory.present[k];
        end;
        if directory.owned then
          t.gather.slot := true;
          b_slots := b_slots - 1;
        end;
      end;
      t.phase := Collect;
    end;

    rule "slice answers snoop"
      t.kind = SnoopEntry & t.phase = Collect & GatherDone(t.gather) & SnoopHoldReleased(e)
      & !a_tx_rsp.valid & (!t.gather.data | !a_tx_dat.valid)
    ==>
    var answer: Opcode;
    begin
      if t.gather.shared then
        answer := t.gather.data ? SnpRspSData : SnpRspS;
      else
        answer := t.gather.data ? SnpRspIData : SnpRspI;
      end;
      Send(a_tx_rsp, answer, t.line);
      if t.gather.data then
        Send(a_tx_dat, LineData, t.line);
        a_tx_dat.fresh := t.gather.data_fresh;
        b_slots := b_slots + 1;
      elsif t.gather.slot then
        error "snoop slot never released";
      end;
      FreeTracker(e);
    end;

    rule "slice takes request"
      b_rx_req.valid & t.kind = Free & RequestCount() < REQUEST_LIMIT
    ==>
    begin
      for f: Entry do
        t.after[f] := tracker[f].kind != Free & tracker[f].line = b_rx_req.line;
      end;
      t.kind := RequestEntry;
      t.phase := Linked;
      t.op := b_rx_req.op;
      t.line := b_rx_req.line;
      t.agent := b_rx_req.agent;
      ClearGather(t.gather);
      t.reply := NoCompletion;
      t.header_sent := false;
      t.data_sent := false;
      Empty(b_rx_req);
    end;

    rule "slice looks up request"
      t.kind = RequestEntry & t.phase = Linked & RequestMayStart(e)
      & WayAvailable(t.line) & RecallSlotAvailable(e)
    ==>
    begin
      if !Hit(t.line) then
        if directory.valid & !WayEmpty() then
          undefine eviction;
          eviction.valid := true;
          eviction.line := directory.line;
          ClearGather(eviction.gather);
          for k: Agent do
            eviction.gather.target[k] := directory.present[k];
          end;
          if directory.owned then
            eviction.gather.slot := true;
            b_slots := b_slots - 1;
          end;
        end;
        undefine directory;
        directory.valid := true;
        directory.line := t.line;
        for k: Agent do
          directory.present[k] := false;
        end;
        directory.owned := false;
      end;
      if directory.owned & directory.present[t.agent] then
        error "request from the agent that owns the line";
      end;
      for k: Agent do
        if k != t.agent & directory.present[k] & (t.op != RdShared | directory.owned) then
          t.gather.target[k] := true;
        end;
      end;
      if directory.owned then
        t.gather.slot := true;
        b_slots := b_slots - 1;
      end;
      t.phase := Collect;
    end;

    rule "slice resolves request"
      t.kind = RequestEntry & t.phase = Collect & GatherDone(t.gather)
      & !t.gather.data_header & t.gather.home = NoHomeWriteback & !WritebackLive(t.line)
    ==>
    begin
      ClearGather(t.gather);
      t.phase := ToHome;
    end;

    rule "slice forwards request to A"
      t.kind = RequestEntry & t.phase = ToHome & !a_tx_req.valid & a_slots > 0
    ==>
    begin
      -- an eviction can have dropped the requester's copy without telling A, and A
      -- would then answer Grant without data
      if t.op = Upgrade & !(Hit(t.line) & directory.present[t.agent]) then
        t.op := RdOwn;
      end;
      Send(a_tx_req, t.op, t.line);
      a_tx_req.holder := TrackerHolder;
      a_tx_req.entry := e;
      a_slots := a_slots - 1;
      t.phase := WaitHome;
    end;

    rule "slice sends completion to agent"
      t.kind = RequestEntry & t.phase = Deliver & !t.header_sent & !b_tx_rsp.valid
    ==>
    begin
      Send(b_tx_rsp, t.reply = GotGrant ? Grant : GrantData, t.line);
      b_tx_rsp.agent := t.agent;
      b_tx_rsp.holder := TrackerHolder;
      b_tx_rsp.entry := e;
      t.header_sent := true;
    end;

    rule "slice sends completion data to agent"
      t.kind = RequestEntry & t.phase = Deliver & t.reply = GotGrantData & !t.data_sent & !b_tx_dat.valid
    ==>
    begin
      Send(b_tx_dat, LineData, t.line);
      b_tx_dat.agent := t.agent;
      b_tx_dat.fresh := t.reply_fresh;
      undefine t.reply_fresh;
      t.data_sent := true;
      a_slots := a_slots + 1;
    end;

    rule "slice sends CompAck to A"
      t.kind = RequestEntry & t.phase = AckHome & !a_tx_rsp.valid
    ==>
    begin
      Send(a_tx_rsp, CompAck, t.line);
      FreeTracker(e);
    end;

    rule "slice sends recall writeback request to A"
      t.kind = RequestEntry & t.gather.home = HomeWritebackSend & !a_tx_snp.valid
    ==>
    begin
      Send(a_tx_snp, WbReq, t.line);
      a_tx_snp.holder := TrackerHolder;
      a_tx_snp.entry := e;
      t.gather.home := HomeWritebackSent;
    end;

    rule "slice sends recall data to A"
      t.kind = RequestEntry & t.gather.home = HomeWritebackGo & t.gather.data & !a_tx_dat.valid
    ==>
    begin
      Send(a_tx_dat, LineData, t.line);
      a_tx_dat.fresh := t.gather.data_fresh;
      b_slots := b_slots + 1;
      t.gather.slot := false;
      t.gather.data := false;
      t.gather.data_header := false;
      undefine t.gather.data_fresh;
      t.gather.home := NoHomeWriteback;
    end;

  end;
endruleset;

ruleset e: Entry; k: Agent do
  rule "slice sends snoop to agent"
    tracker[e].kind != Free & tracker[e].phase = Collect & tracker[e].gather.target[k] & !b_tx_snp.valid
  ==>
  begin
    alias t: tracker[e] do
      Send(b_tx_snp, t.kind = SnoopEntry ? t.op : SnpInv, t.line);
      b_tx_snp.agent := k;
      b_tx_snp.holder := TrackerHolder;
      b_tx_snp.entry := e;
      b_tx_snp.slot := t.gather.slot;
      t.gather.target[k] := false;
      t.gather.waiting[k] := true;
    end;
  end;
endruleset;

-- slice: eviction and writeback entries

ruleset k: Agent do
  rule "slice sends eviction snoop to agent"
    eviction.valid & eviction.gather.target[k] & !b_tx_snp.valid
  ==>
  begin
    Send(b_tx_snp, SnpInv, eviction.line);
    b_tx_snp.agent := k;
    b_tx_snp.holder := EvictionHolder;
    b_tx_snp.slot := eviction.gather.slot;
    eviction.gather.target[k] := false;
    eviction.gather.waiting[k] := true;
  end;
endruleset;

rule "slice sends eviction writeback request to A"
  eviction.valid & eviction.gather.home = HomeWritebackSend & !a_tx_snp.valid
==>
begin
  Send(a_tx_snp, WbReq, eviction.line);
  a_tx_snp.holder := EvictionHolder;
  eviction.gather.home := HomeWritebackSent;
end;

rule "slice sends eviction data to A"
  eviction.valid & eviction.gather.home = HomeWritebackGo & eviction.gather.data & !a_tx_dat.valid
==>
begin
  Send(a_tx_dat, LineData, eviction.line);
  a_tx_dat.fresh := eviction.gather.data_fresh;
  b_slots := b_slots + 1;
  eviction.gather.slot := false;
  eviction.gather.data := false;
  eviction.gather.data_header := false;
  undefine eviction.gather.data_fresh;
  eviction.gather.home := NoHomeWriteback;
end;

rule "slice completes eviction"
  eviction.valid & GatherDone(eviction.gather)
  & !eviction.gather.data_header & eviction.gather.home = NoHomeWriteback
==>
begin
  undefine eviction;
  eviction.valid := false;
end;

-- a WbReq can overtake the agent's own CompAck on board B, so it waits for the
-- agent's request entry to finish
rule "slice takes writeback"
  b_rx_snp.valid & !writeback.valid & b_slots > 0 & !b_tx_rsp.valid
  & !exists e: Entry do
      tracker[e].kind = RequestEntry & tracker[e].line = b_rx_snp.line & tracker[e].agent = b_rx_snp.agent
    endexists
==>
begin
  if b_rx_snp.op != WbReq then
    error "SNP from B that is not a writeback";
  end;
  undefine writeback;
  writeback.valid := true;
  writeback.line := b_rx_snp.line;
  writeback.agent := b_rx_snp.agent;
  writeback.data := false;
  writeback.home := HomeWritebackSend;
  b_slots := b_slots - 1;
  Send(b_tx_rsp, WbGo, b_rx_snp.line);
  b_tx_rsp.agent := b_rx_snp.agent;
  b_tx_rsp.holder := WritebackHolder;
  for e: Entry do
    if tracker[e].kind != Free & tracker[e].line = b_rx_snp.line then
      NoteWriteback(tracker[e].gather, b_rx_snp.agent);
    end;
  end;
  if EvictionLive(b_rx_snp.line) then
    NoteWriteback(eviction.gather, b_rx_snp.agent);
  end;
  Empty(b_rx_snp);
end;

rule "slice sends writeback request to A"
  writeback.valid & writeback.home = HomeWritebackSend & !a_tx_snp.valid
==>
begin
  Send(a_tx_snp, WbReq, writeback.line);
  a_tx_snp.holder := WritebackHolder;
  writeback.home := HomeWritebackSent;
end;

rule "slice sends writeback data to A"
  writeback.valid & writeback.home = HomeWritebackGo & writeback.data & !a_tx_dat.valid
==>
begin
  Send(a_tx_dat, LineData, writeback.line);
  a_tx_dat.fresh := writeback.data_fresh;
  b_slots := b_slots + 1;
  if Hit(writeback.line) & directory.owned & directory.present[writeback.agent] then
    directory.present[writeback.agent] := false;
    directory.owned := false;
  end;
  undefine writeback;
  writeback.valid := false;
end;

-- slice: replies and data from A

rule "slice takes response from A"
  a_rx_rsp.valid
==>
begin
  switch a_rx_rsp.op
  case Grant:
    alias t: tracker[a_rx_rsp.entry] do
      if t.kind != RequestEntry | t.phase != WaitHome | t.op != Upgrade | t.line != a_rx_rsp.line then
        error "Grant that the slice does not expect";
      end;
      t.reply := GotGrant;
      t.phase := Deliver;
      t.data_sent := true;
      a_slots := a_slots + 1;
    end;
  case WbGo:
    switch a_rx_rsp.holder
    case TrackerHolder:
      alias g: tracker[a_rx_rsp.entry].gather do
        if tracker[a_rx_rsp.entry].kind != RequestEntry | g.home != HomeWritebackSent then
          error "WbGo that the slice does not expect";
        end;
        g.home := HomeWritebackGo;
      end;
    case EvictionHolder:
      if !eviction.valid | eviction.gather.home != HomeWritebackSent then
        error "WbGo that the slice does not expect";
      end;
      eviction.gather.home := HomeWritebackGo;
    case WritebackHolder:
      if !writeback.valid | writeback.home != HomeWritebackSent then
        error "WbGo that the slice does not expect";
      end;
      writeback.home := HomeWritebackGo;
    end;
  else
    error "response from A that the slice does not expect";
  end;
  Empty(a_rx_rsp);
end;

rule "slice takes data from A"
  a_rx_dat.valid
==>
begin
  alias t: tracker[a_rx_dat.entry] do
    if t.kind != RequestEntry | t.phase != WaitHome | t.line != a_rx_dat.line then
      error "data from A that the slice does not expect";
    end;
    t.reply := GotGrantData;
    t.reply_fresh := a_rx_dat.fresh;
    t.phase := Deliver;
  end;
  Empty(a_rx_dat);
end;

-- slice: answers and data from B

rule "slice takes response from B"
  b_rx_rsp.valid & !(b_rx_rsp.op = CompAck & a_tx_rsp.valid)
==>
begin
  alias m: b_rx_rsp do
    if m.op = CompAck then
      alias t: tracker[m.entry] do
        if t.kind != RequestEntry | t.phase != Deliver | !t.header_sent | !t.data_sent
           | t.agent != m.agent | t.line != m.line then
          error "CompAck that the slice does not expect";
        end;
        if !Hit(t.line) then
          error "completion write finds another line in its way";
        end;
        if t.op = RdShared then
          if directory.owned then
            error "shared completion beside an owner";
          end;
        else
          for j: Agent do
            if j != t.agent & directory.present[j] then
              error "owned completion beside another copy";
            end;
          end;
          directory.owned := true;
        end;
        directory.present[t.agent] := true;
        t.phase := AckHome;
        t.reply := NoCompletion;
        undefine t.header_sent;
        undefine t.data_sent;
      end;
    else
      switch m.holder
      case TrackerHolder:
        alias t: tracker[m.entry] do
          if t.kind = Free | t.line != m.line then
            error "answer for an idle entry";
          end;
          TakeAnswer(t.gather, m.agent, m.op, m.line, t.kind = SnoopEntry ? t.op : SnpInv);
          if t.kind = RequestEntry then
            HomeWritebackStart(t.gather);
          end;
        end;
      case EvictionHolder:
        if !EvictionLive(m.line) then
          error "answer for an idle eviction";
        end;
        TakeAnswer(eviction.gather, m.agent, m.op, m.line, SnpInv);
        HomeWritebackStart(eviction.gather);
      else
        error "answer that the slice does not expect";
      end;
    end;
  end;
  Empty(b_rx_rsp);
end;

rule "slice takes data from B"
  b_rx_dat.valid
==>
begin
  alias m: b_rx_dat do
    switch m.holder
    case TrackerHolder:
      if tracker[m.entry].kind = Free | tracker[m.entry].line != m.line then
        error "data for an idle entry";
      end;
      TakeData(tracker[m.entry].gather, m.fresh);
    case EvictionHolder:
      if !EvictionLive(m.line) then
        error "data for an idle eviction";
      end;
      TakeData(eviction.gather, m.fresh);
    case WritebackHolder:
      if !WritebackLive(m.line) | writeback.agent != m.agent | writeback.data then
        error "writeback data that the slice does not expect";
      end;
      writeback.data := true;
      writeback.data_fresh := m.fresh;
    end;
  end;
  Empty(b_rx_dat);
end;

-- properties

invariant "single writer or several readers"
  forall l: Line do
    (home[l].local = Owned -> forall k: Agent do agent[k][l].state = Invalid endforall)
    & (home[l].local = Shared -> forall k: Agent do agent[k][l].state != Owned endforall)
    & forall k: Agent do
        agent[k][l].state = Owned
        -> forall j: Agent do j = k | agent[j][l].state = Invalid endforall
      endforall
  endforall;

invariant "every copy holds the latest version"
  forall l: Line do
    (home[l].local = Invalid | home[l].local_fresh)
    & forall k: Agent do agent[k][l].state = Invalid | agent[k][l].fresh endforall
  endforall;

invariant "directory includes every copy on B"
  forall l: Line do
    forall k: Agent do
      agent[k][l].state = Invalid
      | (Hit(l) & directory.present[k])
      | (EvictionLive(l) & (eviction.gather.target[k] | eviction.gather.waiting[k]))
      | exists e: Entry do
          tracker[e].kind = RequestEntry & tracker[e].line = l & tracker[e].agent = k
          & tracker[e].phase = Deliver
        endexists
    endforall
  endforall;

invariant "A records every copy on B"
  forall l: Line do
    forall k: Agent do
      (agent[k][l].state = Invalid | home[l].slice != Invalid)
      & (agent[k][l].state != Owned | home[l].slice = Owned)
    endforall
  endforall;

function Quiet(): boolean;
begin
  return !a_rx_snp.valid & !a_rx_rsp.valid & !a_rx_dat.valid
    & !a_tx_req.valid & !a_tx_snp.valid & !a_tx_rsp.valid & !a_tx_dat.valid
    & !b_rx_req.valid & !b_rx_snp.valid & !b_rx_rsp.valid & !b_rx_dat.valid
    & !b_tx_snp.valid & !b_tx_rsp.valid & !b_tx_dat.valid
    & !eviction.valid & !writeback.valid
    & (forall e: Entry do tracker[e].kind = Free endforall)
    & forall l: Line do
        home[l].snoop = NoSnoop & !home[l].ack_wait & !home[l].writeback_wait
        & forall k: Agent do
            agent[k][l].request = NoRequest & agent[k][l].writeback = NoWriteback & !agent[k][l].owe
          endforall
      endforall;
end;

-- once the partners start nothing new, every state must drain to quiet; a state
-- that can only repeat itself before it is quiet is reported as a deadlock
rule "partners stop starting transactions"
  !closing
==>
begin
  closing := true;
end;

rule "partners resume"
  closing & Quiet()
==>
begin
  closing := false;
end;
