const
  CREDITS : 3;
  WB_DEPTH : 1;
  UPDATES : 3;
  VALUES : 2;
  MBIST_CYCLES : 2;

  -- design switches, each false runs the variant without the fix
  CREDIT_COUNT : true;
  FLUSH_BARRIER : true;
  PACKET_HOLD : true;

type
  Word : 0..2;
  Line : 0..1;
  Half : 0..1;
  Value : 0..VALUES;
  Count : 0..CREDITS;
  Owed : 0..CREDITS + 2;
  Slot : 0..CREDITS - 1;
  WbSlot : 0..WB_DEPTH - 1;
  Choice : 0..3 * VALUES + 3;

  Kind : enum { NONE, UPDATE, FLUSH, MBIST, WRITE };
  Window : enum { FULL, LOW };
  Walk : enum { IDLE, BARRIER, WALK, DRAIN };
  Packet : enum { READY, FLUSHING, TESTING };

  Request : record
    kind : Kind;
    word : Word;
    value : Value;
    expect_error : boolean;
  end;

  Entry : record
    valid : boolean;
    word : Word;
    value : Value;
  end;

  Writeback : record
    valid : boolean;
    line : Line;
    data : array [Half] of Value;
    mask : array [Half] of boolean;
  end;

  Response : record
    valid : boolean;
    kind : Kind;
    refused : boolean;
    expect_error : boolean;
  end;

var
  -- engine and expected results
  sent_updates : 0..UPDATES;
  sent_flush : boolean;
  sent_mbist : boolean;
  sent_write : boolean;
  expect_min : array [Word] of Value;
  expect_flushed : boolean;
  expect_window : Window;

  -- spine
  accept : Request;
  survive : Request;
  select : Request;
  dispatch : Entry;
  transport : Request;
  credits : Count;
  credit_back : boolean;
  holding : boolean;
  packet : Packet;
  slice_done : boolean;
  mbist_mode : boolean;
  mbist_count : 0..MBIST_CYCLES;
  flushed : boolean;
  window : Window;
  response : Response;
  row_input : Writeback;
  merge : Writeback;
  l2_out : Writeback;
  wb_credit_pulse : boolean;

  -- L2
  l2 : array [Word] of Value;

  -- slice
  slice_in : Request;
  queue : array [Slot] of Entry;
  pipe : Entry;
  owed : Owed;
  credit_out : boolean;
  line_valid : boolean;
  line_tag : Line;
  written : array [Half] of boolean;
  data : array [Half] of Value;
  wb_queue : array [WbSlot] of Writeback;
  wb_credit : boolean;
  wb_out : Writeback;
  walk : Walk;
  flush_done : boolean;
  slice_mode : boolean;

function line_of(w : Word) : Line;
begin
  return w / 2;
end;

function half_of(w : Word) : Half;
begin
  return w % 2;
end;

function min(a : Value; b : Value) : Value;
begin
  if a < b then return a; else return b; end;
end;

procedure clear_request(var r : Request);
begin
  undefine r;
  r.kind := NONE;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_writeback(var b : Writeback);
begin
  undefine b;
  b.valid := false;
end;

function queue_count() : 0..CREDITS;
var n : 0..CREDITS;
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

procedure push_line();
var b : Writeback;
begin
  assert wb_count() < WB_DEPTH "write-back queue overflow";
  b.valid := true;
  b.line := line_tag;
  for h : Half do
    b.mask[h] := written[h];
    if written[h] then b.data[h] := data[h]; else undefine b.data[h]; end;
  end;
  wb_queue[wb_count()] := b;
end;

function any_written() : boolean;
begin
  return written[0] | written[1];
end;

procedure drop_line();
begin
  line_valid := false;
  undefine line_tag;
  undefine written;
  undefine data;
end;

procedure request_cycle(choice : Choice; l2_ready : boolean; stall : boolean);
var
  old_credit_out : boolean;
  old_credit_back : boolean;
  old_wb_credit : boolean;
  old_done : boolean;
  old_mode : boolean;
  arrival : Request;
  issued : Entry;
  issuing : boolean;
  merged : boolean;
  can_issue : boolean;
  due : 0..2;
  n : 0..CREDITS;
  r : Request;
  in_window : boolean;
