-- =============================================================================
-- bank_pipeline.m  One table bank, cycle by cycle
-- =============================================================================

-- One rule is one clock edge. Its parameters are the inputs of that cycle: a
-- resolution offered (which also retires the oldest prediction), a fill
-- record arriving with its victim way, and whether the resolved exit is a
-- call. Words carry a ghost clean bit that any fill of their pointer clears,
-- which the design itself never reads.

-- -----------------------------------------------------------------------------
-- Model size
-- -----------------------------------------------------------------------------
const
  WAYS           : 2;
  GUESTS         : 2;
  CONTENTS       : 2;
  FILL_DEPTH     : 1;
  WRITEBACKS     : 2;
  PRED_DEPTH     : 1;

-- -----------------------------------------------------------------------------
-- Pipeline rules (true as specified, false as first planned)
-- -----------------------------------------------------------------------------
  RULE_CANCEL_WRITEBACK : true;
  RULE_WORD_BYPASS      : true;
  RULE_STALE_INFLIGHT   : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  way_t     : scalarset(WAYS);
  guest_t   : 0..GUESTS-1;
  content_t : 0..CONTENTS-1;

  -- data word: translation written by a fill, exit link, return link set
  word_t : record
    content     : content_t;
    link_valid  : boolean;
    link        : way_t;
    return_valid : boolean;
  end;

  entry_t : record
    valid : boolean;
    guest : guest_t;
    data  : word_t;
  end;

  -- lookup word in D2 or D3
  lookup_t : record
    valid     : boolean;
    hit       : boolean;
    pointer   : way_t;
    word      : word_t;
    cancelled : boolean;
    clean     : boolean;
  end;

  writeback_t : record
    pointer : way_t;
    word    : word_t;
    clean   : boolean;
  end;

  prediction_t : record
    pointer : way_t;
    stale   : boolean;
    clean   : boolean;
  end;

  fill_record_t : record
    guest   : guest_t;
    content : content_t;
  end;

  input_resolution_t : 0..GUESTS;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  table           : array[way_t] of entry_t;
  next_content    : content_t;

  -- fill buffer
  fills           : array[0..FILL_DEPTH-1] of fill_record_t;
  fill_count      : 0..FILL_DEPTH;

  -- demand pipeline
  d1_valid        : boolean;
  d1_target       : guest_t;
  d2              : lookup_t;
  d3              : lookup_t;

  -- held source word
  held_valid      : boolean;
  held_pointer    : way_t;
  held_word       : word_t;

  -- write-back buffer
  writebacks      : array[0..WRITEBACKS-1] of writeback_t;
  writeback_count : 0..WRITEBACKS;

  -- return-address lookup waiting for a slot
  return_valid    : boolean;
  return_caller   : way_t;

  -- chain follower and prediction queue
  chain_active    : boolean;
  chain_pointer   : way_t;
  chain_read_valid : boolean;
  chain_read      : prediction_t;
  predictions     : array[0..PRED_DEPTH-1] of prediction_t;
  prediction_count : 0..PRED_DEPTH;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
