const
  LINES: 2;
  WAYS: 2;
  ENTRIES: 4;
  RESERVE: 2;
  REQUESTS: 2;
  COMPLETIONS: 2;
  SNOOPS: 2;
  FIFO_DEPTH: 2;
  SNOOP_QUEUE: 1;
  SNOOP_CREDITS: 1;
  REQUEST_BUDGET: 3;
  SNOOP_BUDGET: 3;
  ANSWER_CREDITS: 1;

type
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);
  request_t: scalarset(REQUESTS);
  snoop_t: scalarset(SNOOPS);
  way_t: 0..WAYS-1;
  count_t: 0..ENTRIES;

  way_state_t: enum { invalid, pending, valid };
  way_rec: record
    state: way_state_t;
    tag: line_t;
    bad: boolean;
  end;

  kind_t: enum { free, miss, victim, forward };
  entry_rec: record
    kind: kind_t;
    tag: line_t;
    has_way: boolean;
    way: way_t;
    done: boolean;
    tainted: boolean;
    sent: boolean;
    received: boolean;
    request: request_t;
    snoop: snoop_t;
    behind: array[request_t] of boolean;
  end;

  request_state_t: enum { r_idle, r_ready, r_asleep, r_missed, r_completing };
  request_rec: record
    state: request_state_t;
    tag: line_t;
    held: boolean;
    fill: boolean;
  end;

  snoop_state_t: enum { s_idle, s_inbound, s_ready, s_asleep, s_answering, s_forwarded };
  snoop_rec: record
    state: snoop_state_t;
    tag: line_t;
  end;

  inbound_kind_t: enum { in_snoop, in_done };
  inbound_rec: record
    kind: inbound_kind_t;
    snoop: snoop_t;
    entry: entry_t;
  end;

  outcome_t: enum { o_hit, o_wait, o_answer, o_forward, o_forward_invalidate,
                    o_miss, o_miss_no_way, o_miss_victim };

var
  ways: array[way_t] of way_rec;
  lru: way_t;
  faulted: boolean;
  allocation_enable: boolean;
  way_disable: array[way_t] of boolean;

  table: array[entry_t] of entry_rec;
  order: array[0..ENTRIES-1] of entry_t;
  order_count: count_t;

  requests: array[request_t] of request_rec;
  completions: array[0..COMPLETIONS-1] of request_t;
  completion_count: 0..COMPLETIONS;
  snoops: array[snoop_t] of snoop_rec;

  inbound: array[0..FIFO_DEPTH-1] of inbound_rec;
  inbound_count: 0..FIFO_DEPTH;

  snoop_credits: 0..SNOOP_CREDITS;
  answer_credits: 0..ANSWER_CREDITS;
  answer_in_flight: boolean;

  home_busy: boolean;
  home_entry: entry_t;
  home_tag: line_t;
  home_blocks: boolean;

  binv_valid: boolean;
  binv_entry: entry_t;

  holds: array[line_t] of boolean;
  requests_left: 0..REQUEST_BUDGET;
  snoops_left: 0..SNOOP_BUDGET;

-- table queries

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if table[e].kind = free then n := n + 1; endif;
  endfor;
  return n;
end;

function way_holds(w: way_t; x: line_t): boolean;
begin
  return !ways[w].bad & ways[w].state != invalid & ways[w].tag = x;
end;

function any_bad_way(): boolean;
begin
  return exists w: way_t do ways[w].bad end;
end;

function allocatable(w: way_t): boolean;
begin
  return !way_disable[w] & !ways[w].bad & ways[w].state != pending;
end;

function usable(w: way_t): boolean;
begin
  return !way_disable[w] & !ways[w].bad;
end;

function victim_way(): way_t;
begin
  for w: way_t do
    if allocatable(w) & ways[w].state = invalid then return w; endif;
  endfor;
  if allocatable(lru) then return lru; endif;
  for w: way_t do
    if allocatable(w) then return w; endif;
  endfor;
  error "no allocatable way";
end;

function snoop_queue_count(): 0..SNOOPS;
var n: 0..SNOOPS;
begin
  n := 0;
  for s: snoop_t do
    if snoops[s].state = s_ready | snoops[s].state = s_asleep then n := n + 1; endif;
  endfor;
  return n;
