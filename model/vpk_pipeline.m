const
  QUEUE_DEPTH : 2;
  WB_DEPTH : 1;
  UPDATES : 4;
  VALUES : 2;

  -- design switches, each false runs the variant without the fix
  QUEUE_EXCLUDE : true;
  TAG_BYPASS : true;
  FORWARD_TWO : true;
  EVICT_WAIT : true;
  FLUSH_BARRIER : true;

type
  Word : 0..3;
  Line : 0..2;
  Half : 0..1;
  Way : 0..1;
  Value : 0..VALUES;
  Count : 0..QUEUE_DEPTH;
  Owed : 0..QUEUE_DEPTH + 2;
  Slot : 0..QUEUE_DEPTH - 1;
  WbSlot : 0..WB_DEPTH - 1;
  Choice : 0..4 * VALUES + 1;

  Kind : enum { NONE, UPDATE, FLUSH };
  Walk : enum { IDLE, BARRIER, WALK, DRAIN };

  Message : record
    kind : Kind;
    word : Word;
    value : Value;
  end;

  Entry : record
    valid : boolean;
    word : Word;
    value : Value;
  end;

  TagWord : array [Way] of Line;
  ValidBits : array [Way] of boolean;

  Lookup : record
    valid : boolean;
    word : Word;
    value : Value;
    tags : TagWord;
  end;

  Hit : record
    valid : boolean;
    word : Word;
    value : Value;
    way : Way;
    miss : boolean;
    evict : boolean;
    victim : Line;
    tags : TagWord;
    valids : ValidBits;
  end;

  Access : record
    valid : boolean;
    word : Word;
    value : Value;
    way : Way;
    written : boolean;
    data : Value;
  end;

  Result : record
    valid : boolean;
    way : Way;
    half : Half;
    value : Value;
    line : Line;
  end;

  Writeback : record
    valid : boolean;
    line : Line;
    data : array [Half] of Value;
    mask : array [Half] of boolean;
  end;

var
  -- spine side and expected results
  sent_updates : 0..UPDATES;
  sent_flush : boolean;
  credits : Count;
  expect_min : array [Word] of Value;
  l2 : array [Word] of Value;

  -- input and combining queue
  slice_in : Message;
  queue : array [Slot] of Entry;
  owed : Owed;
  credit_out : boolean;

  -- pipeline registers
  tag_stage : Lookup;
  hit_stage : Hit;
  read_stage : Access;
  update_stage : Access;
  kept : array [0..1] of Result;

  -- tables
  tags : TagWord;
  valid : ValidBits;
  lru : Way;
  written : array [Way] of array [Half] of boolean;
  data : array [Way] of array [Half] of Value;

  -- write-back and flush
  wb_queue : array [WbSlot] of Writeback;
  wb_credit : boolean;
  walk : Walk;
  walk_way : Way;

function line_of(w : Word) : Line;
begin
  if w <= 1 then return 0; elsif w = 2 then return 1; else return 2; end;
end;

function half_of(w : Word) : Half;
begin
  if w = 1 then return 1; else return 0; end;
end;

function word_of(l : Line; h : Half) : Word;
begin
  if l = 0 then return h; elsif l = 1 then return 2; else return 3; end;
end;

function min(a : Value; b : Value) : Value;
begin
  if a < b then return a; else return b; end;
end;

function queue_count() : Count;
var n : Count;
begin
  n := 0;
  for i : Slot do
    if queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

function wb_count() : 0..WB_DEPTH;
var n : 0..WB_DEPTH;
begin
  n := 0;
  for i : WbSlot do
    if wb_queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure invalidate(w : Way);
begin
  valid[w] := false;
  undefine tags[w];
  written[w][0] := false;
  written[w][1] := false;
  undefine data[w];
end;

-- line read at this edge, a word written at the same edge reads as unknown
procedure push_line(w : Way; line : Line; clash : boolean; clash_way : Way; clash_half : Half);
var b : Writeback;
begin
  assert wb_count() < WB_DEPTH "write-back queue overflow";
  b.valid := true;
  b.line := line;
  for h : Half do
    b.mask[h] := written[w][h];
    if !written[w][h] | (clash & clash_way = w & clash_half = h) | isundefined(data[w][h]) then
      undefine b.data[h];
    else
      b.data[h] := data[w][h];
    end;
  end;
  wb_queue[wb_count()] := b;
end;

