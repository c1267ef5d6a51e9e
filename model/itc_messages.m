-- SIZES
const
  PORTS: 2;
  INSTANCES: 2;          -- both in one set of one bank
  LOOKUPS: 2;            -- kind-0 lookups accepted in one run
  WAYS: 2;
  PENDING: 2;
  QUEUE_DEPTH: 2;
  PORT_SHARE: 1;         -- a quarter of the queue, at least one entry, stays free for the other port
  RETRY_DEPTH: 1;        -- per port
  IN_FLIGHT: 2;
  CREDITS: 2;
  COMMAND_DEPTH: 2;      -- commands between the top's grant and the bank's E5
  SWAP_INSTANCE: 0;
  NEW_GENERATION: 1;
  JUNK: 2;               -- contents of a root sector that software has reused

type
  Port: scalarset(PORTS);
  Instance: 0..INSTANCES-1;
  LookupIndex: 0..LOOKUPS-1;
  LookupCount: 0..LOOKUPS;
  Way: 0..WAYS-1;
  PendIndex: 0..PENDING-1;
  Slot: 0..QUEUE_DEPTH-1;
  SlotCount: 0..QUEUE_DEPTH;
  Flight: 0..IN_FLIGHT-1;
  BufferSlot: 0..CREDITS-1;
  CreditCount: 0..CREDITS;
  CommandSlot: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;
  Generation: 0..1;
  Version: 0..JUNK;

  LookupState: enum { L_IDLE, L_INGRESS, L_BANK, L_RETRY, L_QUEUED, L_E6, L_DONE };
  EntryState: enum { Q_NONE, Q_WAIT, Q_READY, Q_ISSUED };
  AckState: enum { ACK_NONE, ACK_DELIVERED, ACK_BOUNCED };
  PendState: enum { P_FREE, P_UNSENT, P_FILL1, P_FILL2 };
  FlightState: enum { F_FREE, F_DESC_L2, F_DESC_BUFFER, F_ROOT_L2, F_ROOT_BUFFER };
  SwapState: enum { SW_IDLE, SW_WRITTEN, SW_ACCEPTED, SW_MARKED, SW_DONE };
  Opcode: enum { OP_LOOKUP, OP_REPLAY, OP_FILL1, OP_FILL2, OP_SWAP, OP_CANCEL };

  Request: record
    state: LookupState;
    port: Port;
    inst: Instance;
    after_swap: boolean;   -- accepted after the swap message
  end;

  QueueEntry: record
    state: EntryState;
    link: PendIndex;
  end;

  TagWord: record
    valid: boolean;
    inst: Instance;
    gen: Generation;
  end;

  DataEntry: record
    record_inst: Instance;
    record_version: Version;
    root_inst: Instance;
    root_version: Version;
  end;

  PendEntry: record
    state: PendState;
    inst: Instance;
    way: Way;
  end;

  FlightEntry: record
    state: FlightState;
    inst: Instance;
    pend: PendIndex;
    dropped: boolean;
    pointer: Version;      -- version of the descriptor that FILL1 carried
    sector: Version;       -- what the L2 read, undefined until it reads
  end;

  Command: record
    op: Opcode;
    lookup: LookupIndex;
    port: Port;
    pend: PendIndex;
    inst: Instance;
    version: Version;
    gen: Generation;
  end;

var
  -- ENVIRONMENT
  request: array[LookupIndex] of Request;
  next_lookup: LookupCount;
  memory_version: array[Instance] of Generation;
  swap_state: SwapState;
  window_fill: boolean;
  rest: boolean;

  -- BANK
  tags: array[Way] of TagWord;
  data: array[Way] of DataEntry;
  pend: array[PendIndex] of PendEntry;
  entry: array[LookupIndex] of QueueEntry;
  queue: array[Slot] of LookupIndex;   -- oldest first
  queue_count: SlotCount;
  ack: array[LookupIndex] of AckState;
  commands: array[CommandSlot] of Command;
  command_count: CommandCount;

  -- SEQUENCER AND L2
  flight: array[Flight] of FlightEntry;
  buffer: array[BufferSlot] of Flight;
  buffer_count: CreditCount;
  credit_wire: CreditCount;
  l2_credit: CreditCount;