end;

function answer_busy(): boolean;
begin
  return exists s: snoop_t do snoops[s].state = s_answering end;
end;

function snoop_outstanding(x: line_t): boolean;
begin
  return exists s: snoop_t do snoops[s].state != s_idle & snoops[s].tag = x end;
end;

function granted(x: line_t): boolean;
begin
  return exists e: entry_t do
    table[e].kind = miss & table[e].done & table[e].has_way & !table[e].tainted & table[e].tag = x
  end;
end;

function binv_open(x: line_t): boolean;
begin
  return exists e: entry_t do
    (table[e].kind = victim | table[e].kind = forward) & table[e].tag = x
  end;
end;

-- lookup decisions

function request_outcome(x: line_t): outcome_t;
var v: way_t;
begin
  for e: entry_t do
    if table[e].kind != free & table[e].tag = x then return o_wait; endif;
  endfor;
  for w: way_t do
    if way_holds(w, x) then
      if ways[w].state = valid then return o_hit; endif;
      return o_wait;
    endif;
  endfor;
  if !allocation_enable | !(exists w: way_t do usable(w) end) then
    if free_entries() >= 1 + RESERVE then return o_miss_no_way; endif;
    return o_wait;
  endif;
  if !(exists w: way_t do allocatable(w) end) then return o_wait; endif;
  v := victim_way();
  if ways[v].state = valid then
    if free_entries() >= 2 + RESERVE then return o_miss_victim; endif;
    return o_wait;
  endif;
  if free_entries() >= 1 + RESERVE then return o_miss; endif;
  return o_wait;
end;

function snoop_outcome(x: line_t): outcome_t;
begin
  for w: way_t do
    if way_holds(w, x) & ways[w].state = valid then
      if free_entries() >= 1 then return o_forward_invalidate; endif;
      return o_wait;
    endif;
  endfor;
  if binv_open(x) | any_bad_way() then
    if free_entries() >= 1 then return o_forward; endif;
    return o_wait;
  endif;
  if exists e: entry_t do table[e].kind = miss & table[e].done & table[e].tag = x end then
    return o_wait;
  endif;
  return o_answer;
end;

-- entry bookkeeping

procedure touch(w: way_t);
begin
  lru := (w + 1) % WAYS;
end;

procedure clear_entry(e: entry_t);
begin
  table[e].kind := free;
  undefine table[e].tag;
  undefine table[e].has_way;
  undefine table[e].way;
  undefine table[e].done;
  undefine table[e].tainted;
  undefine table[e].sent;
  undefine table[e].received;
  undefine table[e].request;
  undefine table[e].snoop;
  undefine table[e].behind;
end;

procedure open_binv(e: entry_t; k: kind_t; x: line_t);
begin
  table[e].kind := k;
  table[e].tag := x;
  table[e].sent := false;
  table[e].received := false;
  for r: request_t do
    table[e].behind[r] := requests[r].state = r_completing;
  endfor;
  if k = forward then
    for f: entry_t do
      if table[f].kind = miss & table[f].tag = x then table[f].tainted := true; endif;
    endfor;
  endif;
  order[order_count] := e;
  order_count := order_count + 1;
end;

-- a completion waits in the slice and its port until it is sent
procedure complete(r: request_t; held: boolean; fill: boolean);
begin
  requests[r].state := r_completing;
  requests[r].held := held;
  requests[r].fill := fill;
  completions[completion_count] := r;
  completion_count := completion_count + 1;
end;

procedure wake();
begin
  for r: request_t do
    if requests[r].state = r_asleep then requests[r].state := r_ready; endif;
  endfor;
  for s: snoop_t do
    if snoops[s].state = s_asleep then snoops[s].state := s_ready; endif;
  endfor;
end;

procedure close_entry(e: entry_t);
var i: count_t;
begin
  if table[e].kind = victim | table[e].kind = forward then
    i := 0;
    while order[i] != e do i := i + 1; end;
    while i + 1 < order_count do
      order[i] := order[i + 1];
      i := i + 1;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
  endif;
  clear_entry(e);
  wake();
end;