procedure clear_lookup(var l : lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure drop_writeback(i : 0..WRITEBACKS-1);
begin
  for j : 0..WRITEBACKS-2 do
    if j >= i then
      writebacks[j] := writebacks[j + 1];
    endif;
  endfor;
  undefine writebacks[WRITEBACKS - 1];
  writeback_count := writeback_count - 1;
end;

-- table word as it will be once every queued write-back is done
function pending_word(p : way_t) : word_t;
var w : word_t;
begin
  w := table[p].data;
  for i : 0..WRITEBACKS-1 do
    if i < writeback_count & writebacks[i].pointer = p then
      w := writebacks[i].word;
    endif;
  endfor;
  return w;
end;

function held_consistent() : boolean;
var w : word_t;
begin
  w := pending_word(held_pointer);
  return held_word = w;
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

-- a whole-word write-back enters the buffer
procedure queue_writeback(p : way_t; w : word_t);
begin
  if writeback_count < WRITEBACKS then
    writebacks[writeback_count].pointer := p;
    writebacks[writeback_count].word    := w;
    writebacks[writeback_count].clean   := true;
    writeback_count := writeback_count + 1;
    -- lookup words in flight take the newer word
    if RULE_WORD_BYPASS then
      if d2.valid & d2.hit & d2.pointer = p then
        d2.word := w;
      endif;
      if d3.valid & d3.hit & d3.pointer = p then
        d3.word := w;
      endif;
    endif;
  endif;
end;

-- a fill writes pointer p: what it invalidates and marks
procedure fill_written(p : way_t);
var i : 0..WRITEBACKS;
begin
  -- ghost: every copy of the old word is now out of date
  if d2.valid & d2.hit & d2.pointer = p then
    d2.clean := false;
  endif;
  if d3.valid & d3.hit & d3.pointer = p then
    d3.clean := false;
  endif;
  for j : 0..WRITEBACKS-1 do
    if j < writeback_count & writebacks[j].pointer = p then
      writebacks[j].clean := false;
    endif;
  endfor;
  for j : 0..PRED_DEPTH-1 do
    if j < prediction_count & predictions[j].pointer = p then
      predictions[j].clean := false;
      predictions[j].stale := true;
    endif;
  endfor;
  if chain_read_valid & chain_read.pointer = p then
    chain_read.clean := false;
    if RULE_STALE_INFLIGHT then
      chain_read.stale := true;
    endif;
  endif;

  -- held source word
  if held_valid & held_pointer = p then
    held_valid := false;
    undefine held_pointer;
    undefine held_word;
  endif;

  -- waiting write-backs and lookup words of the old entry
  if RULE_CANCEL_WRITEBACK then
    i := 0;
    while i < writeback_count do
      if writebacks[i].pointer = p then
        drop_writeback(i);
      else
        i := i + 1;
      endif;
    endwhile;
    if d2.valid & d2.hit & d2.pointer = p then
      d2.cancelled := true;
    endif;
    if d3.valid & d3.hit & d3.pointer = p then
      d3.cancelled := true;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Power on
-- -----------------------------------------------------------------------------
startstate "power on"
begin
  for w : way_t do
    undefine table[w];
    table[w].valid := false;
  endfor;
  next_content := 0;
  undefine fills;
  fill_count := 0;
  d1_valid := false;
  undefine d1_target;
  clear_lookup(d2);
  clear_lookup(d3);
  held_valid := false;
  undefine held_pointer;
  undefine held_word;
  undefine writebacks;
  writeback_count := 0;
  return_valid := false;
  undefine return_caller;
  chain_active := false;
  undefine chain_pointer;
  chain_read_valid := false;
  undefine chain_read;
  undefine predictions;
  prediction_count := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------
ruleset resolution : input_resolution_t;
        fill_guest : input_resolution_t;
        victim     : way_t;
        call       : boolean do
rule "clock"
  (fill_count = 0 | victim_allowed(victim, fills[0].guest))
  & (d3.valid & d3.hit & !d3.cancelled & held_valid | !call)

==>
var granted    : boolean;
var redirect   : boolean;
var retire     : boolean;
var read       : lookup_t;
var chain_next : boolean;
var w          : word_t;
var i          : 0..WRITEBACKS;
begin
  -- a stopped chain restarts at a hit, and each resolution retires a prediction
  redirect := !chain_active & !chain_read_valid;
  retire   := resolution < GUESTS;

  -- D3: training and held word load
  if d3.valid & d3.hit & !d3.cancelled then
    if held_valid then
      w := held_word;
      w.link_valid := true;
      w.link       := d3.pointer;
      if writeback_count < WRITEBACKS then
        held_word := w;
        queue_writeback(held_pointer, w);
      endif;
      if call & !return_valid then
        return_valid  := true;
        return_caller := held_pointer;
      endif;
    endif;
    held_valid   := true;
    held_pointer := d3.pointer;
    held_word    := d3.word;
    assert d3.clean | !RULE_CANCEL_WRITEBACK "lookup word of a replaced entry used";
    if redirect then
      chain_active := d3.word.link_valid;
      if chain_active then
        chain_pointer := d3.word.link;
      else
        undefine chain_pointer;
      endif;
      chain_read_valid := false;
      undefine chain_read;
      undefine predictions;
      prediction_count := 0;
    endif;
  endif;

  -- a replaced or missing entry leaves nothing to train
  if d3.valid & (!d3.hit | d3.cancelled) then
    held_valid := false;
    undefine held_pointer;
    undefine held_word;
  endif;

  -- D2 to D3
  d3 := d2;
  clear_lookup(d2);

  -- prediction retired by its resolution
  if retire & prediction_count > 0 then
    for j : 0..PRED_DEPTH-1 do
      if j + 1 < PRED_DEPTH then
        predictions[j] := predictions[j + 1];
      endif;
    endfor;
    undefine predictions[PRED_DEPTH - 1];
    prediction_count := prediction_count - 1;
  endif;

  -- bank slot: fill, write-back, demand, return address, chain
  granted := false;
  if fill_count > 0 then
    granted := true;
    table[victim].valid              := true;
    table[victim].guest              := fills[0].guest;
    table[victim].data.content       := fills[0].content;
    table[victim].data.link_valid    := false;
    table[victim].data.return_valid  := false;
    undefine table[victim].data.link;
    fill_written(victim);
    undefine fills;
    fill_count := 0;
  endif;

  if !granted & writeback_count > 0 then
    granted := true;
    assert writebacks[0].clean "write-back stores a word over a later fill";
    table[writebacks[0].pointer].data := writebacks[0].word;
    drop_writeback(0);
  endif;

  if !granted & d1_valid then
    granted := true;
    undefine read;
    read.valid     := true;
    read.hit       := false;
    read.cancelled := false;
    read.clean     := true;
    for v : way_t do
      if table[v].valid & table[v].guest = d1_target then
        read.hit     := true;
        read.pointer := v;
        if RULE_WORD_BYPASS then
          read.word := pending_word(v);
        else
          read.word := table[v].data;
        endif;
      endif;
    endfor;
    d2 := read;
    d1_valid := false;
    undefine d1_target;
  endif;

  if !granted & return_valid then
    granted := true;
    -- the return link is written into the caller's word while it is held
    if held_valid & held_pointer = return_caller & writeback_count < WRITEBACKS then
      w := held_word;
      w.return_valid := true;
      held_word := w;
      queue_writeback(held_pointer, w);
    endif;
    return_valid := false;
    undefine return_caller;
  endif;

  -- chain read: last cycle's block enters the prediction queue
  if chain_read_valid then
    chain_next := chain_active & prediction_count + 1 < PRED_DEPTH;
  else
    chain_next := chain_active & prediction_count < PRED_DEPTH;
  endif;
  if chain_read_valid then
    predictions[prediction_count] := chain_read;
    prediction_count := prediction_count + 1;
    chain_read_valid := false;
    undefine chain_read;
  endif;
  if !granted & chain_next then
    chain_read_valid   := true;
    chain_read.pointer := chain_pointer;
    chain_read.stale   := false;
    chain_read.clean   := true;
    w := table[chain_pointer].data;
    if w.link_valid then
      chain_pointer := w.link;
    else
      chain_active := false;
      undefine chain_pointer;
    endif;
  endif;

  -- inputs of this cycle
  if resolution < GUESTS & !d1_valid then
    d1_valid  := true;
    d1_target := resolution;
  endif;
  if fill_guest < GUESTS & fill_count < FILL_DEPTH then
    fills[fill_count].guest   := fill_guest;
    fills[fill_count].content := next_content;
    fill_count   := fill_count + 1;
    next_content := (next_content + 1) % CONTENTS;
  endif;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "held word equals the table word of its pointer"
  held_valid -> held_consistent();

invariant "unmarked prediction was not written since its read"
  forall j : 0..PRED_DEPTH-1 do
    j < prediction_count -> (predictions[j].stale | predictions[j].clean)
  endforall;

liveness "no stall deadlocks"
  !d1_valid & !d2.valid & !d3.valid & writeback_count = 0 & fill_count = 0 & !return_valid;
