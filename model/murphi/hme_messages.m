const
  SLICE_COUNT: 2;
  KEY_COUNT: 2;
  SLOT_COUNT: 3;
  CREDIT_COUNT: 2;
  QUERY_COUNT: 2;
  LINK_DEPTH: CREDIT_COUNT + QUERY_COUNT + 1;

type
  slice_t: 0..SLICE_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  query_id_t: 0..QUERY_COUNT-1;
  flight_t: 0..CREDIT_COUNT-1;
  slot_mask_t: array [slot_t] of boolean;

  kind_t: enum {INSERT, QUERY, SCRUB, RETIRE, RESPONSE, SCRUB_DONE};
  cause_t: enum {WRITTEN, DUPLICATE, CAP};

  message_t: record
    kind: kind_t;
    key: key_t;
    slot: slot_t;
    id: query_id_t;
    mask: slot_mask_t;
    cause: cause_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of message_t;
  end;

  phase_t: enum {IDLE, INSERTING, DRAINING, SCRUBBING};

  insertion_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  rob_state_t: enum {FREE, WAITING, ANSWERED};

var
  -- slot control and distributor
  phase: phase_t;
  live: slot_mask_t;
  ref_done: boolean;
  start_held: boolean;
  scrub_wait: array [slice_t] of boolean;
  pending: array [slice_t] of insertion_t;
  history: array [slice_t] of insertion_t;
  credits: array [slice_t] of 0..CREDIT_COUNT;

  -- boundary links, one ordered link each way per slice
  down: array [slice_t] of link_t;
  up: array [slice_t] of link_t;

  -- slices
  scrubbing: array [slice_t] of boolean;
  scrub_slot: array [slice_t] of slot_t;
  flight: array [slice_t] of array [flight_t] of insertion_t;
  bucket: array [key_t] of slot_mask_t;

  -- merge reorder buffer
  rob_head: query_id_t;
  rob_count: 0..QUERY_COUNT;
  rob_state: array [query_id_t] of rob_state_t;
  rob_snapshot: array [query_id_t] of slot_mask_t;

function slice_of(key: key_t): slice_t;
begin
  return key % SLICE_COUNT;
end;

function next_query(id: query_id_t): query_id_t;
begin
  return (id + 1) % QUERY_COUNT;
end;

-- The bucket never fills, because the cap leaves at most one entry per slot.
function rule_outcome(key: key_t; slot: slot_t): cause_t;
begin
  if bucket[key][slot] then
    return DUPLICATE;
  endif;
  for other: key_t do
    if slice_of(other) = slice_of(key) & bucket[other][slot] then
      return CAP;
    endif;
  endfor;
  return WRITTEN;
end;

function in_slice_flight(key: key_t; slot: slot_t): boolean;
begin
  for f: flight_t do
    if flight[slice_of(key)][f].valid & flight[slice_of(key)][f].key = key & flight[slice_of(key)][f].slot = slot then
      return true;
    endif;
  endfor;
  return false;
end;

