const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ENTRY_COUNT: 3;
  REQUEST_LIMIT: 2;

type
  Way: scalarset(WAY_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);

  Copy: enum { Invalid, Shared, Owned };

  -- one directory word of the set, tag and the state of B's copies
  Word: record
    valid: boolean;
    tag: Line;
    state: Copy;
  end;

  Opcode: enum { SnpInv, RdShared, RdOwn, WbReq };

  Arrival: record
    valid: boolean;
    op: Opcode;
    line: Line;
  end;

  Kind: enum { Free, SnoopEntry, RequestEntry };
  Phase: enum { Delayed, Looking, Outstanding, Holding };

  Tracker: record
    kind: Kind;
    phase: Phase;
    op: Opcode;
    line: Line;
    after: array[Entry] of boolean;
    named: boolean;
    way: Way;
  end;

  -- a cbr_wbbuf entry, a writeback from B or a directory eviction
  Buffer: record
    valid: boolean;
    phase: Phase;
    line: Line;
    named: boolean;
    way: Way;
  end;

  Source: enum { TrackerSource, WritebackSource };

  -- the lookup in flight in the set, from issue to its decision and reservation write
  Lookup: record
    valid: boolean;
    stage: 1 .. 4;
    source: Source;
    entry: Entry;
    read: array[Way] of Word;
    written: array[Way] of boolean;
    way: Way;
  end;

  Target: enum { TrackerTarget, WritebackTarget, EvictionTarget };

  Completion: record
    valid: boolean;
    target: Target;
    entry: Entry;
  end;

var
  a_rx: Arrival;
  b_rx: Arrival;
  completion: Completion;
  tracker: array[Entry] of Tracker;
  writeback: Buffer;
  eviction: Buffer;
  lookup: Lookup;
  directory: array[Way] of Word;
  copy: array[Line] of Copy;
  closing: boolean;

-- common functions

procedure FreeTracker(e: Entry);
begin
  undefine tracker[e];
  tracker[e].kind := Free;
end;

procedure FreeBuffer(var b: Buffer);
begin
  undefine b;
  b.valid := false;
end;

function WritebackLive(l: Line): boolean;
begin
  return writeback.valid & writeback.line = l;
end;

function EvictionLive(l: Line): boolean;
begin
  return eviction.valid & eviction.line = l;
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

-- B has a request or writeback of the line in flight
function BusyOnB(l: Line): boolean;
begin
  return (b_rx.valid & b_rx.line = l) | WritebackLive(l)
    | exists e: Entry do tracker[e].kind = RequestEntry & tracker[e].line = l endexists;
end;

function SnoopLive(l: Line): boolean;
begin
  return (a_rx.valid & a_rx.line = l)
    | exists e: Entry do tracker[e].kind = SnoopEntry & tracker[e].line = l endexists;
end;

function WayNamed(w: Way): boolean;
begin
  return (writeback.valid & writeback.named & writeback.way = w)
    | (eviction.valid & eviction.named & eviction.way = w)
    | exists e: Entry do tracker[e].kind != Free & tracker[e].named & tracker[e].way = w endexists;
end;

-- a way written after the lookup issued is skipped, since its read data is stale
function WayFree(w: Way): boolean;
begin
  return !WayNamed(w) & !lookup.written[w] & (!lookup.read[w].valid | lookup.read[w].state = Invalid);
end;

function WayVictim(w: Way): boolean;
begin
  return !WayNamed(w) & !lookup.written[w] & lookup.read[w].valid & lookup.read[w].state != Invalid;
end;

function AnyFreeWay(): boolean;
begin
  return exists w: Way do WayFree(w) endexists;
end;

function ReadHit(l: Line): boolean;
begin
  return exists w: Way do lookup.read[w].valid & lookup.read[w].tag = l endexists;
end;

-- the request at its decision stage needs a way of its own
function NeedsWay(): boolean;
begin
  return lookup.valid & lookup.stage = 3 & lookup.source = TrackerSource
    & tracker[lookup.entry].kind = RequestEntry & !ReadHit(tracker[lookup.entry].line);
end;