procedure reset();
begin
  sent_updates := 0;
  sent_flush := false;
  credits := QUEUE_DEPTH;
  for w : Word do
    expect_min[w] := VALUES;
    l2[w] := VALUES;
  end;

  undefine slice_in;
  slice_in.kind := NONE;
  for i : Slot do clear_entry(queue[i]); end;
  owed := 0;
  credit_out := false;

  undefine tag_stage;
  tag_stage.valid := false;
  undefine hit_stage;
  hit_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  for k : 0..1 do
    undefine kept[k];
    kept[k].valid := false;
  end;

  for w : Way do invalidate(w); end;
  lru := 0;

  for i : WbSlot do
    undefine wb_queue[i];
    wb_queue[i].valid := false;
  end;
  wb_credit := true;
  walk := IDLE;
  undefine walk_way;
end;

procedure clock(choice : Choice; wb_return : boolean);
var
  old_credit_out : boolean;
  leaves : boolean;
  retag : boolean;
  writing : boolean;
  write_way : Way;
  write_half : Half;
  next_read : Access;
  old : Value;
  result : Value;
  forwarded : boolean;
  valid_before : ValidBits;
  seen_tags : TagWord;
  seen_valid : ValidBits;
  next_hit : Hit;
  hit : boolean;
  can_issue : boolean;
  issuing : boolean;
  issued : Entry;
  merged : boolean;
  arrival : Message;
  due : 0..2;
  n : Count;
  b : Writeback;