-- COUNTS
function requests_in(port: Port; state: LookupState): LookupCount;
var count: LookupCount;
begin
  count := 0;
  for k: LookupIndex do
    if request[k].state = state & request[k].port = port then
      count := count + 1;
    end;
  end;
  return count;
end;

function e6_full(port: Port): boolean;
begin
  return requests_in(port, L_E6) > 0;
end;

function reservations(port: Port): LookupCount;
begin
  return requests_in(port, L_BANK) + requests_in(port, L_RETRY);
end;

function port_entries(port: Port): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if s < queue_count then
      if request[queue[s]].port = port then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ready_entry(port: Port): LookupCount;
begin
  for s: Slot do
    if s < queue_count then
      if request[queue[s]].port = port & entry[queue[s]].state = Q_READY then
        return queue[s];
      end;
    end;
  end;
  return LOOKUPS;
end;

function swap_seen(): boolean;
begin
  return swap_state = SW_ACCEPTED | swap_state = SW_MARKED | swap_state = SW_DONE;
end;

-- BANK STATE HELPERS
function hit_way(inst: Instance): 0..WAYS;
var found: 0..WAYS;
begin
  found := WAYS;
  for w: Way do
    if tags[w].valid & tags[w].inst = inst then
      if found != WAYS then
        error "multi-way hit";
      end;
      found := w;
    end;
  end;
  return found;
end;

function pend_match(inst: Instance): 0..PENDING;
begin
  for p: PendIndex do
    if pend[p].state != P_FREE & pend[p].inst = inst then
      return p;
    end;
  end;
  return PENDING;
end;

function free_pend(): 0..PENDING;
begin
  for p: PendIndex do
    if pend[p].state = P_FREE then
      return p;
    end;
  end;
  return PENDING;
end;

function way_pending(w: Way): boolean;
begin
  return exists p: PendIndex do pend[p].state != P_FREE & pend[p].way = w end;
end;

function queue_room(port: Port): boolean;
begin
  return queue_count < QUEUE_DEPTH & port_entries(port) < PORT_SHARE;
end;

-- The lookup that the head command evaluates, or LOOKUPS for none.
function head_lookup(): LookupCount;
begin
  if command_count = 0 then
    return LOOKUPS;
  end;
  if commands[0].op = OP_LOOKUP then
    return commands[0].lookup;
  end;
  if commands[0].op = OP_REPLAY then
    return ready_entry(commands[0].port);
  end;
  return LOOKUPS;
end;

-- A miss with no pending match allocates only where all three resources exist.
function head_allocates(): boolean;
var k: LookupCount;
begin
  k := head_lookup();
  if k = LOOKUPS then
    return false;
  end;
  if hit_way(request[k].inst) != WAYS | pend_match(request[k].inst) != PENDING then
    return false;
  end;
  if free_pend() = PENDING | !(exists w: Way do !way_pending(w) end) then
    return false;
  end;
  if commands[0].op = OP_LOOKUP then
    return queue_room(request[k].port);
  end;
  return true;
end;

procedure queue_remove(k: LookupIndex);
var found: boolean;
begin
  found := false;
  for s: Slot do
    if s < queue_count then
      if found then
        queue[s - 1] := queue[s];
      elsif queue[s] = k then
        found := true;
      end;
    end;
  end;
  if !found then
    error "queue entry not found";
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  entry[k].state := Q_NONE;
  undefine entry[k].link;
end;

procedure wake(p: PendIndex);
begin
  for k: LookupIndex do
    if entry[k].state = Q_WAIT then
      if entry[k].link = p then
        entry[k].state := Q_READY;
        undefine entry[k].link;
      end;
    end;
  end;
end;

procedure free_pend_entry(p: PendIndex);
begin
  pend[p].state := P_FREE;
  undefine pend[p].inst;
  undefine pend[p].way;
  wake(p);
end;

