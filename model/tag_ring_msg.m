-- SIZES
const
  NUM_TAGS : 2;
  RING_LINES : 2;
  NP_DEPTH : 1;                  -- fab_s read command entries, fab_s_np_credit
  P_DEPTH : 1;                   -- fab_s posted queue
  C_DEPTH : 1;                   -- fab_s completion queue
  HP_DEPTH : 1;                  -- host write queue, the controller's PH credit
  HOST_TABLE : 2;                -- host read table, the controller's NPH credit
  FABRIC_SLOTS : 1;              -- host reads the fabric takes at once
  CHANNEL : 2;                   -- messages in flight on one link

-- Traffic.  The default is the error configuration: two DMA reads, each
-- answered by one or two completions, UR or CA, or a time-out with late
-- completions, beside a host write and a host read.  The credit
-- configuration (run by model/run.sh) has a third read and a DMA write and
-- leaves out the errors.  The host write configuration has two host writes
-- and two host reads, so that a write can arrive behind the mark of the host
-- write queue ahead of a read's last completion.
  READS : 2;                     -- DMA read commands from the fabric
  DMA_WRITES : 0;
  HOST_WRITES : 1;
  HOST_READS : 1;
  READ_LEN : 2;                  -- a read's count, sent as one or two completions
  ERRORS : true;                 -- UR, CA, time-outs and late completions

-- Planted faults, 0 for the design as planned:
--   1 the fabric sends read commands without fab_s_np_credit
--   2 the gearbox picks read data ahead of a waiting host write
--   3 a fabric completion leaves for ctl_tx ahead of an older DMA write
--   4 no quarantine after a time-out
--   5 the read-out takes any ended read, not the oldest
--   6 the gearbox sends host reads without fab_m_np_credit
--   7 a read's packet starts after its first completion
--   8 read data passes the writes behind any mark, also one placed for a
--     host read alone
--   9 a second read starts at the edge after a read passed a mark
--  10 the assembler places an MRd without waiting for its ring lines
--  11 a read times out while its MRd waits in the read queue
  FAULT : 0;

type
  tag_t : 0..NUM_TAGS - 1;
  read_t : 0..READS - 1;
  handle_t : 0..HOST_TABLE - 1;
  lines_t : 1..RING_LINES;
  count_t : 0..READ_LEN;
  status_t : enum { ST_OK, ST_ERR, ST_TIMEOUT };

  kind_t : enum {
    FS_READ, FS_WRITE, FS_CPL,   -- fab_s
    TX_MRD, TX_MWR, TX_CPLD,     -- ctl_tx
    RX_CPL, RX_MWR, RX_MRD,      -- ctl_rx
    M_WRITE, M_READ, M_DATA      -- fab_m
  };

  msg_t : record
    kind : kind_t;
    tag : tag_t;
    read : read_t;
    lines : lines_t;
    len : count_t;               -- completion length, 0 for UR or CA
    err : boolean;
    handle : handle_t;
    host_read : 0..HOST_READS;
    status : status_t;
    writes_before : 0..DMA_WRITES;   -- DMA writes the fabric sent before it
    host_writes_before : 0..HOST_WRITES;  -- host writes that must go first
  end;

  channel_t : record
    count : 0..CHANNEL;
    entry : array [0..CHANNEL - 1] of msg_t;
  end;

  tag_state_t : enum { T_FREE, T_WAIT, T_OPEN, T_ENDED, T_RETIRED };

  tag_entry_t : record
    state : tag_state_t;
    read : read_t;
    rem : count_t;
    lines : lines_t;
    status : status_t;
    quar : boolean;
    host_writes_before : 0..HOST_WRITES;
  end;

  queued_t : record
    read : read_t;               -- read commands
    lines : lines_t;
    handle : handle_t;           -- completions
    host_read : 0..HOST_READS;
    posted_ahead : 0..P_DEPTH;   -- older DMA writes still queued
    writes_before : 0..DMA_WRITES;
  end;

  emit_t : enum { E_NONE, E_WRITE, E_HOST_READ, E_DATA };

  slot_read_t : record           -- a read whose lines are in the gearbox
    read : read_t;
    lines : lines_t;
    len : count_t;
    status : status_t;
    host_writes_before : 0..HOST_WRITES;
  end;

  -- registers that change at a clk_fab edge
  edge_t : record
    hp_pop : boolean;            -- gearbox took a host write word
    hn_pop : boolean;            -- gearbox took a host read
    hold_request : boolean;
    hold_read : boolean;
    read_started : boolean;
    host_read_last : boolean;
    hp_valid : boolean;          -- shown by the host write queue
    hp_next_valid : boolean;
    hp_block : boolean;
    hp_marked : boolean;
    hn_valid : boolean;          -- shown by the host read queue
    mark_active : boolean;
    mark_read : boolean;
    mark_count : 0..HP_DEPTH;
    writes_seen : 0..HOST_WRITES;  -- host writes queued before the edge
  end;

  host_read_state_t : enum { H_IDLE, H_QUEUED, H_PACKET, H_FABRIC, H_ANSWERED, H_CPL };

  host_request_t : record
    valid : boolean;
    read : read_t;
    rem : count_t;
    late : boolean;              -- its read timed out in the bridge
  end;