begin
  -- pulses sampled from the previous edge
  old_credit_out := credit_out;
  old_credit_back := credit_back;
  old_wb_credit := wb_credit_pulse;
  old_done := flush_done;
  credit_out := false;
  wb_credit_pulse := false;
  flush_done := false;
  if old_done & packet != FLUSHING then error "flush done not expected"; end;

  -- response transfer
  if response.valid then
    assert response.refused = response.expect_error "response differs from the specification";
    if response.kind = FLUSH then
      for w : Word do
        assert l2[w] = expect_min[w] "update lost at flush";
      end;
    end;
    undefine response;
    response.valid := false;
    holding := false;
  end;

  -- update credits
  if old_credit_back then
    if credits = CREDITS then error "update credit not expected"; end;
    credits := credits + 1;
  end;
  credit_back := old_credit_out;

  -- write-back credit
  if old_wb_credit then
    if wb_credit then error "write-back credit not expected"; end;
    wb_credit := true;
  end;

  -- L2 and merge path
  if l2_out.valid & l2_ready then
    for w : Word do
      if line_of(w) = l2_out.line & l2_out.mask[half_of(w)] then
        l2[w] := min(l2[w], l2_out.data[half_of(w)]);
      end;
    end;
    clear_writeback(l2_out);
  end;
  if merge.valid & !l2_out.valid then
    l2_out := merge;
    clear_writeback(merge);
  end;
  if row_input.valid & !merge.valid then
    merge := row_input;
    clear_writeback(row_input);
    wb_credit_pulse := true;
  end;
  if wb_out.valid then
    if row_input.valid then error "line sent without a write-back credit"; end;
    row_input := wb_out;
    clear_writeback(wb_out);
  end;

  -- slice write-back send
  if wb_queue[0].valid & wb_credit then
    wb_out := wb_queue[0];
    for i : WbSlot do
      if i < WB_DEPTH - 1 then wb_queue[i] := wb_queue[i + 1]; end;
    end;
    clear_writeback(wb_queue[WB_DEPTH - 1]);
    wb_credit := false;
  end;

  -- memory test mode at the slice
  old_mode := slice_mode;
  slice_mode := mbist_mode;
  if slice_mode & !old_mode then
    assert queue_count() = 0 & !pipe.valid & walk = IDLE "MBIST entered with work pending";
    drop_line();
  end;

  -- pipeline, a miss that evicts a written line stalls on a full write-back queue
  if pipe.valid then
    if !(line_valid & line_tag = line_of(pipe.word)) then
      if line_valid & any_written() then
        if wb_count() < WB_DEPTH then
          push_line();
          drop_line();
        end;
      else
        drop_line();
      end;
      if !line_valid then
        line_valid := true;
        line_tag := line_of(pipe.word);
        written[0] := false;
        written[1] := false;
      end;
    end;
    if line_valid & line_tag = line_of(pipe.word) then
      if written[half_of(pipe.word)] then
        data[half_of(pipe.word)] := min(data[half_of(pipe.word)], pipe.value);
      else
        data[half_of(pipe.word)] := pipe.value;
      end;
      written[half_of(pipe.word)] := true;
      clear_entry(pipe);
    end;
  end;

  -- combining queue
  can_issue := !pipe.valid & !stall;
  issuing := can_issue & queue[0].valid;
  due := 0;
  if issuing then
    issued := queue[0];
    for i : Slot do
      if i < CREDITS - 1 then queue[i] := queue[i + 1]; end;
    end;
    clear_entry(queue[CREDITS - 1]);
    pipe := issued;
    due := due + 1;
  end;
  arrival := slice_in;
  if arrival.kind = UPDATE then
    if slice_mode then error "update during MBIST"; end;
    if walk != IDLE then error "update during flush"; end;
    merged := false;
    for i : Slot do
      if !merged & queue[i].valid & queue[i].word = arrival.word then
        queue[i].value := min(queue[i].value, arrival.value);
        merged := true;
      end;
    end;
    if merged then
      due := due + 1;
    elsif queue_count() = 0 & !issuing & can_issue then
      pipe.valid := true;
      pipe.word := arrival.word;
      pipe.value := arrival.value;
      due := due + 1;
    else
      n := queue_count();
      if n = CREDITS then error "update arrived at a full queue"; end;
      queue[n].valid := true;
      queue[n].word := arrival.word;
      queue[n].value := arrival.value;
    end;
  elsif arrival.kind = FLUSH then
    if walk != IDLE then error "flush during flush"; end;
    walk := BARRIER;
  end;

  -- credit return, one per cycle
  if CREDIT_COUNT then
    owed := owed + due;
    if owed > 0 then
      credit_out := true;
      owed := owed - 1;
    end;
  else
    credit_out := due > 0;
  end;

  -- flush walk
  switch walk
  case BARRIER:
    if !FLUSH_BARRIER | (queue_count() = 0 & !pipe.valid) then
      walk := WALK;
    end;
  case WALK:
    if line_valid & any_written() then
      if wb_count() < WB_DEPTH then
        push_line();
        drop_line();
        walk := DRAIN;
      end;
    else
      drop_line();
      walk := DRAIN;
    end;
  case DRAIN:
    if wb_count() = 0 & !wb_out.valid & wb_credit then
      flush_done := true;
      walk := IDLE;
    end;
  else
  end;

  -- update channel
  slice_in := transport;
  clear_request(transport);
  if dispatch.valid & credits > 0 then
    transport.kind := UPDATE;
    transport.word := dispatch.word;
    transport.value := dispatch.value;
    credits := credits - 1;
    clear_entry(dispatch);
  end;

  -- configuration packet at the select stage
  if select.kind != NONE then
    switch packet
    case READY:
      if !dispatch.valid & transport.kind = NONE then
        switch select.kind
        case WRITE:
          response.valid := true;
          response.kind := WRITE;
          response.refused := !flushed;
          response.expect_error := select.expect_error;
          if flushed then window := LOW; end;
          clear_request(select);
        case FLUSH:
          transport.kind := FLUSH;
          slice_done := false;
          packet := FLUSHING;
        case MBIST:
          if flushed then
            mbist_mode := true;
            mbist_count := MBIST_CYCLES;
            packet := TESTING;
          else
            response.valid := true;
            response.kind := MBIST;
            response.refused := true;
            response.expect_error := select.expect_error;
            clear_request(select);
          end;
        else
        end;
      end;
    case FLUSHING:
      if old_done then
        if slice_done then error "second flush done"; end;
        slice_done := true;
      end;
      if slice_done & !row_input.valid & !merge.valid & !l2_out.valid then
        response.valid := true;
        response.kind := FLUSH;
        response.refused := false;
        response.expect_error := select.expect_error;
        flushed := true;
        packet := READY;
        clear_request(select);
      end;
    case TESTING:
      if mbist_count > 0 then
        mbist_count := mbist_count - 1;
      elsif mbist_mode then
        mbist_mode := false;
      elsif !slice_mode then
        response.valid := true;
        response.kind := MBIST;
        response.refused := false;
        response.expect_error := select.expect_error;
        flushed := true;
        packet := READY;
        clear_request(select);
      end;
    end;
  end;

  -- survive to dispatch or select, packets keep their order with updates
  if survive.kind = UPDATE then
    if !dispatch.valid & select.kind = NONE then
      dispatch.valid := true;
      dispatch.word := survive.word;
      dispatch.value := survive.value;
      clear_request(survive);
    end;
  elsif survive.kind != NONE then
    if select.kind = NONE & !dispatch.valid then
      select := survive;
      clear_request(survive);
    end;
  end;

  -- window check
  if accept.kind != NONE & survive.kind = NONE then
    if accept.kind = UPDATE then
      in_window := window = FULL | line_of(accept.word) = 0;
      if in_window then
        survive := accept;
        flushed := false;
      end;
    else
      survive := accept;
    end;
    clear_request(accept);
  end;

  -- request port
  if choice > 0 & accept.kind = NONE & !holding then
    undefine r;
    r.expect_error := false;
    if choice <= 3 * VALUES & sent_updates < UPDATES then
      r.kind := UPDATE;
      r.word := (choice - 1) / VALUES;
      r.value := (choice - 1) % VALUES;
      sent_updates := sent_updates + 1;
      if expect_window = FULL | line_of(r.word) = 0 then
        expect_min[r.word] := min(expect_min[r.word], r.value);
        expect_flushed := false;
      end;
    elsif choice = 3 * VALUES + 1 & !sent_flush then
      r.kind := FLUSH;
      sent_flush := true;
      expect_flushed := true;
    elsif choice = 3 * VALUES + 2 & !sent_mbist then
      r.kind := MBIST;
      r.expect_error := !expect_flushed;
      sent_mbist := true;
    elsif choice = 3 * VALUES + 3 & !sent_write then
      r.kind := WRITE;
      r.expect_error := !expect_flushed;
      if expect_flushed then expect_window := LOW; end;
      sent_write := true;
    else
      r.kind := NONE;
    end;
    if r.kind != NONE then
      accept := r;
      if r.kind != UPDATE & PACKET_HOLD then holding := true; end;
    end;
  end;
