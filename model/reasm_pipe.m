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
  FAULT : 0;

-- Drain check, run at reduced sizes because it is slow
  CHECK_DRAIN : false;

-- SLOT AND SIDE EVENT CODES
  KINDS : 3;                     -- one DW, rest of the read, UR or CA
  KIND_ONE : 0;
  KIND_REST : 1;
  KIND_ERR : 2;
  SLOT_CODES : NUM_TAGS * KINDS;
  ISSUE_CODES : NUM_TAGS * (MAX_LEN + 1);
  TIMEOUT_BASE : ISSUE_CODES;
  QEND_BASE : ISSUE_CODES + NUM_TAGS;
  STALL_CODE : ISSUE_CODES + 2 * NUM_TAGS + 1;
  SIDE_CODES : STALL_CODE;

type
  tag_t : 0..NUM_TAGS - 1;
  count_t : 0..MAX_LEN;
  lines_t : 1..MAX_LINES;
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
    gen : boolean;
  end;

  fwd_t : record
    valid : boolean;
    tag : tag_t;
    open : boolean;
    count : count_t;
  end;

var
-- TAG TABLE AND PIPELINE
  table : array [tag_t] of entry_t;
  lookup : array [0..1] of slot_t;
  update : array [0..1] of upd_slot_t;
  fwd : array [0..1] of fwd_t;

-- READ ORDER AND RING
  order : array [0..NUM_TAGS - 1] of tag_t;
  order_count : 0..NUM_TAGS;
  ring_used : 0..RING_LINES;
  readout_lines : 0..MAX_LINES;
  read_phase : boolean;          -- fab_edge_next, ring read cycle

-- WRITE QUEUE AND PACING
  wq : array [0..WQ_DEPTH - 1] of word_t;
  wq_count : 0..WQ_DEPTH;
  wq_hold : boolean;

-- TAG RETURN TO THE SPLITTER
  tag_free_valid : boolean;
  tag_free_tag : tag_t;
  pool : array [tag_t] of boolean;

-- COMPLETER AND CHECKER STATE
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

function entry_free(t : tag_t) : boolean;
begin
  return !table[t].busy & !table[t].quar;
end;

function words_outstanding() : 0..WQ_DEPTH + NUM_TAGS * MAX_LEN;
var words : 0..WQ_DEPTH + NUM_TAGS * MAX_LEN;
begin
  words := wq_count;
  for t : tag_t do
    if table[t].busy & table[t].open & !table[t].nodata then
      words := words + table[t].count;
    endif;
  endfor;
  return words;
end;

function readout_ready() : boolean;
var h : tag_t;
begin
  if !read_phase | order_count = 0 then
    return false;
  endif;
  h := order[0];
  if FAULT = 8 & table[h].busy & !table[h].open & table[h].status != ST_OK then
    return true;
  endif;
  return table[h].busy & !table[h].open & !wq_has(h);
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.len;
  undefine s.err;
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

procedure push_wq(t : tag_t);
begin
  assert wq_count < WQ_DEPTH "write queue overflow";
  wq[wq_count].tag := t;
  wq[wq_count].gen := read_gen[t];
  wq_count := wq_count + 1;
end;

procedure pop_wq();
begin
  assert table[wq[0].tag].busy "ring write after its lines were freed";
  assert read_gen[wq[0].tag] = wq[0].gen "ring write after its lines were freed";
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

-- Build the slot that the completer sends and take it from its pools.  A
-- one-DW completion comes from the late pool while that holds any.
procedure send_slot(code : 0..SLOT_CODES; var s : slot_t);
var t : tag_t;
var kind : 0..KINDS - 1;
begin
  clear_slot(s);
  if code != 0 then
    t := slot_tag(code);
    kind := (code - 1) % KINDS;
    s.valid := true;
    s.tag := t;
    s.err := (kind = KIND_ERR);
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
      elsif kind = KIND_REST then
        s.len := env_rem[t];
        env_rem[t] := 0;
      else
        s.len := 0;
        read_err[t] := true;
        env_rem[t] := 0;
      endif;
    endif;
  endif;
end;

-- ONE CLOCK CYCLE

