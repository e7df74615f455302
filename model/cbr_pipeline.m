const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ENTRY_COUNT: 2;
  REQUEST_LIMIT: 1;
  OTHER_SET_COUNT: 3;
  PENDING_LIMIT: 3;
  MAIN_FAULT_LIMIT: 1;

type
  -- The set with lines runs the protocol alone, and the sets without lines run alone
  -- from a start state of their own, since together they do not fit the run time.
  Scope: enum { MainSet, OtherSets };

  Way: scalarset(WAY_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  OtherSet: scalarset(OTHER_SET_COUNT);
  Stage: 0 .. 4;

  Copy: enum { Invalid, Shared, Owned };

  -- error in a stored word, where two flipped bits poison the way
  Fault: enum { Clean, Single, Double };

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
  Phase: enum { Delayed, Looking, Outstanding, Holding, Acked, Updating };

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

  -- an operation of a set without lines, waiting for its issue
  Request: record
    valid: boolean;
    set: OtherSet;
    writes: boolean;
    cancel: boolean;
  end;

  Item: enum { Empty, MainLookup, MainUpdate, OtherOperation, Pass };

  -- a stage of the bank: s0 issue register, read at its end, s1 and s2 read data,
  -- s3 decision (E4) and write, s4 result
  Slot: record
    item: Item;
    main: boolean;
    other: OtherSet;
    source: Source;
    entry: Entry;
    read: array[Way] of Word;
    fault: array[Way] of Fault;
    word: Word;
    writes: boolean;
    cancel: boolean;
    write: boolean;
    own: boolean;
    way: Way;
    count: boolean;
    arm: boolean;
  end;

  Target: enum { TrackerTarget, WritebackTarget, EvictionTarget };

  Completion: record
    valid: boolean;
    target: Target;
    entry: Entry;
  end;

var
  scope: Scope;
  a_rx: Arrival;
  b_rx: Arrival;
  other_rx: Request;
  completion: Completion;
  tracker: array[Entry] of Tracker;
  writeback: Buffer;
  eviction: Buffer;
  pipe: array[Stage] of Slot;
  directory: array[Way] of Word;
  main_fault: array[Way] of Fault;
  main_owed: array[Way] of boolean;
  main_pending: boolean;
  other_fault: array[OtherSet] of array[Way] of Fault;
  other_owed: array[OtherSet] of array[Way] of boolean;
  other_pending: array[OtherSet] of boolean;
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

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.item := Empty;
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

-- the lookup being decided is in s2
function WayFree(w: Way): boolean;
begin
  return !WayNamed(w) & (!pipe[2].read[w].valid | pipe[2].read[w].state = Invalid);
end;

function WayVictim(w: Way): boolean;
begin
  return !WayNamed(w) & pipe[2].read[w].valid & pipe[2].read[w].state != Invalid;
end;

function AnyFreeWay(): boolean;
begin
  return exists w: Way do WayFree(w) endexists;
end;

function ReadHit(l: Line): boolean;
begin
  return exists w: Way do pipe[2].read[w].valid & pipe[2].read[w].tag = l endexists;
end;

-- the request at its decision stage needs a way of its own
function NeedsWay(): boolean;
begin
  return pipe[2].item = MainLookup & pipe[2].source = TrackerSource
    & tracker[pipe[2].entry].kind = RequestEntry & !ReadHit(tracker[pipe[2].entry].line);
end;

function AnyCorrectable(s: Slot): boolean;
begin
  return exists w: Way do s.fault[w] = Single endexists;
end;

-- One way choice serves the item deciding in s2: the way that a request reserves, the
-- way of another set's own write, or else the way that the E4 correction takes. Any
-- correctable way may be taken, which covers the lowest-first order of the bank.
function ChoiceValid(choice: Way): boolean;
begin
  alias s: pipe[2] do
    if s.item = Empty | (s.item = OtherOperation & s.cancel) | s.item = MainUpdate then
      return true;
    end;
    if NeedsWay() then
      if AnyFreeWay() then
        return WayFree(choice);
      end;
      if !eviction.valid & exists w: Way do WayVictim(w) endexists then
        return WayVictim(choice);
      end;
    end;
    if s.item = OtherOperation & s.writes & exists w: Way do s.fault[w] != Double endexists then
      return s.fault[choice] != Double;
    end;
    return !AnyCorrectable(s) | s.fault[choice] = Single;
  end;
end;

function WordEqual(a: Word; b: Word): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.tag = b.tag & a.state = b.state));
end;

function MainInFlight(): boolean;
begin
  return exists s: Stage do pipe[s].item != Empty & pipe[s].main endexists;
