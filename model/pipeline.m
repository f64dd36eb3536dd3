const
  SETS: 2;
  TAGS: 2;
  WAYS: 2;
  ENTRIES: 2;
  RESERVE: 0;
  LINES: 3;
  INPUTS: 1 + 2 * LINES;
  LOOKUPS: 6;
  -- the guard's limit, scaled from 32 write slots in the RTL
  UPDATE_AGE_LIMIT: 2;
  -- longest wait of a done miss entry for its update start, in write slots
  WAIT_BOUND: 5;

type
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  guard_age_t: 0..UPDATE_AGE_LIMIT;
  wait_t: 0..WAIT_BOUND + 1;
  input_t: 0..INPUTS-1;

  way_state_t: enum { invalid, pending, valid };
  way_rec: record
    state: way_state_t;
    tag: tag_t;
    bad: boolean;
  end;
  word_t: array[way_t] of way_rec;
  lru_word_t: array[set_t] of way_t;

  kind_t: enum { free, miss, victim, forward };
  entry_rec: record
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    has_way: boolean;
    way: way_t;
    done: boolean;
    tainted: boolean;
  end;
  table_t: array[entry_t] of entry_rec;

  lookup_kind_t: enum { none, request, snoop };
  lookup_rec: record
    kind: lookup_kind_t;
    set: set_t;
    tag: tag_t;
    word: word_t;
    lru: lru_word_t;
    table: table_t;
  end;

  write_rec: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;
  lru_write_rec: record
    valid: boolean;
    word: lru_word_t;
  end;

  update_state_t: enum { u_idle, u_holding };
  update_rec: record
    state: update_state_t;
    entry: entry_t;
    set: set_t;
    way: way_t;
    word: word_t;
  end;

  waiter_rec: record
    kind: lookup_kind_t;
    set: set_t;
    tag: tag_t;
    asleep: boolean;
  end;

var
  read_slot: boolean;

  presence: array[set_t] of word_t;
  lru: lru_word_t;
  table: table_t;
  changed: array[entry_t] of boolean;

  stage2: lookup_rec;
  stage4: lookup_rec;
  stage5: lookup_rec;
  stage6: lookup_rec;

  presence_write: write_rec;
  presence_applied: write_rec;
  lru_write: lru_write_rec;
  lru_applied: lru_write_rec;
  update: update_rec;
  waiter: waiter_rec;

  snap: array[entry_t] of boolean;
  guard_age: guard_age_t;

  model_presence: array[set_t] of word_t;
  model_lru: lru_word_t;
  lookups_left: 0..LOOKUPS;
  update_wait: array[entry_t] of wait_t;

-- helpers

procedure clear_lookup(var l: lookup_rec);
begin
  l.kind := none;
  undefine l.set;
  undefine l.tag;
  undefine l.word;
  undefine l.lru;
  undefine l.table;
end;

procedure clear_entry(var e: entry_rec);
begin
  e.kind := free;
  undefine e.set;
  undefine e.tag;
  undefine e.has_way;
  undefine e.way;
  undefine e.done;
  undefine e.tainted;
end;

function holds(w: way_rec; t: tag_t): boolean;
begin
  return !w.bad & w.state != invalid & w.tag = t;
end;

function matches(e: entry_rec; s: set_t; t: tag_t): boolean;
begin
  return e.kind != free & e.set = s & e.tag = t;
end;

