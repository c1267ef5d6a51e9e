-- SIZES
const
  PORTS: 2;
  INSTANCES: 3;          -- all in one set
  LOOKUPS: 2;            -- kind-0 lookups accepted in one run
  WAYS: 2;               -- a power of two
  PENDING: 2;
  QUEUE_DEPTH: 2;
  PORT_SHARE: 1;         -- a quarter of the queue, at least one entry, stays free for the other port
  MARGIN: 1;             -- full flag lead, scaled down with the share
  RETRY_DEPTH: 2;        -- per port
  SWAPS: 1;              -- swap probes
  PREFETCHES: 1;
  STALL_LIMIT: 36;       -- response bound in counted cycles

type
  Port: scalarset(PORTS);
  Instance: scalarset(INSTANCES);
  LookupIndex: 0..LOOKUPS-1;
  LookupCount: 0..LOOKUPS;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  TreeNode: 1..WAYS-1;
  TreeIndex: 1..2*WAYS-1;
  PendIndex: 0..PENDING-1;
  PendOrNone: 0..PENDING;
  PendCount: 0..PENDING+1;
  Slot: 0..QUEUE_DEPTH-1;
  SlotCount: 0..QUEUE_DEPTH;
  QueueCount: 0..QUEUE_DEPTH+1;
  RetrySlot: 0..RETRY_DEPTH-1;
  RetryCount: 0..RETRY_DEPTH;
  Stall: 0..STALL_LIMIT;

  Where: enum { W_IDLE, W_INGRESS, W_PIPE, W_RETRY, W_QUEUED, W_E6, W_DONE };
  EntryState: enum { Q_NONE, Q_WAIT, Q_READY, Q_ISSUED };
  PendState: enum { P_FREE, P_FILL1, P_FILL2 };
  SeqState: enum { S_IDLE, S_DESC, S_ROOT };
  SwapState: enum { SW_IDLE, SW_ACCEPTED, SW_MARKED, SW_DONE };
  Opcode: enum { OP_LOOKUP, OP_REPLAY, OP_PREFETCH, OP_FILL1, OP_FILL2, OP_CANCEL, OP_SWAP };
  Outcome: enum { O_HIT, O_JOIN, O_READY, O_ALLOC, O_BOUNCE };

  Request: record
    where: Where;
    port: Port;
    inst: Instance;
  end;

  QueueEntry: record
    state: EntryState;
    link: PendIndex;
  end;

  TagWord: record
    valid: boolean;
    inst: Instance;
  end;

  DataEntry: record
    record_inst: Instance;
    root_inst: Instance;
  end;

  PendEntry: record
    state: PendState;
    inst: Instance;
    way: Way;
  end;

  -- One register of the E1 to E5 chain. Fields fill in as the command advances.
  Stage: record
    valid: boolean;
    op: Opcode;
    lookup: LookupIndex;
    port: Port;
    pend: PendIndex;
    inst: Instance;
    hit: WayOrNone;        -- E3 tag compare
    match: PendOrNone;     -- E3 pending match
    match_ahead: boolean;  -- E3 same ID as the command one stage ahead
    outcome: Outcome;      -- E4
    way: Way;              -- E4 hit way or victim, E3 fill way
    record_inst: Instance; -- E4 data read
    root_inst: Instance;
  end;