function WayChoiceValid(choice: Way): boolean;
begin
  if !NeedsWay() then
    return true;
  end;
  if AnyFreeWay() then
    return WayFree(choice);
  end;
  if !eviction.valid & WayVictim(choice) then
    return true;
  end;
  return !exists w: Way do WayVictim(w) endexists | eviction.valid;
end;

-- a delayed lookup matches cbr_wbbuf again when it issues
function TrackerMayIssue(e: Entry): boolean;
begin
  alias t: tracker[e] do
    if t.kind = Free | t.phase != Delayed then
      return false;
    end;
    if exists f: Entry do t.after[f] endexists then
      return false;
    end;
    if t.kind = SnoopEntry then
      return !EvictionLive(t.line);
    end;
    return !EvictionLive(t.line) & !WritebackLive(t.line);
  end;
end;

function PickValid(pick: Entry): boolean;
begin
  if writeback.valid & writeback.phase = Delayed then
    return true;
  end;
  if exists e: Entry do TrackerMayIssue(e) endexists then
    return TrackerMayIssue(pick);
  end;
  return true;
end;

procedure StartLookup(source: Source; e: Entry);
begin
  undefine lookup;
  lookup.valid := true;
  lookup.stage := 1;
  lookup.source := source;
  if source = TrackerSource then
    lookup.entry := e;
  end;
  lookup.read := directory;
  for w: Way do
    lookup.written[w] := false;
  end;
end;

startstate
begin
  undefine a_rx;
  a_rx.valid := false;
  undefine b_rx;
  b_rx.valid := false;
  undefine completion;
  completion.valid := false;
  for e: Entry do
    FreeTracker(e);
  end;
  FreeBuffer(writeback);
  FreeBuffer(eviction);
  undefine lookup;
  lookup.valid := false;
  for w: Way do
    undefine directory[w];
    directory[w].valid := false;
  end;
  for l: Line do
    copy[l] := Invalid;
  end;
  closing := false;
end;

-- partners: flits arrive at the receive registers between clock edges

ruleset l: Line do

  rule "A sends SnpInv"
    !closing & !a_rx.valid & !SnoopLive(l)
  ==>
  begin
    a_rx.valid := true;
    a_rx.op := SnpInv;
    a_rx.line := l;
  end;

  rule "B sends RdShared"
    !closing & !b_rx.valid & copy[l] = Invalid & !BusyOnB(l)
  ==>
  begin
    b_rx.valid := true;
    b_rx.op := RdShared;
    b_rx.line := l;
  end;

  rule "B sends RdOwn"
    !closing & !b_rx.valid & copy[l] = Invalid & !BusyOnB(l)
  ==>
  begin
    b_rx.valid := true;
    b_rx.op := RdOwn;
    b_rx.line := l;
  end;

  rule "B sends WbReq"
    !closing & !b_rx.valid & copy[l] = Owned & !BusyOnB(l)
  ==>
  begin
    b_rx.valid := true;
    b_rx.op := WbReq;
    b_rx.line := l;
    copy[l] := Invalid;
  end;

endruleset;

-- the last acknowledgment of an entry, or a writeback's data leaving port A
ruleset e: Entry do
  rule "last acknowledgment for tracker entry"
    !completion.valid & tracker[e].kind != Free & tracker[e].phase = Outstanding
  ==>
  begin
    completion.valid := true;
    completion.target := TrackerTarget;
    completion.entry := e;
  end;
endruleset;

rule "writeback data leaves port A"
  !completion.valid & writeback.valid & writeback.phase = Outstanding
==>
begin
  completion.valid := true;
  completion.target := WritebackTarget;
end;

rule "last acknowledgment for eviction"
  !completion.valid & eviction.valid & eviction.phase = Outstanding
==>
begin
  completion.valid := true;
  completion.target := EvictionTarget;
end;

-- one clock edge of the slice