-- The completer picks the two slots of the next beat.  One side event may
-- come with them: a grant from the splitter, a time-out, the end of a
-- quarantine, or a gearbox stall that holds the read-out.
procedure cycle(c0 : 0..SLOT_CODES; c1 : 0..SLOT_CODES; side : 0..SIDE_CODES);
var next_update : array [0..1] of upd_slot_t;
var next_fwd : array [0..1] of fwd_t;
var cur : array [0..1] of fwd_t;
var s : slot_t;
var t : tag_t;
var h : tag_t;
var eff_open : boolean;
var eff_count : count_t;
var grant : boolean;
var grant_tag : tag_t;
var grant_len : count_t;
var timeout : boolean;
var timeout_tag : tag_t;
var qend : boolean;
var qend_tag : tag_t;
var readout_step : boolean;
var readout_final : boolean;
var free_count : 0..2;
var free_tag : tag_t;
var was_free : array [tag_t] of boolean;
var was_busy : array [tag_t] of boolean;
var was_quar : array [tag_t] of boolean;
var grant_words : count_t;
var start_words : 0..WQ_DEPTH + NUM_TAGS * MAX_LEN;
var seen_pair : boolean;
var seen_cross : boolean;
var seen_pair_forwarded : boolean;
var seen_error_pair : boolean;
var seen_late_drop : boolean;
var seen_late_at_grant : boolean;
var seen_early_completion : boolean;
var seen_retire_with_qend : boolean;
var seen_nodata_out : boolean;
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
  lane0_forwarded := false;

  -- decode side event
  grant := false;
  timeout := false;
  qend := false;
  if side >= 1 & side <= ISSUE_CODES then
    grant := true;
    grant_tag := (side - 1) / (MAX_LEN + 1);
    grant_len := (side - 1) % (MAX_LEN + 1);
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

  -- lookup stage reads the table before this cycle's writes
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

  -- read-out of the oldest read, one line per read cycle
  readout_step := readout_ready() & side != STALL_CODE;
  readout_final := false;
  if readout_step then
    h := order[0];
    readout_final := (readout_lines + 1 = table[h].nlines);
  endif;

  -- write queue, one ring write per write cycle
  if !read_phase & wq_count > 0 then
    pop_wq();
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
          if eff_count - s.len = 0 then
            cur[k].open := false;
            undefine cur[k].count;
            end_read(t, ST_OK);
          else
            cur[k].open := true;
            cur[k].count := eff_count - s.len;
          endif;
          if !table[t].nodata then
            push_wq(t);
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
    table[t].nodata := (grant_len = 0);
    if grant_len = 0 then
      table[t].count := 1;
    else
      table[t].count := grant_len;
      grant_words := grant_len;
    endif;
    if grant_len = 2 then
      table[t].nlines := 2;
    else
      table[t].nlines := 1;
    endif;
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

  -- next beat from the completer
  send_slot(c0, lookup[0]);
  send_slot(c1, lookup[1]);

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

  update := next_update;
  fwd := next_fwd;
  read_phase := !read_phase;
end;

-- Completer pools after the side event of the cycle.
function current_after(side : 0..SIDE_CODES; t : tag_t) : count_t;
var len : count_t;
begin
  if side >= 1 & side <= ISSUE_CODES then
    if (side - 1) / (MAX_LEN + 1) = t then
      len := (side - 1) % (MAX_LEN + 1);
      if len = 0 then
        return 1;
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
var len : count_t;
var h : tag_t;
begin
  if side = 0 then
    return true;
  elsif side <= ISSUE_CODES then
    t := (side - 1) / (MAX_LEN + 1);
    len := (side - 1) % (MAX_LEN + 1);
    if !(pool[t] | (tag_free_valid & tag_free_tag = t)) | wq_hold then
      return false;
    endif;
    if len = 2 then
      return ring_used + 2 <= RING_LINES;
    endif;
    return ring_used + 1 <= RING_LINES;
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
  return readout_ready();
end;

function inputs_legal(c0 : 0..SLOT_CODES; c1 : 0..SLOT_CODES; side : 0..SIDE_CODES) : boolean;
var t0 : tag_t;
var t1 : tag_t;
var kind0 : 0..KINDS - 1;
var kind1 : 0..KINDS - 1;
var cur : count_t;
var late : count_t;
begin
  if !side_legal(side) then
    return false;
  endif;
  if c0 != 0 then
    t0 := slot_tag(c0);
    kind0 := (c0 - 1) % KINDS;
    cur := current_after(side, t0);
    late := late_after(side, t0);
    if kind0 = KIND_ONE then
      if cur + late = 0 then
        return false;
      endif;
    elsif kind0 = KIND_REST then
      if cur < 2 then
        return false;
      endif;
    elsif cur = 0 then
      return false;
    endif;
  endif;
  if c1 != 0 then
    t1 := slot_tag(c1);
    kind1 := (c1 - 1) % KINDS;
    cur := current_after(side, t1);
    late := late_after(side, t1);
    if c0 != 0 then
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
    if kind1 = KIND_ONE then
      if cur + late = 0 then
        return false;
      endif;
    elsif kind1 = KIND_REST then
      if cur < 2 then
        return false;
      endif;
    elsif cur = 0 then
      return false;
    endif;
  endif;
  return true;
end;

ruleset side : 0..SIDE_CODES; c0 : 0..SLOT_CODES; c1 : 0..SLOT_CODES do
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
  undefine order;
  order_count := 0;
  ring_used := 0;
  readout_lines := 0;
  read_phase := false;
  undefine wq;
  wq_count := 0;
  wq_hold := false;
  tag_free_valid := false;
  undefine tag_free_tag;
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
     & forall t : tag_t do pool[t] & late_rem[t] = 0 end);