var
  -- ENVIRONMENT
  request: array[LookupIndex] of Request;
  next_lookup: LookupCount;
  swaps_left: 0..SWAPS;
  prefetches_left: 0..PREFETCHES;
  seq: array[PendIndex] of SeqState;
  dropped: array[PendIndex] of boolean; -- marked by a swap, next return is a cancel
  offer_valid: boolean;                -- head of the return buffer
  offer_pend: PendIndex;
  started: boolean;
  stall: array[Port] of Stall;
  rest: boolean;

  -- TOP
  e1: Stage;
  retry: array[Port] of array[RetrySlot] of LookupIndex;
  retry_count: array[Port] of RetryCount;
  favoured: Port;                      -- round robin between the ports
  held: array[Port] of boolean;        -- E6 not taken in the previous cycle
  swap_state: SwapState;
  swap_inst: Instance;
  prefetch_valid: boolean;             -- head of the prefetch queue
  prefetch_inst: Instance;
  seen_replay: array[Port] of boolean; -- the scheduler's copies of the bank flags
  seen_full_replay: array[Port] of boolean;
  seen_full_pend: boolean;
  ack_valid: boolean;
  ack_lookup: LookupIndex;
  ack_delivered: boolean;

  -- BANK
  e2: Stage;
  e3: Stage;
  e4: Stage;
  e5: Stage;
  tags: array[Way] of TagWord;
  data: array[Way] of DataEntry;
  tree: array[TreeNode] of 0..1;       -- 0 points the victim search left
  pend: array[PendIndex] of PendEntry;
  entry: array[LookupIndex] of QueueEntry;
  queue: array[Slot] of LookupIndex;   -- oldest first
  queue_count: SlotCount;
  replay_valid: array[Port] of boolean;
  full_replay: array[Port] of boolean;
  full_pend: boolean;

-- STAGE HELPERS
procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function looks_up(var s: Stage): boolean;
begin
  return s.valid & (s.op = OP_LOOKUP | s.op = OP_REPLAY);
end;

function probes(var s: Stage): boolean;
begin
  return s.valid & (s.op = OP_LOOKUP | s.op = OP_REPLAY | s.op = OP_PREFETCH);
end;

function allocates(var s: Stage): boolean;
begin
  return probes(s) & s.outcome = O_ALLOC;
end;

function is_new_lookup(var s: Stage): boolean;
begin
  return s.valid & s.op = OP_LOOKUP;
end;

function inserts(var s: Stage): boolean;
begin
  return is_new_lookup(s) & (s.outcome = O_JOIN | s.outcome = O_READY | s.outcome = O_ALLOC);
end;

-- REQUEST HELPERS
function other_port(port: Port): Port;
begin
  for q: Port do
    if q != port then
      return q;
    end;
  end;
  error "one port only";
end;

function requests_in(port: Port; where: Where): LookupCount;
var count: LookupCount;
begin
  count := 0;
  for k: LookupIndex do
    if request[k].where = where & request[k].port = port then
      count := count + 1;
    end;
  end;
  return count;
end;

function e6_full(port: Port): boolean;
begin
  return requests_in(port, W_E6) > 0;
end;

function ingress(port: Port): LookupCount;
begin
  for k: LookupIndex do
    if request[k].where = W_INGRESS & request[k].port = port then
      return k;
    end;
  end;
  return LOOKUPS;
end;

-- From the swap's acceptance until its probe is granted.
function swap_holds(inst: Instance): boolean;
begin
  return (swap_state = SW_ACCEPTED | swap_state = SW_MARKED) & swap_inst = inst;
end;

-- New lookups in the pipe hold a retry entry until they are delivered or queued.
function reservations(port: Port): LookupCount;
begin
  return requests_in(port, W_PIPE) + requests_in(port, W_RETRY);
end;

-- QUEUE HELPERS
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

function oldest_ready(port: Port): LookupCount;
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

procedure queue_insert(k: LookupIndex);
begin
  if queue_count = QUEUE_DEPTH then
    error "replay queue overflow";
  end;
  queue[queue_count] := k;
  queue_count := queue_count + 1;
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
    error "replay queue entry not found";
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  entry[k].state := Q_NONE;
  undefine entry[k].link;
end;

procedure retry_push(k: LookupIndex);
var port: Port;
begin
  port := request[k].port;
  if retry_count[port] = RETRY_DEPTH then
    error "retry queue overflow";
  end;
  retry[port][retry_count[port]] := k;
  retry_count[port] := retry_count[port] + 1;
  request[k].where := W_RETRY;
end;

function retry_pop(port: Port): LookupIndex;
var k: LookupIndex;
begin
  k := retry[port][0];
  for s: RetrySlot do
    if s + 1 < retry_count[port] then
      retry[port][s] := retry[port][s + 1];
    end;
  end;
  retry_count[port] := retry_count[port] - 1;
  undefine retry[port][retry_count[port]];
  return k;