procedure push_command(c: Command);
begin
  if command_count = COMMAND_DEPTH then
    error "command pipe overflow";
  end;
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for c: CommandSlot do
    if c + 1 < command_count then
      commands[c] := commands[c + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

-- RESPONSE CHECKS
procedure check_response(k: LookupIndex; w: Way);
var floor: Generation;
begin
  floor := 0;
  if request[k].after_swap & request[k].inst = SWAP_INSTANCE then
    floor := NEW_GENERATION;
  end;
  assert data[w].record_inst = request[k].inst & data[w].root_inst = request[k].inst
    "response carries another instance's data";
  assert data[w].root_version != JUNK "response carries a reused root sector";
  assert data[w].record_version = data[w].root_version "response mixes two versions";
  assert data[w].record_version >= floor "response older than an accepted swap";
end;

procedure bounce(k: LookupIndex);
begin
  if requests_in(request[k].port, L_RETRY) >= RETRY_DEPTH then
    error "retry queue overflow";
  end;
  request[k].state := L_RETRY;
end;

-- TOP E6 DECISION
-- A HIT goes into the port's E6 register when it is empty, or is bounced.
procedure hit_result(k: LookupIndex; w: Way; replay: boolean);
var port: Port;
begin
  port := request[k].port;
  if (replay & request[k].state != L_QUEUED) | (!replay & request[k].state != L_BANK) then
    error "second response for one lookup";
  end;
  if !e6_full(port) then
    check_response(k, w);
    request[k].state := L_E6;
    if replay then
      ack[k] := ACK_DELIVERED;
    end;
  elsif replay then
    ack[k] := ACK_BOUNCED;
  else
    bounce(k);
  end;
end;

-- BANK LOOKUP
-- Shared by LOOKUP and REPLAY. The entry of a replay is reused in place.
procedure bank_lookup(k: LookupIndex; victim: Way; replay: boolean);
var w: 0..WAYS;
    p: 0..PENDING;
begin
  w := hit_way(request[k].inst);
  p := pend_match(request[k].inst);
  if w != WAYS then
    if replay then
      entry[k].state := Q_ISSUED;
    end;
    hit_result(k, w, replay);
    return;
  end;

  if !replay & !queue_room(request[k].port) then
    bounce(k);
    return;
  end;

  if p = PENDING then
    p := free_pend();
    if p = PENDING | way_pending(victim) then
      if replay then
        entry[k].state := Q_READY;
      else
        bounce(k);
      end;
      return;
    end;
    pend[p].state := P_UNSENT;
    pend[p].inst := request[k].inst;
    pend[p].way := victim;
  end;

  if !replay then
    queue[queue_count] := k;
    queue_count := queue_count + 1;
    request[k].state := L_QUEUED;
  end;
  entry[k].state := Q_WAIT;
  entry[k].link := p;
end;

startstate
begin
  for k: LookupIndex do
    request[k].state := L_IDLE;
    undefine request[k].port;
    undefine request[k].inst;
    undefine request[k].after_swap;
    entry[k].state := Q_NONE;
    undefine entry[k].link;
    ack[k] := ACK_NONE;
  end;
  next_lookup := 0;
  for i: Instance do
    memory_version[i] := 0;
  end;
  swap_state := SW_IDLE;
  undefine window_fill;
  rest := false;

  -- tags after the reset sweep
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].inst;
    undefine tags[w].gen;
    undefine data[w];
  end;
  for p: PendIndex do
    pend[p].state := P_FREE;
    undefine pend[p].inst;
    undefine pend[p].way;
  end;
  undefine queue;
  queue_count := 0;
  undefine commands;
  command_count := 0;

  for f: Flight do
    flight[f].state := F_FREE;
    undefine flight[f].inst;
    undefine flight[f].pend;
    undefine flight[f].dropped;
    undefine flight[f].pointer;
    undefine flight[f].sector;
  end;
  undefine buffer;
  buffer_count := 0;

  -- initial credit pulses
  credit_wire := CREDITS;
  l2_credit := 0;
end;

