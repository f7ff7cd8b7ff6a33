-- SIZES
const
  NUM_TAGS : 2;
  RING_LINES : 3;
  MAX_LEN : 3;                   -- remaining count in units of one DW
  MAX_LINES : 2;
  WQ_DEPTH : 4;                  -- write queue words
  HOLD_MARGIN : 3;               -- words of one read granted before the hold is seen

-- Planted faults, 0 for the design as planned:
--   1 one update lane, so two slots of one tag in one beat keep only slot 1
--   2 no forwarding from an update to the next beat
--   3 forwarding only from lane k to slot k
--   4 time-out taken while the tag is in the lookup or update stage
--   5 no quarantine after a time-out
--   6 wq_hold leaves out the read granted in the same cycle
--   7 tag_free taken from the entry bits before the cycle's own writes
--   8 read-out of a read without data does not wait for its queued words
--   9 quarantine timer stops once the timed-out read is read out
--  10 a data line is read without the ring writer's line check
--  11 a data line is read while a word for it waits in the write queue
--  12 the ring writer's line check sees only the slot 0 completion
  FAULT : 0;

-- Drain check, run at reduced sizes because it is slow
  CHECK_DRAIN : false;

-- READ SHAPES
-- A read of two lines has its first DW at the end of line 0 and the rest in
-- line 1, like the 8-byte read at 0x3C.
  SHAPES : 4;                    -- 0 DW; 1 DW; 2 DW in two lines; 3 DW in one line

-- SLOT AND SIDE EVENT CODES
  KINDS : 4;                     -- one DW, rest of the read, rest over two beats, UR or CA
  KIND_ONE : 0;
  KIND_REST : 1;
  KIND_LONG : 2;
  KIND_ERR : 3;
  SLOT_CODES : NUM_TAGS * KINDS;
  CONT_CODE : SLOT_CODES + 1;    -- slot 0 carries the second beat of a long completion
  KINDS1 : 3;                    -- slot 1: one DW, rest over two beats, UR or CA
  SLOT1_CODES : NUM_TAGS * KINDS1;
  ISSUE_CODES : NUM_TAGS * SHAPES;
  TIMEOUT_BASE : ISSUE_CODES;
  QEND_BASE : ISSUE_CODES + NUM_TAGS;
  STALL_CODE : ISSUE_CODES + 2 * NUM_TAGS + 1;
  SIDE_CODES : STALL_CODE;

type
  tag_t : 0..NUM_TAGS - 1;
  count_t : 0..MAX_LEN;
  lines_t : 1..MAX_LINES;
  line_t : 0..MAX_LINES - 1;
  shape_t : 0..SHAPES - 1;
  status_t : enum { ST_OK, ST_ERR, ST_TIMEOUT };

  entry_t : record
    busy : boolean;              -- read not yet read out
    open : boolean;              -- count still running
    count : count_t;
    status : status_t;
    nodata : boolean;            -- zero-length read
    nlines : lines_t;
    quar : boolean;              -- quarantine after a time-out
  end;

  slot_t : record
    valid : boolean;
    tag : tag_t;
    len : count_t;               -- 0 for UR or CA
    err : boolean;
    long : boolean;              -- data runs on into the next beat
    late : boolean;              -- sent after its read timed out
    gen : boolean;               -- incarnation of the tag it answers
  end;

  upd_slot_t : record
    slot : slot_t;
    snap_open : boolean;         -- table read in the lookup stage
    snap_count : count_t;
  end;

  word_t : record
    tag : tag_t;
    line : line_t;
  end;

  fwd_t : record
    valid : boolean;
    tag : tag_t;
    open : boolean;
    count : count_t;
  end;

  -- ring writer controls, one cycle after the update stage
  main_t : record
    valid : boolean;
    tag : tag_t;
    line : line_t;               -- writer_line
    push_line : boolean;         -- word for writer_line
    push_wrap : boolean;         -- word for the next line
  end;

  late_t : record
    valid : boolean;
    tag : tag_t;
    line : line_t;
    push : boolean;
  end;

  stream_t : record
    open : boolean;
    tag : tag_t;
    line : line_t;               -- line of the second beat's word
  end;

var
-- TAG TABLE AND PIPELINE
  table : array [tag_t] of entry_t;
  lookup : array [0..1] of slot_t;
  lookup_cont : boolean;
  lookup_any : boolean;
  update : array [0..1] of upd_slot_t;
  update_cont : boolean;
  update_any : boolean;
  fwd : array [0..1] of fwd_t;

-- RING WRITER
  writer_main : main_t;
  writer_late : late_t;
  stream : stream_t;