end;

-- TAGS AND VICTIM
function tag_hit(inst: Instance): WayOrNone;
var found: WayOrNone;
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

function table_match(inst: Instance): PendOrNone;
begin
  for p: PendIndex do
    if pend[p].state != P_FREE & pend[p].inst = inst then
      return p;
    end;
  end;
  return PENDING;
end;

-- Tree pseudo-LRU walk that steers away from subtrees with no eligible way.
function victim(var ahead: Stage): WayOrNone;
var eligible: array[TreeIndex] of boolean;
    node: TreeIndex;
    left: TreeIndex;
begin
  for w: Way do
    eligible[WAYS + w] := true;
  end;
  for p: PendIndex do
    if pend[p].state != P_FREE then
      eligible[WAYS + pend[p].way] := false;
    end;
  end;
  if allocates(ahead) then
    eligible[WAYS + ahead.way] := false;
  end;
  for n := WAYS - 1 to 1 by -1 do
    eligible[n] := eligible[2 * n] | eligible[2 * n + 1];
  end;
  if !eligible[1] then
    return WAYS;
  end;
  node := 1;
  while node < WAYS do
    left := 2 * node;
    if (tree[node] = 0 & eligible[left]) | !eligible[left + 1] then
      node := left;
    else
      node := left + 1;
    end;
  end;
  return node - WAYS;
end;

procedure touch(w: Way);
var node: TreeIndex;
    parent: TreeIndex;
begin
  node := WAYS + w;
  while node > 1 do
    parent := node / 2;
    if node = 2 * parent then
      tree[parent] := 1;
    else
      tree[parent] := 0;
    end;
    node := parent;
  end;
end;

function free_pend(var ahead: Stage): PendOrNone;
begin
  for p: PendIndex do
    if pend[p].state = P_FREE & !(allocates(ahead) & ahead.pend = p) then
      return p;
    end;
  end;
  return PENDING;
end;

-- Room for one more entry, counting the insert that the command in E4 writes at this edge.
function queue_room(port: Port; var ahead: Stage): boolean;
var total: QueueCount;
    mine: QueueCount;
begin
  total := queue_count;
  mine := port_entries(port);
  if inserts(ahead) then
    total := total + 1;
    if request[ahead.lookup].port = port then
      mine := mine + 1;
    end;
  end;
  return total < QUEUE_DEPTH & mine < PORT_SHARE;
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

-- RESPONSE CHECK
procedure check_response(var s: Stage);
begin
  assert s.record_inst = request[s.lookup].inst & s.root_inst = request[s.lookup].inst
    "response carries another instance's data";
end;

startstate
begin
  for k: LookupIndex do
    request[k].where := W_IDLE;
    undefine request[k].port;
    undefine request[k].inst;
    entry[k].state := Q_NONE;
    undefine entry[k].link;
  end;
  next_lookup := 0;
  swaps_left := SWAPS;
  prefetches_left := PREFETCHES;
  prefetch_valid := false;
  undefine prefetch_inst;
  offer_valid := false;
  undefine offer_pend;
  for p: PendIndex do
    seq[p] := S_IDLE;
    dropped[p] := false;
    pend[p].state := P_FREE;
    undefine pend[p].inst;
    undefine pend[p].way;
  end;
  started := false;
  rest := false;

  clear_stage(e1);
  undefine retry;
  for port: Port do
    retry_count[port] := 0;
    replay_valid[port] := false;
    full_replay[port] := false;
    seen_replay[port] := false;
    seen_full_replay[port] := false;
    held[port] := false;
  end;
  for port: Port do
    favoured := port;
  end;
  swap_state := SW_IDLE;
  undefine swap_inst;
  ack_valid := false;
  undefine ack_lookup;
  undefine ack_delivered;

  clear_stage(e2);
  clear_stage(e3);
  clear_stage(e4);
  clear_stage(e5);

  for w: Way do
    tags[w].valid := false;
    undefine tags[w].inst;
    undefine data[w];
  end;
  for n: TreeNode do
    tree[n] := 0;
  end;
  for port: Port do
    stall[port] := 0;
  end;
  undefine queue;
  queue_count := 0;
  full_pend := false;
  seen_full_pend := false;