var
-- LINKS
  fab_s : channel_t;
  ctl_tx : channel_t;
  ctl_rx : channel_t;
  fab_m_valid : boolean;
  fab_m : msg_t;

-- SPLITTER AND TRANSMIT QUEUES
  p_queue : array [0..P_DEPTH - 1] of queued_t;
  p_count : 0..P_DEPTH;
  np_queue : array [0..NP_DEPTH - 1] of queued_t;
  np_count : 0..NP_DEPTH;
  c_queue : array [0..C_DEPTH - 1] of queued_t;
  c_count : 0..C_DEPTH;
  tx_posted_credit : 0..1;      -- non-posted and completion credit never run out here

-- ASSEMBLER READ QUEUE, ONE MRD
  rq_valid : boolean;
  rq_tag : tag_t;
  rq_writes_before : 0..DMA_WRITES;

-- TAGS, RING AND READ-OUT
  tags : array [tag_t] of tag_entry_t;
  order : array [0..NUM_TAGS - 1] of tag_t;
  order_count : 0..NUM_TAGS;
  ring_used : 0..2 * RING_LINES;   -- wide enough for an overfill to reach its check

-- RECEIVE SIDE AND GEARBOX
  hp_count : 0..HP_DEPTH;
  hp_index : array [0..HP_DEPTH - 1] of 0..HOST_WRITES;
  hn : array [0..HOST_TABLE - 1] of handle_t;
  hn_posted_ahead : array [0..HOST_TABLE - 1] of 0..HP_DEPTH;
  hn_writes_before : array [0..HOST_TABLE - 1] of 0..HOST_WRITES;
  hn_count : 0..HOST_TABLE;
  host_table : array [handle_t] of host_read_state_t;
  host_table_read : array [handle_t] of 0..HOST_READS;
  host_writes_received : 0..HOST_WRITES;
  fab_m_credit : 0..FABRIC_SLOTS;
  slots : array [0..RING_LINES - 1] of slot_read_t;
  slot_count : 0..RING_LINES;
  edge : edge_t;

-- FABRIC
  reads_sent : 0..READS;
  np_credit : 0..NP_DEPTH;
  dma_writes_sent : 0..DMA_WRITES;
  next_read_data : 0..READS;
  host_writes_seen : 0..HOST_WRITES;
  fabric_credits_out : 0..FABRIC_SLOTS;
  fabric_slots_busy : 0..FABRIC_SLOTS;

-- CONTROLLER AND HOST
  host_req : array [tag_t] of host_request_t;
  read_outcome_err : array [read_t] of boolean;
  read_outcome_timeout : array [read_t] of boolean;
  dma_writes_seen : 0..DMA_WRITES;
  host_writes_issued : 0..HOST_WRITES;
  host_write_pending : boolean;
  ph_credit : 0..HP_DEPTH;
  host_reads_sent : 0..HOST_READS;
  host_reads_open : array [0..HOST_READS] of boolean;
  nph_credit : 0..HOST_TABLE;

-- FUNCTIONS

procedure clear_msg(var m : msg_t);
begin
  undefine m;
end;

procedure push(var c : channel_t; m : msg_t);
begin
  assert c.count < CHANNEL "link overfilled";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c : channel_t);