-- READ ORDER AND RING
  order : array [0..NUM_TAGS - 1] of tag_t;
  order_count : 0..NUM_TAGS;
  ring_used : 0..RING_LINES;
  readout_lines : 0..MAX_LINES;
  read_phase : boolean;          -- fab_edge_next, ring read cycle
  head_fresh : boolean;
  head_open : boolean;           -- entry of the head read, one cycle old
  ring_free : boolean;           -- a line was stepped last cycle
  block_same : boolean;          -- writer on the line now at the pointer
  block_next : boolean;          -- writer on the line after it

-- WRITE QUEUE AND PACING
  wq : array [0..WQ_DEPTH - 1] of word_t;
  wq_count : 0..WQ_DEPTH;
  wq_hold : boolean;

-- TAG RETURN TO THE SPLITTER
  tag_free_valid : boolean;
  tag_free_tag : tag_t;
  pool : array [tag_t] of boolean;

-- COMPLETER AND CHECKER STATE
  send_cont : boolean;           -- the next beat must carry a second beat
  env_rem : array [tag_t] of count_t;
  late_rem : array [tag_t] of count_t;
  late_gen : array [tag_t] of boolean;
  read_gen : array [tag_t] of boolean;
  read_len : array [tag_t] of count_t;
  read_got : array [tag_t] of count_t;
  read_ended : array [tag_t] of boolean;
  read_err : array [tag_t] of boolean;
  read_timeout : array [tag_t] of boolean;
  older : array [tag_t] of array [tag_t] of boolean;

-- FUNCTIONS

function shape_len(shape : shape_t) : shape_t;
begin
  return shape;
end;

function shape_lines(shape : shape_t) : lines_t;
begin
  if shape = 2 then
    return 2;
  endif;
  return 1;
end;

-- Line of DW i of the read on tag t.
function line_of(t : tag_t; i : count_t) : line_t;
begin
  if table[t].nlines = 2 & i >= 1 then
    return 1;
  endif;
  return 0;
end;

function in_pipe(t : tag_t) : boolean;
begin
  for k : 0..1 do
    if lookup[k].valid & lookup[k].tag = t then
      return true;
    endif;
    if update[k].slot.valid & update[k].slot.tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function wq_has(t : tag_t) : boolean;
