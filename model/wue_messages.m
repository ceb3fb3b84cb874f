const
  SOCKETS: 3;
  TRACKERS: 2;
  INBOUND_DEPTH: 1;
  REQUEST_DEPTH: 2;

  -- ages saturate here, above the oldest write that can still be outstanding
  AGE_LIMIT: 3;

  -- planted faults, 0 checks the specification
  FAULT: 0;
  WRITER_WHILE_PENDING: 1;
  WRITER_WITH_REMOTE_ONLY: 2;
  SHARE_ALLOCATES: 3;
  CONFLICT_TRACKERS_ONLY: 4;
  WRITER_NEVER: 5;
  SOLE_FROM_COPIES: 6;
  ONE_ACKNOWLEDGMENT_PER_CYCLE: 7;

type
  Socket: scalarset(SOCKETS);
  Slot: scalarset(TRACKERS);
  Position: 0..TRACKERS-1;
  Age: 0..AGE_LIMIT;
  Mask: array[Socket] of boolean;
  CopyState: enum { INVALID, SHARED, OWNED };
  Operation: enum { OWN, SHARE, EVICT };
  Status: enum { DONE, MISS, DATA_ERROR };

  Copy: record
    state: CopyState;
    age: Age;
  end;

  Write: record
    writer: Socket;
    age: Age;
    poisoned: boolean;
  end;

  Request: record
    operation: Operation;
    socket: Socket;
    sole: boolean;
  end;

  Tracker: record
    busy: boolean;
    writer: Socket;
    age: Age;
    status: Status;
    unsent: Mask;
    pending: Mask;
  end;

  Flit: record
    tracker: Slot;
    age: Age;
  end;

  Channel: record
    count: 0..TRACKERS;
    flits: array[Position] of Flit;
  end;

  Entry: record
    valid: boolean;
    vector: Mask;
  end;