-- ENVIRONMENT
ruleset port: Port; inst: Instance do
  rule "lookup accepted"
    next_lookup < LOOKUPS & requests_in(port, L_INGRESS) = 0
  ==>
  begin
    request[next_lookup].state := L_INGRESS;
    request[next_lookup].port := port;
    request[next_lookup].inst := inst;
    request[next_lookup].after_swap := swap_seen();
    next_lookup := next_lookup + 1;
  end;
end;

ruleset port: Port do
  rule "response taken"
    e6_full(port)
  ==>
  begin
    for k: LookupIndex do
      if request[k].state = L_E6 & request[k].port = port then
        request[k].state := L_DONE;
      end;
    end;
  end;
end;

-- Software writes the new descriptor and root before it sends the swap.
rule "swap written"
  swap_state = SW_IDLE
==>
begin
  memory_version[SWAP_INSTANCE] := NEW_GENERATION;
  swap_state := SW_WRITTEN;
end;

rule "swap accepted"
  swap_state = SW_WRITTEN
==>
begin
  swap_state := SW_ACCEPTED;
  window_fill := false;
end;

-- TOP
rule "in-flight entries marked dropped"
  swap_state = SW_ACCEPTED
==>
begin
  for f: Flight do
    if flight[f].state != F_FREE & flight[f].inst = SWAP_INSTANCE then
      flight[f].dropped := true;
    end;
  end;
  swap_state := SW_MARKED;
  undefine window_fill;
end;

rule "swap probe granted"
  swap_state = SW_MARKED & command_count < COMMAND_DEPTH
==>
var c: Command;
begin
  undefine c;
  c.op := OP_SWAP;
  c.inst := SWAP_INSTANCE;
  c.gen := NEW_GENERATION;
  push_command(c);
  swap_state := SW_DONE;
end;

-- A lookup of the swapped instance accepted after the swap reaches the bank
-- behind the probe.
ruleset k: LookupIndex do
  rule "lookup granted"
    request[k].state = L_INGRESS
    & command_count < COMMAND_DEPTH
    & reservations(request[k].port) < RETRY_DEPTH
    & !e6_full(request[k].port)
    & requests_in(request[k].port, L_RETRY) = 0
    & !(request[k].after_swap & request[k].inst = SWAP_INSTANCE & swap_state != SW_DONE)
  ==>
  var c: Command;
  begin
    undefine c;
    c.op := OP_LOOKUP;
    c.lookup := k;
    push_command(c);
    request[k].state := L_BANK;
  end;

  rule "retry granted"
    request[k].state = L_RETRY
    & command_count < COMMAND_DEPTH
    & !e6_full(request[k].port)
  ==>
  var c: Command;
  begin
    undefine c;
    c.op := OP_LOOKUP;
    c.lookup := k;
    push_command(c);
    request[k].state := L_BANK;
  end;
end;

ruleset port: Port do
  rule "replay granted"
    ready_entry(port) != LOOKUPS
    & command_count < COMMAND_DEPTH
    & !e6_full(port)
  ==>
  var c: Command;
  begin
    undefine c;
    c.op := OP_REPLAY;
    c.port := port;
    push_command(c);
  end;
end;

-- One sector can leave between the swap's acceptance and the marking.
rule "fill granted"
  buffer_count > 0
  & command_count < COMMAND_DEPTH
  & !(swap_state = SW_ACCEPTED & window_fill)
==>
var c: Command;
    f: Flight;