function earlier_open(e: entry_t; unsent_only: boolean): boolean;
var i: count_t;
begin
  i := 0;
  while order[i] != e do
    if table[order[i]].tag = table[e].tag &
       (unsent_only -> !table[order[i]].sent) &
       !table[order[i]].received then
      return true;
    endif;
    i := i + 1;
  end;
  return false;
end;

-- start

ruleset blocks: boolean; disabled: 0..WAYS; enable: boolean do
startstate "reset"
begin
  for w: way_t do
    ways[w].state := invalid;
    undefine ways[w].tag;
    ways[w].bad := false;
    way_disable[w] := w = disabled;
  endfor;
  lru := 0;
  faulted := false;
  allocation_enable := enable;
  requests_left := REQUEST_BUDGET;
  snoops_left := SNOOP_BUDGET;
  for e: entry_t do clear_entry(e); endfor;
  for i: 0..ENTRIES-1 do undefine order[i]; endfor;
  order_count := 0;
  for r: request_t do
    requests[r].state := r_idle;
    undefine requests[r].tag;
    undefine requests[r].held;
    undefine requests[r].fill;
  endfor;
  for i: 0..COMPLETIONS-1 do undefine completions[i]; endfor;
  completion_count := 0;
  for s: snoop_t do
    snoops[s].state := s_idle;
    undefine snoops[s].tag;
  endfor;
  for i: 0..FIFO_DEPTH-1 do undefine inbound[i]; endfor;
  inbound_count := 0;
  snoop_credits := SNOOP_CREDITS;
  answer_credits := ANSWER_CREDITS;
  answer_in_flight := false;
  home_busy := false;
  undefine home_entry;
  undefine home_tag;
  home_blocks := blocks;
  binv_valid := false;
  undefine binv_entry;
  for x: line_t do holds[x] := false; endfor;
end;
endruleset;

-- parity fault

ruleset w: way_t do
rule "parity error"
  !faulted
==>
begin
  faulted := true;
  ways[w].bad := true;
  undefine ways[w].state;
  undefine ways[w].tag;
end;
endruleset;

-- root requests

ruleset r: request_t; x: line_t do
rule "request issue"
  requests[r].state = r_idle & requests_left > 0
==>
begin
  requests_left := requests_left - 1;
  requests[r].state := r_ready;
  requests[r].tag := x;
end;
endruleset;

ruleset r: request_t do
rule "request hit or wait"
  requests[r].state = r_ready &
  (request_outcome(requests[r].tag) = o_hit | request_outcome(requests[r].tag) = o_wait)
==>
var x: line_t;
begin
  x := requests[r].tag;
  if request_outcome(x) = o_wait then
    requests[r].state := r_asleep;
  else
    for w: way_t do
      if way_holds(w, x) then touch(w); endif;
    endfor;
    complete(r, true, false);
  endif;
end;
endruleset;

ruleset r: request_t; e: entry_t do
rule "request miss"
  requests[r].state = r_ready & table[e].kind = free &
  (request_outcome(requests[r].tag) = o_miss | request_outcome(requests[r].tag) = o_miss_no_way)
==>
var x: line_t; w: way_t; with_way: boolean;
begin
  x := requests[r].tag;
  with_way := request_outcome(x) = o_miss;
  table[e].kind := miss;
  table[e].tag := x;
  table[e].done := false;
  table[e].tainted := false;
  table[e].sent := false;
  table[e].request := r;
  if with_way then
    w := victim_way();
    table[e].has_way := true;
    table[e].way := w;
    ways[w].state := pending;
    ways[w].tag := x;
    touch(w);
  else
    table[e].has_way := false;
  endif;
  requests[r].state := r_missed;
end;
endruleset;

ruleset r: request_t; e: entry_t; v: entry_t do
rule "request miss with victim"
  requests[r].state = r_ready & table[e].kind = free & table[v].kind = free & e != v &
  request_outcome(requests[r].tag) = o_miss_victim
==>
var x: line_t; w: way_t;
begin
  x := requests[r].tag;
  w := victim_way();
  open_binv(v, victim, ways[w].tag);
  table[e].kind := miss;
  table[e].tag := x;
  table[e].done := false;
  table[e].tainted := false;
  table[e].sent := false;
  table[e].request := r;
  table[e].has_way := true;
  table[e].way := w;
  ways[w].state := pending;
  ways[w].tag := x;
  touch(w);
  requests[r].state := r_missed;
