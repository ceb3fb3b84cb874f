const
  TRACKERS: 2;
  LINES: 4;
  OPERATIONS: 4;

  -- requests in one burst from reset
  BURST: 4;

  -- planted faults, 0 checks the specification
  FAULT: 0;
  NO_BANK_SLOT: 1;
  NO_SET_INTERLOCK: 2;
  NO_PREVIOUS_DECISION: 3;
  NO_FREED_CORRECTION: 4;
  NO_RELEASE_OF_SUCCESSOR: 5;

type
  -- lines 0 and 1 share bank 0 set 0, line 2 is bank 0 set 1, line 3 is bank 1 set 0
  Line: 0..LINES-1;
  Bank: 0..1;
  Set: 0..1;
  Tag: 0..1;
  Socket: 0..1;
  Slot: 0..TRACKERS-1;
  Age: 0..TRACKERS-1;
  Operation: enum { OWN, SHARE_SOLE, SHARE, EVICT };
  Kind: enum { EMPTY, WRITE, REQUEST };
  Port: enum { INBOUND, OWNERSHIP };

  Row: record
    valid: boolean;
    tag: Tag;
    vector: array[Socket] of boolean;
  end;

  Stage: record
    kind: Kind;
    line: Line;
    operation: Operation;
    slot: Slot;
    inbound_match: boolean;
    row: Row;
    tail_valid: boolean;
    tail: Slot;
    match: array[Slot] of boolean;
  end;

  WriteBack: record
    valid: boolean;
    bank: Bank;
    set: Set;
    row: Row;
  end;

  Tracker: record
    busy: boolean;
    line: Line;
    decided: boolean;
    tail: boolean;
    predecessor_valid: boolean;
    predecessor: Slot;
    age: Age;
  end;

  InboundHead: record
    valid: boolean;
    line: Line;
  end;

  RequestHead: record
    valid: boolean;
    operation: Operation;
    line: Line;
  end;

  Decision: record
    valid: boolean;
    slot: Slot;
    line: Line;
  end;

  Freed: record
    valid: boolean;
    slot: Slot;
  end;

var
  inbound_head: InboundHead;
  request_head: RequestHead;
  last_port: Port;
  l2: Stage;
  l3: Stage;
  l4: Stage;
  l5: Stage;
  l6: Stage;
  w7: WriteBack;
  w8: WriteBack;
  cache: array[Bank] of array[Set] of Row;
  reference: array[Bank] of array[Set] of Row;
  trackers: array[Slot] of Tracker;
  previous: Decision;
  freed: Freed;
  budget: 0..BURST;

function bank_of(l: Line): Bank;
begin
  if l = 3 then
    return 1;
  end;
  return 0;
end;

function set_of(l: Line): Set;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function tag_of(l: Line): Tag;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

function same_set(a: Line; b: Line): boolean;
begin
  return bank_of(a) = bank_of(b) & set_of(a) = set_of(b);
end;

procedure clear_row(var r: Row);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.vector;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.kind := EMPTY;
end;

procedure clear_tracker(var t: Tracker);
begin
  undefine t;
  t.busy := false;
end;

function same_row(a: Row; c: Row): boolean;
begin
  if a.valid != c.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = c.tag & a.vector[0] = c.vector[0] & a.vector[1] = c.vector[1];
end;

function operation_of(n: 0..OPERATIONS-1): Operation;
begin
  if n = 0 then
    return OWN;
  elsif n = 1 then
    return SHARE_SOLE;
  elsif n = 2 then
    return SHARE;
  end;
  return EVICT;
end;

function hit(r: Row; l: Line): boolean;
begin
  return r.valid & r.tag = tag_of(l);
end;

-- one way a set, so an allocation replaces whatever the way holds
function apply(operation: Operation; l: Line; r: Row): Row;
var n: Row;
begin
  n := r;
  if operation = OWN then
    if hit(r, l) then
      clear_row(n);
    end;
  elsif operation = SHARE_SOLE then
    n.valid := true;
    n.tag := tag_of(l);
    n.vector[0] := true;
    n.vector[1] := false;
  elsif operation = SHARE then
    if hit(r, l) then
      n.vector[1] := true;
    end;
  else
    if hit(r, l) then
      n.vector[0] := false;
    end;
  end;
  return n;