begin
  f := buffer[0];
  for b: BufferSlot do
    if b + 1 < buffer_count then
      buffer[b] := buffer[b + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];

  undefine c;
  c.pend := flight[f].pend;
  if flight[f].dropped then
    c.op := OP_CANCEL;
  elsif flight[f].state = F_DESC_BUFFER then
    c.op := OP_FILL1;
    c.inst := flight[f].inst;
    c.version := flight[f].sector;
  elsif flight[f].state = F_ROOT_BUFFER then
    c.op := OP_FILL2;
    c.inst := flight[f].inst;
    c.version := flight[f].sector;
    c.gen := flight[f].pointer;
  else
    error "sector without a buffered return";
  end;
  push_command(c);

  -- root request follows FILL1 only
  if c.op = OP_FILL1 then
    flight[f].state := F_ROOT_L2;
    flight[f].pointer := flight[f].sector;
    undefine flight[f].sector;
  else
    flight[f].state := F_FREE;
    undefine flight[f].inst;
    undefine flight[f].pend;
    undefine flight[f].dropped;
    undefine flight[f].pointer;
    undefine flight[f].sector;
  end;

  if credit_wire = CREDITS then
    error "credit count exceeded";
  end;
  credit_wire := credit_wire + 1;
  if swap_state = SW_ACCEPTED then
    window_fill := true;
  end;
end;

-- BANK
ruleset victim: Way do
  rule "bank command"
    command_count > 0
    & (head_allocates() -> !way_pending(victim))
    & (!head_allocates() -> victim = 0)
  ==>
  var c: Command;
      k: LookupCount;
      p: PendIndex;
      w: Way;
  begin
    c := commands[0];
    pop_command();
    switch c.op
    case OP_LOOKUP:
      if request[c.lookup].state != L_BANK then
        error "lookup command for a request not in the bank";
      end;
      bank_lookup(c.lookup, victim, false);

    case OP_REPLAY:
      k := ready_entry(c.port);
      if k != LOOKUPS then
        if request[k].state != L_QUEUED then
          error "replay of a request not queued";
        end;
        bank_lookup(k, victim, true);
      end;

    case OP_FILL1:
      p := c.pend;
      if pend[p].state != P_FILL1 | pend[p].inst != c.inst then
        error "FILL1 not expected";
      end;
      w := pend[p].way;
      data[w].record_inst := c.inst;
      data[w].record_version := c.version;
      tags[w].valid := false;
      undefine tags[w].inst;
      undefine tags[w].gen;
      pend[p].state := P_FILL2;

    case OP_FILL2:
      p := c.pend;
      if pend[p].state != P_FILL2 | pend[p].inst != c.inst then
        error "FILL2 not expected";
      end;
      w := pend[p].way;
      data[w].root_inst := c.inst;
      data[w].root_version := c.version;
      tags[w].valid := true;
      tags[w].inst := c.inst;
      tags[w].gen := c.gen;
      free_pend_entry(p);

    case OP_CANCEL:
      p := c.pend;
      if pend[p].state != P_FILL1 & pend[p].state != P_FILL2 then
        error "CANCEL not expected";
      end;
      free_pend_entry(p);

    case OP_SWAP:
      for v: Way do
        if tags[v].valid & tags[v].inst = c.inst & tags[v].gen != c.gen then
          tags[v].valid := false;
          undefine tags[v].inst;
          undefine tags[v].gen;
        end;
      end;
    end;
  end;
end;

ruleset k: LookupIndex do
  rule "replay acknowledged"
    ack[k] != ACK_NONE
  ==>
  begin
    if entry[k].state != Q_ISSUED then
      error "acknowledge for an entry not issued";
    end;
    if ack[k] = ACK_DELIVERED then
      queue_remove(k);
    else
      entry[k].state := Q_READY;
    end;
    ack[k] := ACK_NONE;
  end;
end;

-- SEQUENCER AND L2
ruleset p: PendIndex do
  rule "miss taken"
    pend[p].state = P_UNSENT
    & exists f: Flight do flight[f].state = F_FREE end
  ==>
  var f: Flight;
  begin
    f := 0;
    while flight[f].state != F_FREE do
      f := f + 1;
    end;
    flight[f].state := F_DESC_L2;
    flight[f].inst := pend[p].inst;
    flight[f].pend := p;
    flight[f].dropped := false;
    pend[p].state := P_FILL1;
  end;
end;