end;

function PassInFlight(): boolean;
begin
  return exists s: Stage do pipe[s].item = Pass endexists;
end;

function AnyPending(): boolean;
begin
  return main_pending | exists o: OtherSet do other_pending[o] endexists;
end;

function PendingCount(): 0 .. OTHER_SET_COUNT + 1;
var count: 0 .. OTHER_SET_COUNT + 1;
begin
  count := 0;
  if main_pending then
    count := 1;
  end;
  for o: OtherSet do
    if other_pending[o] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- macro_claimed: s2 busy, or a pass pending or in flight
function Claimed(): boolean;
begin
  return pipe[2].item != Empty | AnyPending() | PassInFlight();
end;

-- a pass starts once s2 and s3 hold no operation and no other pass is in flight
function PassMayStart(): boolean;
begin
  return AnyPending() & pipe[2].item = Empty & pipe[3].item = Empty & !PassInFlight();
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

function TrackerWaits(e: Entry): boolean;
begin
  return TrackerMayIssue(e) | (tracker[e].kind != Free & tracker[e].phase = Acked);
end;

function WritebackWaits(): boolean;
begin
  return writeback.valid & (writeback.phase = Delayed | writeback.phase = Acked);
end;

function PickValid(pick: Entry): boolean;
begin
  if WritebackWaits() then
    return true;
  end;
  if exists e: Entry do TrackerWaits(e) endexists then
    return TrackerWaits(pick);
  end;
  return true;
end;

function MainFaults(): 0 .. WAY_COUNT;
var count: 0 .. WAY_COUNT;
begin
  count := 0;
  for w: Way do
    if main_fault[w] != Clean then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A word takes its errors just before a read, which then sees them. An error that
-- falls anywhere else is overwritten or waits for the next read, which adds no case.
function FlipValid(flip: Fault; flip_way: Way; choice: Way): boolean;
begin
  if pipe[0].item = Empty | flip = Clean then
    return flip = Clean & flip_way = choice;
  end;
  if pipe[0].main then
    return flip = Single & main_fault[flip_way] = Clean & MainFaults() < MAIN_FAULT_LIMIT;
  end;
  return other_fault[pipe[0].other][flip_way] = Clean;
end;

procedure IssueMain(item: Item; source: Source; e: Entry);
begin
  undefine pipe[0];
  pipe[0].item := item;
  pipe[0].main := true;
  pipe[0].source := source;
  if source = TrackerSource then
    pipe[0].entry := e;
  end;
end;

procedure Reset(start: Scope);
begin
  scope := start;
  undefine a_rx;
  a_rx.valid := false;
  undefine b_rx;
  b_rx.valid := false;
  undefine other_rx;
  other_rx.valid := false;
  undefine completion;
  completion.valid := false;
  for e: Entry do
    FreeTracker(e);
  end;
  FreeBuffer(writeback);
  FreeBuffer(eviction);
  for s: Stage do
    ClearSlot(pipe[s]);
  end;
  for w: Way do
    undefine directory[w];
    directory[w].valid := false;
    main_fault[w] := Clean;
    main_owed[w] := false;
  end;
  main_pending := false;
  for o: OtherSet do
    for w: Way do
      other_fault[o][w] := Clean;
      other_owed[o][w] := false;
    end;
    other_pending[o] := false;
  end;
  for l: Line do
    copy[l] := Invalid;
  end;
  closing := false;
end;

startstate "the set with lines"
begin
  Reset(MainSet);
end;

startstate "sets without lines"
begin
  Reset(OtherSets);
end;

-- partners: flits arrive at the receive registers between clock edges

ruleset l: Line do

  rule "A sends SnpInv"
    scope = MainSet & !closing & !a_rx.valid & !SnoopLive(l)
  ==>
  begin
    a_rx.valid := true;
    a_rx.op := SnpInv;
    a_rx.line := l;
  end;

  rule "B sends RdShared"
    scope = MainSet & !closing & !b_rx.valid & copy[l] = Invalid & !BusyOnB(l)
  ==>
  begin
    b_rx.valid := true;
    b_rx.op := RdShared;
    b_rx.line := l;
  end;

  rule "B sends RdOwn"
    scope = MainSet & !closing & !b_rx.valid & copy[l] = Invalid & !BusyOnB(l)
  ==>
  begin
    b_rx.valid := true;
    b_rx.op := RdOwn;
    b_rx.line := l;
  end;

  rule "B sends WbReq"
    scope = MainSet & !closing & !b_rx.valid & copy[l] = Owned & !BusyOnB(l)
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