end;


-- ENVIRONMENT
-- Before the first edge the set can take any contents that traffic leaves
-- behind, so that two lookups are enough to evict a valid way.
ruleset w: Way; inst: Instance do
  rule "set warmed"
    !started & !tags[w].valid & tag_hit(inst) = WAYS
  ==>
  begin
    tags[w].valid := true;
    tags[w].inst := inst;
    data[w].record_inst := inst;
    data[w].root_inst := inst;
  end;
end;

ruleset n: TreeNode do
  rule "tree preset"
    !started & tree[n] = 0
  ==>
  begin
    tree[n] := 1;
  end;
end;

-- Inputs load between two edges and are seen at the next one. A lookup is then
-- in the port's skid register, a response has left E6, the sequencer presents
-- its head sector, or a swap message is accepted.
ruleset port: Port; inst: Instance do
  rule "lookup arrives"
    next_lookup < LOOKUPS & ingress(port) = LOOKUPS
  ==>
  begin
    request[next_lookup].where := W_INGRESS;
    request[next_lookup].port := port;
    request[next_lookup].inst := inst;
    next_lookup := next_lookup + 1;
  end;
end;

ruleset port: Port do
  rule "response taken"
    e6_full(port)
  ==>
  begin
    for j: LookupIndex do
      if request[j].where = W_E6 & request[j].port = port then
        request[j].where := W_DONE;
        if entry[j].state = Q_NONE then
          undefine request[j].port;
          undefine request[j].inst;
        end;
      end;
    end;
  end;
end;

ruleset p: PendIndex do
  rule "sequencer offers"
    !offer_valid & (seq[p] = S_DESC | seq[p] = S_ROOT)
  ==>
  begin
    offer_valid := true;
    offer_pend := p;
  end;
end;

ruleset inst: Instance do
  rule "prefetch queued"
    prefetches_left > 0 & !prefetch_valid
  ==>
  begin
    prefetch_valid := true;
    prefetch_inst := inst;
    prefetches_left := prefetches_left - 1;
  end;

  rule "swap message"
    swaps_left > 0 & swap_state = SW_IDLE
  ==>
  begin
    swap_state := SW_ACCEPTED;
    swap_inst := inst;
    swaps_left := swaps_left - 1;
  end;
end;

-- CLOCK
-- One firing is one rt_clk edge. Every decision reads the state before the
-- edge, and the writes follow.
rule "clock"
  true
==>
var
  owed: boolean;
  entered: array[Port] of boolean;
  outstanding: boolean;
  old1: Stage;
  old2: Stage;
  old3: Stage;
  old4: Stage;
  old5: Stage;
  next1: Stage;
  next2: Stage;
  next3: Stage;
  next4: Stage;
  next5: Stage;
  was_e6: array[Port] of boolean;
  target: PendOrNone;
  freed: boolean;
  release: PendOrNone;
  room: boolean;
  spare: PendOrNone;
  way: WayOrNone;
  k: LookupCount;
  port: Port;
  granted: boolean;
  taken: PendCount;
