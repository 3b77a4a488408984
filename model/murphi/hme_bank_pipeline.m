const
  BUCKET_COUNT: 2;
  NODE_COUNT: 1;
  WAY_COUNT: 3;
  KEY_COUNT: 2;
  SLOT_COUNT: 4;
  CREDIT_COUNT: 2;
  QUERY_COUNT: 2;
  LANE_COUNT: 2;

type
  bucket_t: 0..BUCKET_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  node_t: 1..NODE_COUNT;
  link_t: 0..NODE_COUNT;
  lane_input_t: 0..KEY_COUNT;
  query_input_t: 0..BUCKET_COUNT;

  entry_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;
  word_t: array [way_t] of entry_t;
  key_slot_set_t: array [key_t] of array [slot_t] of boolean;
  key_slot_count_t: array [key_t] of array [slot_t] of 0..2 * WAY_COUNT;
  slot_mask_t: array [slot_t] of boolean;

  cause_t: enum {WRITTEN, DUPLICATE, CAP, REPLACED};
  place_t: enum {IN_WORD, IN_NODE, NEW_NODE};
  decision_t: record
    cause: cause_t;
    place: place_t;
    way: way_t;
  end;

  insert_stage_t: enum {QUEUED, WORD_READ, NODE_READ};
  insertion_t: record
    stage: insert_stage_t;
    key: key_t;
    slot: slot_t;
    word: word_t;
    link: link_t;
    node: word_t;
  end;

  query_stage_t: enum {BANK_ACCESS, CHAIN_ACCESS, ANSWERED};
  query_t: record
    stage: query_stage_t;
    bucket: bucket_t;
    live: slot_mask_t;
    link: link_t;
    hits: key_slot_set_t;
    expected: key_slot_set_t;
  end;

  scrub_stage_t: enum {SCRUB_WORD, SCRUB_NODE, SCRUB_WRITE};
  phase_t: enum {IDLE, INSERTING, DRAINING, SCRUBBING, RESTARTING};
  event_t: enum {NO_EVENT, COMPLETE, START};

var
  -- table
  word: array [bucket_t] of word_t;
  link: array [bucket_t] of link_t;
  node: array [node_t] of word_t;
  free: array [node_t] of boolean;

  -- what the insert rule has kept, updated as each decision takes effect
  kept: array [bucket_t] of key_slot_set_t;

  -- input queue and bank pipeline, oldest first
  flight: array [0..CREDIT_COUNT-1] of insertion_t;
  flight_count: 0..CREDIT_COUNT;

  -- queries in the slice, oldest first
  query: array [0..QUERY_COUNT-1] of query_t;
  query_count: 0..QUERY_COUNT;

  -- scrub
  scrub_active: boolean;
  scrub_slot: slot_t;
  scrub_bucket: bucket_t;
  scrub_stage: scrub_stage_t;
  scrub_word: word_t;
  scrub_link: link_t;
  scrub_node: word_t;

  -- boundary registers
  scrub_request: boolean;
  busy_seen: boolean;

  -- slot control
  phase: phase_t;
  live: slot_mask_t;
  ref_done: boolean;
  start_held: boolean;
  busy_risen: boolean;
  outstanding: 0..CREDIT_COUNT;

  -- Inputs held off until the slice is at rest. Every cycle then either
  -- finishes work or repeats the state, and rumur reports a state that
  -- only repeats itself as a deadlock.
  stopped: boolean;

function bucket_of(key: key_t): bucket_t;
begin
  return key % BUCKET_COUNT;
end;

-- Slots are numbered by age, 0 being the newest. Slots are taken in a fixed
-- rotation, so a new reference renames every slot instead of moving a
-- pointer. States that differ only by rotation then fold into one.
function older(slot: slot_t): slot_t;
begin
  return (slot + 1) % SLOT_COUNT;
end;

procedure age_entry(var target: entry_t);
begin
  if target.valid then
    target.slot := older(target.slot);
  endif;
end;

procedure age_mask(var mask: slot_mask_t);
var previous: slot_mask_t;
begin
  previous := mask;
  for t: slot_t do
    mask[older(t)] := previous[t];
  endfor;
end;

procedure age_set(var set: key_slot_set_t);
begin
  for k: key_t do
    age_mask(set[k]);
  endfor;
end;