end;

-- set interlock and bank write slot
-- the interlock ends at L5, because an operation at L6 holds its whole bank
-- and a request taken later reads its row after the W8 write
function held(l: Line): boolean;
var h: boolean;
begin
  h := false;
  if FAULT != NO_SET_INTERLOCK then
    if l2.kind = REQUEST then
      h := h | same_set(l2.line, l);
    end;
    if l3.kind = REQUEST then
      h := h | same_set(l3.line, l);
    end;
    if l4.kind = REQUEST then
      h := h | same_set(l4.line, l);
    end;
    if l5.kind = REQUEST then
      h := h | same_set(l5.line, l);
    end;
  end;
  if FAULT != NO_BANK_SLOT & l6.kind = REQUEST then
    h := h | bank_of(l6.line) = bank_of(l);
  end;
  return h;
end;

function free_tracker(): boolean;
begin
  return exists t: Slot do !trackers[t].busy endexists;
end;

function completable(t: Slot): boolean;
begin
  return trackers[t].busy & trackers[t].decided & !trackers[t].predecessor_valid;
end;

function idle(): boolean;
begin
  return !inbound_head.valid & !request_head.valid
    & l2.kind = EMPTY & l3.kind = EMPTY & l4.kind = EMPTY & l5.kind = EMPTY & l6.kind = EMPTY
    & !w7.valid & !w8.valid
    & forall t: Slot do !trackers[t].busy endforall;
end;