end;

procedure reset();
begin
  sent_updates := 0;
  sent_flush := false;
  sent_mbist := false;
  sent_write := false;
  for w : Word do
    expect_min[w] := VALUES;
    l2[w] := VALUES;
  end;
  expect_flushed := true;
  expect_window := FULL;

  clear_request(accept);
  clear_request(survive);
  clear_request(select);
  clear_entry(dispatch);
  clear_request(transport);
  credits := CREDITS;
  credit_back := false;
  holding := false;
  packet := READY;
  slice_done := false;
  mbist_mode := false;
  mbist_count := 0;
  flushed := true;
  window := FULL;
  undefine response;
  response.valid := false;
  clear_writeback(row_input);
  clear_writeback(merge);
  clear_writeback(l2_out);
  wb_credit_pulse := false;

  clear_request(slice_in);
  for i : Slot do clear_entry(queue[i]); end;
  clear_entry(pipe);
  owed := 0;
  credit_out := false;
  drop_line();
  for i : WbSlot do clear_writeback(wb_queue[i]); end;
  wb_credit := true;
  clear_writeback(wb_out);
  walk := IDLE;
  flush_done := false;
  slice_mode := false;
end;

startstate "reset"
begin
  reset();
end;

ruleset choice : Choice; l2_ready : boolean; stall : boolean do
  rule "clock"
  begin
    request_cycle(choice, l2_ready, stall);
  end;