function first_free_node(): link_t;
begin
  for n: node_t do
    if free[n] then
      return n;
    endif;
  endfor;
  return 0;
end;

-- insert rule on the words as read
function decide(read_word: word_t; read_link: link_t; read_node: word_t; key: key_t; slot: slot_t): decision_t;
var d: decision_t;
var oldest: 0..SLOT_COUNT;
begin
  undefine d;

  -- duplicate
  for w: way_t do
    if read_word[w].valid & read_word[w].key = key & read_word[w].slot = slot then
      d.cause := DUPLICATE;
      return d;
    endif;
  endfor;
  if read_link != 0 then
    for w: way_t do
      if read_node[w].valid & read_node[w].key = key & read_node[w].slot = slot then
        d.cause := DUPLICATE;
        return d;
      endif;
    endfor;
  endif;

  -- cap
  for w: way_t do
    if read_word[w].valid & read_word[w].slot = slot then
      d.cause := CAP;
      return d;
    endif;
  endfor;
  if read_link != 0 then
    for w: way_t do
      if read_node[w].valid & read_node[w].slot = slot then
        d.cause := CAP;
        return d;
      endif;
    endfor;
  endif;

  -- empty
  d.cause := WRITTEN;
  for w: way_t do
    if !read_word[w].valid then
      d.place := IN_WORD;
      d.way := w;
      return d;
    endif;
  endfor;
  if read_link != 0 then
    for w: way_t do
      if !read_node[w].valid then
        d.place := IN_NODE;
        d.way := w;
        return d;
      endif;
    endfor;
  endif;

  -- allocate
  if read_link = 0 & first_free_node() != 0 then
    d.place := NEW_NODE;
    d.way := 0;
    return d;
  endif;

  -- replace
  oldest := 0;
  for w: way_t do
    if read_word[w].slot > oldest then
      oldest := read_word[w].slot;
    endif;
  endfor;
  if read_link != 0 then
    for w: way_t do
      if read_node[w].slot > oldest then
        oldest := read_node[w].slot;
      endif;
    endfor;
  endif;
  if oldest = 0 then
    error "no older entry to replace";
  endif;
  d.cause := REPLACED;
  for w: way_t do
    if read_word[w].slot = oldest then
      d.place := IN_WORD;
      d.way := w;
      return d;
    endif;
  endfor;
  for w: way_t do
    if read_node[w].slot = oldest then
      d.place := IN_NODE;
      d.way := w;
      return d;
    endif;
  endfor;
  error "no entry to replace";
end;

function kept_count(b: bucket_t): 0..KEY_COUNT * SLOT_COUNT;
var count: 0..KEY_COUNT * SLOT_COUNT;
begin
  count := 0;
  for k: key_t do
    for t: slot_t do
      if kept[b][k][t] then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function kept_oldest(b: bucket_t): 0..SLOT_COUNT;
var oldest: 0..SLOT_COUNT;
begin
  oldest := 0;
  for k: key_t do
    for t: slot_t do
      if kept[b][k][t] & t > oldest then
        oldest := t;
      endif;
    endfor;
  endfor;
  return oldest;
end;

-- the same rule on what has been kept, to check a decision taken on read data
procedure check_against_kept(b: bucket_t; key: key_t; slot: slot_t; d: decision_t);
var expected: cause_t;
var capacity: 0..2 * WAY_COUNT;
begin
  capacity := WAY_COUNT;
  if link[b] != 0 then
    capacity := 2 * WAY_COUNT;
  endif;
  if kept[b][key][slot] then
    expected := DUPLICATE;
  elsif exists k: key_t do kept[b][k][slot] endexists then
    expected := CAP;
  elsif kept_count(b) < capacity | (link[b] = 0 & first_free_node() != 0) then
    expected := WRITTEN;
  elsif kept_oldest(b) > 0 then
    expected := REPLACED;
  else
    error "a full bucket without an older entry";
  endif;
  assert (expected = d.cause) "insertion decided on stale bucket data";
end;

-- table contents, checked after every write to a bucket