begin
  -- credit returned to the spine
  old_credit_out := credit_out;
  credit_out := false;
  if old_credit_out then
    assert credits < QUEUE_DEPTH "update credit not expected";
    credits := credits + 1;
  end;

  -- write-back send, L2 applies each written word as a minimum
  if wb_return & !wb_credit then
    wb_credit := true;
  end;
  if wb_queue[0].valid & wb_credit then
    b := wb_queue[0];
    for h : Half do
      if b.mask[h] & (h = 0 | b.line = 0) then
        assert !isundefined(b.data[h]) "unknown value written back";
        l2[word_of(b.line, h)] := min(l2[word_of(b.line, h)], b.data[h]);
      end;
    end;
    for i : WbSlot do
      if i < WB_DEPTH - 1 then wb_queue[i] := wb_queue[i + 1]; end;
    end;
    undefine wb_queue[WB_DEPTH - 1];
    wb_queue[WB_DEPTH - 1].valid := false;
    wb_credit := false;
  end;

  -- write at edge 11 this step
  writing := update_stage.valid;
  if writing then
    write_way := update_stage.way;
    write_half := half_of(update_stage.word);
  end;

  -- hit stage leaves unless an eviction waits for writes ahead or for queue space
  leaves := false;
  if hit_stage.valid then
    if hit_stage.evict then
      if (!EVICT_WAIT | (!read_stage.valid & !update_stage.valid))
         & (!(written[hit_stage.way][0] | written[hit_stage.way][1]) | wb_count() < WB_DEPTH) then
        leaves := true;
      end;
    else
      leaves := true;
    end;
  end;
  retag := leaves & hit_stage.miss;

  -- data read at edge 9, all reads see the macros before this edge
  undefine next_read;
  next_read.valid := false;
  if leaves then
    next_read.valid := true;
    next_read.word := hit_stage.word;
    next_read.value := hit_stage.value;
    next_read.way := hit_stage.way;
    if hit_stage.miss then
      next_read.written := false;
    else
      next_read.written := written[hit_stage.way][half_of(hit_stage.word)];
      if !(writing & write_way = hit_stage.way & write_half = half_of(hit_stage.word))
         & !isundefined(data[hit_stage.way][half_of(hit_stage.word)]) then
        next_read.data := data[hit_stage.way][half_of(hit_stage.word)];
      end;
    end;
    if hit_stage.evict & (written[hit_stage.way][0] | written[hit_stage.way][1]) then
      push_line(hit_stage.way, hit_stage.victim, writing, write_way, write_half);
    end;
  end;

  -- update at edge 11, the younger kept result wins
  if writing then
    forwarded := false;
    if kept[0].valid & kept[0].way = update_stage.way & kept[0].half = write_half then
      assert kept[0].line = line_of(update_stage.word) "forwarded result of another line";
      old := kept[0].value;
      forwarded := true;
    elsif FORWARD_TWO & kept[1].valid & kept[1].way = update_stage.way & kept[1].half = write_half then
      assert kept[1].line = line_of(update_stage.word) "forwarded result of another line";
      old := kept[1].value;
      forwarded := true;
    elsif update_stage.written then
      assert !isundefined(update_stage.data) "unknown read data used";
      old := update_stage.data;
    else
      old := VALUES;
    end;
    result := min(old, update_stage.value);
    assert valid[write_way] & tags[write_way] = line_of(update_stage.word) "update applied to the wrong line";
    data[write_way][write_half] := result;
    written[write_way][write_half] := true;
    kept[1] := kept[0];
    kept[0].valid := true;
    kept[0].way := write_way;
    kept[0].half := write_half;
    kept[0].value := result;
    kept[0].line := line_of(update_stage.word);
  else
    kept[1] := kept[0];
    undefine kept[0];
    kept[0].valid := false;
  end;

  -- tag write one edge after the hit stage, the new line starts unwritten
  valid_before := valid;
  if retag then
    tags := hit_stage.tags;
    valid := hit_stage.valids;
    for h : Half do
      written[hit_stage.way][h] := false;
      undefine data[hit_stage.way][h];
    end;
  end;

  -- read register and data read
  update_stage := read_stage;
  read_stage := next_read;
  if leaves then
    undefine hit_stage;
    hit_stage.valid := false;
  end;

  -- hit stage at edge 8, the tag word being written is bypassed to a lookup that read before it
  if tag_stage.valid & !hit_stage.valid then
    if retag & TAG_BYPASS then
      seen_tags := tags;
      seen_valid := valid;
    else
      seen_tags := tag_stage.tags;
      seen_valid := valid_before;
    end;
    undefine next_hit;
    next_hit.valid := true;
    next_hit.word := tag_stage.word;
    next_hit.value := tag_stage.value;
    hit := false;
    for w : Way do
      if !hit & seen_valid[w] & !isundefined(seen_tags[w]) then
        if seen_tags[w] = line_of(tag_stage.word) then
          hit := true;
          next_hit.way := w;
        end;
      end;
    end;
    next_hit.miss := !hit;
    next_hit.evict := false;
    if !hit then
      if !seen_valid[0] then
        next_hit.way := 0;
      elsif !seen_valid[1] then
        next_hit.way := 1;
      else
        next_hit.way := lru;
      end;
      next_hit.evict := seen_valid[next_hit.way];
      if next_hit.evict then
        next_hit.victim := seen_tags[next_hit.way];
      end;
      next_hit.tags := seen_tags;
      next_hit.tags[next_hit.way] := line_of(tag_stage.word);
      next_hit.valids := seen_valid;
      next_hit.valids[next_hit.way] := true;
    end;
    lru := 1 - next_hit.way;
    hit_stage := next_hit;
    undefine tag_stage;
    tag_stage.valid := false;
  end;

  -- issue at edge 7, a tag write at this edge blocks the lookup
  can_issue := !tag_stage.valid & !retag;
  issuing := can_issue & queue[0].valid;
  due := 0;
  if issuing then
    issued := queue[0];
    for i : Slot do
      if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
    end;
    clear_entry(queue[QUEUE_DEPTH - 1]);
    tag_stage.valid := true;
    tag_stage.word := issued.word;
    tag_stage.value := issued.value;
    for w : Way do
      if valid[w] then tag_stage.tags[w] := tags[w]; end;
    end;
    due := due + 1;
  end;

  -- combining queue at edge 6
  arrival := slice_in;
  if arrival.kind = UPDATE then
    if walk != IDLE then error "update during flush"; end;
    merged := false;
    if !QUEUE_EXCLUDE & issuing & issued.word = arrival.word then
      merged := true;
    end;
    for i : Slot do
      if !merged & queue[i].valid then
        if queue[i].word = arrival.word then
          queue[i].value := min(queue[i].value, arrival.value);
          merged := true;
        end;
      end;
    end;
    if merged then
      due := due + 1;
    elsif queue_count() = 0 & !issuing & can_issue then
      tag_stage.valid := true;
      tag_stage.word := arrival.word;
      tag_stage.value := arrival.value;
      for w : Way do
        if valid[w] then tag_stage.tags[w] := tags[w]; end;
      end;
      due := due + 1;
    else
      n := queue_count();
      if n = QUEUE_DEPTH then error "update arrived at a full queue"; end;
      queue[n].valid := true;
      queue[n].word := arrival.word;
      queue[n].value := arrival.value;
    end;
  elsif arrival.kind = FLUSH then
    walk := BARRIER;
  end;

  -- credits owed, one returned per edge
  owed := owed + due;
  if owed > 0 then
    credit_out := true;
    owed := owed - 1;
  end;

  -- flush barrier and walk
  switch walk
  case BARRIER:
    if !FLUSH_BARRIER
       | (queue_count() = 0 & !tag_stage.valid & !hit_stage.valid & !read_stage.valid & !update_stage.valid) then
      walk := WALK;
      walk_way := 0;
    end;
  case WALK:
    if valid[walk_way] & (written[walk_way][0] | written[walk_way][1]) then
      if wb_count() < WB_DEPTH then
        push_line(walk_way, tags[walk_way], false, 0, 0);
        invalidate(walk_way);
      end;
    elsif valid[walk_way] then
      invalidate(walk_way);
    end;
    if !valid[walk_way] then
      if walk_way = 1 then
        walk := DRAIN;
        undefine walk_way;
      else
        walk_way := 1;
      end;
    end;
  case DRAIN:
    if wb_count() = 0 & wb_credit then
      for w : Word do
        assert l2[w] = expect_min[w] "update lost at flush";
      end;
      walk := IDLE;
    end;
  else
  end;

  -- spine sends at most one message an edge
  undefine slice_in;
  slice_in.kind := NONE;
  if walk = IDLE then
    if choice >= 1 & choice <= 4 * VALUES & sent_updates < UPDATES & credits > 0 then
      slice_in.kind := UPDATE;
      slice_in.word := (choice - 1) / VALUES;
      slice_in.value := (choice - 1) % VALUES;
      credits := credits - 1;
      sent_updates := sent_updates + 1;
      expect_min[slice_in.word] := min(expect_min[slice_in.word], slice_in.value);
    elsif choice = 4 * VALUES + 1 & !sent_flush then
      slice_in.kind := FLUSH;
      sent_flush := true;
    end;
  end;
