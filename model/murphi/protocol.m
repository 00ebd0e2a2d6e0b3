-- =============================================================================
-- protocol.m  Resolution, miss and fill protocol at model size
-- =============================================================================

-- The translation of a guest block is (guest, version). The translator's map
-- says which version is current, and applied[] is that map as the block has
-- applied its records, which is what a committed block is checked against.
-- Every guest hashes to the one modelled set, so all requests collide.

-- -----------------------------------------------------------------------------
-- Model size
-- -----------------------------------------------------------------------------
const
  GUESTS             : 2;
  WAYS               : 2;
  VERSIONS           : 2;
  EPOCHS             : 2;
  INDEXES            : 3;
  PRED_DEPTH         : 2;
  WINDOW_DEPTH       : 1;
  RES_DEPTH          : 2;
  MISS_SLOTS         : 2;
  CREDITS            : 2;
  TRANSLATOR_CHANGES : 1;
  CORE_RESETS        : 1;
  INTERRUPTS         : 1;

-- -----------------------------------------------------------------------------
-- Protocol rules (true as specified, false as first planned)
-- -----------------------------------------------------------------------------
  RULE_EPOCH_CHECK     : true;
  RULE_FLUSH_YOUNGER   : true;
  RULE_HELD_WORD       : true;
  RULE_LINK_RESET      : true;
  RULE_RESTART_BIT     : true;
  RULE_MISS_CONTINUES  : true;
  RULE_MISS_OWNER      : true;
  RULE_STALE_BITS      : true;
  RULE_CANCEL_WORD     : true;
  RULE_CONFIRM         : true;
  RULE_RESTART_FIRST   : true;
  RULE_RESTART_CANCEL  : true;
  RULE_RESTART_MISSES  : true;
  RULE_DIRECTORY_CLEAR : true;
  RULE_MISS_BYPASS     : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  guest_t      : scalarset(GUESTS);
  way_t        : scalarset(WAYS);
  version_t    : 0..VERSIONS-1;
  epoch_t      : 0..EPOCHS-1;
  index_t      : 0..INDEXES-1;
  slot_t       : 0..MISS_SLOTS-1;
  generation_t : 0..1;

  host_t : record
    guest   : guest_t;
    version : version_t;
  end;

  seq_t : record
    epoch : epoch_t;
    index : index_t;
  end;

  -- data word: translation and one exit link
  word_t : record
    host       : host_t;
    link_valid : boolean;
    link       : way_t;
  end;

  -- one way: directory tag and valid, data word
  entry_t : record
    valid : boolean;
    guest : guest_t;
    data  : word_t;
  end;

  prediction_t : record
    valid   : boolean;
    pointer : way_t;
    stale   : boolean;
  end;

  resolution_t : record
    restart : boolean;
    seq     : seq_t;
    target  : guest_t;
  end;

  outcome_t : enum { DROP, RESTART, HELD, RIGHT, REDIRECT, MISS };

  -- resolution classified in D3, acted on in D4
  stage_t : record
    valid       : boolean;
    outcome     : outcome_t;
    res         : resolution_t;
    hit         : boolean;
    pointer     : way_t;
    word        : word_t;
    fresh       : boolean;
    ref_valid   : boolean;
    ref_version : version_t;
  end;

  tag_t : record
    slot       : slot_t;
    generation : generation_t;
  end;

  miss_slot_t : record
    valid       : boolean;
    guest       : guest_t;
    redirecting : boolean;
    sent        : boolean;
    owner       : boolean;
  end;

  operation_t : enum { INSERT, INVALIDATE };

  fill_record_t : record
    operation : operation_t;
    guest     : guest_t;
    version   : version_t;
    tagged    : boolean;
    tag       : tag_t;
  end;

  request_t : record
    guest : guest_t;
    tag   : tag_t;
  end;

  block_t : record
    host     : host_t;
    seq      : seq_t;
    resolved : boolean;
    target   : guest_t;
  end;

  map_entry_t : record
    valid   : boolean;
    version : version_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- fetch unit
  core_in_reset   : boolean;
  started         : boolean;
  table           : array[way_t] of entry_t;
  prediction      : array[index_t] of prediction_t;
  epoch           : epoch_t;
  next_index      : index_t;
  chain_active    : boolean;
  chain_pointer   : way_t;
  held_valid      : boolean;
  held_pointer    : way_t;
  held_word       : word_t;
  current_pointer : way_t;
  pipe            : array[0..RES_DEPTH-1] of resolution_t;
  pipe_count      : 0..RES_DEPTH;
  stage           : stage_t;
  slots           : array[slot_t] of miss_slot_t;
  generation      : array[slot_t] of generation_t;
  fill_buffer     : array[0..CREDITS-1] of fill_record_t;
  fill_count      : 0..CREDITS;
  credits_due     : 0..CREDITS;

  -- translator
  translator_in_reset : boolean;
  credits             : 0..CREDITS;
  requests            : array[0..MISS_SLOTS-1] of request_t;
  request_count       : 0..MISS_SLOTS;
  translation         : array[guest_t] of map_entry_t;
  changes_left        : 0..TRANSLATOR_CHANGES;

  -- back end
  back_started      : boolean;
  back_restarting   : boolean;
  back_restart_sent : boolean;
  back_last_seq     : seq_t;
  back_last_sent    : boolean;
  back_expect       : guest_t;
  window            : array[0..WINDOW_DEPTH-1] of block_t;
  window_count      : 0..WINDOW_DEPTH;
  late_valid        : boolean;
  late_seq          : seq_t;
  interrupts_left   : 0..INTERRUPTS;
  resets_left       : 0..CORE_RESETS;

  -- translator map as applied by the block
  applied : array[guest_t] of map_entry_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function following(s : seq_t) : seq_t;