function stored(b: bucket_t): key_slot_count_t;
var count: key_slot_count_t;
begin
  for k: key_t do
    for t: slot_t do
      count[k][t] := 0;
    endfor;
  endfor;
  for w: way_t do
    if word[b][w].valid then
      count[word[b][w].key][word[b][w].slot] := count[word[b][w].key][word[b][w].slot] + 1;
    endif;
  endfor;
  if link[b] != 0 then
    for w: way_t do
      if node[link[b]][w].valid then
        count[node[link[b]][w].key][node[link[b]][w].slot] := count[node[link[b]][w].key][node[link[b]][w].slot] + 1;
      endif;
    endfor;
  endif;
  return count;
end;

procedure check_bucket(b: bucket_t);
var count: key_slot_count_t;
var total: 0..2 * WAY_COUNT;
begin
  count := stored(b);
  for t: slot_t do
    total := 0;
    for k: key_t do
      assert (count[k][t] <= 1) "key, size and slot stored twice in a bucket";
      -- kept only ever holds a bucket's own keys, so this also rules out foreign keys
      assert ((count[k][t] = 1) = kept[b][k][t]) "table differs from what the insert rule kept";
      total := total + count[k][t];
    endfor;
    assert (total <= 1) "two entries of one reference in a bucket";
  endfor;
end;

procedure write_entry(var target: entry_t; key: key_t; slot: slot_t);
begin
  target.valid := true;
  target.key := key;
  target.slot := slot;
end;

procedure clear_entry(var target: entry_t);
begin
  undefine target;
  target.valid := false;
end;

procedure take_out(b: bucket_t; target: entry_t);
begin
  if target.valid then
    kept[b][target.key][target.slot] := false;
  endif;
end;

-- the response is complete once the last word is read, so it is checked here
procedure finish_query(var q: query_t);
begin
  for k: key_t do
    for t: slot_t do
      assert (!q.hits[k][t] | q.expected[k][t])
        "query returned an entry that was not live in its bucket at acceptance";
      assert (q.hits[k][t] | !q.expected[k][t] | !kept[q.bucket][k][t])
        "query missed an entry that was kept throughout";
    endfor;
  endfor;
  undefine q;
  q.stage := ANSWERED;
end;

function at_rest(): boolean;
begin
  return (phase = IDLE & !start_held | phase = INSERTING)
         & outstanding = 0 & flight_count = 0 & query_count = 0
         & !scrub_active & !scrub_request;
end;

procedure age_table();
begin
  for b: bucket_t do
    for w: way_t do
      age_entry(word[b][w]);
    endfor;
    age_set(kept[b]);
  endfor;
  for n: node_t do
    for w: way_t do
      age_entry(node[n][w]);
    endfor;
  endfor;
  age_mask(live);
  for i := 0 to QUERY_COUNT - 1 do
    if i < query_count & query[i].stage != ANSWERED then
      age_mask(query[i].live);
      age_set(query[i].expected);
      if query[i].stage = CHAIN_ACCESS then
        age_set(query[i].hits);
      endif;
    endif;
  endfor;
  for i := 0 to CREDIT_COUNT - 1 do
    if i < flight_count then
      flight[i].slot := older(flight[i].slot);
      if flight[i].stage != QUEUED then
        for w: way_t do
          age_entry(flight[i].word[w]);
          if flight[i].link != 0 & flight[i].stage = NODE_READ then
            age_entry(flight[i].node[w]);
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

startstate
begin
  for b: bucket_t do
    for w: way_t do
      clear_entry(word[b][w]);
    endfor;
    link[b] := 0;
    for k: key_t do
      for t: slot_t do
        kept[b][k][t] := false;
      endfor;
    endfor;
  endfor;
  for n: node_t do
    for w: way_t do
      clear_entry(node[n][w]);
    endfor;
    free[n] := true;
  endfor;
  undefine flight;
  flight_count := 0;
  undefine query;
  query_count := 0;
  scrub_active := false;
  undefine scrub_slot;
  undefine scrub_bucket;
  undefine scrub_stage;
  undefine scrub_word;
  undefine scrub_link;
  undefine scrub_node;
  scrub_request := false;
  busy_seen := false;
  phase := IDLE;
  for t: slot_t do
    live[t] := false;
  endfor;
  ref_done := false;
  start_held := false;
  busy_risen := false;
  outstanding := 0;
  stopped := false;
end;