-- sets without lines: operations with or without a write of their own, some cancelled
-- by their lane at E3
ruleset o: OtherSet; writes: boolean; cancel: boolean do
  rule "operation on a set without lines"
    scope = OtherSets & !closing & !other_rx.valid & !(writes & cancel)
  ==>
  begin
    other_rx.valid := true;
    other_rx.set := o;
    other_rx.writes := writes;
    other_rx.cancel := cancel;
  end;
endruleset;

-- a sweep with the slice disabled and B flushed writes every word to zero and drops
-- every pass, pending or in flight
rule "sweep"
  !closing & !a_rx.valid & !b_rx.valid & !completion.valid
  & !(exists s: Stage do pipe[s].item = MainLookup | pipe[s].item = MainUpdate endexists)
  & !writeback.valid & !eviction.valid
  & (forall e: Entry do tracker[e].kind = Free endforall)
  & (forall l: Line do copy[l] = Invalid endforall)
==>
begin
  for s: Stage do
    ClearSlot(pipe[s]);
  end;
  for w: Way do
    undefine directory[w];
    directory[w].valid := false;
    main_fault[w] := Clean;
    main_owed[w] := false;
  end;
  main_pending := false;
  for o: OtherSet do
    for w: Way do
      other_fault[o][w] := Clean;
      other_owed[o][w] := false;
    end;
    other_pending[o] := false;
  end;
end;

-- one clock edge of the slice

procedure Clock(pick: Entry; choice: Way; pass_main: boolean; pass_other: OtherSet; flip: Fault;
                flip_way: Way);
var
  old_tracker: array[Entry] of Tracker;
  old_writeback: Buffer;
  old_eviction: Buffer;
  old_pipe: array[Stage] of Slot;
  requests: 0 .. ENTRY_COUNT;
  issue_old: boolean;
  claimed: boolean;
  pass_start: boolean;
  freed: array[Entry] of boolean;
  new_a: boolean;
  new_b: boolean;
  entry_a: Entry;
  entry_b: Entry;
  line_a: Line;
  main_go: boolean;
  other_go: boolean;