end;

-- ownership
invariant "update credits conserved"
  credits
  + (transport.kind = UPDATE ? 1 : 0)
  + (slice_in.kind = UPDATE ? 1 : 0)
  + queue_count()
  + owed
  + (credit_out ? 1 : 0)
  + (credit_back ? 1 : 0)
  = CREDITS;

invariant "write-back credit conserved"
  (wb_credit ? 1 : 0)
  + (wb_out.valid ? 1 : 0)
  + (row_input.valid ? 1 : 0)
  + (wb_credit_pulse ? 1 : 0)
  = 1;

-- data
invariant "L2 holds no value below the accepted updates"
  forall w : Word do l2[w] >= expect_min[w] end;

function quiet() : boolean;
begin
  return accept.kind = NONE & survive.kind = NONE & select.kind = NONE
  & !dispatch.valid & transport.kind = NONE & slice_in.kind = NONE
  & queue_count() = 0 & !pipe.valid & owed = 0 & !credit_out & !credit_back
  & credits = CREDITS
  & wb_count() = 0 & !wb_out.valid & !row_input.valid & !merge.valid & !l2_out.valid
  & walk = IDLE & !mbist_mode & !slice_mode & !response.valid;
end;

-- the engine has sent everything and the block has drained, so start again
rule "restart"
  sent_updates = UPDATES & sent_flush & sent_mbist & sent_write & quiet()
==>
begin
  reset();
end;

-- reach
cover "two credits owed"
  owed > 0;

cover "miss waits on a full write-back queue"
  pipe.valid & line_valid & line_tag != line_of(pipe.word) & wb_count() = WB_DEPTH;

cover "flush behind queued updates"
  walk = BARRIER & queue_count() > 0;

cover "L2 back-pressure reaches the merge stage"
  l2_out.valid & merge.valid;

cover "memory test running"
  slice_mode;

cover "packet refused"
  response.valid & response.refused;