var
  copies: array[Socket] of Copy;
  inbound: array[0..INBOUND_DEPTH-1] of Write;
  inbound_count: 0..INBOUND_DEPTH;
  requests: array[0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  entry: Entry;
  trackers: array[Slot] of Tracker;
  fabric: array[Socket] of Channel;
  acks: array[Slot] of Mask;
  draining: boolean;

-- ages count the writes accepted since, so 0 is the data in memory

procedure grow(var age: Age);
begin
  if !isundefined(age) then
    if age < AGE_LIMIT then
      age := age + 1;
    end;
  end;
end;

procedure age_everything();
begin
  for s: Socket do
    grow(copies[s].age);
  end;
  for i := 0 to INBOUND_DEPTH-1 do
    grow(inbound[i].age);
  end;
  for t: Slot do
    grow(trackers[t].age);
  end;
  for d: Socket do
    for p: Position do
      grow(fabric[d].flits[p].age);
    end;
  end;
end;

procedure invalidate(s: Socket);
begin
  copies[s].state := INVALID;
  undefine copies[s].age;
end;

function older(u: Slot; t: Slot): boolean;
begin
  return trackers[u].busy & trackers[u].age > trackers[t].age;
end;

function requested(s: Socket): boolean;
begin
  for i := 0 to REQUEST_DEPTH-1 do
    if i < request_count then
      if requests[i].socket = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function own_requested(): boolean;
begin
  for i := 0 to REQUEST_DEPTH-1 do
    if i < request_count then
      if requests[i].operation = OWN then
        return true;
      end;
    end;
  end;
  return false;
end;

function owned(): boolean;
begin
  return exists s: Socket do copies[s].state = OWNED endexists;
end;

function any_tracker(): boolean;
begin
  return exists t: Slot do trackers[t].busy endexists;
end;

function idle(): boolean;
begin
  return inbound_count = 0 & request_count = 0 & !any_tracker();
end;

-- the home agent counts a socket with a SHARE outstanding as a sharer
function sole_sharer(s: Socket): boolean;
var sole: boolean;
begin
  sole := true;
  for u: Socket do
    if u != s then
      if copies[u].state != INVALID then
        sole := false;
      end;
      if FAULT != SOLE_FROM_COPIES then
        for i := 0 to REQUEST_DEPTH-1 do
          if i < request_count then
            if requests[i].socket = u & requests[i].operation = SHARE then
              sole := false;
            end;
          end;
        end;
      end;
    end;
  end;
  return sole;
end;

procedure push_request(operation: Operation; s: Socket; sole: boolean);
begin
  requests[request_count].operation := operation;
  requests[request_count].socket := s;
  requests[request_count].sole := sole;
  request_count := request_count + 1;
end;

function writer_pending(writer: Socket): boolean;
begin
  return exists u: Slot do trackers[u].busy & trackers[u].pending[writer] endexists;
end;

function destinations(w: Write): Mask;
var
  dest: Mask;
  remote: boolean;
begin
  for s: Socket do
    dest[s] := false;
  end;
  if w.poisoned then
    return dest;
  end;
  if entry.valid then
    for s: Socket do
      dest[s] := entry.vector[s];
    end;
  end;
  dest[w.writer] := false;
  remote := exists s: Socket do dest[s] endexists;
  if FAULT = WRITER_WHILE_PENDING then
    dest[w.writer] := writer_pending(w.writer);
  elsif FAULT = WRITER_WITH_REMOTE_ONLY then
    dest[w.writer] := remote;
  elsif FAULT = WRITER_NEVER then
    dest[w.writer] := false;
  else
    dest[w.writer] := true;
  end;
  return dest;
end;

-- home agent and sockets

ruleset s: Socket; poisoned: boolean do
  rule "write"
    !draining
    & copies[s].state = SHARED
    & inbound_count < INBOUND_DEPTH
    & !own_requested()
  ==>
  begin
    age_everything();
    copies[s].age := 0;
    inbound[inbound_count].writer := s;
    inbound[inbound_count].age := 0;
    inbound[inbound_count].poisoned := poisoned;
    inbound_count := inbound_count + 1;
  end;
end;

ruleset s: Socket do
  rule "share"
    !draining
    & copies[s].state = INVALID
    & !requested(s)
    & !owned()
    & !own_requested()
    & request_count < REQUEST_DEPTH
  ==>
  begin
    push_request(SHARE, s, sole_sharer(s));
  end;

  -- the home agent orders an OWN against every other request of the line
  rule "own"
    !draining
    & copies[s].state != OWNED
    & !owned()
    & request_count = 0
  ==>
  begin
    push_request(OWN, s, false);
  end;

  rule "evict"
    !draining
    & copies[s].state = SHARED
    & !requested(s)
    & !own_requested()
    & request_count < REQUEST_DEPTH
  ==>
  begin
    invalidate(s);
    push_request(EVICT, s, false);
  end;

  rule "release"
    !draining
    & copies[s].state = OWNED
  ==>
  begin
    invalidate(s);
  end;
end;

-- deadlock: once the sockets stop, every state must drain to idle, and the
-- checker reports a state whose every rule leaves it unchanged
rule "stop the sockets"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & idle()
==>
begin
  draining := false;
end;

-- engine

ruleset t: Slot do
  rule "decide write"
    inbound_count > 0
    & !trackers[t].busy
  ==>
  var
    w: Write;
    dest: Mask;
  begin
    w := inbound[0];
    for i := 1 to INBOUND_DEPTH do
      if i < INBOUND_DEPTH then
        inbound[i-1] := inbound[i];
      end;
    end;
    undefine inbound[INBOUND_DEPTH-1];
    inbound_count := inbound_count - 1;

    dest := destinations(w);
    trackers[t].busy := true;
    trackers[t].writer := w.writer;
    trackers[t].age := w.age;
    if w.poisoned then
      trackers[t].status := DATA_ERROR;
    elsif entry.valid then
      trackers[t].status := DONE;
    else
      trackers[t].status := MISS;
    end;
    trackers[t].unsent := dest;
    trackers[t].pending := dest;
  end;
end;

rule "decide request"
  request_count > 0
==>
var
  r: Request;
  conflict: boolean;
begin
  r := requests[0];
  for i := 1 to REQUEST_DEPTH do
    if i < REQUEST_DEPTH then
      requests[i-1] := requests[i];
    end;
  end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;

  conflict := any_tracker();
  if FAULT != CONFLICT_TRACKERS_ONLY & inbound_count > 0 then
    cover "CONFLICT for a write still in the inbound buffer" !conflict;
    conflict := true;
  end;

  -- a CONFLICT changes nothing, and the home agent asks again later
  if !conflict then
    if r.operation = OWN then
      entry.valid := false;
      undefine entry.vector;
      for u: Socket do
        if u != r.socket then
          invalidate(u);
        end;
      end;
      copies[r.socket].state := OWNED;
      copies[r.socket].age := 0;
    elsif r.operation = SHARE then
      cover "SHARE with sole finds an entry" entry.valid & r.sole;
      if entry.valid & !r.sole then
        entry.vector[r.socket] := true;
      elsif entry.valid | r.sole | FAULT = SHARE_ALLOCATES then
        entry.valid := true;
        for u: Socket do
          entry.vector[u] := false;
        end;
        entry.vector[r.socket] := true;
      end;
      copies[r.socket].state := SHARED;
      copies[r.socket].age := 0;
    else
      if entry.valid then
        entry.vector[r.socket] := false;
      end;
    end;
  end;
end;

-- another line's allocation takes the way, or the entry becomes uncorrectable
rule "lose entry"
  entry.valid
==>
begin
  entry.valid := false;
  undefine entry.vector;
end;

ruleset t: Slot; d: Socket do
  rule "send"
    trackers[t].busy
    & trackers[t].unsent[d]
    & !exists u: Slot do older(u, t) & trackers[u].unsent[d] endexists
  ==>
  begin
    fabric[d].flits[fabric[d].count].tracker := t;
    fabric[d].flits[fabric[d].count].age := trackers[t].age;
    fabric[d].count := fabric[d].count + 1;
    trackers[t].unsent[d] := false;
  end;
end;

ruleset d: Socket do
  rule "deliver"
    fabric[d].count > 0
  ==>
  var
    f: Flit;
  begin
    f := fabric[d].flits[0];
    for p := 1 to TRACKERS do
      if p < TRACKERS then
        fabric[d].flits[p-1] := fabric[d].flits[p];
      end;
    end;
    undefine fabric[d].flits[TRACKERS-1];
    fabric[d].count := fabric[d].count - 1;

    if owned() then
      error "flit for a line that a socket owns";
    end;
    if exists u: Slot do older(u, f.tracker) & trackers[u].unsent[d] endexists then
      error "flit overtook an older update to its destination";
    end;
    if acks[f.tracker][d] then
      error "second flit of one tracker to one destination";
    end;

    -- every flit overwrites, and a socket without a copy drops it
    cover "older update reaches its socket after a newer write" copies[d].state = SHARED & f.age > copies[d].age;
    cover "update reaches a socket without a copy" copies[d].state = INVALID;
    if copies[d].state = SHARED then
      copies[d].age := f.age;
    end;
    acks[f.tracker][d] := true;
  end;
end;

procedure acknowledge(t: Slot; d: Socket);
begin
  acks[t][d] := false;
  if !trackers[t].busy then
    error "acknowledgment for a free tracker";
  end;
  if !trackers[t].pending[d] | trackers[t].unsent[d] then
    error "acknowledgment from a socket that was not sent the update";
  end;
  trackers[t].pending[d] := false;
end;

ruleset t: Slot; d: Socket do
  rule "acknowledge"
    acks[t][d]
  ==>
  begin
    acknowledge(t, d);
  end;
end;

-- two acknowledgments for one tracker in one cycle
ruleset t: Slot; d: Socket; e: Socket do
  rule "acknowledge two"
    d != e
    & acks[t][d]
    & acks[t][e]
  ==>
  begin
    acknowledge(t, d);
    if FAULT = ONE_ACKNOWLEDGMENT_PER_CYCLE then
      acks[t][e] := false;
    else
      acknowledge(t, e);
    end;
  end;
end;

ruleset t: Slot do
  rule "complete"
    trackers[t].busy
    & !exists d: Socket do trackers[t].pending[d] endexists
    & !exists u: Slot do older(u, t) endexists
  ==>
  begin
    if trackers[t].status = MISS then
      for u: Socket do
        if u != trackers[t].writer then
          invalidate(u);
        end;
      end;
    elsif trackers[t].status = DATA_ERROR then
      cover "DATA_ERROR completes with a younger write outstanding" inbound_count > 0 | exists u: Slot do u != t & trackers[u].busy endexists;
      for u: Socket do
        invalidate(u);
      end;
    end;
    undefine trackers[t];
    trackers[t].busy := false;
  end;
end;

startstate
begin
  for s: Socket do
    invalidate(s);
  end;
  undefine inbound;
  inbound_count := 0;
  undefine requests;
  request_count := 0;
  entry.valid := false;
  undefine entry.vector;
  for t: Slot do
    undefine trackers[t];
    trackers[t].busy := false;
    for d: Socket do
      acks[t][d] := false;
    end;
  end;
  for d: Socket do
    fabric[d].count := 0;
    undefine fabric[d].flits;
  end;
  draining := false;
end;

-- properties

invariant "at most one owner"
  forall s: Socket do
    forall u: Socket do
      (s != u & copies[s].state = OWNED) -> copies[u].state = INVALID
    endforall
  endforall;

invariant "an owned line has no update in flight"
  owned() -> (inbound_count = 0 & !any_tracker() & !entry.valid);

invariant "the sharer vector names every copy"
  entry.valid -> forall s: Socket do copies[s].state = SHARED -> entry.vector[s] endforall;

invariant "every copy holds the newest data once writes drain"
  (inbound_count = 0 & !any_tracker())
  -> forall s: Socket do copies[s].state != INVALID -> copies[s].age = 0 endforall;