begin
  old_tracker := tracker;
  old_writeback := writeback;
  old_eviction := eviction;
  old_pipe := pipe;
  requests := RequestCount();
  issue_old := exists e: Entry do TrackerWaits(e) endexists;
  claimed := Claimed();
  pass_start := PassMayStart();
  for e: Entry do
    freed[e] := false;
  end;

  -- each way has one port
  if old_pipe[0].item != Empty & old_pipe[3].item != Empty & old_pipe[3].write then
    error "a read and a write meet at the macros";
  end;

  -- s3: the word decided at E4 is written
  alias s: old_pipe[3] do
    if s.item != Empty & s.write then
      for r := 1 to 2 do
        if old_pipe[r].item != Empty & old_pipe[r].main = s.main
           & (s.main | old_pipe[r].other = s.other) then
          error "a write lands between a read of its set and the decision on it";
        end;
      end;
      if s.main then
        if !s.own & !WordEqual(directory[s.way], s.word) then
          error "a correction write stores a stale word";
        end;
        if s.count & main_fault[s.way] != Single then
          error "an error is counted twice";
        end;
        if main_owed[s.way] & !s.count then
          error "a corrected way is written back without a count";
        end;
        main_fault[s.way] := Clean;
        main_owed[s.way] := false;
      else
        if s.count & other_fault[s.other][s.way] != Single then
          error "an error is counted twice";
        end;
        if other_owed[s.other][s.way] & !s.count then
          error "a corrected way is written back without a count";
        end;
        other_fault[s.other][s.way] := Clean;
        other_owed[s.other][s.way] := false;
      end;
    end;

    if s.item = MainLookup & s.own then
      alias w: s.way do
        if directory[w].valid & directory[w].state != Invalid
           & !(old_eviction.valid & old_eviction.line = directory[w].tag) then
          error "reservation write overwrites a line that B holds";
        end;
        directory[w].valid := true;
        directory[w].tag := tracker[s.entry].line;
        directory[w].state := Invalid;
      end;
      tracker[s.entry].phase := Outstanding;
    end;

    if s.item = MainUpdate then
      if s.source = TrackerSource then
        alias t: tracker[s.entry] do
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
          if t.kind = SnoopEntry & WritebackLive(t.line) then
            t.phase := Holding;
            t.named := false;
            undefine t.way;
          else
            freed[s.entry] := true;
            FreeTracker(s.entry);
          end;
        end;
      else
        if !directory[writeback.way].valid | directory[writeback.way].tag != writeback.line then
          error "completion write finds another line in its way";
        end;
        directory[writeback.way].state := Invalid;
        FreeBuffer(writeback);
      end;
    end;

    if s.item != Empty & s.arm then
      if s.main then
        main_pending := true;
      else
        other_pending[s.other] := true;
      end;
      if PendingCount() > PENDING_LIMIT then
        error "more sets pending than the bank keeps";
      end;
    end;
  end;

  -- s4 keeps the set for the arbiter's set check; a pass leaves after its write
  ClearSlot(pipe[4]);
  if old_pipe[3].item != Empty & old_pipe[3].item != Pass then
    pipe[4].item := old_pipe[3].item;
    pipe[4].main := old_pipe[3].main;
    if !old_pipe[3].main then
      pipe[4].other := old_pipe[3].other;
    end;
  end;

  -- s2 to s3: decision at E4, on the tables as they stand at the start of the cycle
  ClearSlot(pipe[3]);
  alias s: old_pipe[2] do
    if s.item != Empty & !(s.item = OtherOperation & s.cancel) then
      alias d: pipe[3] do
        d.item := s.item;
        d.main := s.main;
        if !s.main then
          d.other := s.other;
        end;
        if s.item = MainLookup | s.item = MainUpdate then
          d.source := s.source;
          if s.source = TrackerSource then
            d.entry := s.entry;
          end;
        end;
        d.own := false;

        if s.item = MainLookup then
          if s.source = WritebackSource then
            for w: Way do
              if s.read[w].valid & s.read[w].tag = writeback.line then
                writeback.named := true;
                writeback.way := w;
              end;
            end;
            writeback.phase := Outstanding;
          else
            alias t: tracker[s.entry] do
              for w: Way do
                if s.read[w].valid & s.read[w].tag = t.line then
                  t.named := true;
                  t.way := w;
                end;
              end;
              if t.kind = SnoopEntry then
                if t.named & s.read[t.way].state != Invalid then
                  t.phase := Outstanding;
                else
                  t.named := false;
                  undefine t.way;
                  t.phase := Holding;
                end;
              elsif t.named then
                t.phase := Outstanding;
              elsif AnyFreeWay() | (!eviction.valid & WayVictim(choice)) then
                if !AnyFreeWay() then
                  undefine eviction;
                  eviction.valid := true;
                  eviction.phase := Outstanding;
                  eviction.line := s.read[choice].tag;
                  eviction.named := true;
                  eviction.way := choice;
                end;
                t.named := true;
                t.way := choice;
                d.own := true;
                d.way := choice;
              else
                t.phase := Delayed;
              end;
            end;
          end;
        elsif s.item = MainUpdate then
          d.own := true;
          if s.source = TrackerSource then
            d.way := tracker[s.entry].way;
          else
            d.way := writeback.way;
          end;
        elsif s.item = OtherOperation then
          if s.writes & s.fault[choice] != Double then
            d.own := true;
            d.way := choice;
          end;
        end;

        -- every correctable way is owed a write; E4 writes the own word or one correction
        for w: Way do
          if s.fault[w] = Single then
            if s.main then
              main_owed[w] := true;
            else
              other_owed[s.other][w] := true;
            end;
          end;
        end;
        if d.own then
          d.write := true;
          d.count := s.fault[d.way] = Single;
        elsif AnyCorrectable(s) then
          d.write := true;
          d.way := choice;
          d.count := true;
          if s.main then
            d.word := s.read[choice];
          end;
        else
          d.write := false;
          d.count := false;
        end;
        d.arm := exists w: Way do s.fault[w] = Single & !(d.write & d.way = w) endexists;
      end;
    end;
  end;

  -- s1 to s2, and s0 to s1 with the macro read
  pipe[2] := old_pipe[1];
  pipe[1] := old_pipe[0];
  alias s: pipe[1] do
    if s.item != Empty then
      if s.item != Pass then
        if s.main & exists w: Way do main_owed[w] endexists then
          error "a corrected way is read again before it is written back";
        end;
        if !s.main & exists w: Way do other_owed[s.other][w] endexists then
          error "a corrected way is read again before it is written back";
        end;
      end;
      if flip != Clean then
        if s.main then
          main_fault[flip_way] := flip;
        else
          other_fault[s.other][flip_way] := flip;
        end;
      end;
      if s.main then
        s.read := directory;
        s.fault := main_fault;
      else
        s.fault := other_fault[s.other];
      end;
    end;
  end;

  -- acknowledgment captured last cycle: the entry's completion write goes to the bank
  if completion.valid then
    switch completion.target
    case TrackerTarget:
      tracker[completion.entry].phase := Acked;
    case WritebackTarget:
      if writeback.named then
        writeback.phase := Acked;
      else
        FreeBuffer(writeback);
      end;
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

  -- issue into s0: a pass when one may start, else an operation while the bank is
  -- not claimed and its set has nothing in flight
  ClearSlot(pipe[0]);
  if pass_start then
    pipe[0].item := Pass;
    if pass_main then
      pipe[0].main := true;
      main_pending := false;
    else
      pipe[0].main := false;
      pipe[0].other := pass_other;
      other_pending[pass_other] := false;
    end;
  elsif !claimed then
    main_go := false;
    if !exists r: Stage do old_pipe[r].item != Empty & old_pipe[r].main endexists then
      main_go := (old_writeback.valid & (old_writeback.phase = Delayed | old_writeback.phase = Acked))
        | issue_old | (new_a & TrackerMayIssue(entry_a)) | (new_b & TrackerMayIssue(entry_b));
    end;
    other_go := other_rx.valid
      & !exists r: Stage do
           old_pipe[r].item != Empty & !old_pipe[r].main & old_pipe[r].other = other_rx.set
         endexists;
    if main_go then
      if old_writeback.valid & old_writeback.phase = Delayed then
        writeback.phase := Looking;
        IssueMain(MainLookup, WritebackSource, pick);
      elsif old_writeback.valid & old_writeback.phase = Acked then
        writeback.phase := Updating;
        IssueMain(MainUpdate, WritebackSource, pick);
      elsif issue_old then
        if tracker[pick].phase = Acked then
          tracker[pick].phase := Updating;
          IssueMain(MainUpdate, TrackerSource, pick);
        else
          tracker[pick].phase := Looking;
          IssueMain(MainLookup, TrackerSource, pick);
        end;
      elsif new_a & TrackerMayIssue(entry_a) then
        tracker[entry_a].phase := Looking;
        IssueMain(MainLookup, TrackerSource, entry_a);
      else
        tracker[entry_b].phase := Looking;
        IssueMain(MainLookup, TrackerSource, entry_b);
      end;
    elsif other_go then
      pipe[0].item := OtherOperation;
      pipe[0].main := false;
      pipe[0].other := other_rx.set;
      pipe[0].writes := other_rx.writes;
      pipe[0].cancel := other_rx.cancel;
      undefine other_rx;
      other_rx.valid := false;
    end;
  end;