begin
  owed := exists p: PendIndex do seq[p] != S_IDLE end;
  for p: Port do
    entered[p] := false;
  end;

  old1 := e1;
  old2 := e2;
  old3 := e3;
  old4 := e4;
  old5 := e5;
  clear_stage(next1);
  clear_stage(next2);
  clear_stage(next3);
  clear_stage(next4);
  clear_stage(next5);
  release := PENDING;
  for p: Port do
    was_e6[p] := e6_full(p);
  end;

  -- TOP SCHEDULER
  -- Priority: fill or cancel, swap probe, replay, retry, new lookup, prefetch.
  -- The slot after a swap probe stays empty for its tag write. The scheduler
  -- sees the bank's flags through its own registers.
  granted := false;
  if old1.valid & old1.op = OP_SWAP then
    granted := true;
  end;

  if !granted & offer_valid then
    granted := true;
    next1.valid := true;
    next1.pend := offer_pend;
    if dropped[offer_pend] then
      next1.op := OP_CANCEL;
      seq[offer_pend] := S_IDLE;
      dropped[offer_pend] := false;
    elsif seq[offer_pend] = S_DESC then
      next1.op := OP_FILL1;
      seq[offer_pend] := S_ROOT;
    else
      next1.op := OP_FILL2;
      seq[offer_pend] := S_IDLE;
    end;
    offer_valid := false;
    undefine offer_pend;
  end;

  if !granted & swap_state = SW_MARKED then
    granted := true;
    next1.valid := true;
    next1.op := OP_SWAP;
    next1.inst := swap_inst;
    swap_state := SW_DONE;
    undefine swap_inst;
  end;

  port := favoured;
  for turn: 0..1 do
    if !granted & seen_replay[port] & !held[port] then
      granted := true;
      next1.valid := true;
      next1.op := OP_REPLAY;
      next1.port := port;
      favoured := other_port(port);
    end;
    port := other_port(port);
  end;

  port := favoured;
  for turn: 0..1 do
    if !granted & retry_count[port] > 0 & !seen_full_replay[port] & !seen_full_pend & !held[port] then
      if !swap_holds(request[retry[port][0]].inst) then
        granted := true;
        k := retry_pop(port);
        request[k].where := W_PIPE;
        next1.valid := true;
        next1.op := OP_LOOKUP;
        next1.lookup := k;
        next1.inst := request[k].inst;
        favoured := other_port(port);
      end;
    end;
    port := other_port(port);
  end;

  port := favoured;
  for turn: 0..1 do
    k := ingress(port);
    if !granted & k != LOOKUPS & retry_count[port] = 0 & reservations(port) < RETRY_DEPTH
       & !seen_full_replay[port] & !seen_full_pend & !held[port] then
      if !swap_holds(request[k].inst) then
        granted := true;
        request[k].where := W_PIPE;
        next1.valid := true;
        next1.op := OP_LOOKUP;
        next1.lookup := k;
        next1.inst := request[k].inst;
        favoured := other_port(port);
      end;
    end;
    port := other_port(port);
  end;

  if !granted & prefetch_valid & !seen_full_pend then
    granted := true;
    next1.valid := true;
    next1.op := OP_PREFETCH;
    next1.inst := prefetch_inst;
    prefetch_valid := false;
    undefine prefetch_inst;
  end;

  -- TOP E1 TO BANK E2
  if old1.valid then
    next2 := old1;
  end;

  -- BANK E2 TO E3: REPLAY ISSUE, TAG READ, PENDING MATCH, FILL TAG WRITES, FREES
  -- A REPLAY issues the oldest ready entry of its port, or becomes a bubble.
  -- The match looks through the allocation that the command in E4 writes at
  -- this edge, and flags an ID equal to the command in E3. FILL2 and CANCEL
  -- free their entry at this edge, after the commands ahead have read the table.
  if old2.valid & old2.op = OP_REPLAY then
    k := oldest_ready(old2.port);
    if k = LOOKUPS then
      clear_stage(old2);
    else
      entry[k].state := Q_ISSUED;
      old2.lookup := k;
      old2.inst := request[k].inst;
      undefine old2.port;
    end;
  end;

  if old2.valid then
    next3 := old2;
    switch old2.op
    case OP_LOOKUP, OP_REPLAY, OP_PREFETCH:
      next3.hit := tag_hit(old2.inst);
      next3.match := table_match(old2.inst);
      if allocates(old4) & old4.inst = old2.inst then
        next3.match := old4.pend;
      end;
      next3.match_ahead := probes(old3) & old3.inst = old2.inst;
      if old3.valid & old3.op = OP_FILL2 & old3.inst = old2.inst & next3.hit = WAYS then
        error "lookup in the slot after its fill 2 misses";
      end;

    case OP_SWAP:
      next3.hit := tag_hit(old2.inst);

    case OP_FILL1:
      if pend[old2.pend].state != P_FILL1 then
        error "FILL1 not expected";
      end;
      next3.inst := pend[old2.pend].inst;
      next3.way := pend[old2.pend].way;
      tags[next3.way].valid := false;
      undefine tags[next3.way].inst;
      pend[old2.pend].state := P_FILL2;

    case OP_FILL2:
      if pend[old2.pend].state != P_FILL2 then
        error "FILL2 not expected";
      end;
      next3.inst := pend[old2.pend].inst;
      next3.way := pend[old2.pend].way;
      tags[next3.way].valid := true;
      tags[next3.way].inst := next3.inst;
      release := old2.pend;

    case OP_CANCEL:
      if pend[old2.pend].state = P_FREE then
        error "CANCEL not expected";
      end;
      release := old2.pend;
    end;
  end;

  -- BANK E3 TO E4: COMPARE, ALLOCATION, DATA ACCESS
  -- The allocation skips the pending entry and victim way of the command in E4,
  -- and sees the table before this edge's free. A prefetch needs no queue room
  -- and does nothing on a hit or a match.
  if old3.valid then
    next4 := old3;
    switch old3.op
    case OP_LOOKUP, OP_REPLAY, OP_PREFETCH:
      if old3.hit != WAYS then
        next4.outcome := O_HIT;
        next4.way := old3.hit;
        if old3.op != OP_PREFETCH then
          next4.record_inst := data[old3.hit].record_inst;
          next4.root_inst := data[old3.hit].root_inst;
          touch(old3.hit);
        end;
      else
        target := old3.match;
        freed := false;
        if old3.match_ahead & probes(old4) then
          if old4.outcome = O_HIT then
            error "lookup misses behind a hit on the same ID";
          end;
          if old4.outcome = O_ALLOC | old4.outcome = O_JOIN then
            target := old4.pend;
          end;
        end;
        if release != PENDING & target = release then
          freed := true;
        end;
        room := old3.op != OP_LOOKUP | queue_room(request[old3.lookup].port, old4);

        if !room then
          next4.outcome := O_BOUNCE;
        elsif target != PENDING then
          next4.pend := target;
          if freed & old3.op != OP_PREFETCH then
            next4.outcome := O_READY;
          else
            next4.outcome := O_JOIN;
          end;
        else
          spare := free_pend(old4);
          way := victim(old4);
          if spare = PENDING | way = WAYS then
            next4.outcome := O_BOUNCE;
          else
            next4.outcome := O_ALLOC;
            next4.pend := spare;
            next4.way := way;
            touch(way);
          end;
        end;
      end;

    case OP_SWAP:
      if old2.valid then
        error "command in the slot reserved for the swap tag write";
      end;
      if old3.hit != WAYS then
        tags[old3.hit].valid := false;
        undefine tags[old3.hit].inst;
      end;

    case OP_FILL1:
      data[old3.way].record_inst := old3.inst;

    case OP_FILL2:
      data[old3.way].root_inst := old3.inst;

    case OP_CANCEL:
    end;

    -- fields no later stage reads
    if probes(old3) then
      undefine next4.hit;
      undefine next4.match;
      undefine next4.match_ahead;
      if next4.outcome = O_HIT then
        undefine next4.way;
      end;
    else
      clear_stage(next4);
    end;
  end;

  -- FREE AND WAKE
  -- Wakes the entries already waiting. The queue write below is forwarded.
  if release != PENDING then
    pend[release].state := P_FREE;
    undefine pend[release].inst;
    undefine pend[release].way;
    wake(release);
  end;

  -- BANK E4 TO E5: PENDING TABLE AND QUEUE WRITES
  if old4.valid then
    if looks_up(old4) then
      next5.valid := true;
      next5.op := old4.op;
      next5.lookup := old4.lookup;
      next5.outcome := old4.outcome;
      if old4.outcome = O_HIT then
        next5.record_inst := old4.record_inst;
        next5.root_inst := old4.root_inst;
      end;
    end;
    if allocates(old4) then
      if pend[old4.pend].state != P_FREE then
        error "pending entry allocated twice";
      end;
      pend[old4.pend].state := P_FILL1;
      pend[old4.pend].inst := old4.inst;
      pend[old4.pend].way := old4.way;
      seq[old4.pend] := S_DESC;
    end;
    if looks_up(old4) then
      if inserts(old4) then
        queue_insert(old4.lookup);
      end;
      switch old4.outcome
      case O_JOIN, O_ALLOC:
        if release != PENDING & release = old4.pend then
          entry[old4.lookup].state := Q_READY;
          undefine entry[old4.lookup].link;
        else
          entry[old4.lookup].state := Q_WAIT;
          entry[old4.lookup].link := old4.pend;
        end;
      case O_READY:
        entry[old4.lookup].state := Q_READY;
        undefine entry[old4.lookup].link;
      case O_BOUNCE:
        if old4.op = OP_REPLAY then
          entry[old4.lookup].state := Q_READY;
        end;
      case O_HIT:
      end;
    end;
  end;

  -- REPLAY ACKNOWLEDGE
  if ack_valid then
    if entry[ack_lookup].state != Q_ISSUED then
      error "acknowledge for an entry not issued";
    end;
    if ack_delivered then
      queue_remove(ack_lookup);
      if request[ack_lookup].where = W_DONE then
        undefine request[ack_lookup].port;
        undefine request[ack_lookup].inst;
      end;
    else
      entry[ack_lookup].state := Q_READY;
    end;
  end;

  -- TOP E6 DECISION
  ack_valid := false;
  undefine ack_lookup;
  undefine ack_delivered;
  if looks_up(old5) then
    port := request[old5.lookup].port;
    room := !was_e6[port];
    if old5.op = OP_LOOKUP then
      if request[old5.lookup].where != W_PIPE then
        error "result for a lookup not in the pipe";
      end;
      switch old5.outcome
      case O_HIT:
        if room then
          check_response(old5);
          request[old5.lookup].where := W_E6;
          entered[port] := true;
        else
          retry_push(old5.lookup);
        end;
      case O_BOUNCE:
        retry_push(old5.lookup);
      else
        request[old5.lookup].where := W_QUEUED;
      end;
    elsif old5.outcome = O_HIT then
      if request[old5.lookup].where != W_QUEUED then
        error "second response for one lookup";
      end;
      ack_valid := true;
      ack_lookup := old5.lookup;
      ack_delivered := room;
      if room then
        check_response(old5);
        request[old5.lookup].where := W_E6;
        entered[port] := true;
      end;
    end;
  end;

  -- SWAP REGISTER
  -- The sequencer marks the fetches of the instance that it has taken.
  if swap_state = SW_ACCEPTED then
    swap_state := SW_MARKED;
    for p: PendIndex do
      if seq[p] != S_IDLE then
        if pend[p].inst = swap_inst then
          dropped[p] := true;
        end;
      end;
    end;
  end;

  -- BOUNDED RESPONSE
  -- A cycle counts against a port while it has a lookup outstanding, the
  -- sequencer owes no fill and the port's E6 register is free.
  for p: Port do
    outstanding := exists j: LookupIndex do
      (request[j].where = W_INGRESS | request[j].where = W_PIPE
       | request[j].where = W_RETRY | request[j].where = W_QUEUED)
      & request[j].port = p
    end;
    if entered[p] | !outstanding then
      stall[p] := 0;
    elsif !owed & !was_e6[p] then
      if stall[p] = STALL_LIMIT then
        error "lookup not answered within the response bound";
      end;
      stall[p] := stall[p] + 1;
    end;
  end;

  -- FLAG REGISTERS
  -- The scheduler's copies load the bank flags of the last edge. The bank's
  -- flags then count the queue and the table after this edge.
  seen_replay := replay_valid;
  seen_full_replay := full_replay;
  seen_full_pend := full_pend;

  e1 := next1;
  e2 := next2;
  e3 := next3;
  e4 := next4;
  e5 := next5;

  taken := 0;
  for p: PendIndex do
    if pend[p].state != P_FREE then
      taken := taken + 1;
    end;
  end;
  full_pend := taken = PENDING;
  for p: Port do
    replay_valid[p] := oldest_ready(p) != LOOKUPS;
    full_replay[p] := port_entries(p) > PORT_SHARE - MARGIN | queue_count > QUEUE_DEPTH - MARGIN;
  end;

  held := was_e6;
  started := true;