-- one clock cycle: new requests at the ports, at most one tracker freed
ruleset arrival_write: 0..LINES; arrival_request: 0..OPERATIONS*LINES; completion: 0..TRACKERS do
  rule "cycle"
    (completion = TRACKERS | completable(completion))
    & (budget > 0 | (arrival_write = LINES & arrival_request = OPERATIONS*LINES))
    & (budget > 1 | arrival_write = LINES | arrival_request = OPERATIONS*LINES)
  ==>
  var
    next2: Stage;
    next3: Stage;
    next4: Stage;
    next5: Stage;
    next6: Stage;
    next7: WriteBack;
    next_trackers: array[Slot] of Tracker;
    next_previous: Decision;
    write_ok: boolean;
    request_ok: boolean;
    take: Kind;
    slot: Slot;
    predecessor_valid: boolean;
    predecessor: Slot;
    reference_valid: boolean;
    reference_slot: Slot;
    conflict: boolean;
    must: boolean;
    may: boolean;
    b: Bank;
    s: Set;
    freeing: boolean;
  begin
    freeing := completion < TRACKERS;
    next_trackers := trackers;
    clear_stage(next2);
    next3 := l2;
    next4 := l3;
    next5 := l4;
    next6 := l5;
    undefine next7;
    next7.valid := false;
    undefine next_previous;
    next_previous.valid := false;

    -- single-ported banks
    if l3.kind != EMPTY & w8.valid then
      if bank_of(l3.line) = w8.bank then
        error "read and write of one bank in one cycle";
      end;
    end;

    -- L3 macro read
    if l3.kind != EMPTY then
      next4.row := cache[bank_of(l3.line)][set_of(l3.line)];
    end;

    -- completion
    if freeing then
      if exists u: Slot do
           trackers[u].busy & trackers[u].decided & u != completion
           & trackers[u].line = trackers[completion].line
           & trackers[u].age > trackers[completion].age
         endexists then
        error "tracker completed ahead of an older tracker of its line";
      end;
      clear_tracker(next_trackers[completion]);
      for t: Slot do
        if trackers[t].busy & trackers[t].decided & t != completion then
          if trackers[t].age > trackers[completion].age then
            next_trackers[t].age := trackers[t].age - 1;
          end;
        end;
        if FAULT != NO_RELEASE_OF_SUCCESSOR & trackers[t].busy & t != completion then
          if trackers[t].predecessor_valid then
            if trackers[t].predecessor = completion then
              next_trackers[t].predecessor_valid := false;
              undefine next_trackers[t].predecessor;
            end;
          end;
        end;
      end;
    end;

    -- L6 decision
    if l6.kind != EMPTY then
      b := bank_of(l6.line);
      s := set_of(l6.line);
      if !same_row(l6.row, reference[b][s]) then
        error "decision on a row that misses an earlier operation";
      end;
    end;

    if l6.kind = WRITE then
      predecessor_valid := l6.tail_valid;
      if predecessor_valid then
        predecessor := l6.tail;
        if FAULT != NO_FREED_CORRECTION & freed.valid then
          if freed.slot = predecessor then
            predecessor_valid := false;
          end;
        end;
      end;
      if FAULT != NO_PREVIOUS_DECISION & previous.valid then
        if previous.line = l6.line then
          predecessor_valid := true;
          predecessor := previous.slot;
        end;
      end;
      if FAULT != NO_FREED_CORRECTION & predecessor_valid & freeing then
        if predecessor = completion then
          predecessor_valid := false;
        end;
      end;

      reference_valid := false;
      for t: Slot do
        if trackers[t].busy & trackers[t].decided & trackers[t].line = l6.line
           & !(freeing & t = completion) then
          if !reference_valid then
            reference_valid := true;
            reference_slot := t;
          elsif trackers[t].age < trackers[reference_slot].age then
            reference_slot := t;
          end;
        end;
      end;
      if predecessor_valid != reference_valid then
        error "write chained wrongly to the trackers of its line";
      end;
      if predecessor_valid then
        if predecessor != reference_slot then
          error "write chained behind the wrong tracker";
        end;
      end;
      cover "write chained behind the write decided one cycle earlier"
        predecessor_valid & previous.valid & previous.slot = predecessor;
      cover "write whose older tracker completes in its decision cycle"
        l6.tail_valid & freeing & l6.tail = completion;

      for t: Slot do
        if next_trackers[t].busy & next_trackers[t].decided then
          next_trackers[t].age := next_trackers[t].age + 1;
        end;
      end;
      next_trackers[l6.slot].decided := true;
      next_trackers[l6.slot].tail := true;
      next_trackers[l6.slot].age := 0;
      next_trackers[l6.slot].predecessor_valid := predecessor_valid;
      if predecessor_valid then
        next_trackers[l6.slot].predecessor := predecessor;
        next_trackers[predecessor].tail := false;
      end;
      next_previous.valid := true;
      next_previous.slot := l6.slot;
      next_previous.line := l6.line;
    end;

    if l6.kind = REQUEST then
      conflict := l6.inbound_match;
      for t: Slot do
        if l6.match[t] then
          if FAULT = NO_FREED_CORRECTION | !freed.valid | freed.slot != t then
            conflict := true;
          end;
        end;
      end;
      if FAULT != NO_PREVIOUS_DECISION & previous.valid then
        if previous.line = l6.line then
          conflict := true;
        end;
      end;

      -- writes ahead of the operation must conflict, younger ones may
      must := l6.inbound_match
        | exists t: Slot do
            trackers[t].busy & trackers[t].decided & trackers[t].line = l6.line
            & !(freeing & t = completion)
          endexists;
      may := l6.inbound_match
        | (inbound_head.valid & inbound_head.line = l6.line)
        | exists t: Slot do trackers[t].busy & trackers[t].line = l6.line endexists;
      if must & !conflict then
        error "CLEAR for a line that an earlier write holds";
      end;
      if conflict & !may then
        error "CONFLICT for a line that no write holds";
      end;
      cover "CONFLICT from the write decided one cycle earlier"
        conflict & previous.valid & !l6.inbound_match & previous.line = l6.line
        & forall t: Slot do !l6.match[t] endforall;

      if !conflict then
        reference[b][s] := apply(l6.operation, l6.line, reference[b][s]);
        next7.valid := true;
        next7.bank := b;
        next7.set := s;
        next7.row := apply(l6.operation, l6.line, l6.row);
      end;
    end;

    -- L5 address match over every tracker
    if l5.kind = WRITE then
      next6.tail_valid := false;
      for t: Slot do
        if trackers[t].busy & trackers[t].decided & trackers[t].tail
           & trackers[t].line = l5.line then
          next6.tail_valid := true;
          next6.tail := t;
        end;
      end;
    elsif l5.kind = REQUEST then
      for t: Slot do
        next6.match[t] := trackers[t].busy & trackers[t].decided & trackers[t].line = l5.line;
      end;
    end;

    -- L1 arbitration
    write_ok := inbound_head.valid & free_tracker();
    if write_ok then
      write_ok := !held(inbound_head.line);
    end;
    request_ok := request_head.valid;
    if request_ok then
      request_ok := !held(request_head.line);
    end;
    take := EMPTY;
    if write_ok & request_ok then
      if last_port = INBOUND then
        take := REQUEST;
      else
        take := WRITE;
      end;
    elsif write_ok then
      take := WRITE;
    elsif request_ok then
      take := REQUEST;
    end;
    cover "bank write slot holds a request to another set"
      inbound_head.valid & !write_ok & free_tracker() & l6.kind = REQUEST
      & bank_of(l6.line) = bank_of(inbound_head.line) & set_of(l6.line) != set_of(inbound_head.line);

    if take = WRITE then
      slot := 0;
      for t: Slot do
        if !trackers[TRACKERS-1-t].busy then
          slot := TRACKERS-1-t;
        end;
      end;
      next2.kind := WRITE;
      next2.line := inbound_head.line;
      next2.slot := slot;
      next_trackers[slot].busy := true;
      next_trackers[slot].line := inbound_head.line;
      next_trackers[slot].decided := false;
      next_trackers[slot].tail := false;
      next_trackers[slot].predecessor_valid := false;
      last_port := INBOUND;
      undefine inbound_head;
      inbound_head.valid := false;
    elsif take = REQUEST then
      next2.kind := REQUEST;
      next2.line := request_head.line;
      next2.operation := request_head.operation;
      next2.inbound_match := inbound_head.valid;
      if inbound_head.valid then
        next2.inbound_match := inbound_head.line = request_head.line;
      end;
      last_port := OWNERSHIP;
      undefine request_head;
      request_head.valid := false;
    end;

    -- W8 macro write
    if w8.valid then
      cache[w8.bank][w8.set] := w8.row;
    end;

    l2 := next2;
    l3 := next3;
    l4 := next4;
    l5 := next5;
    l6 := next6;
    w8 := w7;
    w7 := next7;
    trackers := next_trackers;
    previous := next_previous;
    undefine freed;
    freed.valid := freeing;
    if freeing then
      freed.slot := completion;
    end;

    -- requests presented for the next cycle
    if arrival_write < LINES & !inbound_head.valid then
      inbound_head.valid := true;
      inbound_head.line := arrival_write;
      budget := budget - 1;
    end;
    if arrival_request < OPERATIONS*LINES & !request_head.valid then
      budget := budget - 1;
      request_head.valid := true;
      request_head.operation := operation_of(arrival_request / LINES);
      request_head.line := arrival_request % LINES;
    end;
  end;
end;

procedure reset();
begin
  undefine inbound_head;
  inbound_head.valid := false;
  undefine request_head;
  request_head.valid := false;
  last_port := INBOUND;
  clear_stage(l2);
  clear_stage(l3);
  clear_stage(l4);
  clear_stage(l5);
  clear_stage(l6);
  undefine w7;
  w7.valid := false;
  undefine w8;
  w8.valid := false;
  for b: Bank do
    for s: Set do
      clear_row(cache[b][s]);
      clear_row(reference[b][s]);
    end;
  end;
  for t: Slot do
    clear_tracker(trackers[t]);
  end;
  undefine previous;
  previous.valid := false;
  undefine freed;
  freed.valid := false;
  budget := BURST;
end;

-- deadlock: every burst must drain to idle, and the checker reports a
-- state whose every rule leaves it unchanged
rule "next burst"
  budget = 0 & idle()
==>
begin
  reset();
end;

startstate
begin
  reset();
end;