end;

ruleset pick: Entry; choice: Way; flip: Fault; flip_way: Way do
  rule "clock"
    scope = MainSet & FlipValid(flip, flip_way, choice) & ChoiceValid(choice) & PickValid(pick)
  ==>
  var other: OtherSet;
  begin
    undefine other;
    Clock(pick, choice, true, other, flip, flip_way);
  end;
endruleset;

ruleset choice: Way; flip: Fault; flip_way: Way do
  rule "clock of the sets without lines"
    scope = OtherSets & !PassMayStart() & FlipValid(flip, flip_way, choice) & ChoiceValid(choice)
  ==>
  var
    pick: Entry;
    other: OtherSet;
  begin
    undefine pick;
    undefine other;
    Clock(pick, choice, false, other, flip, flip_way);
  end;
endruleset;

ruleset choice: Way; flip: Fault; flip_way: Way; pass_other: OtherSet do
  rule "clock of the sets without lines, a pass starting"
    scope = OtherSets & PassMayStart() & other_pending[pass_other]
    & FlipValid(flip, flip_way, choice) & ChoiceValid(choice)
  ==>
  var pick: Entry;
  begin
    undefine pick;
    Clock(pick, choice, false, pass_other, flip, flip_way);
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

invariant "a pending set owes a correction"
  (!main_pending | exists w: Way do main_owed[w] endexists)
  & forall o: OtherSet do
      !other_pending[o] | exists w: Way do other_owed[o][w] endexists
    endforall;

-- once the partners start nothing new, the slice must drain; a state that only
-- repeats itself before it is quiet is reported as a deadlock
function Quiet(): boolean;
begin
  return !a_rx.valid & !b_rx.valid & !other_rx.valid & !completion.valid
    & !writeback.valid & !eviction.valid & !AnyPending()
    & (forall s: Stage do pipe[s].item = Empty endforall)
    & (forall e: Entry do tracker[e].kind = Free endforall)
    & (forall w: Way do !main_owed[w] endforall)
    & (forall o: OtherSet do forall w: Way do !other_owed[o][w] endforall endforall);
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