ruleset lane0: lane_input_t; lane1: lane_input_t; query_input: query_input_t; event: event_t do
  rule "cycle"
    (!stopped | lane0 = KEY_COUNT & query_input = BUCKET_COUNT & event = NO_EVENT)
    & (lane0 = KEY_COUNT | phase = INSERTING & outstanding < CREDIT_COUNT)
    & (lane1 = KEY_COUNT | lane0 != KEY_COUNT & outstanding + 2 <= CREDIT_COUNT)
    & (query_input = BUCKET_COUNT | query_count < QUERY_COUNT)
    & (event != COMPLETE | phase = INSERTING)
    & (event != START | (phase = IDLE | phase = INSERTING | phase = DRAINING) & !start_held)
  ==>
  -- one bucket per bank
  var bank_busy: array [bucket_t] of boolean;
  var chain_busy: boolean;
  var answered: 0..QUERY_COUNT;
  var retired: array [0..CREDIT_COUNT-1] of boolean;
  var retire_count: 0..CREDIT_COUNT + LANE_COUNT;
  var issue_open: boolean;
  var issued: 0..LANE_COUNT;
  var b: bucket_t;
  var d: decision_t;
  var writes: boolean;
  var need_bank: boolean;
  var need_chain: boolean;
  var new_node: link_t;
  var changed_word: boolean;
  var changed_node: boolean;
  var node_empty: boolean;
  var lane_key: array [0..LANE_COUNT-1] of lane_input_t;
  var filtered: boolean;
  var remaining: 0..CREDIT_COUNT;
  begin
    for i: bucket_t do
      bank_busy[i] := false;
    endfor;
    chain_busy := false;
    retire_count := 0;

    -- queries: answered, chain store, bank
    answered := QUERY_COUNT;
    for i := 0 to QUERY_COUNT - 1 do
      if i < query_count then
        alias q: query[i] do
          switch q.stage
          case ANSWERED:
            if answered = QUERY_COUNT then
              answered := i;
            endif;
          case CHAIN_ACCESS:
            chain_busy := true;
            for w: way_t do
              if node[q.link][w].valid & q.live[node[q.link][w].slot] then
                q.hits[node[q.link][w].key][node[q.link][w].slot] := true;
              endif;
            endfor;
            finish_query(q);
          case BANK_ACCESS:
            bank_busy[q.bucket] := true;
            for k: key_t do
              for t: slot_t do
                q.hits[k][t] := false;
              endfor;
            endfor;
            for w: way_t do
              if word[q.bucket][w].valid & q.live[word[q.bucket][w].slot] then
                q.hits[word[q.bucket][w].key][word[q.bucket][w].slot] := true;
              endif;
            endfor;
            if link[q.bucket] != 0 then
              q.link := link[q.bucket];
              q.stage := CHAIN_ACCESS;
            else
              finish_query(q);
            endif;
          endswitch;
        endalias;
      endif;
    endfor;

    -- response queue
    -- A query without a node can finish in the same cycle as an older one
    -- that read a node. The younger response then waits a cycle, because
    -- the slice output register takes one response a cycle.
    if answered != QUERY_COUNT then
      for i := 0 to QUERY_COUNT - 1 do
        if i >= answered & i < QUERY_COUNT - 1 then
          query[i] := query[i + 1];
        endif;
      endfor;
      undefine query[QUERY_COUNT - 1];
      query_count := query_count - 1;
    endif;

    -- scrub
    if scrub_active then
      switch scrub_stage
      case SCRUB_WORD:
        if !bank_busy[scrub_bucket] then
          bank_busy[scrub_bucket] := true;
          scrub_word := word[scrub_bucket];
          scrub_link := link[scrub_bucket];
          if scrub_link != 0 then
            scrub_stage := SCRUB_NODE;
          else
            scrub_stage := SCRUB_WRITE;
          endif;
        endif;
      case SCRUB_NODE:
        if !chain_busy then
          chain_busy := true;
          scrub_node := node[scrub_link];
          scrub_stage := SCRUB_WRITE;
        endif;
      case SCRUB_WRITE:
        changed_word := exists w: way_t do scrub_word[w].valid & scrub_word[w].slot = scrub_slot endexists;
        changed_node := false;
        node_empty := false;
        if scrub_link != 0 then
          changed_node := exists w: way_t do scrub_node[w].valid & scrub_node[w].slot = scrub_slot endexists;
          node_empty := forall w: way_t do !scrub_node[w].valid | scrub_node[w].slot = scrub_slot endforall;
        endif;
        if (!(changed_word | node_empty) | !bank_busy[scrub_bucket]) & (!changed_node | !chain_busy) then
          assert (word[scrub_bucket] = scrub_word & link[scrub_bucket] = scrub_link) "scrub writes back a bank word that changed after its read";
          if changed_word | node_empty then
            bank_busy[scrub_bucket] := true;
          endif;
          if changed_node then
            chain_busy := true;
          endif;
          for w: way_t do
            if scrub_word[w].valid & scrub_word[w].slot = scrub_slot then
              clear_entry(scrub_word[w]);
            endif;
          endfor;
          if scrub_link != 0 then
            for w: way_t do
              if scrub_node[w].valid & scrub_node[w].slot = scrub_slot then
                clear_entry(scrub_node[w]);
              endif;
            endfor;
          endif;
          if changed_word | node_empty then
            word[scrub_bucket] := scrub_word;
            if node_empty then
              link[scrub_bucket] := 0;
              free[scrub_link] := true;
            else
              link[scrub_bucket] := scrub_link;
            endif;
          endif;
          if changed_node then
            node[scrub_link] := scrub_node;
          endif;
          for k: key_t do
            kept[scrub_bucket][k][scrub_slot] := false;
          endfor;
          check_bucket(scrub_bucket);
          undefine scrub_word;
          undefine scrub_link;
          undefine scrub_node;
          if scrub_bucket = BUCKET_COUNT - 1 then
            scrub_active := false;
            undefine scrub_slot;
            undefine scrub_bucket;
            undefine scrub_stage;
          else
            scrub_bucket := scrub_bucket + 1;
            scrub_stage := SCRUB_WORD;
          endif;
        endif;
      endswitch;
    endif;

    -- insertions, oldest first
    issue_open := true;
    issued := 0;
    for i := 0 to CREDIT_COUNT - 1 do
      retired[i] := false;
      if i < flight_count then
        alias f: flight[i] do
          b := bucket_of(f.key);
          if f.stage = QUEUED then
            -- in order: a waiting insertion holds every younger one
            if issue_open & issued < LANE_COUNT & !bank_busy[b]
               & !exists j: 0..CREDIT_COUNT-1 do j < i & bucket_of(flight[j].key) = b endexists then
              bank_busy[b] := true;
              f.word := word[b];
              f.link := link[b];
              f.stage := WORD_READ;
              issued := issued + 1;
            else
              issue_open := false;
            endif;
          elsif f.stage = WORD_READ & f.link != 0 then
            if !chain_busy then
              chain_busy := true;
              f.node := node[f.link];
              f.stage := NODE_READ;
            endif;
          else
            d := decide(f.word, f.link, f.node, f.key, f.slot);
            writes := d.cause = WRITTEN | d.cause = REPLACED;
            need_bank := writes & (d.place = IN_WORD | d.place = NEW_NODE);
            need_chain := writes & (d.place = IN_NODE | d.place = NEW_NODE);
            if (!need_bank | !bank_busy[b]) & (!need_chain | !chain_busy) then
              check_against_kept(b, f.key, f.slot, d);
              if need_bank then
                bank_busy[b] := true;
              endif;
              if need_chain then
                chain_busy := true;
              endif;
              -- the bank unit merges into the word as read and writes all of it
              if writes then
                switch d.place
                case IN_WORD:
                  take_out(b, f.word[d.way]);
                  word[b] := f.word;
                  link[b] := f.link;
                  write_entry(word[b][d.way], f.key, f.slot);
                case IN_NODE:
                  take_out(b, f.node[d.way]);
                  node[f.link] := f.node;
                  write_entry(node[f.link][d.way], f.key, f.slot);
                case NEW_NODE:
                  new_node := first_free_node();
                  free[new_node] := false;
                  for w: way_t do
                    clear_entry(node[new_node][w]);
                  endfor;
                  write_entry(node[new_node][0], f.key, f.slot);
                  word[b] := f.word;
                  link[b] := new_node;
                endswitch;
                kept[b][f.key][f.slot] := true;
                check_bucket(b);
              endif;
              retired[i] := true;
              retire_count := retire_count + 1;
            endif;
          endif;
        endalias;
      endif;
    endfor;

    -- retired insertions leave
    remaining := 0;
    for i := 0 to CREDIT_COUNT - 1 do
      if i < flight_count & !retired[i] then
        flight[remaining] := flight[i];
        remaining := remaining + 1;
      endif;
    endfor;
    for i := 0 to CREDIT_COUNT - 1 do
      if i >= remaining then
        undefine flight[i];
      endif;
    endfor;
    flight_count := remaining;

    -- lanes into the input queue, through the in-flight filter
    lane_key[0] := lane0;
    lane_key[1] := lane1;
    for l := 0 to LANE_COUNT - 1 do
      if lane_key[l] != KEY_COUNT then
        filtered := exists j: 0..CREDIT_COUNT-1 do
          j < flight_count & flight[j].key = lane_key[l] & flight[j].slot = 0
        endexists;
        outstanding := outstanding + 1;
        if filtered then
          retire_count := retire_count + 1;
        else
          flight[flight_count].stage := QUEUED;
          flight[flight_count].key := lane_key[l];
          flight[flight_count].slot := 0;
          flight_count := flight_count + 1;
        endif;
      endif;
    endfor;
    outstanding := outstanding - retire_count;

    -- boundary registers
    if scrub_request then
      if scrub_active then
        error "scrub request during a scrub";
      endif;
      scrub_active := true;
      scrub_slot := 0;
      scrub_bucket := 0;
      scrub_stage := SCRUB_WORD;
      scrub_request := false;
    endif;

    -- slot control
    switch phase
    case DRAINING:
      if outstanding = 0 then
        live[0] := true;
        ref_done := true;
        phase := IDLE;
      endif;
    case IDLE:
      if start_held then
        -- the oldest slot, or one never used, becomes slot 0
        age_table();
        live[0] := false;
        ref_done := false;
        scrub_request := true;
        busy_risen := false;
        phase := SCRUBBING;
      endif;
    case SCRUBBING:
      -- ctl_busy reaches the top two cycles after ctl_scrub leaves it, so a
      -- low level is taken as done only after a high one has been seen
      if busy_seen then
        busy_risen := true;
      elsif busy_risen then
        busy_risen := false;
        phase := RESTARTING;
      endif;
    case RESTARTING:
      -- The stream needs eight rows (160 cycles) before its first block hash
      -- and a slice answers a query within 16, so the model waits for the
      -- queries accepted before the scrub to leave.
      if query_count = 0 then
        phase := INSERTING;
        start_held := false;
      endif;
    endswitch;
    busy_seen := scrub_active;

    switch event
    case COMPLETE:
      phase := DRAINING;
    case START:
      start_held := true;
      if phase = INSERTING then
        phase := DRAINING;
      endif;
    endswitch;

    -- query accepted
    if query_input != BUCKET_COUNT then
      alias q: query[query_count] do
        q.stage := BANK_ACCESS;
        q.bucket := query_input;
        q.live := live;
        for k: key_t do
          for t: slot_t do
            q.expected[k][t] := kept[query_input][k][t] & live[t];
          endfor;
        endfor;
      endalias;
      query_count := query_count + 1;
    endif;

    if stopped & at_rest() then
      stopped := false;
    endif;
  end;
endruleset;

rule "inputs stop"
  !stopped & !at_rest()
==>
begin
  stopped := true;
end;

invariant "a node is free exactly when no bucket links it"
  forall n: node_t do
    free[n] = forall b: bucket_t do link[b] != n endforall
  endforall;

invariant "no node is linked twice"
  forall a: bucket_t do forall b: bucket_t do
    a = b | link[a] = 0 | link[a] != link[b]
  endforall endforall;

invariant "a free node is empty and a linked node is not"
  forall n: node_t do
    free[n] = forall w: way_t do !node[n][w].valid endforall
  endforall;

invariant "REF_DONE only with nothing in flight"
  ref_done -> outstanding = 0 & flight_count = 0;

invariant "the slot being inserted is never live"
  (phase = INSERTING | phase = DRAINING | phase = SCRUBBING | phase = RESTARTING) -> !live[0];

invariant "the new slot is empty once scrubbed"
  phase = RESTARTING | phase = SCRUBBING & busy_risen & !busy_seen ->
    forall b: bucket_t do forall k: key_t do !kept[b][k][0] endforall endforall;