function on_link(key: key_t; slot: slot_t): boolean;
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < down[slice_of(key)].count then
      if down[slice_of(key)].entry[i].kind = INSERT & down[slice_of(key)].entry[i].key = key & down[slice_of(key)].entry[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure send(var link: link_t; message: message_t);
begin
  if link.count = LINK_DEPTH then
    error "link overflow";
  endif;
  link.entry[link.count] := message;
  link.count := link.count + 1;
end;

procedure pop(var link: link_t);
begin
  for i := 0 to LINK_DEPTH - 2 do
    link.entry[i] := link.entry[i + 1];
  endfor;
  undefine link.entry[LINK_DEPTH - 1];
  link.count := link.count - 1;
end;

procedure send_retire(s: slice_t; cause: cause_t);
var message: message_t;
begin
  undefine message;
  message.kind := RETIRE;
  message.cause := cause;
  send(up[s], message);
end;

procedure clear_insertion(var insertion: insertion_t);
begin
  undefine insertion;
  insertion.valid := false;
end;

-- Slots are numbered by age, 0 being the newest. Slots are taken in a fixed
-- rotation, so a new reference renames every slot instead of moving a
-- pointer. States that differ only by rotation then fold into one.
function older(slot: slot_t): slot_t;
begin
  return (slot + 1) % SLOT_COUNT;
end;

procedure age_mask(var mask: slot_mask_t);
var previous: slot_mask_t;
begin
  previous := mask;
  for t: slot_t do
    mask[older(t)] := previous[t];
  endfor;
end;

procedure age_insertion(var insertion: insertion_t);
begin
  if insertion.valid then
    insertion.slot := older(insertion.slot);
  endif;
end;

procedure age_link(var link: link_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link.count then
      switch link.entry[i].kind
      case INSERT, SCRUB:
        link.entry[i].slot := older(link.entry[i].slot);
      case QUERY:
        age_mask(link.entry[i].mask);
      endswitch;
    endif;
  endfor;
end;

procedure age_slots();
begin
  for k: key_t do
    age_mask(bucket[k]);
  endfor;
  age_mask(live);
  for q: query_id_t do
    if rob_state[q] != FREE then
      age_mask(rob_snapshot[q]);
    endif;
  endfor;
  for s: slice_t do
    age_insertion(pending[s]);
    age_insertion(history[s]);
    for f: flight_t do
      age_insertion(flight[s][f]);
    endfor;
    age_link(down[s]);
    if scrubbing[s] then
      scrub_slot[s] := older(scrub_slot[s]);
    endif;
  endfor;
end;

startstate
begin
  phase := IDLE;
  for t: slot_t do
    live[t] := false;
  endfor;
  ref_done := false;
  start_held := false;
  for s: slice_t do
    scrub_wait[s] := false;
    clear_insertion(pending[s]);
    clear_insertion(history[s]);
    credits[s] := CREDIT_COUNT;
    undefine down[s];
    down[s].count := 0;
    undefine up[s];
    up[s].count := 0;
    scrubbing[s] := false;
    undefine scrub_slot[s];
    for f: flight_t do
      clear_insertion(flight[s][f]);
    endfor;
  endfor;
  for k: key_t do
    for t: slot_t do
      bucket[k][t] := false;
    endfor;
  endfor;
  rob_head := 0;
  rob_count := 0;
  for q: query_id_t do
    rob_state[q] := FREE;
    undefine rob_snapshot[q];
  endfor;
end;

-- pixel stream and hash pipeline

ruleset k: key_t do
  rule "hash pipeline emits insertion"
    phase = INSERTING & !start_held & !pending[slice_of(k)].valid
  ==>
  begin
    pending[slice_of(k)].valid := true;
    pending[slice_of(k)].key := k;
    pending[slice_of(k)].slot := 0;
  end;
endruleset;

rule "reference complete"
  phase = INSERTING & !start_held
==>
begin
  phase := DRAINING;
end;

rule "start of reference"
  phase != SCRUBBING & !start_held
==>
begin
  start_held := true;
  if phase = INSERTING then
    phase := DRAINING;
  endif;
end;

-- distributor

ruleset s: slice_t do
  rule "distributor sends insertion"
    pending[s].valid & credits[s] > 0
  ==>
  var message: message_t;
  begin
    if history[s].valid & history[s].key = pending[s].key & history[s].slot = pending[s].slot then
      -- dropped as a duplicate, so an equal insertion must be stored, on
      -- its way, or dropped by the rules anyway
      assert (rule_outcome(pending[s].key, pending[s].slot) != WRITTEN
              | in_slice_flight(pending[s].key, pending[s].slot)
              | on_link(pending[s].key, pending[s].slot))
        "distributor filter dropped an insertion that the table does not hold";
    else
      undefine message;
      message.kind := INSERT;
      message.key := pending[s].key;
      message.slot := pending[s].slot;
      send(down[s], message);
      credits[s] := credits[s] - 1;
      history[s] := pending[s];
    endif;
    clear_insertion(pending[s]);
  end;
endruleset;

-- slot control

rule "previous reference retired"
  phase = DRAINING
  & forall s: slice_t do !pending[s].valid & credits[s] = CREDIT_COUNT endforall
==>
begin
  live[0] := true;
  ref_done := true;
  phase := IDLE;
end;

rule "scrub new slot"
  phase = IDLE & start_held
==>
var message: message_t;
begin
  -- the oldest slot, or one never used, becomes slot 0
  age_slots();
  live[0] := false;
  ref_done := false;
  phase := SCRUBBING;
  undefine message;
  message.kind := SCRUB;
  message.slot := 0;
  for s: slice_t do
    send(down[s], message);
    scrub_wait[s] := true;
    -- Clear the history at every reference start. A slot number comes back
    -- after SLOT_COUNT references, and a stale entry would drop a new
    -- insertion.
    clear_insertion(history[s]);
  endfor;
end;

rule "scrub done in every slice"
  phase = SCRUBBING & forall s: slice_t do !scrub_wait[s] endforall
==>
begin
  phase := INSERTING;
  start_held := false;
end;

-- top receives from a slice

ruleset s: slice_t do
  rule "top receives"
    up[s].count > 0
  ==>
  begin
    alias message: up[s].entry[0] do
      switch message.kind
      case RETIRE:
        if credits[s] = CREDIT_COUNT then
          error "retirement without an insertion in flight";
        endif;
        credits[s] := credits[s] + 1;
      case SCRUB_DONE:
        if phase != SCRUBBING | !scrub_wait[s] then
          error "scrub done without a scrub";
        endif;
        scrub_wait[s] := false;
      case RESPONSE:
        if rob_state[message.id] != WAITING then
          error "response to a query that is not waiting";
        endif;
        rob_state[message.id] := ANSWERED;
      else
        error "unexpected message at the top";
      endswitch;
    endalias;
    pop(up[s]);
  end;
endruleset;

-- merge

ruleset k: key_t do
  rule "query accepted"
    rob_count < QUERY_COUNT
  ==>
  var message: message_t;
  var id: query_id_t;
  begin
    id := (rob_head + rob_count) % QUERY_COUNT;
    if rob_state[id] != FREE then
      error "reorder buffer entry reused";
    endif;
    rob_state[id] := WAITING;
    for t: slot_t do
      rob_snapshot[id][t] := bucket[k][t] & live[t];
    endfor;
    rob_count := rob_count + 1;
    undefine message;
    message.kind := QUERY;
    message.key := k;
    message.id := id;
    message.mask := live;
    send(down[slice_of(k)], message);
  end;
endruleset;

rule "candidates transferred"
  rob_count > 0 & rob_state[rob_head] = ANSWERED
==>
begin
  rob_state[rob_head] := FREE;
  undefine rob_snapshot[rob_head];
  rob_head := next_query(rob_head);
  rob_count := rob_count - 1;
end;

-- slice receives from the top

ruleset s: slice_t do
  rule "slice receives"
    down[s].count > 0
  ==>
  var reply: message_t;
  var placed: boolean;
  begin
    alias message: down[s].entry[0] do
      switch message.kind
      case INSERT:
        if scrubbing[s] then
          error "insertion during a scrub";
        endif;
        if in_slice_flight(message.key, message.slot) then
          send_retire(s, DUPLICATE);
        else
          placed := false;
          for f: flight_t do
            if !placed & !flight[s][f].valid then
              flight[s][f].valid := true;
              flight[s][f].key := message.key;
              flight[s][f].slot := message.slot;
              placed := true;
            endif;
          endfor;
          if !placed then
            error "insertion beyond the credits";
          endif;
        endif;
      case QUERY:
        if rob_state[message.id] != WAITING then
          error "query that the merge does not hold";
        endif;
        undefine reply;
        reply.kind := RESPONSE;
        reply.id := message.id;
        for t: slot_t do
          assert (!(bucket[message.key][t] & message.mask[t]) | rob_snapshot[message.id][t])
            "query sees an entry that was not live at its acceptance";
        endfor;
        send(up[s], reply);
      case SCRUB:
        if scrubbing[s] then
          error "scrub during a scrub";
        endif;
        if exists f: flight_t do flight[s][f].valid endexists then
          error "scrub with insertions in flight";
        endif;
        scrubbing[s] := true;
        scrub_slot[s] := message.slot;
      else
        error "unexpected message at a slice";
      endswitch;
    endalias;
    pop(down[s]);
  end;
endruleset;

-- slice bucket updates

ruleset s: slice_t; f: flight_t do
  rule "slice retires insertion"
    flight[s][f].valid
  ==>
  var cause: cause_t;
  begin
    cause := rule_outcome(flight[s][f].key, flight[s][f].slot);
    if cause = WRITTEN then
      bucket[flight[s][f].key][flight[s][f].slot] := true;
    endif;
    send_retire(s, cause);
    clear_insertion(flight[s][f]);
  end;
endruleset;

ruleset s: slice_t do
  rule "slice scrubs slot"
    scrubbing[s]
  ==>
  var message: message_t;
  begin
    for k: key_t do
      if slice_of(k) = s then
        bucket[k][scrub_slot[s]] := false;
      endif;
    endfor;
    scrubbing[s] := false;
    undefine scrub_slot[s];
    undefine message;
    message.kind := SCRUB_DONE;
    send(up[s], message);
  end;
endruleset;

-- properties

invariant "at most one entry per reference per bucket"
  forall s: slice_t do
    forall t: slot_t do
      forall a: key_t do
        forall b: key_t do
          (a = b | slice_of(a) != s | slice_of(b) != s | !bucket[a][t] | !bucket[b][t])
        endforall
      endforall
    endforall
  endforall;

invariant "REF_DONE only after every insertion of the reference is applied"
  ref_done ->
    forall s: slice_t do
      !pending[s].valid
      & credits[s] = CREDIT_COUNT
      & forall f: flight_t do !flight[s][f].valid endforall
    endforall;

invariant "the slot being inserted is never live"
  (phase = INSERTING | phase = DRAINING | phase = SCRUBBING) -> !live[0];

invariant "a slice that finished its scrub holds no entry of the new slot"
  phase = SCRUBBING ->
    forall s: slice_t do
      (scrub_wait[s] | forall k: key_t do slice_of(k) != s | !bucket[k][0] endforall)
    endforall;

liveness "engine can become idle"
  phase = IDLE & !start_held & rob_count = 0
  & forall s: slice_t do down[s].count = 0 & up[s].count = 0 & !pending[s].valid endforall;