end;

function quiet() : boolean;
begin
  return slice_in.kind = NONE & queue_count() = 0 & owed = 0 & !credit_out & credits = QUEUE_DEPTH
    & !tag_stage.valid & !hit_stage.valid & !read_stage.valid & !update_stage.valid
    & wb_count() = 0 & wb_credit & walk = IDLE;
end;

startstate "reset"
begin
  reset();
end;

ruleset choice : Choice; wb_return : boolean do
  rule "clock"
  begin
    clock(choice, wb_return);
  end;
end;

-- the spine has sent everything and the slice has drained, so start again
rule "restart"
  sent_updates = UPDATES & sent_flush & quiet()
==>
begin
  reset();
end;

-- ownership
invariant "update credits conserved"
  credits + (slice_in.kind = UPDATE ? 1 : 0) + queue_count() + owed + (credit_out ? 1 : 0) = QUEUE_DEPTH;

-- data
invariant "an evicted line never has its first write ahead of the miss"
  !(hit_stage.valid & hit_stage.evict & !written[hit_stage.way][0] & !written[hit_stage.way][1]
    & (read_stage.valid & line_of(read_stage.word) = hit_stage.victim
       | update_stage.valid & line_of(update_stage.word) = hit_stage.victim));

invariant "L2 holds no value below the accepted updates"
  forall w : Word do l2[w] >= expect_min[w] end;

-- reach
cover "lookup right behind a tag write"
  tag_stage.valid & hit_stage.valid & hit_stage.miss;

cover "eviction waits for a write ahead"
  hit_stage.valid & hit_stage.evict & (read_stage.valid | update_stage.valid);

cover "eviction waits for a write to its victim"
  hit_stage.valid & hit_stage.evict
  & (read_stage.valid & line_of(read_stage.word) = hit_stage.victim
     | update_stage.valid & line_of(update_stage.word) = hit_stage.victim);

cover "written line evicted on a full write-back queue"
  hit_stage.valid & hit_stage.evict & wb_count() = WB_DEPTH
  & (written[hit_stage.way][0] | written[hit_stage.way][1]);

cover "older kept result forwarded"
  update_stage.valid & kept[1].valid & kept[1].way = update_stage.way & kept[1].half = half_of(update_stage.word)
  & !(kept[0].valid & kept[0].way = update_stage.way & kept[0].half = half_of(update_stage.word));

cover "repeat arrives while its entry heads the queue"
  slice_in.kind = UPDATE & queue[0].valid & queue[0].word = slice_in.word;

cover "flush waits for queued updates"
  walk = BARRIER & queue_count() > 0;