end;

-- END OF RUN
-- Toggles so that a finished run is not reported as a deadlock.
rule "idle"
  next_lookup = LOOKUPS
  & (forall k: LookupIndex do request[k].where = W_DONE end)
  & (forall p: PendIndex do pend[p].state = P_FREE end)
  & !prefetch_valid
  & !e1.valid & !e2.valid & !e3.valid & !e4.valid & !e5.valid
==>
begin
  rest := !rest;
end;

-- PROPERTIES
invariant "one way per tag"
  forall v: Way do forall w: Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].inst != tags[w].inst
  end end;

invariant "victim ways distinct"
  forall p: PendIndex do forall q: PendIndex do
    (p != q & pend[p].state != P_FREE & pend[q].state != P_FREE) -> pend[p].way != pend[q].way
  end end;

invariant "waiter linked to a live pending entry"
  forall k: LookupIndex do
    entry[k].state = Q_WAIT
    -> (pend[entry[k].link].state != P_FREE & pend[entry[k].link].inst = request[k].inst)
  end;

invariant "one pending entry per ID"
  forall p: PendIndex do forall q: PendIndex do
    (p != q & pend[p].state != P_FREE & pend[q].state != P_FREE) -> pend[p].inst != pend[q].inst
  end end;

-- REACHABILITY
cover "same ID allocating in E4 and compared in E3"
  looks_up(e4) & e4.outcome = O_ALLOC & looks_up(e3) & e3.match_ahead;