function free_count(tb: table_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tb[e].kind = free then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free(tb: table_t): entry_t;
begin
  for e: entry_t do
    if tb[e].kind = free then return e; endif;
  endfor;
  error "no free entry";
end;

function allocatable(w: way_rec): boolean;
begin
  return !w.bad & w.state != pending;
end;

function ways_equal(a: way_rec; b: way_rec): boolean;
begin
  return a.bad = b.bad &
    (!a.bad -> (a.state = b.state & (a.state != invalid -> a.tag = b.tag)));
end;

function words_equal(a: word_t; b: word_t): boolean;
begin
  return forall w: way_t do ways_equal(a[w], b[w]) end;
end;

function entries_equal(a: entry_rec; b: entry_rec): boolean;
begin
  return a.kind = b.kind &
    (a.kind != free ->
      (a.set = b.set & a.tag = b.tag & a.has_way = b.has_way &
       (a.has_way -> a.way = b.way) &
       (a.kind = miss -> (a.done = b.done & a.tainted = b.tainted))));
end;

function tables_equal(a: table_t; b: table_t): boolean;
begin
  return forall e: entry_t do entries_equal(a[e], b[e]) end;
end;

function macro_matches_model(): boolean;
var word: word_t; lru_word: lru_word_t;
begin
  for s: set_t do
    word := presence[s];
    if presence_write.valid & presence_write.set = s then word := presence_write.word; endif;
    if !words_equal(word, model_presence[s]) then return false; endif;
  endfor;
  lru_word := lru;
  if lru_write.valid then lru_word := lru_write.word; endif;
  return lru_word = model_lru;
end;

function done_miss(e: entry_rec): boolean;
begin
  return e.kind = miss & e.done;
end;

function update_hold(): boolean;
begin
  return (exists e: entry_t do snap[e] end) & guard_age = UPDATE_AGE_LIMIT;
end;

function update_waiting(tb: table_t; u: update_rec; e: entry_t): boolean;
begin
  return done_miss(tb[e]) & !(u.state = u_holding & u.entry = e);
end;

procedure wake();
begin
  if waiter.kind != none then waiter.asleep := false; endif;
end;

-- decision stage

procedure decide(l: lookup_rec; view: table_t; inject: boolean; hold: boolean);
var word: word_t; lru_word: lru_word_t; tb: table_t;
    wait: boolean; write: boolean; touch: boolean; forwarding: boolean;
    v: way_t; found: boolean; need: 0..2; e: entry_t; victim_tag: tag_t;
    room: 0..ENTRIES;
begin
  word := l.word;
  lru_word := l.lru;
  tb := view;
  -- under hold no entry opens, so no lookup writes the macro
  if hold then room := 0; else room := free_count(tb); endif;

  -- the lookup must see every earlier decided update
  assert words_equal(word, model_presence[l.set]) "presence word differs from the decided state";
  assert lru_word = model_lru "lru word differs from the decided state";
  assert tables_equal(tb, table) "pending-table match differs from the decided state";

  wait := false;
  write := false;
  touch := false;
  forwarding := false;
  undefine v;

  if l.kind = request then
    if exists i: entry_t do matches(tb[i], l.set, l.tag) end then
      wait := true;
    elsif exists w: way_t do holds(word[w], l.tag) end then
      for w: way_t do
        if holds(word[w], l.tag) then
          if word[w].state = valid then touch := true; v := w; else wait := true; endif;
        endif;
      endfor;
    elsif !(exists w: way_t do !word[w].bad end) then
      if room >= 1 + RESERVE then
        e := first_free(tb);
        tb[e].kind := miss; tb[e].set := l.set; tb[e].tag := l.tag;
        tb[e].has_way := false; tb[e].done := false; tb[e].tainted := false;
      else
        wait := true;
      endif;
    elsif !(exists w: way_t do allocatable(word[w]) end) then
      wait := true;
    else
      found := false;
      for w: way_t do
        if !found & allocatable(word[w]) & word[w].state = invalid then v := w; found := true; endif;
      endfor;
      if !found & allocatable(word[lru_word[l.set]]) then v := lru_word[l.set]; found := true; endif;
      for w: way_t do
        if !found & allocatable(word[w]) then v := w; found := true; endif;
      endfor;
      if word[v].state = valid then need := 2; else need := 1; endif;
      if room >= need + RESERVE then
        if word[v].state = valid then
          victim_tag := word[v].tag;
          e := first_free(tb);
          tb[e].kind := victim; tb[e].set := l.set; tb[e].tag := victim_tag;
          tb[e].has_way := false;
        endif;
        e := first_free(tb);
        tb[e].kind := miss; tb[e].set := l.set; tb[e].tag := l.tag;
        tb[e].has_way := true; tb[e].way := v; tb[e].done := false; tb[e].tainted := false;
        word[v].state := pending;
        word[v].tag := l.tag;
        if inject then
          word[v].bad := true;
          undefine word[v].state;
          undefine word[v].tag;
        endif;
        write := true;
        touch := true;
      else
        wait := true;
      endif;
    endif;
  else
    found := false;
    for w: way_t do
      if holds(word[w], l.tag) & word[w].state = valid then v := w; found := true; endif;
    endfor;
    if found then
      forwarding := true;
    elsif (exists i: entry_t do matches(tb[i], l.set, l.tag) & tb[i].kind != miss end) |
          (exists w: way_t do word[w].bad end) then
      forwarding := true;
    elsif exists i: entry_t do matches(tb[i], l.set, l.tag) & tb[i].kind = miss & tb[i].done end then
      wait := true;
    else
      assert (exists i: entry_t do matches(tb[i], l.set, l.tag) end) |
             !(exists w: way_t do holds(word[w], l.tag) end) "pending way without its miss entry";
    endif;
    if forwarding then
      if room >= 1 then
        for i: entry_t do
          if matches(tb[i], l.set, l.tag) & tb[i].kind = miss then tb[i].tainted := true; endif;
        endfor;
        e := first_free(tb);
        tb[e].kind := forward; tb[e].set := l.set; tb[e].tag := l.tag;
        tb[e].has_way := false;
        if !isundefined(v) then
          word[v].state := invalid;
          undefine word[v].tag;
          write := true;
        endif;
      else
        wait := true;
      endif;
    endif;
  endif;

  -- the other way and every bad way go back as read
  for w: way_t do
    if (isundefined(v) | w != v) then
      assert ways_equal(word[w], model_presence[l.set][w]) "other way of the word changed";
    endif;
  endfor;

  -- commit
  table := tb;
  if write then
    presence_write.valid := true;
    presence_write.set := l.set;
    presence_write.word := word;
    model_presence[l.set] := word;
  endif;
  if touch then
    lru_word[l.set] := (v + 1) % WAYS;
    lru_write.valid := true;
    lru_write.word := lru_word;
    model_lru[l.set] := (v + 1) % WAYS;
    assert lru_word = model_lru "lru update lost";
  endif;
  if wait then
    if waiter.kind = none then
      waiter.kind := l.kind;
      waiter.set := l.set;
      waiter.tag := l.tag;
      waiter.asleep := true;
    endif;
  endif;
end;

-- start after initialization

startstate "initialized"
begin
  read_slot := true;
  for s: set_t do
    for w: way_t do
      presence[s][w].state := invalid;
      undefine presence[s][w].tag;
      presence[s][w].bad := false;
    endfor;
    lru[s] := 0;
  endfor;
  for e: entry_t do
    clear_entry(table[e]);
    changed[e] := false;
  endfor;
  clear_lookup(stage2);
  clear_lookup(stage4);
  clear_lookup(stage5);
  clear_lookup(stage6);
  presence_write.valid := false;
  undefine presence_write.set;
  undefine presence_write.word;
  presence_applied := presence_write;
  lru_write.valid := false;
  undefine lru_write.word;
  lru_applied := lru_write;
  update.state := u_idle;
  undefine update.entry;
  undefine update.set;
  undefine update.way;
  undefine update.word;
  waiter.kind := none;
  undefine waiter.set;
  undefine waiter.tag;
  undefine waiter.asleep;
  for e: entry_t do
    snap[e] := false;
    update_wait[e] := 0;
  endfor;
  guard_age := 0;
  model_presence := presence;
  model_lru := lru;
  lookups_left := LOOKUPS;
end;

-- one clock cycle

function input_ok(input: input_t): boolean;
begin
  if input = 0 then return true; endif;
  return lookups_left > 0 & (stage2.kind = none | read_slot) & !(waiter.kind != none & !waiter.asleep);
end;

ruleset input: input_t; done_in: entry_choice_t; ioc_in: entry_choice_t; inject: boolean do
rule "cycle"
  input_ok(input) &
  (done_in < ENTRIES -> (table[done_in].kind = miss & !table[done_in].done)) &
  (ioc_in < ENTRIES -> (table[ioc_in].kind = victim | table[ioc_in].kind = forward)) &
  (inject -> (!read_slot & stage6.kind = request &
              !(exists s: set_t do exists w: way_t do model_presence[s][w].bad end end)))
==>
var view: table_t; before: table_t; closing: boolean; next_changed: array[entry_t] of boolean;
    busy: boolean; word: word_t; started: boolean; deciding: boolean; deciding_set: set_t;
    hold: boolean; snap_any: boolean; write_slot: boolean; held_back: boolean;
    update_before: update_rec;
begin
  before := table;
  update_before := update;
  closing := false;
  write_slot := !read_slot;
  snap_any := exists e: entry_t do snap[e] end;
  hold := update_hold();

  -- a same-set lookup in cycle 6 holds the update's write back only in the model (rule 7),
  -- so that write slot is not counted against the guard's bound
  held_back := hold & write_slot & update.state = u_holding & stage6.kind != none &
               stage6.set = update.set;

  if read_slot then
    -- cycle 5: compare with the same-set bypass, table match
    if stage5.kind != none then
      stage6 := stage5;
      if presence_write.valid & presence_write.set = stage5.set then
        stage6.word := presence_write.word;
      elsif presence_applied.valid & presence_applied.set = stage5.set then
        stage6.word := presence_applied.word;
      endif;
      if lru_write.valid then
        stage6.lru := lru_write.word;
      elsif lru_applied.valid then
        stage6.lru := lru_applied.word;
      endif;
      stage6.table := table;
      clear_lookup(stage5);
    endif;
    presence_applied.valid := false;
    undefine presence_applied.set;
    undefine presence_applied.word;
    lru_applied.valid := false;
    undefine lru_applied.word;

    -- cycle 3: macro read
    if stage2.kind != none then
      stage4 := stage2;
      stage4.word := presence[stage2.set];
      stage4.lru := lru;
      clear_lookup(stage2);
    endif;
  else
    -- macro writes decided in the previous write slot
    busy := presence_write.valid;
    if presence_write.valid then
      presence[presence_write.set] := presence_write.word;
      if update.state = u_holding & update.set = presence_write.set then
        update.word := presence_write.word;
      endif;
    endif;
    presence_applied := presence_write;
    presence_write.valid := false;
    undefine presence_write.set;
    undefine presence_write.word;
    if lru_write.valid then lru := lru_write.word; endif;
    lru_applied := lru_write;
    lru_write.valid := false;
    undefine lru_write.word;

    -- cycle 6: decision on the table corrected with last cycle's changes
    deciding := stage6.kind != none;
    if deciding then
      deciding_set := stage6.set;
      for e: entry_t do
        if changed[e] then view[e] := table[e]; else view[e] := stage6.table[e]; endif;
      endfor;
      decide(stage6, view, inject, hold);
      clear_lookup(stage6);
    endif;

    -- snoop-done update: write the held word, or start with a read
    started := false;
    if update.state = u_holding & !busy & !(deciding & deciding_set = update.set) then
      word := update.word;
      assert words_equal(word, model_presence[update.set]) "update holds a stale word";
      if !word[update.way].bad then
        assert word[update.way].state = pending "update of a way that is not pending";
        -- a forward opened beside the miss, so its way is freed
        if table[update.entry].tainted then
          word[update.way].state := invalid;
          undefine word[update.way].tag;
        else
          word[update.way].state := valid;
        endif;
        presence[update.set] := word;
        presence_applied.valid := true;
        presence_applied.set := update.set;
        presence_applied.word := word;
        model_presence[update.set] := word;
      endif;
      clear_entry(table[update.entry]);
      closing := true;
      update.state := u_idle;
      undefine update.entry;
      undefine update.set;
      undefine update.way;
      undefine update.word;
      started := true;
    endif;
    for e: entry_t do
      if !started & update.state = u_idle & table[e].kind = miss & table[e].done then
        started := true;
        if table[e].has_way then
          if !busy then
            update.state := u_holding;
            update.entry := e;
            update.set := table[e].set;
            update.way := table[e].way;
            update.word := presence[table[e].set];
          endif;
        else
          clear_entry(table[e]);
          closing := true;
        endif;
      endif;
    endfor;

    -- cycle 4: read data registered
    if stage4.kind != none then
      stage5 := stage4;
      clear_lookup(stage4);
    endif;
  endif;

  -- snoop-done and i/o cache done arrive
  if done_in < ENTRIES then
    table[done_in].done := true;
  endif;
  if ioc_in < ENTRIES then
    clear_entry(table[ioc_in]);
    closing := true;
  endif;

  -- a close wakes the waiter, also one that decided to wait in this cycle
  if closing then wake(); endif;

  -- cycle 2: input register, woken waiter first
  if waiter.kind != none & !waiter.asleep & stage2.kind = none then
    stage2.kind := waiter.kind;
    stage2.set := waiter.set;
    stage2.tag := waiter.tag;
    waiter.kind := none;
    undefine waiter.set;
    undefine waiter.tag;
    undefine waiter.asleep;
  elsif input > 0 & stage2.kind = none then
    lookups_left := lookups_left - 1;
    -- lines are set 0 tag 0, set 0 tag 1 and set 1 tag 0
    if input <= LINES then stage2.kind := request; else stage2.kind := snoop; endif;
    stage2.set := ((input - 1) % LINES) / 2;
    stage2.tag := ((input - 1) % LINES) % 2;
  endif;

  for e: entry_t do
    changed[e] := !entries_equal(before[e], table[e]);
  endfor;

  -- write slots that a done miss entry waits for its update to start
  for e: entry_t do
    if !update_waiting(table, update, e) then
      update_wait[e] := 0;
    elsif write_slot & update_waiting(before, update_before, e) & !held_back &
          update_wait[e] <= WAIT_BOUND then
      update_wait[e] := update_wait[e] + 1;
    endif;
  endfor;

  -- update guard, from the table as it stood at the start of the cycle
  for e: entry_t do
    if snap_any then
      snap[e] := snap[e] & done_miss(before[e]);
    else
      snap[e] := done_miss(before[e]);
    endif;
  endfor;
  if !snap_any then
    guard_age := 0;
  elsif read_slot & !hold then
    guard_age := guard_age + 1;
  endif;

  read_slot := !read_slot;
end;
endruleset;

-- properties

invariant "macro with pending writes equals the decided state"
  macro_matches_model();

invariant "a sleeping lookup has an entry to wake it"
  (waiter.kind != none & waiter.asleep) -> exists e: entry_t do table[e].kind != free end;

invariant "a done miss entry starts its update within the guard's bound"
  forall e: entry_t do update_wait[e] <= WAIT_BOUND end;