begin
  for i : 0..CHANNEL - 2 do
    if i + 1 < c.count then
      c.entry[i] := c.entry[i + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.entry[c.count];
end;

procedure clear_tag(t : tag_t);
begin
  tags[t].state := T_FREE;
  undefine tags[t].read;
  undefine tags[t].rem;
  undefine tags[t].lines;
  undefine tags[t].status;
  undefine tags[t].host_writes_before;
end;

procedure pop_order(i : 0..NUM_TAGS - 1);
begin
  for j : 0..NUM_TAGS - 2 do
    if j >= i & j + 1 < order_count then
      order[j] := order[j + 1];
    endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
end;

function ended(t : tag_t) : boolean;
begin
  if FAULT = 7 & tags[t].state = T_OPEN then
    return tags[t].rem < READ_LEN;
  endif;
  return tags[t].state = T_ENDED;
end;

-- A DMA write leaving the posted queue lets the commands behind it move.
procedure posted_left();
begin
  for i : 0..NP_DEPTH - 1 do
    if i < np_count then
      if np_queue[i].posted_ahead > 0 then
        np_queue[i].posted_ahead := np_queue[i].posted_ahead - 1;
      endif;
    endif;
  endfor;
  for i : 0..C_DEPTH - 1 do
    if i < c_count then
      if c_queue[i].posted_ahead > 0 then
        c_queue[i].posted_ahead := c_queue[i].posted_ahead - 1;
      endif;
    endif;
  endfor;
  for i : 0..P_DEPTH - 1 do
    if i + 1 < p_count then
      p_queue[i] := p_queue[i + 1];
    endif;
  endfor;
  p_count := p_count - 1;
  undefine p_queue[p_count];
end;

-- The fabric holds fab_m_tready low while a completion that it sent for a
-- host read has not yet been taken from fab_s.
function fabric_holds() : boolean;
begin
  for i : 0..CHANNEL - 1 do
    if i < fab_s.count then
      if fab_s.entry[i].kind = FS_CPL then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function take_count() : 0..1;
begin
  if edge.hp_pop then
    return 1;
  endif;
  return 0;
end;

function all_done() : boolean;
begin
  return reads_sent = READS & next_read_data = READS
    & dma_writes_seen = DMA_WRITES
    & host_writes_seen = HOST_WRITES & !host_write_pending
    & host_reads_sent = HOST_READS
    & (forall k : 0..HOST_READS do !host_reads_open[k] end)
    & (forall t : tag_t do tags[t].state = T_FREE & !tags[t].quar & !host_req[t].valid end)
    & fab_s.count = 0 & ctl_tx.count = 0 & ctl_rx.count = 0 & !fab_m_valid
    & !rq_valid & slot_count = 0 & hp_count = 0;
end;

-- FABRIC

ruleset lines : lines_t do
  rule "fabric sends a read command"
    reads_sent < READS & fab_s.count < CHANNEL & (np_credit > 0 | FAULT = 1)
  ==>
  var m : msg_t;
  begin
    clear_msg(m);
    m.kind := FS_READ;
    m.read := reads_sent;
    m.lines := lines;
    m.writes_before := dma_writes_sent;
    push(fab_s, m);
    reads_sent := reads_sent + 1;
    if FAULT != 1 then
      np_credit := np_credit - 1;
    endif;
  end;
end;

rule "fabric sends a DMA write"
  dma_writes_sent < DMA_WRITES & fab_s.count < CHANNEL
==>
var m : msg_t;
begin
  clear_msg(m);
  m.kind := FS_WRITE;
  m.writes_before := dma_writes_sent;
  push(fab_s, m);
  dma_writes_sent := dma_writes_sent + 1;
end;

ruleset h : handle_t do
  rule "fabric answers a host read"
    host_table[h] = H_FABRIC & fab_s.count < CHANNEL
  ==>
  var m : msg_t;
  begin
    clear_msg(m);
    m.kind := FS_CPL;
    m.handle := h;
    m.host_read := host_table_read[h];
    m.writes_before := dma_writes_sent;
    push(fab_s, m);
    host_table[h] := H_ANSWERED;
  end;
end;

rule "fabric grants fab_m_np_credit"
  fabric_credits_out + fabric_slots_busy < FABRIC_SLOTS
==>
begin
  fabric_credits_out := fabric_credits_out + 1;
  fab_m_credit := fab_m_credit + 1;
end;

rule "fabric takes a fab_m packet"
  fab_m_valid & !fabric_holds()
==>
var t : tag_t;
begin
  switch fab_m.kind
  case M_WRITE:
    assert fab_m.host_writes_before = host_writes_seen "host write out of order on fab_m";
    host_writes_seen := host_writes_seen + 1;
  case M_READ:
    assert host_writes_seen >= fab_m.host_writes_before "host read passed an earlier host write";
    if fabric_credits_out = 0 then
      error "host read on fab_m without fab_m_np_credit";
    endif;
    fabric_credits_out := fabric_credits_out - 1;
    fabric_slots_busy := fabric_slots_busy + 1;
    if host_table[fab_m.handle] != H_PACKET then
      error "host read on fab_m that the bridge does not hold";
    endif;
    host_table[fab_m.handle] := H_FABRIC;
  case M_DATA:
    assert fab_m.read = next_read_data "read data out of request order";
    assert host_writes_seen >= fab_m.host_writes_before "read data passed an earlier host write";
    if fab_m.status = ST_OK then
      assert !read_outcome_err[fab_m.read] & !read_outcome_timeout[fab_m.read] "read data sent OK after an error";
      assert fab_m.len = READ_LEN "read data sent before all of its completions";
    elsif fab_m.status = ST_ERR then
      assert read_outcome_err[fab_m.read] "UR or CA status that the controller never sent";
    else
      assert read_outcome_timeout[fab_m.read] "time-out status without a time-out";
    endif;
    read_outcome_err[fab_m.read] := false;
    read_outcome_timeout[fab_m.read] := false;
    next_read_data := next_read_data + 1;
    ring_used := ring_used - fab_m.lines;
  else
    error "unexpected packet on fab_m";
  endswitch;
  fab_m_valid := false;
  clear_msg(fab_m);
end;

-- BRIDGE, FAB_S INTAKE

rule "bridge takes the fab_s head"
  fab_s.count > 0
  & (fab_s.entry[0].kind != FS_READ | np_count < NP_DEPTH)
  & (fab_s.entry[0].kind != FS_WRITE | p_count < P_DEPTH)
  & (fab_s.entry[0].kind != FS_CPL | c_count < C_DEPTH)
==>
var m : msg_t;
var q : queued_t;
begin
  m := fab_s.entry[0];
  pop(fab_s);
  undefine q;
  switch m.kind
  case FS_READ:
    q.read := m.read;
    q.lines := m.lines;
    q.posted_ahead := p_count;
    q.writes_before := m.writes_before;
    np_queue[np_count] := q;
    np_count := np_count + 1;
  case FS_WRITE:
    q.writes_before := m.writes_before;
    p_queue[p_count] := q;
    p_count := p_count + 1;
  case FS_CPL:
    if host_table[m.handle] != H_ANSWERED then
      error "fabric completion for a host read that is not out";
    endif;
    host_table[m.handle] := H_CPL;
    fabric_slots_busy := fabric_slots_busy - 1;
    q.handle := m.handle;
    q.host_read := m.host_read;
    q.posted_ahead := p_count;
    q.writes_before := m.writes_before;
    c_queue[c_count] := q;
    c_count := c_count + 1;
  else
    error "unexpected packet on fab_s";
  endswitch;
end;

-- BRIDGE, TRANSMIT ARBITER

-- The grant takes a tag and the non-posted credit and moves the MRd into
-- the assembler's read queue, which must be empty.  The tag's entry gets the
-- line count here, but the lines are reserved only at the placement.
ruleset t : tag_t do
  rule "arbiter grants a read into the empty read queue"
    np_count > 0 & np_queue[0].posted_ahead = 0 & !rq_valid
    & tags[t].state = T_FREE & !tags[t].quar
    & (forall u : tag_t do u < t -> !(tags[u].state = T_FREE & !tags[u].quar) end)
  ==>
  begin
    tags[t].state := T_WAIT;
    tags[t].read := np_queue[0].read;
    tags[t].rem := READ_LEN;
    tags[t].lines := np_queue[0].lines;
    tags[t].status := ST_OK;
    undefine tags[t].host_writes_before;
    order[order_count] := t;
    order_count := order_count + 1;

    rq_valid := true;
    rq_tag := t;
    rq_writes_before := np_queue[0].writes_before;

    for i : 0..NP_DEPTH - 1 do
      if i + 1 < np_count then
        np_queue[i] := np_queue[i + 1];
      endif;
    endfor;
    np_count := np_count - 1;
    undefine np_queue[np_count];
    if FAULT != 1 then
      np_credit := np_credit + 1;
    endif;
  end;
end;

-- DMA writes and completions pass the MRd while it waits here.
rule "assembler places the MRd, reserving its lines"
  rq_valid
  & (ring_used + tags[rq_tag].lines <= RING_LINES | FAULT = 10)
  & ctl_tx.count < CHANNEL
==>
var m : msg_t;
begin
  tags[rq_tag].state := T_OPEN;
  ring_used := ring_used + tags[rq_tag].lines;

  clear_msg(m);
  m.kind := TX_MRD;
  m.tag := rq_tag;
  m.read := tags[rq_tag].read;
  m.writes_before := rq_writes_before;
  push(ctl_tx, m);

  rq_valid := false;
  undefine rq_tag;
  undefine rq_writes_before;
end;

rule "transmit sends a DMA write"
  p_count > 0 & tx_posted_credit > 0 & ctl_tx.count < CHANNEL
==>
var m : msg_t;
begin
  clear_msg(m);
  m.kind := TX_MWR;
  m.writes_before := p_queue[0].writes_before;
  push(ctl_tx, m);
  tx_posted_credit := 0;
  posted_left();
end;

rule "transmit sends a completion for a host read"
  c_count > 0 & (c_queue[0].posted_ahead = 0 | FAULT = 3)
  & ctl_tx.count < CHANNEL
==>
var m : msg_t;
begin
  clear_msg(m);
  m.kind := TX_CPLD;
  m.handle := c_queue[0].handle;
  m.host_read := c_queue[0].host_read;
  m.writes_before := c_queue[0].writes_before;
  push(ctl_tx, m);
  cover "completion passes a read that waits" ERRORS | np_count > 0;
  cover "completion passes a read waiting in the read queue" ERRORS | rq_valid;
  host_table[c_queue[0].handle] := H_IDLE;
  undefine host_table_read[c_queue[0].handle];
  nph_credit := nph_credit + 1;
  for i : 0..C_DEPTH - 1 do
    if i + 1 < c_count then
      c_queue[i] := c_queue[i + 1];
    endif;
  endfor;
  c_count := c_count - 1;
  undefine c_queue[c_count];
end;

-- BRIDGE, RECEIVE AND TAG CHECK

rule "bridge takes the ctl_rx head"
  ctl_rx.count > 0
==>
var m : msg_t;
var t : tag_t;
var found : boolean;
begin
  m := ctl_rx.entry[0];
  pop(ctl_rx);
  switch m.kind
  case RX_CPL:
    t := m.tag;
    if tags[t].state = T_OPEN & !tags[t].quar then
      if tags[t].read != m.read then
        error "completion taken for a read that does not own the tag";
      endif;
      if m.err then
        tags[t].state := T_ENDED;
        tags[t].status := ST_ERR;
        undefine tags[t].rem;
        tags[t].host_writes_before := host_writes_received;
      else
        assert m.len <= tags[t].rem "remaining count underflow";
        tags[t].rem := tags[t].rem - m.len;
        if tags[t].rem = 0 then
          tags[t].state := T_ENDED;
          undefine tags[t].rem;
          tags[t].host_writes_before := host_writes_received;
        endif;
      endif;
    elsif tags[t].quar then
      -- late completion of a timed-out read, dropped and counted
    else
      error "completion for a tag with no open read";
    endif;
  case RX_MWR:
    if hp_count = HP_DEPTH then
      error "host write without a free entry";
    endif;
    hp_index[hp_count] := host_writes_received;
    hp_count := hp_count + 1;
    host_writes_received := host_writes_received + 1;
  case RX_MRD:
    found := false;
    for h : handle_t do
      if !found & host_table[h] = H_IDLE then
        found := true;
        host_table[h] := H_QUEUED;
        host_table_read[h] := m.host_read;
        hn[hn_count] := h;
        hn_posted_ahead[hn_count] := hp_count;
        hn_writes_before[hn_count] := host_writes_received;
        hn_count := hn_count + 1;
      endif;
    endfor;
    if !found then
      error "host read without a free table entry";
    endif;
  else
    error "unexpected TLP on ctl_rx";
  endswitch;
end;

ruleset t : tag_t do
  -- The time-out is far longer than the MRd's stay in ctl_tx.  It counts
  -- from the placement, so a read in the read queue never times out.
  rule "time-out of an open read"
    ERRORS & (tags[t].state = T_OPEN | (FAULT = 11 & tags[t].state = T_WAIT)) & !tags[t].quar
    & !(exists i : 0..CHANNEL - 1 do
          i < ctl_tx.count & ctl_tx.entry[i].kind = TX_MRD & ctl_tx.entry[i].tag = t
        end)
  ==>
  begin
    tags[t].state := T_ENDED;
    tags[t].status := ST_TIMEOUT;
    undefine tags[t].rem;
    tags[t].host_writes_before := host_writes_received;
    tags[t].quar := (FAULT != 4);
    read_outcome_timeout[tags[t].read] := true;
    if host_req[t].valid then
      host_req[t].late := true;
    endif;
  end;

  -- The controller's late window closes with the quarantine.
  rule "end of a quarantine"
    (tags[t].quar | (FAULT = 4 & host_req[t].valid & host_req[t].late))
    & !(exists i : 0..CHANNEL - 1 do
          i < ctl_rx.count & ctl_rx.entry[i].kind = RX_CPL & ctl_rx.entry[i].tag = t
        end)
  ==>
  begin
    tags[t].quar := false;
    if tags[t].state = T_RETIRED then
      clear_tag(t);
    endif;
    if host_req[t].valid & host_req[t].late then
      undefine host_req[t];
      host_req[t].valid := false;
    endif;
  end;
end;

-- READ-OUT

-- The oldest ended read moves into the gearbox's line slots.  Its ring lines
-- stay reserved until the fabric takes its packet.  A host write that arrived
-- before the read's last completion is queued at least five clk_tl cycles
-- before the read's first line reaches the gearbox, so a clk_fab edge has
-- seen it by then.
function writes_queued_before(t : tag_t) : boolean;
begin
  if tags[t].state = T_OPEN | tags[t].state = T_WAIT then
    return edge.writes_seen = host_writes_received;
  endif;
  return edge.writes_seen >= tags[t].host_writes_before;
end;

ruleset i : 0..NUM_TAGS - 1 do
  rule "read-out moves a read into the line slots"
    (i = 0 | FAULT = 5) & i < order_count & slot_count < RING_LINES
    & ended(order[i]) & writes_queued_before(order[i])
  ==>
  var t : tag_t;
  var r : slot_read_t;
  begin
    t := order[i];
    undefine r;
    r.read := tags[t].read;
    r.lines := tags[t].lines;
    if tags[t].state = T_OPEN then
      r.status := ST_OK;
      r.len := READ_LEN - tags[t].rem;
      r.host_writes_before := host_writes_received;
    else
      r.status := tags[t].status;
      if tags[t].status = ST_OK then
        r.len := READ_LEN;
      endif;
      r.host_writes_before := tags[t].host_writes_before;
    endif;
    assert r.status != ST_OK | r.len = READ_LEN "read data sent before all of its completions";
    slots[slot_count] := r;
    slot_count := slot_count + 1;
    pop_order(i);
    if tags[t].quar then
      tags[t].state := T_RETIRED;
      undefine tags[t].read;
      undefine tags[t].rem;
      undefine tags[t].lines;
      undefine tags[t].status;
      undefine tags[t].host_writes_before;
    else
      clear_tag(t);
    endif;
  end;
end;

-- GEARBOX AND HOST QUEUES AT A CLK_FAB EDGE

-- After a take the queue still shows the word just taken as its head, so the
-- gearbox looks at the word behind it.
function hp_visible() : boolean;
begin
  if edge.hp_pop then
    return edge.hp_next_valid;
  endif;
  return edge.hp_valid;
end;

function hn_visible() : boolean;
begin
  return edge.hn_valid & !edge.hn_pop & (fab_m_credit > 0 | FAULT = 6);
end;

function read_ready() : boolean;
begin
  return slot_count > 0 & !edge.hp_block
    & (!(edge.hp_marked & edge.read_started) | FAULT = 9);
end;

-- Packet boundary: host write words, then host reads and read data in turn.
-- Every packet is one beat here.
function gb_emit() : emit_t;
begin
  if fab_m_valid then
    return E_NONE;
  endif;
  if FAULT = 2 & slot_count > 0 then
    return E_DATA;
  endif;
  if hp_visible() then
    return E_WRITE;
  endif;
  if hn_visible() & !(read_ready() & edge.host_read_last) then
    return E_HOST_READ;
  endif;
  if read_ready() then
    return E_DATA;
  endif;
  return E_NONE;
end;

-- Registers after the edge, from the values before it.  The queues act in
-- the clk_tl cycle that closes on the edge, with the gearbox's registers of
-- the clk_fab cycle that ends there.
procedure edge_next(var n : edge_t);
var e : emit_t;
var read_start : boolean;
var take : 0..1;
var open : 0..HP_DEPTH;
begin
  e := gb_emit();
  read_start := (e = E_DATA);
  n.hp_pop := (e = E_WRITE);
  n.hn_pop := (e = E_HOST_READ);
  n.hold_request := (hn_visible() | slot_count > 0) & !read_start & e != E_HOST_READ;
  n.hold_read := slot_count > 0 & !read_start;
  n.read_started := read_start;
  n.host_read_last := (e = E_HOST_READ) | (edge.host_read_last & !read_start);

  -- tail mark
  take := 0;
  if edge.hp_pop then
    take := 1;
  endif;
  open := hp_count - take;
  n.mark_active := edge.mark_active;
  n.mark_read := edge.mark_read;
  n.mark_count := edge.mark_count;
  if edge.mark_count > 0 then
    n.mark_count := edge.mark_count - take;
  endif;
  if !edge.mark_active & edge.hold_request then
    n.mark_active := true;
    n.mark_read := edge.hold_read;
    n.mark_count := open;
  elsif edge.mark_active
        & !((edge.mark_read & edge.hold_read) | (!edge.mark_read & edge.hold_request)) then
    n.mark_active := false;
  endif;
  if !n.mark_active then
    n.mark_read := false;
    n.mark_count := 0;
  endif;

  -- shown words and the block
  n.hp_valid := open >= 1 & (!n.mark_active | n.mark_count >= 1);
  n.hp_next_valid := open >= 2 & (!n.mark_active | n.mark_count >= 2);
  if n.mark_active & (n.mark_read | FAULT = 8) then
    n.hp_block := n.mark_count != 0;
  else
    n.hp_block := open != 0;
  endif;
  n.hp_marked := n.mark_active & n.mark_read;

  -- a host read is shown once every older host write has been taken
  if e = E_HOST_READ | hn_count = 0 then
    n.hn_valid := false;
  else
    n.hn_valid := hn_posted_ahead[0] = 0;
  endif;
  n.writes_seen := host_writes_received;
end;

function edge_moves() : boolean;
var n : edge_t;
begin
  edge_next(n);
  return n.hp_pop != edge.hp_pop | n.hn_pop != edge.hn_pop
    | n.hold_request != edge.hold_request | n.hold_read != edge.hold_read
    | n.read_started != edge.read_started | n.host_read_last != edge.host_read_last
    | n.hp_valid != edge.hp_valid | n.hp_next_valid != edge.hp_next_valid
    | n.hp_block != edge.hp_block | n.hp_marked != edge.hp_marked
    | n.hn_valid != edge.hn_valid | n.mark_active != edge.mark_active
    | n.mark_read != edge.mark_read | n.mark_count != edge.mark_count
    | n.writes_seen != edge.writes_seen;
end;

-- An edge that changes nothing is left out, so that a stuck state is seen.
rule "clk_fab edge"
  gb_emit() != E_NONE | edge_moves()
==>
var n : edge_t;
var e : emit_t;
var passing : boolean;
begin
  e := gb_emit();
  edge_next(n);
  passing := hp_count > take_count();

  switch e
  case E_WRITE:
    clear_msg(fab_m);
    fab_m.kind := M_WRITE;
    if edge.hp_pop then
      assert hp_count >= 2 "host write word shown that the queue does not hold";
      fab_m.host_writes_before := hp_index[1];
    else
      assert hp_count >= 1 "host write word shown that the queue does not hold";
      fab_m.host_writes_before := hp_index[0];
    endif;
    fab_m_valid := true;
    cover "host write passes a host read that waits for credit" ERRORS | (hn_count > 0 & fab_m_credit = 0);
  case E_HOST_READ:
    cover "host read goes on its turn beside read data that may go" HOST_WRITES < 2 | read_ready();
    clear_msg(fab_m);
    fab_m.kind := M_READ;
    fab_m.handle := hn[0];
    fab_m.host_writes_before := hn_writes_before[0];
    if fab_m_credit > 0 then
      fab_m_credit := fab_m_credit - 1;
    endif;
    host_table[hn[0]] := H_PACKET;
    for j : 0..HOST_TABLE - 2 do
      if j + 1 < hn_count then
        hn[j] := hn[j + 1];
        hn_posted_ahead[j] := hn_posted_ahead[j + 1];
        hn_writes_before[j] := hn_writes_before[j + 1];
      endif;
    endfor;
    hn_count := hn_count - 1;
    undefine hn[hn_count];
    undefine hn_posted_ahead[hn_count];
    undefine hn_writes_before[hn_count];
    fab_m_valid := true;
  case E_DATA:
    cover "read data passes a host read that waits for credit" ERRORS | hn_count > 0;
    cover "read data passes the writes behind its own mark" HOST_WRITES < 2 | (edge.hp_marked & passing);
    cover "read data goes on its turn beside a host read" HOST_READS < 2 | hn_visible();
    clear_msg(fab_m);
    fab_m.kind := M_DATA;
    fab_m.read := slots[0].read;
    fab_m.lines := slots[0].lines;
    fab_m.status := slots[0].status;
    if slots[0].status = ST_OK then
      fab_m.len := slots[0].len;
    endif;
    fab_m.host_writes_before := slots[0].host_writes_before;
    for j : 0..RING_LINES - 2 do
      if j + 1 < slot_count then
        slots[j] := slots[j + 1];
      endif;
    endfor;
    slot_count := slot_count - 1;
    undefine slots[slot_count];
    fab_m_valid := true;
  else
  endswitch;

  -- the take of the previous edge is counted now
  if edge.hp_pop then
    for j : 0..HP_DEPTH - 1 do
      if j + 1 < hp_count then
        hp_index[j] := hp_index[j + 1];
      endif;
    endfor;
    hp_count := hp_count - 1;
    undefine hp_index[hp_count];
    for j : 0..HOST_TABLE - 1 do
      if j < hn_count then
        if hn_posted_ahead[j] > 0 then
          hn_posted_ahead[j] := hn_posted_ahead[j] - 1;
        endif;
      endif;
    endfor;
    ph_credit := ph_credit + 1;
  endif;

  edge := n;
end;

-- CONTROLLER AND HOST

rule "controller takes the ctl_tx head"
  ctl_tx.count > 0
==>
var m : msg_t;
begin
  m := ctl_tx.entry[0];
  pop(ctl_tx);
  switch m.kind
  case TX_MRD:
    assert dma_writes_seen >= m.writes_before "read request passed an earlier DMA write";
    cover "DMA write passes an earlier read" ERRORS | DMA_WRITES = 0 | dma_writes_seen > m.writes_before;
    if host_req[m.tag].valid then
      error "MRd reuses a tag that the controller still owes completions for";
    endif;
    host_req[m.tag].valid := true;
    host_req[m.tag].read := m.read;
    host_req[m.tag].rem := READ_LEN;
    host_req[m.tag].late := false;
  case TX_MWR:
    assert m.writes_before = dma_writes_seen "DMA write out of order on ctl_tx";
    dma_writes_seen := dma_writes_seen + 1;
  case TX_CPLD:
    assert dma_writes_seen >= m.writes_before "completion passed an earlier DMA write";
    if !host_reads_open[m.host_read] then
      error "completion for a host read that is not open";
    endif;
    host_reads_open[m.host_read] := false;
  else
    error "unexpected TLP on ctl_tx";
  endswitch;
end;

rule "controller grants a posted credit"
  tx_posted_credit = 0
==>
begin
  tx_posted_credit := 1;
end;

-- Completions on ctl_rx: one DW, the rest, or UR or CA.  A completion may not
-- pass a host write that the controller has already issued.
ruleset t : tag_t; choice : 0..2 do
  rule "controller sends a completion"
    host_req[t].valid & !host_write_pending & ctl_rx.count < CHANNEL
    & host_req[t].rem > 0 & (choice != 1 | host_req[t].rem >= 2)
    & (choice != 2 | ERRORS)
  ==>
  var m : msg_t;
  begin
    clear_msg(m);
    m.kind := RX_CPL;
    m.tag := t;
    m.read := host_req[t].read;
    m.err := (choice = 2);
    if choice = 0 then
      m.len := host_req[t].rem;
    elsif choice = 1 then
      m.len := 1;
    else
      m.len := 0;
    endif;
    push(ctl_rx, m);
    if !host_req[t].late & choice = 2 then
      read_outcome_err[host_req[t].read] := true;
    endif;
    if choice = 1 then
      host_req[t].rem := host_req[t].rem - 1;
    else
      host_req[t].rem := 0;
    endif;
    if host_req[t].rem = 0 & !host_req[t].late then
      undefine host_req[t];
      host_req[t].valid := false;
    endif;
  end;
end;

rule "controller issues a host write"
  host_writes_issued < HOST_WRITES & !host_write_pending
==>
begin
  host_write_pending := true;
end;

rule "controller sends its host write"
  host_write_pending & ph_credit > 0 & ctl_rx.count < CHANNEL
==>
var m : msg_t;
begin
  clear_msg(m);
  m.kind := RX_MWR;
  push(ctl_rx, m);
  ph_credit := ph_credit - 1;
  host_write_pending := false;
  host_writes_issued := host_writes_issued + 1;
end;

rule "controller sends a host read"
  host_reads_sent < HOST_READS & nph_credit > 0 & !host_write_pending
  & ctl_rx.count < CHANNEL
==>
var m : msg_t;
begin
  clear_msg(m);
  m.kind := RX_MRD;
  m.host_read := host_reads_sent;
  push(ctl_rx, m);
  nph_credit := nph_credit - 1;
  host_reads_open[host_reads_sent] := true;
  host_reads_sent := host_reads_sent + 1;
end;

rule "everything finished"
  all_done()
==>
begin
end;

startstate
begin
  undefine fab_s;
  fab_s.count := 0;
  undefine ctl_tx;
  ctl_tx.count := 0;
  undefine ctl_rx;
  ctl_rx.count := 0;
  fab_m_valid := false;
  undefine fab_m;

  undefine p_queue;
  p_count := 0;
  undefine np_queue;
  np_count := 0;
  undefine c_queue;
  c_count := 0;
  tx_posted_credit := 0;
  rq_valid := false;
  undefine rq_tag;
  undefine rq_writes_before;

  for t : tag_t do
    clear_tag(t);
    tags[t].quar := false;
    undefine host_req[t];
    host_req[t].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  ring_used := 0;

  hp_count := 0;
  undefine hp_index;
  undefine hn;
  undefine hn_posted_ahead;
  undefine hn_writes_before;
  hn_count := 0;
  for h : handle_t do
    host_table[h] := H_IDLE;
  endfor;
  undefine host_table_read;
  host_writes_received := 0;
  fab_m_credit := 0;
  undefine slots;
  slot_count := 0;
  edge.hp_pop := false;
  edge.hn_pop := false;
  edge.hold_request := false;
  edge.hold_read := false;
  edge.read_started := false;
  edge.host_read_last := false;
  edge.hp_valid := false;
  edge.hp_next_valid := false;
  edge.hp_block := false;
  edge.hp_marked := false;
  edge.hn_valid := false;
  edge.mark_active := false;
  edge.mark_read := false;
  edge.mark_count := 0;
  edge.writes_seen := 0;

  reads_sent := 0;
  np_credit := NP_DEPTH;
  dma_writes_sent := 0;
  next_read_data := 0;
  host_writes_seen := 0;
  fabric_credits_out := 0;
  fabric_slots_busy := 0;

  for r : read_t do
    read_outcome_err[r] := false;
    read_outcome_timeout[r] := false;
  endfor;
  dma_writes_seen := 0;
  host_writes_issued := 0;
  host_write_pending := false;
  ph_credit := HP_DEPTH;
  host_reads_sent := 0;
  for k : 0..HOST_READS do
    host_reads_open[k] := false;
  endfor;
  nph_credit := HOST_TABLE;
end;

-- CHECKS

invariant "ring overfilled"
  ring_used <= RING_LINES;

function lines_owned() : 0..(NUM_TAGS + RING_LINES + 1) * RING_LINES;
var lines : 0..(NUM_TAGS + RING_LINES + 1) * RING_LINES;
begin
  lines := 0;
  -- a read whose MRd is in the read queue owns none yet
  for t : tag_t do
    if (tags[t].state = T_OPEN | tags[t].state = T_ENDED) & !(rq_valid & rq_tag = t) then
      lines := lines + tags[t].lines;
    endif;
  endfor;
  if fab_m_valid then
    if fab_m.kind = M_DATA then
      lines := lines + fab_m.lines;
    endif;
  endif;
  for j : 0..RING_LINES - 1 do
    if j < slot_count then
      lines := lines + slots[j].lines;
    endif;
  endfor;
  return lines;
end;

invariant "ring line without exactly one owner"
  lines_owned() = ring_used;

invariant "read ended while its MRd waits in the read queue"
  !rq_valid | tags[rq_tag].state = T_WAIT;

invariant "tag held by two reads"
  forall t : tag_t do
    forall u : tag_t do
      (t != u & tags[t].state != T_FREE & tags[t].state != T_RETIRED
       & tags[u].state != T_FREE & tags[u].state != T_RETIRED)
      -> tags[t].read != tags[u].read
    end
  end;

cover "ring full while a read command waits"
  ring_used = RING_LINES & np_count > 0;
cover "MRd waits in the read queue for ring lines"
  rq_valid & ring_used + tags[rq_tag].lines > RING_LINES;
cover "late completion on its way to a quarantined tag"
  !ERRORS | exists i : 0..CHANNEL - 1 do
    i < ctl_rx.count & ctl_rx.entry[i].kind = RX_CPL & tags[ctl_rx.entry[i].tag].quar
  end;
cover "two reads open at once"
  exists t : tag_t do
    exists u : tag_t do
      t != u & tags[t].state = T_OPEN & tags[u].state = T_OPEN
    end
  end;
cover "read ended by UR or CA"
  !ERRORS | exists t : tag_t do tags[t].state = T_ENDED & tags[t].status = ST_ERR end;
cover "timed-out read retired while in quarantine"
  !ERRORS | exists t : tag_t do tags[t].state = T_RETIRED end;
cover "fabric holds fab_m with read data waiting"
  ERRORS | (fab_m_valid & fab_m.kind = M_DATA & fabric_holds());
cover "read data waits under a mark placed for a host read alone"
  HOST_WRITES < 2 | (edge.mark_active & !edge.mark_read & slot_count > 0 & hp_count > 0);
cover "second read held for one edge after a read passed a mark"
  HOST_WRITES < 2 | (slot_count > 0 & edge.hp_marked & edge.read_started & !edge.hp_block & !fab_m_valid);
cover "read waits behind a DMA write that waits for credit"
  ERRORS | DMA_WRITES = 0 | (p_count > 0 & tx_posted_credit = 0 & np_count > 0 & np_queue[0].posted_ahead > 0);