end;
endruleset;

-- fabric snoops

ruleset s: snoop_t; x: line_t do
rule "fabric snoop issue"
  snoops[s].state = s_idle & inbound_count < FIFO_DEPTH & snoops_left > 0
==>
begin
  snoops_left := snoops_left - 1;
  snoops[s].state := s_inbound;
  snoops[s].tag := x;
  inbound[inbound_count].kind := in_snoop;
  inbound[inbound_count].snoop := s;
  inbound_count := inbound_count + 1;
end;
endruleset;

rule "inbound head"
  inbound_count > 0 &
  (inbound[0].kind = in_done | snoop_queue_count() < SNOOP_QUEUE)
==>
var e: entry_t;
begin
  if inbound[0].kind = in_snoop then
    assert snoops[inbound[0].snoop].state = s_inbound "snoop state";
    snoops[inbound[0].snoop].state := s_ready;
  else
    e := inbound[0].entry;
    if table[e].kind != miss then error "snoop-done for an entry that is not a miss entry"; endif;
    if table[e].done then error "second snoop-done for one miss entry"; endif;
    table[e].done := true;
  endif;
  for i: 0..FIFO_DEPTH-2 do inbound[i] := inbound[i + 1]; endfor;
  inbound_count := inbound_count - 1;
  undefine inbound[inbound_count];
end;

ruleset s: snoop_t do
rule "snoop answer or wait"
  snoops[s].state = s_ready &
  (snoop_outcome(snoops[s].tag) = o_wait |
   (snoop_outcome(snoops[s].tag) = o_answer & !answer_busy()))
==>
begin
  if snoop_outcome(snoops[s].tag) = o_wait then
    snoops[s].state := s_asleep;
  else
    assert !holds[snoops[s].tag] & !granted(snoops[s].tag)
      "not present answered while the I/O cache holds the line or is granted it";
    snoops[s].state := s_answering;
  endif;
end;
endruleset;

ruleset s: snoop_t; e: entry_t do
rule "snoop forward"
  snoops[s].state = s_ready & table[e].kind = free &
  (snoop_outcome(snoops[s].tag) = o_forward | snoop_outcome(snoops[s].tag) = o_forward_invalidate)
==>
var x: line_t;
begin
  x := snoops[s].tag;
  if snoop_outcome(x) = o_forward_invalidate then
    for w: way_t do
      if way_holds(w, x) then
        ways[w].state := invalid;
        undefine ways[w].tag;
      endif;
    endfor;
  endif;
  open_binv(e, forward, x);
  table[e].snoop := s;
  snoops[s].state := s_forwarded;
end;
endruleset;

-- snoop channel

rule "answer send"
  answer_busy() & answer_credits > 0
==>
begin
  for s: snoop_t do
    if snoops[s].state = s_answering then
      snoops[s].state := s_idle;
      undefine snoops[s].tag;
    endif;
  endfor;
  answer_credits := answer_credits - 1;
  answer_in_flight := true;
end;

rule "answer sink"
  answer_in_flight
==>
begin
  answer_in_flight := false;
  answer_credits := answer_credits + 1;
end;

ruleset e: entry_t do
rule "filter snoop send"
  table[e].kind = miss & !table[e].sent & snoop_credits > 0
==>
begin
  assert !home_busy "home buffer overrun";
  table[e].sent := true;
  snoop_credits := snoop_credits - 1;
  home_busy := true;
  home_entry := e;
  home_tag := table[e].tag;
end;
endruleset;

rule "snoop-done send"
  home_busy & inbound_count < FIFO_DEPTH &
  (home_blocks -> !snoop_outstanding(home_tag))
==>
begin
  inbound[inbound_count].kind := in_done;
  inbound[inbound_count].entry := home_entry;
  inbound_count := inbound_count + 1;
  home_busy := false;
  undefine home_entry;
  undefine home_tag;
  snoop_credits := snoop_credits + 1;
end;

-- presence write closes a done miss entry

-- a forward of the line beside the miss can reach the i/o cache after the fill, so a tainted
-- entry frees its way and completes with result 2
ruleset e: entry_t do
rule "presence write"
  table[e].kind = miss & table[e].done