begin
  for i : 0..WQ_DEPTH - 1 do
    if i < wq_count then
      if wq[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function wq_has_line(t : tag_t; line : line_t) : boolean;
begin
  for i : 0..WQ_DEPTH - 1 do
    if i < wq_count then
      if wq[i].tag = t & wq[i].line = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function entry_free(t : tag_t) : boolean;
begin
  return !table[t].busy & !table[t].quar;
end;

function writer_words() : 0..4;
var words : 0..4;
begin
  words := 0;
  if writer_main.valid then
    if writer_main.push_line then
      words := words + 1;
    endif;
    if writer_main.push_wrap then
      words := words + 1;
    endif;
  endif;
  if writer_late.valid & writer_late.push then
    words := words + 1;
  endif;
  if stream.open then
    words := words + 1;
  endif;
  return words;
end;

function words_outstanding() : 0..WQ_DEPTH + 4 + NUM_TAGS * MAX_LEN;
var words : 0..WQ_DEPTH + 4 + NUM_TAGS * MAX_LEN;
begin
  words := wq_count + writer_words();
  for t : tag_t do
    if table[t].busy & table[t].open & !table[t].nodata then
      words := words + table[t].count;
    endif;
  endfor;
  return words;
end;

-- READ-OUT RULE

function head_ended() : boolean;
begin
  return order_count > 0 & head_fresh & !head_open;
end;

function slot_kind(h : tag_t) : boolean;
begin
  return table[h].nodata | table[h].status != ST_OK;
end;

function need_slot(h : tag_t) : boolean;
begin
  return !slot_kind(h) | readout_lines = 0;
end;

-- Any completion of the tag still in the ring writer.
function stream_block(h : tag_t) : boolean;
begin
  if writer_main.valid & writer_main.tag = h then
    return true;
  endif;
  if writer_late.valid & writer_late.tag = h then
    return true;
  endif;
  return stream.open & stream.tag = h;
end;

function line_block() : boolean;
begin
  if ring_free then
    return block_next;
  endif;
  return block_same;
end;

-- The head line may be stepped in this cycle, gearbox stalls aside.
function readout_ready() : boolean;
var h : tag_t;
begin
  if !head_ended() then
    return false;
  endif;
  h := order[0];
  if slot_kind(h) then
    if FAULT != 8 & (stream_block(h) | wq_has_line(h, readout_lines)) then
      return false;
    endif;
  else
    if FAULT != 10 & line_block() then
      return false;
    endif;
    if FAULT != 11 & wq_has_line(h, readout_lines) then
      return false;
    endif;
  endif;
  return read_phase | !need_slot(h);
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.len;
  undefine s.err;
  undefine s.long;
  undefine s.late;
  undefine s.gen;
end;

procedure clear_entry(var e : entry_t);
begin
  e.busy := false;
  e.open := false;
  undefine e.count;
  undefine e.status;
  undefine e.nodata;
  undefine e.nlines;
end;

procedure clear_fwd(var f : fwd_t);
begin
  f.valid := false;
  undefine f.tag;
  undefine f.open;
  undefine f.count;
end;

procedure clear_main(var m : main_t);
begin
  m.valid := false;
  undefine m.tag;
  undefine m.line;
  undefine m.push_line;
  undefine m.push_wrap;
end;

procedure clear_late(var l : late_t);
begin
  l.valid := false;
  undefine l.tag;
  undefine l.line;
  undefine l.push;
end;

procedure clear_stream(var s : stream_t);
begin
  s.open := false;
  undefine s.tag;
  undefine s.line;
end;

procedure push_wq(t : tag_t; line : line_t);
begin
  assert wq_count < WQ_DEPTH "write queue overflow";
  wq[wq_count].tag := t;
  wq[wq_count].line := line;
  wq_count := wq_count + 1;
end;

-- Ring write of the oldest word.  Its line must not have been read out.
procedure pop_wq();
var w : word_t;
begin
  w := wq[0];
  assert table[w.tag].busy "ring write after its line was read out";
  if order_count > 0 then
    if order[0] = w.tag then
      assert w.line >= readout_lines "ring write after its line was read out";
    endif;
  endif;
  for i : 0..WQ_DEPTH - 2 do
    if i + 1 < wq_count then
      wq[i] := wq[i + 1];
    endif;
  endfor;
  wq_count := wq_count - 1;
  undefine wq[wq_count];
end;

-- End of a read in the update stage or by time-out.
procedure end_read(t : tag_t; status : status_t);
begin
  assert !read_ended[t] "read ended twice";
  read_ended[t] := true;
  if status = ST_OK then
    assert read_got[t] = read_len[t] & !read_err[t] "read ended OK without all its data";
  elsif status = ST_ERR then
    assert read_err[t] "read ended with UR or CA that was never sent";
  endif;
end;

function slot_tag(code : 1..SLOT_CODES) : tag_t;
begin
  return (code - 1) / KINDS;
end;

function slot1_tag(code : 1..SLOT1_CODES) : tag_t;
begin
  return (code - 1) / KINDS1;
end;

function slot1_kind(code : 1..SLOT1_CODES) : 0..KINDS - 1;
begin
  if (code - 1) % KINDS1 = 0 then
    return KIND_ONE;
  elsif (code - 1) % KINDS1 = 1 then
    return KIND_LONG;
  endif;
  return KIND_ERR;
end;

-- Build the slot that the completer sends and take it from its pools.  A
-- one-DW completion comes from the late pool while that holds any.
procedure send_slot(t : tag_t; kind : 0..KINDS - 1; var s : slot_t);
begin
  clear_slot(s);
  s.valid := true;
  s.tag := t;
  s.err := (kind = KIND_ERR);
  s.long := (kind = KIND_LONG);
  s.late := (kind = KIND_ONE & late_rem[t] > 0);
  if s.late then
    s.len := 1;
    s.gen := late_gen[t];
    late_rem[t] := late_rem[t] - 1;
  else
    s.gen := read_gen[t];
    if kind = KIND_ONE then
      s.len := 1;
      env_rem[t] := env_rem[t] - 1;
    elsif kind = KIND_REST | kind = KIND_LONG then
      s.len := env_rem[t];
      env_rem[t] := 0;
    else
      s.len := 0;
      read_err[t] := true;
      env_rem[t] := 0;
    endif;
  endif;
end;

-- ONE CLOCK CYCLE

-- The completer picks the two slots of the next beat.  One side event may
-- come with them: a grant from the splitter, a time-out, the end of a
-- quarantine, or a gearbox stall that holds the read-out.
procedure cycle(c0 : 0..CONT_CODE; c1 : 0..SLOT1_CODES; side : 0..SIDE_CODES);
var next_update : array [0..1] of upd_slot_t;
var next_fwd : array [0..1] of fwd_t;
var next_main : main_t;
var next_late : late_t;
var next_stream : stream_t;
var cur : array [0..1] of fwd_t;
var s : slot_t;
var t : tag_t;
var h : tag_t;
var eff_open : boolean;
var eff_count : count_t;
var first : line_t;
var last : line_t;
var grant : boolean;
var grant_tag : tag_t;
var grant_shape : shape_t;
var timeout : boolean;
var timeout_tag : tag_t;
var qend : boolean;
var qend_tag : tag_t;
var next_update_cont : boolean;
var next_update_any : boolean;
var start_count : 0..NUM_TAGS;
var start_head_open : boolean;
var readout_step : boolean;
var readout_final : boolean;
var writer_hit : boolean;
var writer_line : line_t;
var late_hit : boolean;
var next_block_same : boolean;
var next_block_next : boolean;
var free_count : 0..2;
var free_tag : tag_t;
var was_free : array [tag_t] of boolean;
var was_busy : array [tag_t] of boolean;
var was_quar : array [tag_t] of boolean;
var grant_words : count_t;
var start_words : 0..WQ_DEPTH + 4 + NUM_TAGS * MAX_LEN;
var seen_pair : boolean;
var seen_cross : boolean;
var seen_pair_forwarded : boolean;
var seen_error_pair : boolean;
var seen_late_drop : boolean;
var seen_late_at_grant : boolean;
var seen_early_completion : boolean;
var seen_retire_with_qend : boolean;
var seen_nodata_out : boolean;
var seen_read_behind_writer : boolean;
var seen_writer_block : boolean;
var seen_queue_block : boolean;
var seen_gap : boolean;
var lane0_forwarded : boolean;
begin
  seen_pair := false;
  seen_cross := false;
  seen_pair_forwarded := false;
  seen_error_pair := false;
  seen_late_drop := false;
  seen_late_at_grant := false;
  seen_early_completion := false;
  seen_retire_with_qend := false;
  seen_nodata_out := false;
  seen_read_behind_writer := false;
  seen_writer_block := false;
  seen_queue_block := false;
  seen_gap := false;
  lane0_forwarded := false;

  -- decode side event
  grant := false;
  timeout := false;
  qend := false;
  if side >= 1 & side <= ISSUE_CODES then
    grant := true;
    grant_tag := (side - 1) / SHAPES;
    grant_shape := (side - 1) % SHAPES;
  elsif side > TIMEOUT_BASE & side <= QEND_BASE then
    timeout := true;
    timeout_tag := side - TIMEOUT_BASE - 1;
  elsif side > QEND_BASE & side < STALL_CODE then
    qend := true;
    qend_tag := side - QEND_BASE - 1;
  endif;

  for u : tag_t do
    was_free[u] := entry_free(u);
    was_busy[u] := table[u].busy;
    was_quar[u] := table[u].quar;
  endfor;
  start_words := words_outstanding();
  start_count := order_count;
  start_head_open := false;
  if order_count > 0 then
    start_head_open := table[order[0]].open;
  endif;

  -- lookup stage reads the table before this cycle's writes
  next_update_cont := lookup_cont;
  next_update_any := lookup_any;
  for k : 0..1 do
    next_update[k].slot := lookup[k];
    if lookup[k].valid then
      next_update[k].snap_open := table[lookup[k].tag].open;
      if table[lookup[k].tag].open then
        next_update[k].snap_count := table[lookup[k].tag].count;
      else
        undefine next_update[k].snap_count;
      endif;
    else
      undefine next_update[k].snap_open;
      undefine next_update[k].snap_count;
    endif;
  endfor;

  -- read-out of the oldest read, one line a step
  readout_step := readout_ready() & side != STALL_CODE;
  readout_final := false;
  if order_count > 0 then
    h := order[0];
    if head_ended() & read_phase & !slot_kind(h) & !wq_has_line(h, readout_lines) & line_block() then
      seen_writer_block := true;
    endif;
    if head_ended() & read_phase & !slot_kind(h) & !line_block() & wq_has_line(h, readout_lines) then
      seen_queue_block := true;
    endif;
  endif;
  if readout_step then
    h := order[0];
    readout_final := (readout_lines + 1 = table[h].nlines);
    if !slot_kind(h) & stream.open & stream.tag = h then
      seen_read_behind_writer := true;
    endif;
  endif;

  -- line check for the next cycle, from the writer and the pointer of this one
  next_block_same := false;
  next_block_next := false;
  if order_count > 0 then
    h := order[0];
    writer_hit := false;
    if writer_main.valid then
      if writer_main.tag = h then
        writer_hit := true;
        writer_line := writer_main.line;
      endif;
    elsif !writer_late.valid & stream.open & stream.tag = h then
      writer_hit := true;
      writer_line := stream.line;
    endif;
    late_hit := writer_late.valid & writer_late.tag = h & FAULT != 12;
    if writer_hit then
      next_block_same := (writer_line = readout_lines);
      next_block_next := (writer_line = readout_lines + 1);
    endif;
    if late_hit then
      next_block_same := next_block_same | (writer_late.line = readout_lines);
      next_block_next := next_block_next | (writer_late.line = readout_lines + 1);
    endif;
  endif;

  -- write queue, one ring write per write cycle
  if !read_phase & wq_count > 0 then
    pop_wq();
  endif;

  -- ring writer, slot 0 completion first
  if writer_main.valid then
    if writer_main.push_line then
      push_wq(writer_main.tag, writer_main.line);
    endif;
    if writer_main.push_wrap then
      push_wq(writer_main.tag, writer_main.line + 1);
    endif;
  endif;
  if writer_late.valid & writer_late.push then
    push_wq(writer_late.tag, writer_late.line);
  endif;

  -- second beat of a long completion
  clear_main(next_main);
  clear_late(next_late);
  next_stream := stream;
  if update_any & update_cont then
    next_main.valid := true;
    next_main.tag := stream.tag;
    next_main.line := stream.line;
    next_main.push_line := true;
    next_main.push_wrap := false;
    clear_stream(next_stream);
  endif;

  -- update stage, two lanes
  for k : 0..1 do
    clear_fwd(cur[k]);
    clear_fwd(next_fwd[k]);
  endfor;
  for k : 0..1 do
    s := update[k].slot;
    if s.valid then
      t := s.tag;
      eff_open := update[k].snap_open;
      if eff_open then
        eff_count := update[k].snap_count;
      else
        undefine eff_count;
      endif;

      -- forwarding from the previous beat
      if FAULT != 2 then
        for j : 0..1 do
          if fwd[j].valid & fwd[j].tag = t & (FAULT != 3 | j = k) then
            if j != k then
              seen_cross := true;
            endif;
            if k = 0 then
              lane0_forwarded := true;
            endif;
            eff_open := fwd[j].open;
            if fwd[j].open then
              eff_count := fwd[j].count;
            else
              undefine eff_count;
            endif;
          endif;
        endfor;
      endif;

      -- second slot of one tag takes lane 0's result (three-input subtract)
      if k = 1 & cur[0].valid & cur[0].tag = t & FAULT != 1 then
        seen_pair := true;
        seen_pair_forwarded := lane0_forwarded;
        seen_error_pair := s.err;
        eff_open := cur[0].open;
        if cur[0].open then
          eff_count := cur[0].count;
        else
          undefine eff_count;
        endif;
      endif;

      if eff_open then
        assert !s.late "late completion counted against a live read";
        assert s.gen = read_gen[t] "completion counted against another read";
        assert !read_ended[t] "completion taken for an ended read";
        cur[k].valid := true;
        cur[k].tag := t;
        if s.err then
          cur[k].open := false;
          undefine cur[k].count;
          end_read(t, ST_ERR);
          table[t].status := ST_ERR;
        else
          assert s.len <= eff_count "remaining count underflow";
          read_got[t] := read_got[t] + s.len;
          if !table[t].nodata then
            first := line_of(t, read_len[t] - eff_count);
            last := line_of(t, read_len[t] - eff_count + s.len - 1);
            if k = 0 then
              next_main.valid := true;
              next_main.tag := t;
              next_main.line := first;
              if s.long then
                next_main.push_line := (first < last);
                next_main.push_wrap := false;
              else
                next_main.push_line := true;
                next_main.push_wrap := (first < last);
              endif;
            else
              next_late.valid := true;
              next_late.tag := t;
              next_late.line := first;
              next_late.push := !s.long | first < last;
            endif;
            if s.long then
              next_stream.open := true;
              next_stream.tag := t;
              next_stream.line := last;
            endif;
          endif;
          if eff_count - s.len = 0 then
            cur[k].open := false;
            undefine cur[k].count;
            end_read(t, ST_OK);
          else
            cur[k].open := true;
            cur[k].count := eff_count - s.len;
          endif;
        endif;
        table[t].open := cur[k].open;
        if cur[k].open then
          table[t].count := cur[k].count;
        else
          undefine table[t].count;
        endif;
        next_fwd[k] := cur[k];
        if k = 1 & cur[0].valid & cur[0].tag = t then
          next_fwd[0] := cur[1];
        endif;
      else
        -- unexpected completion, dropped and counted
        assert s.late "completion of a live read dropped";
        seen_late_drop := true;
      endif;
    endif;
  endfor;

  -- time-out of an open read
  if timeout then
    t := timeout_tag;
    end_read(t, ST_TIMEOUT);
    read_timeout[t] := true;
    table[t].open := false;
    undefine table[t].count;
    table[t].status := ST_TIMEOUT;
    table[t].quar := (FAULT != 5);
    late_rem[t] := env_rem[t];
    late_gen[t] := read_gen[t];
    env_rem[t] := 0;
  endif;

  -- read-out step and end of the read on fab_m
  if readout_step then
    h := order[0];
    ring_used := ring_used - 1;
    readout_lines := readout_lines + 1;
    if readout_final then
      seen_nodata_out := table[h].nodata;
      seen_retire_with_qend := qend & qend_tag = h & table[h].quar;
      assert read_ended[h] "read sent on fab_m before it ended";
      -- every word of the read must have reached its line by now
      assert !wq_has(h) "ring write after its line was read out";
      assert !(next_main.valid & next_main.tag = h) "ring write after its line was read out";
      assert !(next_late.valid & next_late.tag = h) "ring write after its line was read out";
      assert !(next_stream.open & next_stream.tag = h) "ring write after its line was read out";
      for u : tag_t do
        assert !(table[u].busy & older[u][h]) "read sent out of request order";
        older[u][h] := false;
        older[h][u] := false;
      endfor;
      if table[h].status = ST_OK then
        assert read_got[h] = read_len[h] "read sent without all its data";
      elsif table[h].status = ST_TIMEOUT then
        assert read_timeout[h] "time-out status without a time-out";
      endif;
      for i : 0..NUM_TAGS - 2 do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        endif;
      endfor;
      order_count := order_count - 1;
      undefine order[order_count];
      readout_lines := 0;
      clear_entry(table[h]);
      read_ended[h] := false;
      read_err[h] := false;
      read_timeout[h] := false;
      undefine read_len[h];
      undefine read_got[h];
    endif;
  endif;

  -- end of a quarantine
  if qend then
    table[qend_tag].quar := false;
  endif;

  -- tags returned to the splitter, one a cycle
  free_count := 0;
  for u : tag_t do
    if FAULT = 7 then
      if readout_final then
        if h = u & !was_quar[u] then
          free_count := free_count + 1;
          free_tag := u;
        endif;
      endif;
      if qend then
        if qend_tag = u & !was_busy[u] then
          free_count := free_count + 1;
          free_tag := u;
        endif;
      endif;
    else
      if entry_free(u) & !was_free[u] then
        free_count := free_count + 1;
        free_tag := u;
      endif;
    endif;
  endfor;
  assert free_count <= 1 "two tags freed in one cycle";

  -- splitter pool, which may grant a tag in the cycle of its tag_free
  if tag_free_valid then
    pool[tag_free_tag] := true;
  endif;

  -- splitter grant lands in the table
  grant_words := 0;
  if grant then
    t := grant_tag;
    for k : 0..1 do
      if lookup[k].valid then
        if lookup[k].tag = t then
          seen_late_at_grant := true;
        endif;
      endif;
    endfor;
    assert entry_free(t) "tag granted while in use";
    pool[t] := false;
    table[t].busy := true;
    table[t].open := true;
    table[t].status := ST_OK;
    table[t].quar := false;
    table[t].nodata := (grant_shape = 0);
    if grant_shape = 0 then
      table[t].count := 1;
    else
      table[t].count := shape_len(grant_shape);
      grant_words := shape_len(grant_shape);
    endif;
    table[t].nlines := shape_lines(grant_shape);
    ring_used := ring_used + table[t].nlines;
    order[order_count] := t;
    order_count := order_count + 1;
    read_gen[t] := false;
    if late_rem[t] > 0 then
      read_gen[t] := !late_gen[t];
    endif;
    for u : tag_t do
      if u != t then
        older[u][t] := table[u].busy;
      endif;
    endfor;
    read_len[t] := table[t].count;
    read_got[t] := 0;
    read_ended[t] := false;
    env_rem[t] := table[t].count;
  endif;

  -- pacing hold for the splitter, registered
  if FAULT = 6 then
    wq_hold := start_words + HOLD_MARGIN > WQ_DEPTH;
  else
    wq_hold := start_words + grant_words + HOLD_MARGIN > WQ_DEPTH;
  endif;

  -- tag_free register
  tag_free_valid := (free_count = 1);
  if free_count = 1 then
    tag_free_tag := free_tag;
  else
    undefine tag_free_tag;
  endif;

  -- head registers, one cycle behind the order queue
  if readout_final | (grant & start_count = 0) then
    head_fresh := false;
    head_open := false;
  else
    head_fresh := true;
    head_open := start_head_open;
  endif;
  ring_free := readout_step;
  block_same := next_block_same;
  block_next := next_block_next;

  -- next beat from the completer
  seen_gap := send_cont & c0 = 0;
  clear_slot(lookup[0]);
  lookup_cont := (c0 = CONT_CODE);
  if c0 = CONT_CODE then
    send_cont := false;
  elsif c0 != 0 then
    send_slot(slot_tag(c0), (c0 - 1) % KINDS, lookup[0]);
    send_cont := lookup[0].long;
  endif;
  clear_slot(lookup[1]);
  if c1 != 0 then
    send_slot(slot1_tag(c1), slot1_kind(c1), lookup[1]);
    send_cont := lookup[1].long;
  endif;
  lookup_any := (c0 != 0 | c1 != 0);

  -- the completer's late window closes with the quarantine
  if qend then
    late_rem[qend_tag] := 0;
    undefine late_gen[qend_tag];
  endif;
  if grant then
    for k : 0..1 do
      if lookup[k].valid then
        if lookup[k].tag = grant_tag & !lookup[k].late then
          seen_early_completion := true;
        endif;
      endif;
    endfor;
  endif;

  -- scenarios that the run must reach
  cover "two completions of one tag in one beat" CHECK_DRAIN | seen_pair;
  cover "forwarding from the other lane" CHECK_DRAIN | seen_cross;
  cover "pair of one tag after forwarding" CHECK_DRAIN | seen_pair_forwarded;
  cover "UR or CA beside data of its tag" CHECK_DRAIN | seen_error_pair;
  cover "late completion dropped" CHECK_DRAIN | seen_late_drop;
  cover "grant while a late completion of the tag is in lookup" CHECK_DRAIN | seen_late_at_grant;
  cover "completion sent in the cycle of its grant" CHECK_DRAIN | seen_early_completion;
  cover "read-out and quarantine end of one tag in one cycle" CHECK_DRAIN | seen_retire_with_qend;
  cover "zero-length read sent out" CHECK_DRAIN | seen_nodata_out;
  cover "line read while its read's second beat is still to come" CHECK_DRAIN | seen_read_behind_writer;
  cover "line held by the writer's line check alone" CHECK_DRAIN | seen_writer_block;
  cover "line held by a queued word alone" CHECK_DRAIN | seen_queue_block;
  cover "gap before the second beat of a long completion" CHECK_DRAIN | seen_gap;

  update := next_update;
  update_cont := next_update_cont;
  update_any := next_update_any;
  fwd := next_fwd;
  writer_main := next_main;
  writer_late := next_late;
  stream := next_stream;
  read_phase := !read_phase;
end;

-- Completer pools after the side event of the cycle.
function current_after(side : 0..SIDE_CODES; t : tag_t) : count_t;
var len : shape_t;
begin
  if side >= 1 & side <= ISSUE_CODES then
    if (side - 1) / SHAPES = t then
      len := shape_len((side - 1) % SHAPES);
      if len = 0 then
        return 1;
      elsif len > MAX_LEN then
        return 0;                -- shape not in this run, the side check refuses it
      endif;
      return len;
    endif;
  elsif side = TIMEOUT_BASE + 1 + t then
    return 0;
  endif;
  return env_rem[t];
end;

function late_after(side : 0..SIDE_CODES; t : tag_t) : count_t;
begin
  if side = TIMEOUT_BASE + 1 + t then
    return env_rem[t];
  endif;
  return late_rem[t];
end;

function side_legal(side : 0..SIDE_CODES) : boolean;
var t : tag_t;
var shape : shape_t;
var h : tag_t;
begin
  if side = 0 then
    return true;
  elsif side <= ISSUE_CODES then
    t := (side - 1) / SHAPES;
    shape := (side - 1) % SHAPES;
    if !(pool[t] | (tag_free_valid & tag_free_tag = t)) | wq_hold then
      return false;
    endif;
    if shape_len(shape) > MAX_LEN then
      return false;
    endif;
    -- The grant stands for the placement of the MRd as well. A line read out
    -- in the previous cycle counts as free, as in the assembler's registered
    -- ring check, and the completer may answer at once, well ahead of the
    -- round trip.
    return ring_used + shape_lines(shape) <= RING_LINES;
  elsif side <= QEND_BASE then
    t := side - TIMEOUT_BASE - 1;
    if !(table[t].busy & table[t].open) then
      return false;
    endif;
    return FAULT = 4 | !in_pipe(t);
  elsif side < STALL_CODE then
    t := side - QEND_BASE - 1;
    if !(table[t].quar | late_rem[t] > 0) then
      return false;
    endif;
    if FAULT = 9 & !table[t].busy then
      return false;
    endif;
    -- tag_free has one port, so a quarantine end that would free a tag
    -- waits while the read-out frees another
    if readout_ready() then
      h := order[0];
      if readout_lines + 1 = table[h].nlines & !table[h].quar & !table[t].busy & h != t then
        return false;
      endif;
    endif;
    return true;
  endif;
  return readout_ready() & need_slot(order[0]);
end;

-- Whether a completion of this kind may be sent, given the DWs still to
-- come from the live read and the late pool.
function kind_legal(kind : 0..KINDS - 1; cur : count_t; late : count_t) : boolean;
begin
  if kind = KIND_ONE then
    return cur + late > 0;
  elsif kind = KIND_REST | kind = KIND_LONG then
    return cur >= 2;
  endif;
  return cur > 0;
end;

function inputs_legal(c0 : 0..CONT_CODE; c1 : 0..SLOT1_CODES; side : 0..SIDE_CODES) : boolean;
var t0 : tag_t;
var t1 : tag_t;
var kind0 : 0..KINDS - 1;
var kind1 : 0..KINDS - 1;
var cur : count_t;
var late : count_t;
var header0 : boolean;
begin
  -- a long completion's second beat comes next, after any gap
  if send_cont then
    if c0 = 0 then
      return c1 = 0 & side_legal(side);
    endif;
    if c0 != CONT_CODE then
      return false;
    endif;
  elsif c0 = CONT_CODE then
    return false;
  endif;

  header0 := (c0 != 0 & c0 != CONT_CODE);
  if header0 then
    t0 := slot_tag(c0);
    kind0 := (c0 - 1) % KINDS;
    if !kind_legal(kind0, current_after(side, t0), late_after(side, t0)) then
      return false;
    endif;
    -- a completion of two beats fills slot 1 of its first
    if kind0 = KIND_LONG & c1 != 0 then
      return false;
    endif;
  endif;
  if c1 != 0 then
    -- data of more than one DW from slot 1 runs on into the next beat
    t1 := slot1_tag(c1);
    kind1 := slot1_kind(c1);
    cur := current_after(side, t1);
    late := late_after(side, t1);
    if header0 then
      if t0 = t1 then
        if kind0 = KIND_ONE & late > 0 then
          late := late - 1;
        elsif kind0 = KIND_ONE then
          cur := cur - 1;
        else
          cur := 0;
        endif;
      endif;
    endif;
    if !kind_legal(kind1, cur, late) then
      return false;
    endif;
  endif;
  return side_legal(side);
end;

ruleset side : 0..SIDE_CODES; c0 : 0..CONT_CODE; c1 : 0..SLOT1_CODES do
  rule "cycle"
    inputs_legal(c0, c1, side)
  ==>
  begin
    cycle(c0, c1, side);
  end;
end;

startstate
begin
  for t : tag_t do
    clear_entry(table[t]);
    table[t].quar := false;
    pool[t] := true;
    env_rem[t] := 0;
    late_rem[t] := 0;
    undefine late_gen[t];
    undefine read_gen[t];
    for u : tag_t do
      older[t][u] := false;
    endfor;
    undefine read_len[t];
    undefine read_got[t];
    read_ended[t] := false;
    read_err[t] := false;
    read_timeout[t] := false;
  endfor;
  for k : 0..1 do
    clear_slot(lookup[k]);
    clear_slot(update[k].slot);
    undefine update[k].snap_open;
    undefine update[k].snap_count;
    clear_fwd(fwd[k]);
  endfor;
  lookup_cont := false;
  lookup_any := false;
  update_cont := false;
  update_any := false;
  clear_main(writer_main);
  clear_late(writer_late);
  clear_stream(stream);
  undefine order;
  order_count := 0;
  ring_used := 0;
  readout_lines := 0;
  read_phase := false;
  head_fresh := false;
  head_open := false;
  ring_free := false;
  block_same := false;
  block_next := false;
  undefine wq;
  wq_count := 0;
  wq_hold := false;
  tag_free_valid := false;
  undefine tag_free_tag;
  send_cont := false;
end;

-- CHECKS

invariant "remaining count lost"
  forall t : tag_t do
    (table[t].busy & table[t].open & env_rem[t] = 0 & !in_pipe(t)) -> false
  end;

invariant "tag in the splitter pool while in use"
  forall t : tag_t do
    pool[t] -> entry_free(t)
  end;

invariant "tag leaked"
  forall t : tag_t do
    (entry_free(t) & !pool[t]) -> (tag_free_valid & tag_free_tag = t)
  end;

invariant "ring overfilled"
  ring_used <= RING_LINES;

cover "write queue full" CHECK_DRAIN | wq_count = WQ_DEPTH;
cover "ring full" CHECK_DRAIN | ring_used = RING_LINES;
cover "wq_hold with a free tag" CHECK_DRAIN | (wq_hold & exists t : tag_t do pool[t] end);

liveness "every read ends and every tag returns"
  !CHECK_DRAIN
  | (order_count = 0 & wq_count = 0 & !lookup[0].valid & !lookup[1].valid
     & !update[0].slot.valid & !update[1].slot.valid
     & !lookup_cont & !update_cont & !send_cont
     & !writer_main.valid & !writer_late.valid & !stream.open
     & forall t : tag_t do pool[t] & late_rem[t] = 0 end);
