// Ring read-out realigner and fab_m packet builder on clk_fab.
module brg_gearbox
  import brg_pkg::*;
(
  input  logic                clk,            // gearbox region of clk_fab
  input  logic                rst,            // rst_fab
  input  logic                tl_rst_fab,

  // Ring read-out
  input  logic                rl_valid,
  input  logic [511:0]        ring_rdata,
  input  logic                rl_first,
  input  logic                rl_last,
  input  logic [XFER_W-1:0]   rl_xfer,
  input  logic [OFFSET_W-1:0] rl_offset,
  input  logic [LEN_W-1:0]    rl_len,
  input  logic [5:0]          rl_addr,
  input  logic [2:0]          rl_status,
  input  logic                rl_nodata,
  output logic                gb_line_pop,

  // Host writes
  input  logic                hp_valid,
  input  logic [63:0]         hp_addr,
  input  logic [LEN_W-1:0]    hp_len,
  input  logic [511:0]        hp_data,
  input  logic [63:0]         hp_keep,
  input  logic                hp_word_last,
  input  logic                hp_next_valid,
  input  logic [63:0]         hp_next_addr,
  input  logic [LEN_W-1:0]    hp_next_len,
  input  logic [511:0]        hp_next_data,
  input  logic [63:0]         hp_next_keep,
  input  logic                hp_next_word_last,
  input  logic                hp_block,
  input  logic                hp_marked,
  output logic                hp_pop,
  output logic                hold_request,
  output logic                hold_read,

  // Host reads
  input  logic                hn_valid,
  input  logic [63:0]         hn_addr,
  input  logic [LEN_W-1:0]    hn_len,
  input  logic [2:0]          hn_handle,
  output logic                hn_pop,
  input  logic                np_grant,

  // Beats to the fab_m port
  output logic                gbm_valid,
  output logic [511:0]        gbm_data,
  output logic [63:0]         gbm_keep,
  output logic [127:0]        gbm_user,
  output logic                gbm_last,
  input  logic                gbm_ready,

  output logic                gb_clk_req
);

  localparam int SLOT_W = $clog2(GB_LINES);      // GB_LINES is a power of two, pointers wrap
  localparam int COUNT_W = $clog2(GB_LINES + 1);
  localparam int CREDIT_W = $clog2(HOST_READS + 1);
  localparam int STAGE_BYTES = 71;                 // 64 lanes plus 7 for the byte step

  typedef enum logic [2:0] {
    EMIT_NONE,
    EMIT_CLOSE,
    EMIT_HOST_WORD,
    EMIT_HOST_READ,
    EMIT_READ_BEAT,
    EMIT_READ_EMPTY
  } emit_t;

  // LINE SLOTS
  logic [511:0]          slot_data [GB_LINES];
  logic [GB_LINES-1:0]   slot_first;
  logic [GB_LINES-1:0]   slot_last;
  logic [GB_LINES-1:0]   slot_nodata;
  logic [5:0]            slot_amount [GB_LINES];
  logic [LEN_W-1:0]      slot_len [GB_LINES];
  logic [2:0]            slot_status [GB_LINES];
  logic [XFER_W-1:0]     slot_xfer [GB_LINES];
  logic [OFFSET_W-1:0]   slot_offset [GB_LINES];
  logic [SLOT_W-1:0]     wr_ptr;
  logic [SLOT_W-1:0]     rd_ptr;
  logic [SLOT_W-1:0]     rd_ptr_second;
  logic [COUNT_W-1:0]    line_count;
  logic                  capture_in_read;    // lines of a read still to come

  // Open packet
  logic                  pkt_open;
  logic                  pkt_host;           // open packet is a host write
  logic                  pkt_cut;            // rst_tl_n cut the open packet, close beat owed
  logic [1:0]            pkt_kind;
  logic [XFER_W-1:0]     pkt_xfer;
  logic [LEN_W-1:0]      pkt_len;
  logic [2:0]            pkt_status;
  logic [63:0]           pkt_field;          // offset for read data, address for host requests
  logic [5:0]            read_amount;
  logic [LEN_W-1:0]      read_remaining;

  // Rotation stage
  logic                  stage_valid;
  logic [STAGE_BYTES*8-1:0] stage_bytes;
  logic [2:0]            stage_shift;
  logic [63:0]           stage_keep;
  logic                  stage_last;
  logic [1:0]            stage_kind;
  logic [XFER_W-1:0]     stage_xfer;
  logic [LEN_W-1:0]      stage_len;
  logic [2:0]            stage_status;
  logic [63:0]           stage_field;
  logic [2:0]            stage_handle;

  // Credits, pops and turns
  logic [CREDIT_W-1:0]   host_credit;
  logic [1:0]            pop_pending;
  logic                  host_read_last;     // a host read went since the last read packet
  logic                  read_started;       // a read packet started at the last edge

  // Beat choice
  emit_t                 emit;
  logic                  stage_free;
  logic                  hp_visible;
  logic [63:0]           host_addr;
  logic [LEN_W-1:0]      host_len;
  logic [511:0]          host_data;
  logic [63:0]           host_keep;
  logic                  host_word_last;
  logic                  hn_visible;
  logic                  read_ready;
  logic                  read_waiting;
  logic                  other_ready;
  logic                  other_start;
  logic                  read_start;
  logic                  host_select;
  logic [511:0]          cur_line;
  logic [511:0]          next_line;
  logic [1023:0]         line_pair;
  logic [STAGE_BYTES*8-1:0] pair_shifted;
  logic [5:0]            beat_amount;
  logic [LEN_W-1:0]      beat_remaining;
  logic                  beat_last;
  logic                  beat_spans;         // the beat needs the next line too
  logic                  beat_lines_ok;
  logic [1:0]            pop_lines;
  logic [2:0]            pops_total;
  logic [63:0]           beat_keep;

  // LINE CAPTURE
  // ring_rdata comes straight from the macros, so it goes into the slot flops with
  // only the hold multiplexer in front (one clk_tl period from the macro clock).
  always_ff @(posedge clk) begin
    for (int i = 0; i < GB_LINES; i++) begin
      if (rl_valid && wr_ptr == SLOT_W'(i)) begin
        slot_data[i] <= ring_rdata;
        slot_first[i] <= rl_first;
        slot_last[i] <= rl_last;
        slot_nodata[i] <= rl_nodata;
        slot_amount[i] <= rl_addr;
        slot_len[i] <= rl_len;
        slot_status[i] <= rl_status;
        slot_xfer[i] <= rl_xfer;
        slot_offset[i] <= rl_offset;
      end
    end
  end

  // HEAD OF THE SLOTS
  assign rd_ptr_second = rd_ptr + SLOT_W'(1);
  assign cur_line = slot_data[rd_ptr];
  assign next_line = slot_data[rd_ptr_second];

  // Beat shape: a read's beat j takes lanes from its lines j and j+1
  assign beat_amount = pkt_open ? read_amount : slot_amount[rd_ptr];
  assign beat_remaining = pkt_open ? read_remaining : slot_len[rd_ptr];
  assign beat_last = beat_remaining <= LEN_W'(64);
  assign beat_spans = (beat_amount != 6'd0) && (({1'b0, beat_remaining} + 14'(beat_amount)) > 14'd64);
  assign beat_lines_ok = (line_count != '0) && (!beat_spans || line_count >= COUNT_W'(2));

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_keep[i] = beat_last ? (LEN_W'(i) < beat_remaining) : 1'b1;
    end
  end

  // HOST WORD CHOICE
  // The parser counts a take at the clk_fab edge after it, so after a take the
  // head it shows is the word just taken and the word behind it is next.
  always_comb begin
    if (hp_pop) begin
      hp_visible = hp_next_valid;
      host_addr = hp_next_addr;
      host_len = hp_next_len;
      host_data = hp_next_data;
      host_keep = hp_next_keep;
      host_word_last = hp_next_word_last;
    end else begin
      hp_visible = hp_valid;
      host_addr = hp_addr;
      host_len = hp_len;
      host_data = hp_data;
      host_keep = hp_keep;
      host_word_last = hp_word_last;
    end
  end

  // BEAT CHOICE
  // hn_valid still shows the old head in the clk_fab cycle after a pop, because
  // the parser advances its head at the next clk_fab edge. Read data starts only
  // while hp_block is low, which the parser holds high while a host write that
  // may have arrived before the read's last completion is queued. A mark lets
  // one read pass the writes behind it, and the parser lifts it one clk_fab edge
  // after that read starts, so no second read starts at that edge.
  assign stage_free = ~stage_valid | gbm_ready;
  assign hn_visible = hn_valid & ~hn_pop & (host_credit != '0);
  assign read_ready = (line_count != '0) & ~hp_block & ~(hp_marked & read_started)
                    & (slot_nodata[rd_ptr] | beat_lines_ok);

  // At a packet boundary: host writes, then host reads with credit and read data
  // in turn. A packet cut by rst_tl_n is closed first, even when fab_m stalls
  // past the reset.
  always_comb begin
    emit = EMIT_NONE;
    if (stage_free) begin
      if (tl_rst_fab || pkt_cut) begin
        if (pkt_open) begin
          emit = EMIT_CLOSE;
        end
      end else if (pkt_open) begin
        if (pkt_host) begin
          if (hp_visible) begin
            emit = EMIT_HOST_WORD;
          end
        end else if (beat_lines_ok) begin
          emit = EMIT_READ_BEAT;
        end
      end else if (hp_visible) begin
        emit = EMIT_HOST_WORD;
      end else if (hn_visible && !(read_ready && host_read_last)) begin
        emit = EMIT_HOST_READ;
      end else if (read_ready) begin
        if (slot_nodata[rd_ptr]) begin
          emit = EMIT_READ_EMPTY;
        end else begin
          emit = EMIT_READ_BEAT;
        end
      end
    end
  end

  // Read data or a host read that waits at a boundary asks the parser to mark
  // the host write queue, and hold_read says that read data waits. hold_request
  // drops at the edge where either starts, and hold_read where read data starts.
  assign read_waiting = (line_count != '0) & ~(pkt_open & ~pkt_host);
  assign other_ready = hn_visible | read_waiting;
  assign read_start = (emit == EMIT_READ_EMPTY) | ((emit == EMIT_READ_BEAT) & ~pkt_open);
  assign other_start = (emit == EMIT_HOST_READ) | read_start;

  always_comb begin
    pop_lines = 2'd0;
    if (emit == EMIT_READ_EMPTY) begin
      pop_lines = 2'd1;
    end else if (emit == EMIT_READ_BEAT) begin
      pop_lines = (beat_last && beat_spans) ? 2'd2 : 2'd1;
    end
  end

  // SLOT POINTERS AND LINE CREDITS
  // A beat can free two lines, and gb_line_pop returns one a cycle, so the rest waits
  // in pop_pending.
  assign pops_total = {1'b0, pop_pending} + {1'b0, pop_lines};

  always_ff @(posedge clk) begin
    if (rst | tl_rst_fab) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      line_count <= '0;
      capture_in_read <= 1'b0;
      pop_pending <= '0;
      gb_line_pop <= 1'b0;
    end else begin
      if (rl_valid) begin
        wr_ptr <= wr_ptr + SLOT_W'(1);
        capture_in_read <= ~rl_last;
      end
      rd_ptr <= rd_ptr + SLOT_W'(pop_lines);
      line_count <= line_count + COUNT_W'(rl_valid) - COUNT_W'(pop_lines);
      gb_line_pop <= pops_total != 3'd0;
      pop_pending <= 2'(pops_total - 3'(pops_total != 3'd0));
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_open <= 1'b0;
      pkt_host <= 1'b0;
      pkt_cut <= 1'b0;
      hp_pop <= 1'b0;
      hn_pop <= 1'b0;
      hold_request <= 1'b0;
      hold_read <= 1'b0;
      read_started <= 1'b0;
      host_read_last <= 1'b0;
      host_credit <= '0;
    end else begin
      case (emit)
        EMIT_CLOSE: begin
          pkt_open <= 1'b0;
        end
        EMIT_HOST_WORD: begin
          pkt_open <= ~host_word_last;
          pkt_host <= 1'b1;
        end
        EMIT_READ_BEAT: begin
          pkt_open <= ~beat_last;
          pkt_host <= 1'b0;
        end
        default: begin
        end
      endcase
      pkt_cut <= (pkt_cut | tl_rst_fab) & pkt_open & (emit != EMIT_CLOSE);
      hp_pop <= emit == EMIT_HOST_WORD;
      hn_pop <= emit == EMIT_HOST_READ;
      hold_request <= other_ready & ~other_start & ~tl_rst_fab;
      hold_read <= read_waiting & ~read_start & ~tl_rst_fab;
      read_started <= read_start;
      if (emit == EMIT_HOST_READ) begin
        host_read_last <= 1'b1;
      end else if (read_start) begin
        host_read_last <= 1'b0;
      end
      host_credit <= host_credit + CREDIT_W'(np_grant) - CREDIT_W'(emit == EMIT_HOST_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (!pkt_open) begin
      if (emit == EMIT_HOST_WORD) begin
        pkt_kind <= KIND_HOST_WRITE;
        pkt_xfer <= '0;
        pkt_len <= host_len;
        pkt_status <= ST_OK;
        pkt_field <= host_addr;
      end else if (emit == EMIT_READ_BEAT) begin
        pkt_kind <= KIND_READ_DATA;
        pkt_xfer <= slot_xfer[rd_ptr];
        pkt_len <= slot_len[rd_ptr];
        pkt_status <= slot_status[rd_ptr];
        pkt_field <= 64'(slot_offset[rd_ptr]);
      end
    end
    if (emit == EMIT_READ_BEAT) begin
      read_amount <= beat_amount;
      read_remaining <= beat_remaining - LEN_W'(64);
    end
  end

  // ROTATION, FIRST STEP
  // Lines are shifted right in 8-byte steps here and in byte steps after the stage
  // register, so that half of the rotator sits next to the fab_m port registers.
  assign line_pair = {next_line, cur_line};
  assign pair_shifted = (STAGE_BYTES*8)'(line_pair >> {beat_amount[5:3], 6'd0});
  assign host_select = pkt_open ? pkt_host : hp_visible;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= emit != EMIT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free) begin
      if (host_select) begin
        stage_bytes <= {{(STAGE_BYTES-64)*8{1'b0}}, host_data};
        stage_shift <= 3'd0;
      end else begin
        stage_bytes <= pair_shifted;
        stage_shift <= beat_amount[2:0];
      end

      case (emit)
        EMIT_HOST_WORD: begin
          stage_keep <= host_keep;
          stage_last <= host_word_last;
        end
        EMIT_READ_BEAT: begin
          stage_keep <= beat_keep;
          stage_last <= beat_last;
        end
        default: begin
          stage_keep <= '0;
          stage_last <= 1'b1;
        end
      endcase

      if (pkt_open) begin
        stage_kind <= pkt_kind;
        stage_xfer <= pkt_xfer;
        stage_len <= pkt_len;
        stage_status <= (emit == EMIT_CLOSE) ? ST_RESET : pkt_status;
        stage_field <= pkt_field;
        stage_handle <= '0;
      end else if (emit == EMIT_HOST_WORD) begin
        stage_kind <= KIND_HOST_WRITE;
        stage_xfer <= '0;
        stage_len <= host_len;
        stage_status <= ST_OK;
        stage_field <= host_addr;
        stage_handle <= '0;
      end else if (emit == EMIT_HOST_READ) begin
        stage_kind <= KIND_HOST_READ;
        stage_xfer <= '0;
        stage_len <= hn_len;
        stage_status <= ST_OK;
        stage_field <= hn_addr;
        stage_handle <= hn_handle;
      end else begin
        stage_kind <= KIND_READ_DATA;
        stage_xfer <= slot_xfer[rd_ptr];
        stage_len <= slot_len[rd_ptr];
        stage_status <= slot_status[rd_ptr];
        stage_field <= 64'(slot_offset[rd_ptr]);
        stage_handle <= '0;
      end
    end
  end

  // ROTATION, SECOND STEP
  assign gbm_valid = stage_valid;
  assign gbm_data = 512'(stage_bytes >> {stage_shift, 3'd0});
  assign gbm_keep = stage_keep;
  assign gbm_last = stage_last;

  always_comb begin
    gbm_user = '0;
    gbm_user[1:0] = stage_kind;
    gbm_user[15:8] = stage_xfer;
    gbm_user[28:16] = stage_len;
    gbm_user[31:29] = stage_status;
    gbm_user[95:32] = stage_field;
    gbm_user[98:96] = stage_handle;
  end

  // CLOCK REQUEST
  assign gb_clk_req = rl_valid | hp_valid | hn_valid | np_grant | tl_rst_fab
                    | (line_count != '0) | pkt_open | pkt_cut | stage_valid
                    | hp_pop | hn_pop | hold_request | gb_line_pop | (pop_pending != '0);

  // CHECKS
  inputs_open_gate: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (rl_valid | hp_valid | hn_valid | np_grant | tl_rst_fab) |-> gb_clk_req);

  line_credit_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || tl_rst_fab !== 1'b0)
    rl_valid |-> line_count < COUNT_W'(GB_LINES));

  lines_in_read_order: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || tl_rst_fab !== 1'b0)
    rl_valid |-> rl_first == !capture_in_read);

  host_credit_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    np_grant |-> host_credit < CREDIT_W'(HOST_READS) || emit == EMIT_HOST_READ);

  read_starts_on_first_line: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (emit == EMIT_READ_EMPTY || (emit == EMIT_READ_BEAT && !pkt_open)) |-> slot_first[rd_ptr]);

  read_continues_own_lines: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (emit == EMIT_READ_BEAT && pkt_open) |-> !slot_first[rd_ptr]);

  one_packet_per_read: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (emit == EMIT_READ_BEAT) |->
      (beat_last ? (beat_spans ? (!slot_last[rd_ptr] && slot_last[rd_ptr_second]) : slot_last[rd_ptr])
                 : !slot_last[rd_ptr]));

  empty_read_one_line: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (emit == EMIT_READ_EMPTY) |-> slot_last[rd_ptr]);

  host_writes_first: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!pkt_open && (emit == EMIT_HOST_READ || emit == EMIT_READ_BEAT || emit == EMIT_READ_EMPTY)) |-> !hp_visible);

  // Read data starts only when no host write that must go first is queued.
  read_data_after_host_writes: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!pkt_open && (emit == EMIT_READ_BEAT || emit == EMIT_READ_EMPTY)) |-> !hp_block && !hp_visible);

  host_read_pop_one_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    hn_pop |=> !hn_pop);

endmodule