==>
var x: line_t; r: request_t;
begin
  x := table[e].tag;
  r := table[e].request;
  if table[e].has_way then
    if !ways[table[e].way].bad then
      assert ways[table[e].way].state = pending & ways[table[e].way].tag = x "pending way lost";
      if table[e].tainted then
        ways[table[e].way].state := invalid;
        undefine ways[table[e].way].tag;
      else
        ways[table[e].way].state := valid;
      endif;
    endif;
  endif;
  assert requests[r].state = r_missed & requests[r].tag = x "completion for the wrong request";
  complete(r, false, table[e].has_way & !table[e].tainted);
  close_entry(e);
end;
endruleset;

-- completions leave in decision order; the i/o cache fills the line of a result 1 as it leaves

rule "completion send"
  completion_count > 0
==>
var r: request_t; x: line_t;
begin
  r := completions[0];
  x := requests[r].tag;
  if requests[r].held then
    assert holds[x] "request completes as held but the I/O cache does not hold the line";
  endif;
  if requests[r].fill then holds[x] := true; endif;
  for i: 0..COMPLETIONS-2 do
    if i + 1 < completion_count then completions[i] := completions[i + 1]; endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
  for e: entry_t do
    if table[e].kind = victim | table[e].kind = forward then table[e].behind[r] := false; endif;
  endfor;
  requests[r].state := r_idle;
  undefine requests[r].tag;
  undefine requests[r].held;
  undefine requests[r].fill;
end;

-- back-invalidates and the i/o cache

ruleset e: entry_t do
rule "back-invalidate send"
  (table[e].kind = victim | table[e].kind = forward) & !table[e].sent & !binv_valid &
  !earlier_open(e, true) &
  -- the completions decided before the entry opened leave first
  !(exists r: request_t do table[e].behind[r] end)
==>
begin
  table[e].sent := true;
  binv_valid := true;
  binv_entry := e;
end;
endruleset;

rule "i/o cache takes back-invalidate"
  binv_valid
==>
var e: entry_t; x: line_t;
begin
  e := binv_entry;
  if table[e].kind != victim & table[e].kind != forward then
    error "back-invalidate for an entry that is not a victim or forward entry";
  endif;
  x := table[e].tag;
  if earlier_open(e, false) then error "back-invalidates for one line out of order"; endif;
  if home_blocks & granted(x) then
    error "back-invalidate after the grant of a newer miss of the line";
  endif;
  holds[x] := false;
  if table[e].kind = forward then
    if snoops[table[e].snoop].state != s_forwarded then error "forwarded snoop answered twice"; endif;
    snoops[table[e].snoop].state := s_idle;
    undefine snoops[table[e].snoop].tag;
  endif;
  table[e].received := true;
  binv_valid := false;
  undefine binv_entry;
end;

ruleset e: entry_t do
rule "i/o cache done"
  (table[e].kind = victim | table[e].kind = forward) & table[e].received
==>
begin
  close_entry(e);
end;
endruleset;

-- properties

invariant "i/o cache holds only tracked lines"
  forall x: line_t do
    holds[x] ->
      (exists w: way_t do way_holds(w, x) & ways[w].state = valid end) |
      any_bad_way() |
      (exists e: entry_t do
         (table[e].kind = victim | table[e].kind = forward) & !table[e].received & table[e].tag = x
       end)
  end;

invariant "pending way has its miss entry"
  forall w: way_t do
    (!ways[w].bad & ways[w].state = pending) ->
      exists e: entry_t do
        table[e].kind = miss & table[e].has_way & table[e].way = w & table[e].tag = ways[w].tag
      end
  end;

invariant "line tracked once"
  forall x: line_t do
    forall v: way_t do forall w: way_t do
      (v < w & way_holds(v, x)) -> !way_holds(w, x)
    end end
  end;

function quiescent(): boolean;
begin
  return
    (forall r: request_t do requests[r].state = r_idle end) &
    (forall s: snoop_t do snoops[s].state = s_idle end) &
    (forall e: entry_t do table[e].kind = free end) &
    completion_count = 0 & inbound_count = 0 & !binv_valid & !home_busy & !answer_in_flight;
end;

-- every run ends here, so a state without a rule to fire is a deadlock
rule "quiescent"
  quiescent()
==>
begin
end;