var n : seq_t;
begin
  n.epoch := s.epoch;
  n.index := (s.index + 1) % INDEXES;
  return n;
end;

function prediction_count() : 0..INDEXES;
var n : 0..INDEXES;
begin
  n := 0;
  for i : index_t do
    if prediction[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a miss is outstanding that holds back later resolutions
function miss_holds() : boolean;
begin
  if RULE_MISS_OWNER then
    return exists s : slot_t do slots[s].valid & slots[s].redirecting endexists;
  else
    return exists s : slot_t do slots[s].valid endexists;
  endif;
end;

function restart_in_pipe() : boolean;
begin
  return exists i : 0..RES_DEPTH-1 do i < pipe_count & pipe[i].restart endexists;
end;

function slot_of(g : guest_t) : 0..MISS_SLOTS;
begin
  for s : slot_t do
    if slots[s].valid & slots[s].guest = g then
      return s;
    endif;
  endfor;
  return MISS_SLOTS;
end;

function free_slot() : 0..MISS_SLOTS;
begin
  for s : slot_t do
    if !slots[s].valid then
      return s;
    endif;
  endfor;
  return MISS_SLOTS;
end;

-- D4 of this stage must wait for a miss slot
function stage_waits() : boolean;
begin
  if !stage.hit & (stage.outcome = RESTART | stage.outcome = HELD | stage.outcome = MISS) then
    return slot_of(stage.res.target) = MISS_SLOTS & free_slot() = MISS_SLOTS;
  endif;
  return false;
end;

function victim_allowed(w : way_t; g : guest_t) : boolean;
begin
  if exists v : way_t do table[v].valid & table[v].guest = g endexists then
    return table[w].valid & table[w].guest = g;
  elsif exists v : way_t do !table[v].valid endexists then
    return !table[w].valid;
  endif;
  return true;
end;

procedure pop_pipe();
begin
  for i : 0..RES_DEPTH-2 do
    pipe[i] := pipe[i + 1];
  endfor;
  undefine pipe[RES_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

procedure push_pipe(r : resolution_t);
begin
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
end;

procedure clear_prediction(i : index_t);
begin
  prediction[i].valid := false;
  undefine prediction[i].pointer;
  undefine prediction[i].stale;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].valid := false;
end;

procedure stop_chain();
begin
  chain_active := false;
  undefine chain_pointer;
end;

-- -----------------------------------------------------------------------------
-- Back end: what it accepts and commits
-- -----------------------------------------------------------------------------
procedure commit_check(h : host_t; ref_valid : boolean; ref_version : version_t);
begin
  assert h.guest = back_expect "order: committed block is not the resolved target";
  assert ref_valid & h.version = ref_version "data: committed block is not the current translation";
end;

procedure clear_window();
begin
  undefine window;
  window_count := 0;
end;

-- the back end may still run one block that the redirect discarded
procedure discard_window();
begin
  late_valid := false;
  undefine late_seq;
  if window_count > 0 then
    if !window[0].resolved then
      late_valid := true;
      late_seq   := window[0].seq;
    endif;
  endif;
  clear_window();
end;

procedure deliver_chain_block(h : host_t; s : seq_t);
begin
  -- discarded while the back end waits for its restart
  if !back_restarting then
    window[window_count].host     := h;
    window[window_count].seq      := s;
    window[window_count].resolved := false;
    window_count                  := window_count + 1;
  endif;
end;

-- own: the block is the redirect block of the restart that the back end waits for
procedure deliver_redirect_block(h : host_t; s : seq_t; ref_valid : boolean; ref_version : version_t;
                                 own : boolean);
begin
  if back_restarting then
    assert back_restart_sent "redirect block before the restart was sent";
    assert own "restart: older redirect block taken for the restart's";
    back_restarting := false;
  else
    assert back_last_sent "redirect block with no resolution outstanding";
  endif;
  commit_check(h, ref_valid, ref_version);
  back_started   := true;
  back_last_seq  := s;
  back_last_sent := false;
  undefine back_expect;
  discard_window();
end;

procedure confirm(s : seq_t; ref_valid : boolean; ref_version : version_t);
begin
  -- confirms of an abandoned path are ignored after a restart
  if !back_restarting then
    assert back_started & back_last_sent & back_last_seq = s "confirm for a block that is not the last committed";
    assert window_count > 0 "confirm with no next block";
    assert window[0].seq = following(s) "confirm of a block that was not issued next";
    commit_check(window[0].host, ref_valid, ref_version);
    back_last_seq := window[0].seq;
    if window[0].resolved then
      back_last_sent := true;
      back_expect    := window[0].target;
    else
      back_last_sent := false;
      undefine back_expect;
    endif;
    for i : 0..WINDOW_DEPTH-1 do
      if i + 1 < WINDOW_DEPTH then
        window[i] := window[i + 1];
      endif;
    endfor;
    undefine window[WINDOW_DEPTH - 1];
    window_count := window_count - 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Fetch unit actions
-- -----------------------------------------------------------------------------

-- whole-word link write-back from the held source word
procedure train(p : way_t);
begin
  if held_valid then
    held_word.link_valid := true;
    held_word.link       := p;
    if RULE_HELD_WORD then
      table[held_pointer].data := held_word;
    else
      table[current_pointer].data := held_word;
    endif;
  endif;
end;

procedure load_held(p : way_t; w : word_t; usable : boolean);
begin
  if RULE_HELD_WORD then
    held_valid   := usable;
    held_pointer := p;
    held_word    := w;
    if !usable then
      undefine held_pointer;
      undefine held_word;
    endif;
  else
    -- the plan before review keeps the last hit's word and the block's pointer
    current_pointer := p;
    if usable then
      held_valid := true;
      held_word  := w;
    endif;
  endif;
end;

procedure make_insert_only();
begin
  for s : slot_t do
    if slots[s].valid then
      slots[s].redirecting := false;
    endif;
  endfor;
end;

procedure kill_younger();
var i : 0..RES_DEPTH;
begin
  i := 0;
  while i < pipe_count do
    if pipe[i].restart & RULE_RESTART_FIRST then
      i := i + 1;
    else
      for j : 0..RES_DEPTH-2 do
        if j >= i then
          pipe[j] := pipe[j + 1];
        endif;
      endfor;
      undefine pipe[RES_DEPTH - 1];
      pipe_count := pipe_count - 1;
    endif;
  endwhile;
end;

procedure flush();
begin
  epoch      := (epoch + 1) % EPOCHS;
  next_index := 0;
  for i : index_t do
    clear_prediction(i);
  endfor;
  stop_chain();
  if RULE_FLUSH_YOUNGER then
    kill_younger();
  endif;
  if RULE_MISS_OWNER then
    make_insert_only();
  endif;
end;

-- redirect block, chain restart at its pointer (the restart read is not fetched)
procedure redirect_to(p : way_t; w : word_t; ref_valid : boolean; ref_version : version_t; own : boolean);
var s : seq_t;
begin
  s.epoch := epoch;
  s.index := 0;
  prediction[0].valid   := true;
  prediction[0].pointer := p;
  prediction[0].stale   := false;
  next_index := 1;
  if w.link_valid then
    chain_active  := true;
    chain_pointer := w.link;
  endif;
  deliver_redirect_block(w.host, s, ref_valid, ref_version, own);
end;

-- allocate a miss slot or reuse the one outstanding on the same guest
procedure allocate_miss(g : guest_t; redirecting : boolean; owner : boolean);
var s : 0..MISS_SLOTS;
begin
  s := slot_of(g);
  if s = MISS_SLOTS then
    s := free_slot();
    assert s != MISS_SLOTS "miss slot allocated while all are busy";
    slots[s].valid       := true;
    slots[s].guest       := g;
    slots[s].redirecting := redirecting;
    slots[s].sent        := false;
    slots[s].owner       := owner;
    generation[s]        := 1 - generation[s];
  elsif RULE_MISS_OWNER & redirecting then
    slots[s].redirecting := true;
    slots[s].owner       := owner;
  endif;
end;

-- ghost: this resolution belongs to the committed path
function on_path(r : resolution_t) : boolean;
begin
  if r.restart then
    return true;
  endif;
  return !back_restarting & back_last_sent & back_last_seq = r.seq;
end;

-- D3: epoch check, lookup, prediction check
function classify(r : resolution_t) : stage_t;
var c : stage_t;
var n : index_t;
begin
  undefine c;
  c.valid := true;
  c.res   := r;
  c.hit   := false;
  c.fresh := true;
  for w : way_t do
    if table[w].valid & table[w].guest = r.target then
      c.hit     := true;
      c.pointer := w;
      c.word    := table[w].data;
    endif;
  endfor;
  c.ref_valid := applied[r.target].valid;
  if c.ref_valid then
    c.ref_version := applied[r.target].version;
  endif;

  if r.restart then
    if RULE_RESTART_FIRST | !started | !miss_holds() then
      c.outcome := RESTART;
    else
      c.outcome := HELD;
    endif;
  elsif !started then
    c.outcome := DROP;
  elsif RULE_EPOCH_CHECK & r.seq.epoch != epoch then
    c.outcome := DROP;
  else
    assert prediction[r.seq.index].valid "resolution of a block that was not issued";
    n := (r.seq.index + 1) % INDEXES;
    if miss_holds() then
      c.outcome := HELD;
    elsif c.hit & prediction[n].valid & prediction[n].pointer = c.pointer & !prediction[n].stale then
      c.outcome := RIGHT;
    elsif c.hit then
      c.outcome := REDIRECT;
    else
      c.outcome := MISS;
    endif;
  endif;
  return c;
end;

-- D4: act on the classified resolution
procedure retire(younger_restart : boolean; var flushed : boolean; var allocated : boolean);
var r      : resolution_t;
var behind : boolean;
var owner  : boolean;
begin
  r         := stage.res;
  flushed   := false;
  allocated := false;
  -- a younger restart overrides this resolution's redirect
  behind := RULE_RESTART_FIRST & (younger_restart | restart_in_pipe());
  owner  := on_path(r);

  if !r.restart & stage.outcome != DROP then
    clear_prediction(r.seq.index);
  endif;

  switch stage.outcome
  case DROP:

  case RESTART:
    started := true;
    flush();
    flushed := true;
    if stage.hit then
      load_held(stage.pointer, stage.word, stage.fresh | !RULE_CANCEL_WORD);
      redirect_to(stage.pointer, stage.word, stage.ref_valid, stage.ref_version, true);
    else
      allocate_miss(r.target, true, owner);
      allocated := true;
    endif;

  case HELD:
    if !stage.hit then
      allocate_miss(r.target, false, false);
    endif;
    if !RULE_CONFIRM & !r.restart then
      confirm(r.seq, stage.ref_valid, stage.ref_version);
    endif;

  case RIGHT:
    train(stage.pointer);
    load_held(stage.pointer, stage.word, stage.fresh | !RULE_CANCEL_WORD);
    confirm(r.seq, stage.ref_valid, stage.ref_version);

  case REDIRECT:
    if !(behind & RULE_RESTART_CANCEL) then
      train(stage.pointer);
      load_held(stage.pointer, stage.word, stage.fresh | !RULE_CANCEL_WORD);
      flush();
      flushed := true;
      redirect_to(stage.pointer, stage.word, stage.ref_valid, stage.ref_version, false);
    endif;

  case MISS:
    -- the plan before review stopped fetch until the fill
    if !RULE_MISS_CONTINUES then
      stop_chain();
    endif;
    behind := behind & RULE_RESTART_MISSES;
    allocate_miss(r.target, !behind, owner & !behind);
    allocated := !behind;
    if !RULE_CONFIRM then
      confirm(r.seq, stage.ref_valid, stage.ref_version);
    endif;
  endswitch;
end;

-- the resolution classified in the same cycle as a D4 action
procedure enter_stage(c : stage_t; flushed : boolean; allocated : boolean);
begin
  if flushed & RULE_FLUSH_YOUNGER & !(c.res.restart & RULE_RESTART_FIRST) then
    undefine stage;
    stage.valid := false;
  else
    stage := c;
    if allocated & RULE_MISS_BYPASS & !c.res.restart & (c.outcome = RIGHT | c.outcome = REDIRECT | c.outcome = MISS) then
      stage.outcome := HELD;
    endif;
  endif;
end;

-- every table write: stale predictions, held word, words in flight
procedure table_written(w : way_t);
begin
  if RULE_STALE_BITS then
    for i : index_t do
      if prediction[i].valid & prediction[i].pointer = w then
        prediction[i].stale := true;
      endif;
    endfor;
  endif;
  if RULE_HELD_WORD & held_valid & held_pointer = w then
    held_valid := false;
    undefine held_pointer;
    undefine held_word;
  endif;
  if RULE_CANCEL_WORD & stage.valid & stage.hit & stage.pointer = w then
    stage.fresh := false;
  endif;
end;

procedure fill_done();
begin
  for i : 0..CREDITS-2 do
    fill_buffer[i] := fill_buffer[i + 1];
  endfor;
  undefine fill_buffer[CREDITS - 1];
  fill_count  := fill_count - 1;
  credits_due := credits_due + 1;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------
procedure reset_core();
begin
  core_in_reset := true;
  started       := false;
  for w : way_t do
    if RULE_DIRECTORY_CLEAR then
      table[w].valid := false;
      undefine table[w].guest;
    endif;
  endfor;
  for i : index_t do
    clear_prediction(i);
  endfor;
  epoch      := 0;
  next_index := 0;
  stop_chain();
  held_valid := false;
  undefine held_pointer;
  undefine held_word;
  undefine current_pointer;
  undefine pipe;
  pipe_count := 0;
  undefine stage;
  stage.valid := false;
  for s : slot_t do
    clear_slot(s);
    generation[s] := 0;
  endfor;
  undefine fill_buffer;
  fill_count  := 0;
  credits_due := 0;

  -- translator link end
  translator_in_reset := true;
  credits             := 0;
  undefine requests;
  request_count := 0;

  -- back end
  back_started      := false;
  back_restarting   := true;
  back_restart_sent := false;
  undefine back_last_seq;
  back_last_sent := false;
  undefine back_expect;
  clear_window();
  late_valid := false;
  undefine late_seq;

  -- records lost in the reset leave the translator's map in force
  for g : guest_t do
    applied[g] := translation[g];
  endfor;
end;

startstate "power on"
begin
  for w : way_t do
    undefine table[w];
    table[w].valid := false;
  endfor;
  for g : guest_t do
    translation[g].valid   := false;
    translation[g].version := 0;
  endfor;
  changes_left    := TRANSLATOR_CHANGES;
  interrupts_left := INTERRUPTS;
  resets_left     := CORE_RESETS;
  reset_core();
  core_in_reset       := false;
  translator_in_reset := false;
  credits             := CREDITS;
end;

rule "core reset"
  resets_left > 0 & !core_in_reset
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

rule "translator leaves reset"
  translator_in_reset
==>
begin
  translator_in_reset := false;
end;

rule "core leaves reset"
  core_in_reset & (!RULE_LINK_RESET | !translator_in_reset)
==>
begin
  core_in_reset := false;
  credits_due   := CREDITS;
end;

rule "credit pulse"
  !core_in_reset & credits_due > 0
==>
begin
  credits_due := credits_due - 1;
  -- a pulse while the translator is in reset is lost
  if !translator_in_reset then
    credits := credits + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Back end
-- -----------------------------------------------------------------------------
ruleset h : guest_t do
  rule "back end sends restart"
    RULE_RESTART_BIT & !core_in_reset & back_restarting & !back_restart_sent & pipe_count < RES_DEPTH
  ==>
  var r : resolution_t;
  begin
    undefine r;
    r.restart         := true;
    r.target          := h;
    back_restart_sent := true;
    back_expect       := h;
    push_pipe(r);
  end;

  rule "back end interrupt"
    RULE_RESTART_BIT & !core_in_reset & interrupts_left > 0 & back_started & !back_restarting & pipe_count < RES_DEPTH
  ==>
  var r : resolution_t;
  begin
    interrupts_left := interrupts_left - 1;
    undefine r;
    r.restart         := true;
    r.target          := h;
    back_restarting   := true;
    back_restart_sent := true;
    back_last_sent    := false;
    back_expect       := h;
    clear_window();
    for s : slot_t do
      if slots[s].valid then
        slots[s].owner := false;
      endif;
    endfor;
    -- from the restart's transfer no older miss redirects
    if RULE_RESTART_FIRST & RULE_RESTART_MISSES then
      make_insert_only();
    endif;
    push_pipe(r);
  end;
endruleset;

ruleset t : guest_t do
  rule "back end resolves committed block"
    !core_in_reset & back_started & !back_restarting & !back_last_sent & pipe_count < RES_DEPTH
  ==>
  var r : resolution_t;
  begin
    r.restart      := false;
    r.seq          := back_last_seq;
    r.target       := t;
    back_last_sent := true;
    back_expect    := t;
    late_valid     := false;
    undefine late_seq;
    push_pipe(r);
  end;

  -- in fetch order, before the redirect block's own resolution
  rule "back end resolves discarded block"
    !core_in_reset & late_valid & back_started & !back_restarting & !back_last_sent & pipe_count < RES_DEPTH
  ==>
  var r : resolution_t;
  begin
    r.restart  := false;
    r.seq      := late_seq;
    r.target   := t;
    late_valid := false;
    undefine late_seq;
    push_pipe(r);
  end;

  rule "back end resolves speculative block"
    !core_in_reset & back_started & !back_restarting & back_last_sent & pipe_count < RES_DEPTH
    & exists i : 0..WINDOW_DEPTH-1 do i < window_count & !window[i].resolved endexists
  ==>
  var r : resolution_t;
  var i : 0..WINDOW_DEPTH;
  begin
    i := 0;
    while window[i].resolved do
      i := i + 1;
    endwhile;
    r.restart          := false;
    r.seq              := window[i].seq;
    r.target           := t;
    window[i].resolved := true;
    window[i].target   := t;
    push_pipe(r);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Chain follower
-- -----------------------------------------------------------------------------
rule "chain issues block"
  !core_in_reset & chain_active & prediction_count() < PRED_DEPTH
  & (back_restarting | window_count < WINDOW_DEPTH)
==>
var w : word_t;
var s : seq_t;
begin
  assert !prediction[next_index].valid "prediction queue overrun";
  w       := table[chain_pointer].data;
  s.epoch := epoch;
  s.index := next_index;
  prediction[next_index].valid   := true;
  prediction[next_index].pointer := chain_pointer;
  prediction[next_index].stale   := false;
  next_index := (next_index + 1) % INDEXES;
  deliver_chain_block(w.host, s);
  if w.link_valid then
    chain_pointer := w.link;
  else
    stop_chain();
  endif;
end;

-- -----------------------------------------------------------------------------
-- Demand pipeline
-- -----------------------------------------------------------------------------
rule "D3 classifies"
  !core_in_reset & pipe_count > 0 & !stage.valid
==>
begin
  stage := classify(pipe[0]);
  pop_pipe();
end;

rule "D4 acts"
  !core_in_reset & stage.valid & !stage_waits()
==>
var flushed   : boolean;
var allocated : boolean;
begin
  retire(false, flushed, allocated);
  undefine stage;
  stage.valid := false;
end;

-- the next resolution is classified on the state before this D4 action
rule "D4 acts while D3 classifies"
  !core_in_reset & stage.valid & pipe_count > 0 & !stage_waits()
==>
var c         : stage_t;
var flushed   : boolean;
var allocated : boolean;
begin
  c := classify(pipe[0]);
  pop_pipe();
  retire(c.res.restart, flushed, allocated);
  enter_stage(c, flushed, allocated);
end;

-- -----------------------------------------------------------------------------
-- Misses and fills
-- -----------------------------------------------------------------------------
ruleset s : slot_t do
  rule "miss request"
    !core_in_reset & !translator_in_reset & slots[s].valid & !slots[s].sent & request_count < MISS_SLOTS
  ==>
  begin
    requests[request_count].guest          := slots[s].guest;
    requests[request_count].tag.slot       := s;
    requests[request_count].tag.generation := generation[s];
    request_count  := request_count + 1;
    slots[s].sent  := true;
  end;
endruleset;

ruleset w : way_t do
  rule "fill writes insert"
    !core_in_reset & fill_count > 0 & fill_buffer[0].operation = INSERT
    & victim_allowed(w, fill_buffer[0].guest)
  ==>
  var f       : fill_record_t;
  var s       : slot_t;
  var answers : boolean;
  var redirect : boolean;
  var own      : boolean;
  begin
    f := fill_buffer[0];
    table[w].valid                := true;
    table[w].guest                := f.guest;
    table[w].data.host.guest      := f.guest;
    table[w].data.host.version    := f.version;
    table[w].data.link_valid      := false;
    undefine table[w].data.link;
    applied[f.guest].valid   := true;
    applied[f.guest].version := f.version;
    table_written(w);

    -- a fill answers a miss on tag, guest and context
    answers := false;
    if f.tagged then
      s := f.tag.slot;
      answers := slots[s].valid & generation[s] = f.tag.generation & slots[s].guest = f.guest;
    endif;
    if answers then
      redirect := slots[s].redirecting;
      own      := slots[s].owner;
      clear_slot(s);
      if !RULE_MISS_OWNER then
        -- the next oldest miss becomes the one that redirects
        for o : slot_t do
          if slots[o].valid & redirect then
            slots[o].redirecting := true;
          endif;
        endfor;
      endif;
      if redirect then
        load_held(w, table[w].data, RULE_HELD_WORD);
        flush();
        if RULE_FLUSH_YOUNGER & !(stage.valid & stage.res.restart & RULE_RESTART_FIRST) then
          undefine stage;
          stage.valid := false;
        endif;
        redirect_to(w, table[w].data, true, f.version, own);
      endif;
    endif;
    fill_done();
  end;
endruleset;

rule "fill writes invalidate"
  !core_in_reset & fill_count > 0 & fill_buffer[0].operation = INVALIDATE
==>
var g : guest_t;
begin
  g := fill_buffer[0].guest;
  for w : way_t do
    if table[w].valid & table[w].guest = g then
      table[w].valid := false;
      undefine table[w].guest;
      table_written(w);
    endif;
  endfor;
  applied[g].valid := false;
  fill_done();
end;

-- -----------------------------------------------------------------------------
-- Translator
-- -----------------------------------------------------------------------------
ruleset i : 0..MISS_SLOTS-1 do
  rule "translator answers miss"
    !translator_in_reset & i < request_count & credits > 0
  ==>
  var f : fill_record_t;
  var g : guest_t;
  begin
    g := requests[i].guest;
    if !translation[g].valid then
      translation[g].valid   := true;
      translation[g].version := (translation[g].version + 1) % VERSIONS;
    endif;
    f.operation := INSERT;
    f.guest     := g;
    f.version   := translation[g].version;
    f.tagged    := true;
    f.tag       := requests[i].tag;
    fill_buffer[fill_count] := f;
    fill_count := fill_count + 1;
    credits    := credits - 1;
    for j : 0..MISS_SLOTS-2 do
      if j >= i then
        requests[j] := requests[j + 1];
      endif;
    endfor;
    undefine requests[MISS_SLOTS - 1];
    request_count := request_count - 1;
  end;
endruleset;

ruleset g : guest_t do
  rule "translator retranslates"
    !translator_in_reset & changes_left > 0 & credits > 0 & translation[g].valid
  ==>
  var f : fill_record_t;
  begin
    changes_left           := changes_left - 1;
    translation[g].version := (translation[g].version + 1) % VERSIONS;
    undefine f;
    f.operation := INSERT;
    f.guest     := g;
    f.version   := translation[g].version;
    f.tagged    := false;
    fill_buffer[fill_count] := f;
    fill_count := fill_count + 1;
    credits    := credits - 1;
  end;

  rule "translator invalidates"
    !translator_in_reset & changes_left > 0 & credits > 0 & translation[g].valid
  ==>
  var f : fill_record_t;
  begin
    changes_left         := changes_left - 1;
    translation[g].valid := false;
    undefine f;
    f.operation := INVALIDATE;
    f.guest     := g;
    f.tagged    := false;
    fill_buffer[fill_count] := f;
    fill_count := fill_count + 1;
    credits    := credits - 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "ownership: one redirecting miss, on the committed path"
  forall s : slot_t do
    slots[s].valid & slots[s].redirecting
    -> slots[s].owner
       & forall o : slot_t do o != s -> !(slots[o].valid & slots[o].redirecting) endforall
  endforall;

invariant "credits conserved"
  (!core_in_reset & !translator_in_reset) -> credits + fill_count + credits_due = CREDITS;

invariant "predictions within the queue"
  prediction_count() <= PRED_DEPTH;

liveness "no wait forever"
  !core_in_reset & back_started & !back_restarting & pipe_count = 0 & !stage.valid
  & fill_count = 0 & credits = CREDITS
  & forall s : slot_t do !slots[s].valid endforall;

cover "fetch continues past a miss"
  chain_active & exists s : slot_t do slots[s].valid & slots[s].redirecting endexists;

cover "second miss request while one is outstanding"
  forall s : slot_t do slots[s].valid & slots[s].sent endforall;