ruleset pick: Entry; choice: Way do
  rule "clock"
    PickValid(pick) & WayChoiceValid(choice)
  ==>
  var
    old_tracker: array[Entry] of Tracker;
    old_writeback: Buffer;
    old_eviction: Buffer;
    old_lookup: Lookup;
    requests: 0 .. ENTRY_COUNT;
    issue_old: boolean;
    freed: array[Entry] of boolean;
    write_busy: boolean;
    new_a: boolean;
    new_b: boolean;
    entry_a: Entry;
    entry_b: Entry;
    line_a: Line;
  begin
    old_tracker := tracker;
    old_writeback := writeback;
    old_eviction := eviction;
    old_lookup := lookup;
    requests := RequestCount();
    issue_old := exists e: Entry do TrackerMayIssue(e) endexists;
    for e: Entry do
      freed[e] := false;
    end;
    write_busy := false;

    -- lookup pipeline, decided on the tables as they stand at the start of the cycle
    if old_lookup.valid then
      switch old_lookup.stage
      case 1, 2:
        lookup.stage := old_lookup.stage + 1;
      case 3:
        if old_lookup.source = WritebackSource then
          for w: Way do
            if old_lookup.read[w].valid & old_lookup.read[w].tag = writeback.line then
              writeback.named := true;
              writeback.way := w;
            end;
          end;
          writeback.phase := Outstanding;
          undefine lookup;
          lookup.valid := false;
        else
          alias t: tracker[old_lookup.entry] do
            for w: Way do
              if old_lookup.read[w].valid & old_lookup.read[w].tag = t.line then
                t.named := true;
                t.way := w;
              end;
            end;
            if t.kind = SnoopEntry then
              if t.named & old_lookup.read[t.way].state != Invalid then
                t.phase := Outstanding;
              else
                t.named := false;
                undefine t.way;
                t.phase := Holding;
              end;
              undefine lookup;
              lookup.valid := false;
            elsif t.named then
              t.phase := Outstanding;
              undefine lookup;
              lookup.valid := false;
            elsif AnyFreeWay() | (!eviction.valid & WayVictim(choice)) then
              if !AnyFreeWay() then
                undefine eviction;
                eviction.valid := true;
                eviction.phase := Outstanding;
                eviction.line := old_lookup.read[choice].tag;
                eviction.named := true;
                eviction.way := choice;
              end;
              t.named := true;
              t.way := choice;
              lookup.stage := 4;
              lookup.way := choice;
            else
              t.phase := Delayed;
              undefine lookup;
              lookup.valid := false;
            end;
          end;
        end;
      case 4:
        alias w: old_lookup.way do
          if directory[w].valid & directory[w].state != Invalid
             & !(old_eviction.valid & old_eviction.line = directory[w].tag) then
            error "reservation write overwrites a line that B holds";
          end;
          directory[w].valid := true;
          directory[w].tag := tracker[old_lookup.entry].line;
          directory[w].state := Invalid;
        end;
        tracker[old_lookup.entry].phase := Outstanding;
        write_busy := true;
        undefine lookup;
        lookup.valid := false;
      end;
    end;

    -- acknowledgment captured last cycle: update, completion write and free
    if completion.valid then
      switch completion.target
      case TrackerTarget:
        alias t: tracker[completion.entry] do
          if !directory[t.way].valid | directory[t.way].tag != t.line then
            error "completion write finds another line in its way";
          end;
          switch t.op
          case SnpInv:
            directory[t.way].state := Invalid;
            copy[t.line] := Invalid;
          case RdShared:
            directory[t.way].state := Shared;
            copy[t.line] := Shared;
          case RdOwn:
            directory[t.way].state := Owned;
            copy[t.line] := Owned;
          end;
          write_busy := true;
          if lookup.valid & lookup.stage <= 3 then
            lookup.written[t.way] := true;
          end;
          if t.kind = SnoopEntry & WritebackLive(t.line) then
            t.phase := Holding;
            t.named := false;
            undefine t.way;
          else
            freed[completion.entry] := true;
            FreeTracker(completion.entry);
          end;
        end;
      case WritebackTarget:
        if writeback.named then
          if !directory[writeback.way].valid | directory[writeback.way].tag != writeback.line then
            error "completion write finds another line in its way";
          end;
          directory[writeback.way].state := Invalid;
          write_busy := true;
          if lookup.valid & lookup.stage <= 3 then
            lookup.written[writeback.way] := true;
          end;
        end;
        FreeBuffer(writeback);
      case EvictionTarget:
        copy[eviction.line] := Invalid;
        FreeBuffer(eviction);
      end;
      undefine completion;
      completion.valid := false;
    end;

    -- a snoop that found no copy answers I once no writeback of its line is in cbr_wbbuf
    for e: Entry do
      if old_tracker[e].kind = SnoopEntry & old_tracker[e].phase = Holding
         & !(old_writeback.valid & old_writeback.line = old_tracker[e].line) then
        if copy[old_tracker[e].line] != Invalid | EvictionLive(old_tracker[e].line) then
          error "snoop answered I while its line is still on B or in eviction";
        end;
        freed[e] := true;
        FreeTracker(e);
      end;
    end;

    -- match and allocation, a snoop from A ahead of B in the same cycle
    new_a := false;
    new_b := false;
    if a_rx.valid then
      for e: Entry do
        if !new_a & old_tracker[e].kind = Free then
          new_a := true;
          entry_a := e;
        end;
      end;
    end;
    if new_a then
      line_a := a_rx.line;
      alias t: tracker[entry_a] do
        t.kind := SnoopEntry;
        t.phase := Delayed;
        t.op := SnpInv;
        t.line := line_a;
        for f: Entry do
          t.after[f] := old_tracker[f].kind != Free & old_tracker[f].line = line_a;
        end;
        t.named := false;
      end;
      undefine a_rx;
      a_rx.valid := false;
    end;

    if b_rx.valid & b_rx.op = WbReq then
      if !old_writeback.valid then
        undefine writeback;
        writeback.valid := true;
        writeback.phase := Delayed;
        writeback.line := b_rx.line;
        writeback.named := false;
        undefine b_rx;
        b_rx.valid := false;
      end;
    elsif b_rx.valid & requests < REQUEST_LIMIT then
      for e: Entry do
        if !new_b & old_tracker[e].kind = Free & !(new_a & e = entry_a) then
          new_b := true;
          entry_b := e;
        end;
      end;
      if new_b then
        alias t: tracker[entry_b] do
          t.kind := RequestEntry;
          t.phase := Delayed;
          t.op := b_rx.op;
          t.line := b_rx.line;
          for f: Entry do
            t.after[f] := (old_tracker[f].kind != Free & old_tracker[f].line = b_rx.line)
              | (new_a & f = entry_a & line_a = b_rx.line);
          end;
          t.named := false;
        end;
        undefine b_rx;
        b_rx.valid := false;
      end;
    end;

    -- links to entries freed in this cycle are released
    for e: Entry do
      if tracker[e].kind != Free then
        for f: Entry do
          if freed[f] then
            tracker[e].after[f] := false;
          end;
        end;
      end;
    end;

    -- lookup issue: none while the set has a lookup or a write in flight
    if !old_lookup.valid & !write_busy then
      if old_writeback.valid & old_writeback.phase = Delayed then
        writeback.phase := Looking;
        StartLookup(WritebackSource, pick);
      elsif issue_old then
        tracker[pick].phase := Looking;
        StartLookup(TrackerSource, pick);
      elsif new_a & TrackerMayIssue(entry_a) then
        tracker[entry_a].phase := Looking;
        StartLookup(TrackerSource, entry_a);
      elsif new_b & TrackerMayIssue(entry_b) then
        tracker[entry_b].phase := Looking;
        StartLookup(TrackerSource, entry_b);
      end;
    end;
  end;
endruleset;

-- properties

invariant "directory includes every line on B"
  forall l: Line do
    copy[l] = Invalid | EvictionLive(l)
    | exists w: Way do directory[w].valid & directory[w].tag = l & directory[w].state != Invalid endexists
  endforall;

invariant "a line holds at most one way"
  forall w: Way do
    forall v: Way do
      w = v | !directory[w].valid | !directory[v].valid | directory[w].tag != directory[v].tag
    endforall
  endforall;

-- once the partners start nothing new, the slice must drain; a state that only
-- repeats itself before it is quiet is reported as a deadlock
function Quiet(): boolean;
begin
  return !a_rx.valid & !b_rx.valid & !completion.valid & !lookup.valid
    & !writeback.valid & !eviction.valid
    & forall e: Entry do tracker[e].kind = Free endforall;
end;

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