-- No sector is read or returned in the acceptance cycle. A read there could
-- not leave the buffer before the marking, so it behaves as a later read.
ruleset f: Flight do
  rule "l2 read"
    (flight[f].state = F_DESC_L2 | flight[f].state = F_ROOT_L2)
    & isundefined(flight[f].sector)
    & swap_state != SW_ACCEPTED
  ==>
  begin
    if flight[f].state = F_DESC_L2 then
      flight[f].sector := memory_version[flight[f].inst];
    elsif flight[f].inst = SWAP_INSTANCE & flight[f].pointer != NEW_GENERATION
          & swap_seen() then
      flight[f].sector := JUNK;
    else
      flight[f].sector := flight[f].pointer;
    end;
  end;

  rule "l2 return"
    (flight[f].state = F_DESC_L2 | flight[f].state = F_ROOT_L2)
    & !isundefined(flight[f].sector)
    & l2_credit > 0
    & swap_state != SW_ACCEPTED
  ==>
  begin
    if buffer_count = CREDITS then
      error "return buffer overflow";
    end;
    buffer[buffer_count] := f;
    buffer_count := buffer_count + 1;
    l2_credit := l2_credit - 1;
    if flight[f].state = F_DESC_L2 then
      flight[f].state := F_DESC_BUFFER;
    else
      flight[f].state := F_ROOT_BUFFER;
    end;
  end;
end;

rule "credit received"
  credit_wire > 0
==>
begin
  if l2_credit = CREDITS then
    error "credit count exceeded";
  end;
  credit_wire := credit_wire - 1;
  l2_credit := l2_credit + 1;
end;

-- END OF RUN
-- Toggles so that a finished run is not reported as a deadlock.
rule "idle"
  next_lookup = LOOKUPS
  & (forall k: LookupIndex do request[k].state = L_DONE end)
  & command_count = 0
  & buffer_count = 0
  & (forall p: PendIndex do pend[p].state = P_FREE end)
  & (forall k: LookupIndex do ack[k] = ACK_NONE end)
==>
begin
  rest := !rest;
end;

-- PROPERTIES
invariant "one way per tag"
  forall v: Way do forall w: Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].inst != tags[w].inst
  end end;

invariant "credits conserved"
  l2_credit + credit_wire + buffer_count = CREDITS;


invariant "waiter linked to a live pending entry"
  forall k: LookupIndex do
    entry[k].state = Q_WAIT
    -> (pend[entry[k].link].state != P_FREE & pend[entry[k].link].inst = request[k].inst)
  end;

invariant "queued request has an entry"
  forall k: LookupIndex do
    request[k].state = L_QUEUED -> entry[k].state != Q_NONE
  end;

liveness "every accepted lookup answered"
  next_lookup = LOOKUPS & forall k: LookupIndex do request[k].state = L_DONE end;

-- REACHABILITY
cover "miss in flight for each instance"
  forall f: Flight do flight[f].state != F_FREE end;

cover "return buffer full"
  buffer_count = CREDITS;

cover "lookup bounced"
  exists k: LookupIndex do request[k].state = L_RETRY end;

cover "replay bounced at the top"
  exists k: LookupIndex do ack[k] = ACK_BOUNCED end;

cover "waiter ready"
  exists k: LookupIndex do entry[k].state = Q_READY end;

cover "sector left in the swap window"
  swap_state = SW_ACCEPTED & window_fill;

cover "dropped sector cancelled"
  exists c: CommandSlot do c < command_count & commands[c].op = OP_CANCEL end;

cover "reused root sector read"
  exists f: Flight do !isundefined(flight[f].sector) & flight[f].sector = JUNK end;

cover "old entry at the swap probe"
  exists c: CommandSlot do c < command_count & commands[c].op = OP_SWAP end
  & exists w: Way do tags[w].valid & tags[w].inst = SWAP_INSTANCE & tags[w].gen != NEW_GENERATION end;

cover "new entry kept by the swap probe"
  exists c: CommandSlot do c < command_count & commands[c].op = OP_SWAP end
  & exists w: Way do tags[w].valid & tags[w].inst = SWAP_INSTANCE & tags[w].gen = NEW_GENERATION end;

cover "response after the swap"
  exists k: LookupIndex do
    request[k].state = L_E6 & request[k].after_swap & request[k].inst = SWAP_INSTANCE
  end;