cover "allocations back to back"
  looks_up(e4) & e4.outcome = O_ALLOC & looks_up(e5) & e5.outcome = O_ALLOC;

cover "free forwarded to a lookup"
  is_new_lookup(e4) & e4.outcome = O_READY;

cover "free forwarded to a queue write"
  looks_up(e4) & (e4.outcome = O_JOIN | e4.outcome = O_ALLOC)
  & e2.valid & (e2.op = OP_FILL2 | e2.op = OP_CANCEL) & e2.pend = e4.pend;

cover "valid way evicted"
  exists p: PendIndex do pend[p].state = P_FILL1 & tags[pend[p].way].valid end;

cover "lookup bounced by the bank"
  is_new_lookup(e5) & e5.outcome = O_BOUNCE;

cover "result bounced at the top"
  exists port: Port do retry_count[port] > 0 end;

cover "replay bounced at the top"
  ack_valid & !ack_delivered;

cover "replay grant finds no entry"
  e2.valid & e2.op = OP_REPLAY & oldest_ready(e2.port) = LOOKUPS;

cover "replay misses again"
  looks_up(e4) & e4.op = OP_REPLAY & e4.outcome != O_HIT;

cover "lookup held by a full flag"
  exists port: Port do ingress(port) != LOOKUPS & (seen_full_replay[port] | seen_full_pend) end;

cover "prefetch allocates"
  e4.valid & e4.op = OP_PREFETCH & e4.outcome = O_ALLOC;

cover "lookup joins a prefetch in flight"
  e4.valid & e4.op = OP_PREFETCH & e4.outcome = O_ALLOC & is_new_lookup(e3) & e3.match_ahead
  & e3.hit = WAYS;

cover "swap probe invalidates"
  e3.valid & e3.op = OP_SWAP & e3.hit != WAYS;

cover "replay hits"
  looks_up(e5) & e5.op = OP_REPLAY & e5.outcome = O_HIT;

