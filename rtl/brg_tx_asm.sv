// Transmit assembler: write buffer, TLP headers, payload join and packing of ctl_tx beats.
module brg_tx_asm (
  input  logic         clk,              // transmit region gated clk_tl
  input  logic         rst,
  input  logic         fab_edge_next,
  input  logic [15:0]  cfg_req_id,

  // fab_s beats into the write buffer
  input  logic         fs_valid,
  input  logic [511:0] fs_data,
  input  logic         fs_ready,
  input  logic [5:0]   wb_wr_line,
  output logic         wb_free,

  // TLP commands from the splitter
  input  logic         tlp_valid,
  input  logic [1:0]   tlp_kind,
  input  logic [63:0]  tlp_addr,
  input  logic [9:0]   tlp_len,
  input  logic [7:0]   tlp_tag,
  input  logic [15:0]  tlp_req_id,
  input  logic [2:0]   tlp_tc,
  input  logic [2:0]   tlp_attr,
  input  logic [2:0]   tlp_status,
  input  logic [11:0]  tlp_byte_count,
  input  logic [11:0]  tlp_buf_addr,
  input  logic         tlp_continues,
  input  logic         tlp_packet_end,
  input  logic [3:0]   tlp_lines,
  output logic [1:0]   tx_free,          // free slots for MWr, CplD and Cpl
  output logic         tx_read_ok,       // the read queue takes an MRd granted in this cycle
  output logic [3:0]   tx_started,       // MWr, CplD and Cpl started, modulo 16

  // Ring lines
  input  logic         ring_free,
  input  logic         ring_step,
  output logic         rd_wait_valid,    // an MRd waits in the read queue
  output logic [6:0]   rd_wait_tag,
  output logic         rd_sent_valid,    // an MRd was placed in the previous cycle
  output logic [6:0]   rd_sent_tag,

  // Beats to the controller port
  output logic         txb_valid,
  output logic [255:0] txb_data,
  output logic [1:0]   txb_sop,
  output logic [1:0]   txb_eop,
  output logic [3:0]   txb_eop_dw,
  input  logic         txb_ready,

  output logic         tx_clk_req
);

  localparam logic [1:0] TLP_MRD = 2'd0;
  localparam logic [1:0] TLP_MWR = 2'd1;
  localparam logic [1:0] TLP_CPLD = 2'd2;

  localparam int WORD_DEPTH = 3;
  localparam int MQ_DEPTH = 3;            // main queue entries

  // Index arithmetic of the three-entry main queue
  function automatic logic [1:0] mq_inc(input logic [1:0] i);
    return (i == 2'd2) ? 2'd0 : i + 2'd1;
  endfunction

  function automatic logic [1:0] mq_add(input logic [1:0] i, input logic [1:0] n);
    logic [2:0] t;
    t = {1'b0, i} + {1'b0, n};
    return (t >= 3'd3) ? 2'(t - 3'd3) : t[1:0];
  endfunction

  // COMMAND DECODE
  logic         cmd_cpl;                // completion kinds, 3-DW header
  logic         cmd_addr32;             // request below 4 GB, 3-DW header
  logic         cmd_hdr3;               // 3-DW header
  logic         cmd_data;               // payload follows the header
  logic         cmd_read;
  logic         cmd_zero;               // zero-length MRd or CplD: one DW, no buffer data
  logic         cmd_four;               // 4-DW first slot
  logic [1:0]   cmd_addr_low;
  logic [9:0]   cmd_ldw;                // payload length in DW
  logic [1:0]   cmd_last_byte;          // last byte's place in its DW
  logic [3:0]   cmd_fbe_full;
  logic [3:0]   cmd_lbe_mask;
  logic [3:0]   cmd_fbe;
  logic [3:0]   cmd_lbe;
  logic [2:0]   cmd_fmt;
  logic [31:0]  cmd_dw0;
  logic [31:0]  cmd_dw1;
  logic [31:0]  cmd_dw2;
  logic [31:0]  cmd_dw3;
  logic [127:0] cmd_header;
  logic [4:0]   cmd_data_byte;          // first payload byte in the TLP
  logic [8:0]   cmd_end_byte;           // TLP byte after the last payload byte
  logic [4:0]   cmd_buf_low;
  logic [4:0]   cmd_rotate;
  logic         cmd_word_ahead;         // first beat at slot 0 needs two buffer words
  logic         cmd_late_word;          // a TLP starting at slot 1 takes its first word in the next beat
  logic [3:0]   cmd_words_more;         // words after the first one
  logic         cmd_shared_start;       // first word was read for the previous piece
  logic [4:0]   cmd_end_low;
  logic         cmd_shared_end;         // last word is read again by the next piece
  logic [3:0]   cmd_reads;
  logic [6:0]   cmd_first_word;
  logic         cmd_skip_mark;

  // MAIN QUEUE (MWr, CplD, Cpl)
  logic [127:0] mq_header [MQ_DEPTH];
  logic         mq_four [MQ_DEPTH];
  logic         mq_data [MQ_DEPTH];
  logic [4:0]   mq_data_byte [MQ_DEPTH];
  logic [8:0]   mq_end_byte [MQ_DEPTH];
  logic [4:0]   mq_rotate [MQ_DEPTH];
  logic         mq_word_ahead [MQ_DEPTH];
  logic         mq_late_word [MQ_DEPTH];
  logic         mq_shared [MQ_DEPTH];
  logic [3:0]   mq_reads [MQ_DEPTH];
  logic [6:0]   mq_first_word [MQ_DEPTH];
  logic         mq_shared_end [MQ_DEPTH];
  logic         mq_packet_end [MQ_DEPTH];
  logic         mq_skip_mark [MQ_DEPTH];
  logic [5:0]   mq_skip_line [MQ_DEPTH];
  logic [2:0]   mq_valid;
  logic [2:0]   mq_taken;               // the reader has taken the entry
  logic [1:0]   mq_head;
  logic [1:0]   mq_count;
  logic         mq_push;
  logic [1:0]   mq_tail;
  logic [1:0]   mq_pops;
  logic [1:0]   mq_count_next;

  // READ QUEUE (MRd)
  logic [127:0] rq_header [2];
  logic [6:0]   rq_tag [2];
  logic [3:0]   rq_lines [2];
  logic         rq_four [2];
  logic         rq_head;
  logic [1:0]   rq_count;
  logic         rq_push;
  logic [1:0]   rq_pops;
  logic [1:0]   rq_count_next;
  logic         in_read;                // an MRd arrives in this cycle
  logic         read_ready;             // the queued MRd has its ring lines
  logic [127:0] read_header;
  logic         read_four;              // the queued MRd has a 4-DW header

  // BUFFER READER
  logic         rd_active;
  logic [1:0]   rd_index;
  logic [6:0]   rd_word;
  logic [3:0]   rd_left;                // words still to read, current one included
  logic         rd_shared_end;
  logic         rd_packet_end;
  logic         rd_fire;
  logic         rd_last;
  logic         rd_pending;             // a read was issued in the previous cycle
  logic         fen_q;                  // fab_edge_next in the last clocked cycle
  logic         fab_stopped;            // clk_fab side stopped while reading: no buffer writes
  logic         wbuf0_reads;            // u_wbuf0 in its read phase
  logic         rd_pending_odd;         // and it was of u_wbuf1
  logic [1:0]   rd_next;
  logic         rd_next_ok;
  logic         rd_load;
  logic         rd_mark;
  logic         rd_skip_mark;

  // WORD QUEUE
  logic [255:0] wq_data [WORD_DEPTH];
  logic [1:0]   wq_head;
  logic [1:0]   wq_head1;
  logic [1:0]   wq_tail;
  logic [1:0]   wq_count;
  logic [1:0]   wq_pops;
  logic [1:0]   wq_count_next;
  logic [255:0] wq_word0;
  logic [255:0] wq_word1;
  logic [255:0] buf_rdata0;
  logic [255:0] buf_rdata1;
  logic [255:0] buf_word;

  // LINE RECLAIM
  logic [63:0]  line_done;
  logic [5:0]   line_tail;
  logic [63:0]  line_set;
  logic         line_reclaim;

  // BEAT GENERATOR
  logic         x_started;              // the head TLP has produced a beat or its preload
  logic         x_first;                // its next beat carries its header
  logic         x_off;                  // it started in slot 1
  logic [8:0]   x_left;                 // stream bytes from the next beat to its end
  logic [4:0]   x_keep_lo;
  logic         x_word_neg;             // the next beat's upper word is before the payload
  logic         x_word_zero;            // the next beat's upper word is the first payload word
  logic [3:0]   x_pops;                 // words still to take
  logic [255:0] x_low;                  // last word taken from the word queue

  logic [1:0]   xh;
  logic [1:0]   xn;
  logic         x_valid;
  logic         x_data;
  logic         x_shared;
  logic         x_first_now;
  logic         x_off_now;
  logic [8:0]   x_left_now;
  logic [4:0]   x_keep_lo_now;
  logic         x_word_neg_now;
  logic         x_word_zero_now;
  logic [3:0]   x_pops_now;
  logic         x_preload;
  logic         x_hi_from_low;
  logic         x_pop;
  logic         x_ready;
  logic         x_last;
  logic         x_end0;                 // ends in slot 0

  logic         slot0_x;
  logic         slot0_read;
  logic         beat;
  logic         slot1_free;
  logic         fill_read;
  logic         fill_main;
  logic [1:0]   fill_idx;
  logic         fill_ok;
  logic         fill_pop;
  logic         fill_mwr;
  logic         x_done;
  logic         preload_now;
  logic [255:0] x_window_hi;
  logic [511:0] x_window;
  logic [4:0]   x_rotate;
  logic [279:0] x_shifted;
  logic [1:0]   starts;
  logic [3:0]   started_count;

  // ROTATOR STAGE
  logic         r1_valid;
  logic [279:0] r1_bytes;
  logic [127:0] r1_fill;                // slot 1 header
  logic [1:0]   r1_shift;
  logic [4:0]   r1_keep_lo;
  logic [5:0]   r1_keep_hi;
  logic         r1_hdr3;                // slot 0 DW0-2 carry a header
  logic         r1_hdr4;                // and DW3
  logic         r1_fill3;               // slot 1 DW0-2 carry a header
  logic         r1_fill4;
  logic [1:0]   r1_sop;
  logic [1:0]   r1_eop;
  logic [3:0]   r1_eop_dw;
  logic [1:0]   r1_read;
  logic         r1_free;
  logic [255:0] final_beat;

  logic [279:0] r1_bytes_next;
  logic [127:0] r1_fill_next;
  logic [4:0]   r1_keep_lo_next;
  logic [5:0]   r1_keep_hi_next;
  logic         r1_hdr3_next;
  logic         r1_hdr4_next;
  logic         r1_fill3_next;
  logic         r1_fill4_next;
  logic [1:0]   r1_sop_next;
  logic [1:0]   r1_eop_next;
  logic [3:0]   r1_eop_dw_next;
  logic [1:0]   r1_read_next;

  // STATE AFTER THIS CYCLE
  logic         next_started;
  logic         next_first;
  logic         next_off;
  logic [8:0]   next_left;
  logic [4:0]   next_keep_lo;
  logic         next_word_neg;
  logic         next_word_zero;
  logic [3:0]   next_pops;
  logic         advance;
  logic         read_room;              // the read queue is empty after this cycle

  // COMMAND DECODE
  // Header fields follow the TLP layout of the controller interface. Requests
  // carry TC 0 and no attributes.
  assign cmd_cpl = tlp_kind[1];
  assign cmd_addr32 = (tlp_addr[63:32] == 32'd0);
  assign cmd_hdr3 = cmd_cpl | cmd_addr32;
  assign cmd_data = ((tlp_kind == TLP_MWR) | (tlp_kind == TLP_CPLD)) & (tlp_len != 10'd0);
  assign cmd_read = (tlp_kind == TLP_MRD);
  assign cmd_zero = ~tlp_kind[0] & (tlp_len == 10'd0);
  assign cmd_addr_low = tlp_addr[1:0];
  assign cmd_ldw = cmd_zero ? 10'd1 : 10'(({1'b0, tlp_len} + {9'd0, cmd_addr_low} + 11'd3) >> 2);
  assign cmd_last_byte = cmd_addr_low + tlp_len[1:0] + 2'd3;
  assign cmd_fbe_full = 4'b1111 << cmd_addr_low;
  assign cmd_lbe_mask = 4'b1111 >> (2'd3 - cmd_last_byte);

  always_comb begin
    cmd_fbe = cmd_fbe_full;
    cmd_lbe = cmd_lbe_mask;
    if (cmd_zero) begin
      cmd_fbe = 4'b0000;
      cmd_lbe = 4'b0000;
    end else if (cmd_ldw == 10'd1) begin
      cmd_fbe = cmd_fbe_full & cmd_lbe_mask;
      cmd_lbe = 4'b0000;
    end
  end

  always_comb begin
    case (tlp_kind)
      TLP_MRD: cmd_fmt = {2'b00, ~cmd_addr32};
      TLP_MWR: cmd_fmt = {2'b01, ~cmd_addr32};
      TLP_CPLD: cmd_fmt = 3'b010;
      default: cmd_fmt = 3'b000;
    endcase
  end

  always_comb begin
    if (cmd_cpl) begin
      cmd_dw0 = {cmd_fmt, 5'b01010, 1'b0, tlp_tc, 1'b0, tlp_attr[2], 4'b0000, tlp_attr[1:0], 2'b00,
                 (tlp_kind == TLP_CPLD) ? cmd_ldw : 10'd0};
      cmd_dw1 = {cfg_req_id, tlp_status, 1'b0, tlp_byte_count};
      cmd_dw2 = {tlp_req_id, tlp_tag, 1'b0, tlp_addr[6:0]};
      cmd_dw3 = 32'd0;
    end else begin
      cmd_dw0 = {cmd_fmt, 5'b00000, 14'd0, cmd_ldw};
      cmd_dw1 = {cfg_req_id, tlp_tag, cmd_lbe, cmd_fbe};
      if (cmd_addr32) begin
        cmd_dw2 = {tlp_addr[31:2], 2'b00};
        cmd_dw3 = 32'd0;
      end else begin
        cmd_dw2 = tlp_addr[63:32];
        cmd_dw3 = {tlp_addr[31:2], 2'b00};
      end
    end
  end

  assign cmd_header = {cmd_dw3, cmd_dw2, cmd_dw1, cmd_dw0};

  // Payload placement. A beat holds 32 bytes of the TLP stream; beat c of a
  // TLP starting in slot 0 takes buffer bytes from buf - data_byte + 32c on,
  // so the window of two buffer words moves by one word per beat. Starting in
  // slot 1 moves the stream by 16 bytes, which flips bit 4 of the rotation.
  // An MWr below 4 GB has the 3-DW header and the payload place of a CplD.
  assign cmd_data_byte = {~cmd_hdr3, cmd_hdr3, cmd_hdr3, cmd_addr_low};
  assign cmd_four = cmd_cpl ? cmd_zero : ~cmd_addr32;
  assign cmd_end_byte = cmd_data ? ({4'd0, cmd_data_byte} + tlp_len[8:0]) : (cmd_four ? 9'd16 : 9'd12);
  assign cmd_buf_low = tlp_buf_addr[4:0];
  assign cmd_rotate = cmd_buf_low - cmd_data_byte;
  assign cmd_word_ahead = (cmd_buf_low >= cmd_data_byte);
  assign cmd_late_word = ({1'b0, cmd_buf_low} + 6'd16 < {1'b0, cmd_data_byte});
  assign cmd_words_more = 4'(({4'd0, cmd_buf_low} + tlp_len[8:0] - 9'd1) >> 5);
  assign cmd_shared_start = tlp_continues & (cmd_buf_low != 5'd0);
  assign cmd_end_low = cmd_buf_low + tlp_len[4:0];
  assign cmd_shared_end = ~tlp_packet_end & (cmd_end_low != 5'd0);
  assign cmd_reads = cmd_data ? (cmd_words_more + 4'd1 - {3'd0, cmd_shared_start}) : 4'd0;
  assign cmd_first_word = tlp_buf_addr[11:5] + {6'd0, cmd_shared_start};

  // The word left over from the previous piece counts as read here.
  assign cmd_skip_mark = cmd_data & cmd_shared_start
                       & ((tlp_buf_addr[5] & ~((cmd_words_more == 4'd0) & cmd_shared_end))
                          | ((cmd_words_more == 4'd0) & tlp_packet_end));

  // MAIN QUEUE
  assign in_read = tlp_valid & cmd_read;
  assign mq_push = tlp_valid & ~cmd_read;
  assign mq_tail = mq_add(mq_head, mq_count);
  assign mq_count_next = mq_count + {1'b0, mq_push} - mq_pops;

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_valid <= 3'b000;
      mq_taken <= 3'b000;
      mq_head <= 2'd0;
      mq_count <= 2'd0;
      tx_free <= 2'd3;
    end else begin
      if (mq_pops != 2'd0) begin
        mq_valid[mq_head] <= 1'b0;
      end
      if (mq_pops == 2'd2) begin
        mq_valid[mq_inc(mq_head)] <= 1'b0;
      end
      mq_head <= mq_add(mq_head, mq_pops);
      if (mq_push) begin
        mq_valid[mq_tail] <= 1'b1;
        mq_taken[mq_tail] <= ~cmd_data;
      end
      if (rd_load) begin
        mq_taken[rd_next] <= 1'b1;
      end
      mq_count <= mq_count_next;
      tx_free <= 2'd3 - mq_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mq_push) begin
      mq_header[mq_tail] <= cmd_header;
      mq_four[mq_tail] <= cmd_four;
      mq_data[mq_tail] <= cmd_data;
      mq_data_byte[mq_tail] <= cmd_data_byte;
      mq_end_byte[mq_tail] <= cmd_end_byte;
      mq_rotate[mq_tail] <= cmd_rotate;
      mq_word_ahead[mq_tail] <= cmd_word_ahead;
      mq_late_word[mq_tail] <= cmd_late_word;
      mq_shared[mq_tail] <= cmd_shared_start;
      mq_reads[mq_tail] <= cmd_reads;
      mq_first_word[mq_tail] <= cmd_first_word;
      mq_shared_end[mq_tail] <= cmd_shared_end;
      mq_packet_end[mq_tail] <= tlp_packet_end;
      mq_skip_mark[mq_tail] <= cmd_skip_mark;
      mq_skip_line[mq_tail] <= tlp_buf_addr[11:6];
    end
  end

  // READ QUEUE
  // An MRd waits here until the ring has its lines, and then takes the next
  // TLP boundary, ahead of queued writes and completions. The splitter grants
  // it only after the last older write has started, and only into an empty
  // queue, so one MRd waits at a time.
  assign read_ready = (rq_count != 2'd0) & ring_ok;
  assign read_header = rq_header[rq_head];
  assign read_four = rq_four[rq_head];
  assign rq_push = in_read & ({1'b0, rq_pops} <= {1'b0, rq_count});
  assign rq_count_next = rq_count + {1'b0, rq_push} - ((rq_pops > rq_count) ? rq_count : rq_pops);

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_head <= 1'b0;
      rq_count <= 2'd0;
    end else begin
      rq_head <= rq_head ^ (((rq_pops > rq_count) ? rq_count[0] : rq_pops[0]));
      rq_count <= rq_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_push) begin
      rq_header[rq_head ^ rq_count[0]] <= cmd_header;
      rq_tag[rq_head ^ rq_count[0]] <= tlp_tag[6:0];
      rq_lines[rq_head ^ rq_count[0]] <= tlp_lines;
      rq_four[rq_head ^ rq_count[0]] <= cmd_four;
    end
  end

  // RING LINES
  // Lines are reserved in the cycle in which the MRd is placed in a beat, so
  // they are not held while the MRd waits. A line counts as free from the
  // cycle of its read, one cycle ahead of ring_free: an MRd placed in the next
  // cycle gets its data back long after the macro read.
  logic [8:0]   ring_avail;
  logic [8:0]   ring_avail_next;
  logic [3:0]   next_head_lines;
  logic         ring_ok;                // the head of the read queue has its lines

  assign ring_avail_next = ring_avail + {8'd0, ring_free} - ((rq_pops != 2'd0) ? {5'd0, rq_lines[rq_head]} : 9'd0);
  assign next_head_lines = ((rq_count != 2'd0) & (rq_pops == 2'd0)) ? rq_lines[rq_head] : tlp_lines;

  // ring_step comes late in the cycle, so both compares are ready before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_avail <= 9'd256;
      ring_ok <= 1'b0;
    end else begin
      ring_avail <= ring_avail_next;
      ring_ok <= (rq_count_next != 2'd0)
               & ((ring_avail_next >= {5'd0, next_head_lines})
                  | (ring_step & ({1'b0, ring_avail_next} + 10'd1 >= {6'd0, next_head_lines})));
    end
  end

  // Time-out of a read counts from its placement
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_sent_valid <= 1'b0;
    end else begin
      rd_sent_valid <= (rq_pops != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rq_pops != 2'd0) begin
      rd_sent_tag <= rq_tag[rq_head];
    end
  end

  assign rd_wait_valid = (rq_count != 2'd0);
  assign rd_wait_tag = rq_tag[rq_head];

  // BUFFER READER
  // Runs ahead of the beat generator through the queued payload commands.
  // u_wbuf0 holds the even words and reads when fab_edge_next is 1, u_wbuf1
  // the odd words with fab_edge_next 0. A read is issued only if its word
  // finds room in the word queue, counting the words taken in this cycle, so
  // that a steady stream keeps its phase.
  // While the clk_fab side is in reset, fab_edge_next stays 0 and no word is
  // written, so u_wbuf0 reads in both phases and buffered TLPs keep going out.
  // Two zeros in a row mark the stop; fen_q is fresh whenever rd_active is 1,
  // since the gate is then open in every cycle. The first half of a beat
  // offered in the first stopped cycle is the one already written in the
  // cycle before, and that beat is never taken (no fab_edge_next before
  // fs_ready falls with fab_rst_tl).
  always_ff @(posedge clk) begin
    if (rst) begin
      fen_q <= 1'b0;
    end else begin
      fen_q <= fab_edge_next;
    end
  end

  assign fab_stopped = rd_active & ~fab_edge_next & ~fen_q;
  assign wbuf0_reads = fab_edge_next | fab_stopped;
  assign rd_last = (rd_left == 4'd1);
  assign rd_fire = rd_active & ((rd_word[0] == ~fab_edge_next) | fab_stopped) & ({1'b0, wq_count} + {2'd0, rd_pending} <= 3'd2 + {1'b0, wq_pops});
  always_comb begin
    if (rd_active) begin
      rd_next = mq_inc(rd_index);
    end else if (mq_valid[mq_head] & ~mq_taken[mq_head]) begin
      rd_next = mq_head;
    end else if (mq_valid[mq_inc(mq_head)] & ~mq_taken[mq_inc(mq_head)]) begin
      rd_next = mq_inc(mq_head);
    end else begin
      rd_next = mq_add(mq_head, 2'd2);
    end
  end
  assign rd_next_ok = mq_valid[rd_next] & ~mq_taken[rd_next];
  assign rd_load = (~rd_active | (rd_fire & rd_last)) & rd_next_ok;
  assign rd_mark = rd_fire & ((rd_word[0] & ~(rd_last & rd_shared_end)) | (rd_last & rd_packet_end));
  assign rd_skip_mark = rd_load & mq_skip_mark[rd_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_pending <= 1'b0;
      rd_pending_odd <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_active <= (mq_reads[rd_next] != 4'd0);
      end else if (rd_fire & rd_last) begin
        rd_active <= 1'b0;
      end
      rd_pending <= rd_fire;
      rd_pending_odd <= rd_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_index <= rd_next;
      rd_word <= mq_first_word[rd_next];
      rd_left <= mq_reads[rd_next];
      rd_shared_end <= mq_shared_end[rd_next];
      rd_packet_end <= mq_packet_end[rd_next];
    end else if (rd_fire) begin
      rd_word <= rd_word + 7'd1;
      rd_left <= rd_left - 4'd1;
    end
  end

  // WRITE BUFFER MACROS
  // Each macro writes in one phase and reads in the other. The write takes
  // fs_data straight from the fabric port register.
  brg_sram_64x256 u_wbuf0 (
    .clk    (clk),
    .enable (wbuf0_reads ? (rd_fire & ~rd_word[0]) : (fs_valid & fs_ready)),
    .write  (~wbuf0_reads),
    .addr   (wbuf0_reads ? rd_word[6:1] : wb_wr_line),
    .wdata  (fs_data[255:0]),
    .rdata  (buf_rdata0)
  );

  brg_sram_64x256 u_wbuf1 (
    .clk    (clk),
    .enable (fab_edge_next ? (fs_valid & fs_ready) : (rd_fire & rd_word[0])),
    .write  (fab_edge_next),
    .addr   (fab_edge_next ? wb_wr_line : rd_word[6:1]),
    .wdata  (fs_data[511:256]),
    .rdata  (buf_rdata1)
  );

  // WORD QUEUE
  // Read data is valid for one cycle only, so every read lands here. A beat
  // can take two words: the last of one TLP and the first of the next.
  assign buf_word = rd_pending_odd ? buf_rdata1 : buf_rdata0;
  assign wq_head1 = (wq_head == 2'd2) ? 2'd0 : wq_head + 2'd1;
  assign wq_count_next = wq_count + {1'b0, rd_pending} - wq_pops;

  always_comb begin
    case (wq_head)
      2'd1: wq_word0 = wq_data[1];
      2'd2: wq_word0 = wq_data[2];
      default: wq_word0 = wq_data[0];
    endcase
    case (wq_head1)
      2'd1: wq_word1 = wq_data[1];
      2'd2: wq_word1 = wq_data[2];
      default: wq_word1 = wq_data[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_head <= 2'd0;
      wq_tail <= 2'd0;
      wq_count <= 2'd0;
    end else begin
      if (rd_pending) begin
        wq_tail <= (wq_tail == 2'd2) ? 2'd0 : wq_tail + 2'd1;
      end
      if (wq_pops == 2'd1) begin
        wq_head <= wq_head1;
      end else if (wq_pops == 2'd2) begin
        wq_head <= (wq_head1 == 2'd2) ? 2'd0 : wq_head1 + 2'd1;
      end
      wq_count <= wq_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (rd_pending & (wq_tail == 2'(i))) begin
        wq_data[i] <= buf_word;
      end
    end
  end

  // LINE RECLAIM
  // A line is done once its last word has been read for the last time.
  // Lines go back to the splitter in order.
  assign line_reclaim = line_done[line_tail];

  always_comb begin
    line_set = '0;
    if (rd_mark) begin
      line_set[rd_word[6:1]] = 1'b1;
    end
    if (rd_skip_mark) begin
      line_set[mq_skip_line[rd_next]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_done <= '0;
      line_tail <= 6'd0;
      wb_free <= 1'b0;
    end else begin
      line_done <= (line_done | line_set) & ~(64'(line_reclaim) << line_tail);
      if (line_reclaim) begin
        line_tail <= line_tail + 6'd1;
      end
      wb_free <= line_reclaim;
    end
  end

  // BEAT GENERATOR
  // Builds one ctl_tx beat a cycle. Slot 0 holds the next beat of the TLP
  // under way, or at a TLP boundary an MRd first, else the next queued TLP.
  // When slot 0 ends a TLP, slot 1 takes the next TLP whose first slot is all
  // header: a waiting MRd first, else an MWr with a 4-DW header (which then
  // runs one slot on) or a Cpl. A CplD or an MWr with a 3-DW header always
  // starts in slot 0.
  assign xh = mq_head;
  assign xn = mq_inc(mq_head);
  assign x_valid = mq_valid[xh];
  assign x_data = mq_data[xh];
  assign x_shared = mq_shared[xh];
  assign x_first_now = x_started ? x_first : 1'b1;
  assign x_off_now = x_started & x_off;
  assign x_left_now = x_started ? x_left : mq_end_byte[xh];
  assign x_keep_lo_now = x_started ? x_keep_lo : mq_data_byte[xh];
  assign x_word_neg_now = x_started & x_word_neg;
  assign x_word_zero_now = x_started ? x_word_zero : ~mq_word_ahead[xh];
  assign x_pops_now = x_started ? x_pops : mq_reads[xh];
  assign x_preload = ~x_started & x_data & mq_word_ahead[xh] & ~x_shared;
  assign x_hi_from_low = x_word_zero_now & x_shared;
  assign x_pop = x_data & ~x_word_neg_now & (x_pops_now != 4'd0) & ~x_hi_from_low;
  assign x_ready = ~x_preload & (~x_pop | (wq_count != 2'd0));
  assign x_last = (x_left_now <= 9'd32);
  assign x_end0 = (x_left_now <= 9'd16);

  assign slot0_x = x_valid & (x_started | ~read_ready) & x_ready;
  assign slot0_read = ~(x_valid & x_started) & read_ready;
  assign beat = r1_free & (slot0_x | slot0_read);
  assign x_done = beat & slot0_x & x_last;
  assign preload_now = r1_free & x_valid & ~x_started & ~read_ready & x_preload & (wq_count != 2'd0);
  assign slot1_free = (slot0_x & x_last & x_end0) | slot0_read;

  // Slot 1 filler
  assign fill_read = slot1_free & ~slot0_read & read_ready;
  assign fill_idx = slot0_read ? xh : xn;
  assign fill_mwr = mq_data[fill_idx];
  assign fill_pop = fill_mwr & ~mq_late_word[fill_idx] & ~mq_shared[fill_idx] & (mq_reads[fill_idx] != 4'd0);
  assign fill_ok = mq_valid[fill_idx] & ~(mq_data[fill_idx] & ~mq_four[fill_idx])
                 & (slot0_read ? ~x_started : 1'b1)
                 & (~fill_pop | (wq_count > {1'b0, slot0_x & x_pop}));
  assign fill_main = slot1_free & ~fill_read & fill_ok;

  assign rq_pops = {1'b0, beat & slot0_read} + {1'b0, beat & fill_read};
  assign mq_pops = {1'b0, x_done} + {1'b0, beat & fill_main & ~fill_mwr};
  assign wq_pops = preload_now ? 2'd1 : ({1'b0, beat & slot0_x & x_pop} + {1'b0, beat & fill_main & fill_pop});
  assign starts = {1'b0, beat & slot0_x & x_first_now} + {1'b0, beat & fill_main};

  // DW rotation and slot 0 header
  assign x_window_hi = x_hi_from_low ? x_low : wq_word0;
  assign x_window = {x_window_hi, x_low};
  assign x_rotate = {mq_rotate[xh][4] ^ x_off_now, mq_rotate[xh][3:0]};
  assign x_shifted = 280'(x_window >> {x_rotate[4:2], 5'd0});

  always_comb begin
    r1_bytes_next = x_shifted;
    r1_fill_next = 128'd0;
    r1_keep_lo_next = 5'd0;
    r1_keep_hi_next = 6'd0;
    r1_hdr3_next = 1'b0;
    r1_hdr4_next = 1'b0;
    r1_fill3_next = 1'b0;
    r1_fill4_next = 1'b0;
    r1_sop_next = 2'b00;
    r1_eop_next = 2'b00;
    r1_eop_dw_next = 4'd0;
    r1_read_next = 2'b00;
    if (slot0_read) begin
      r1_bytes_next[127:0] = read_header;
      r1_hdr3_next = 1'b1;
      r1_hdr4_next = read_four;
      r1_sop_next[0] = 1'b1;
      r1_eop_next[0] = 1'b1;
      r1_eop_dw_next[1:0] = {1'b1, read_four};
      r1_read_next[0] = 1'b1;
    end else begin
      if (x_first_now) begin
        r1_bytes_next[95:0] = mq_header[xh][95:0];
        if (mq_four[xh]) begin
          r1_bytes_next[127:96] = mq_header[xh][127:96];
        end
        r1_hdr3_next = 1'b1;
        r1_hdr4_next = mq_four[xh];
        r1_sop_next[0] = 1'b1;
      end
      if (x_data) begin
        r1_keep_lo_next = x_keep_lo_now;
        r1_keep_hi_next = x_last ? x_left_now[5:0] : 6'd32;
      end
      r1_eop_next[0] = x_last & x_end0;
      r1_eop_next[1] = x_last & ~x_end0;
      if (x_last) begin
        r1_eop_dw_next = x_end0 ? {2'd0, 2'((x_left_now - 9'd1) >> 2)} : {2'((x_left_now - 9'd1) >> 2), 2'd0};
      end
    end
    if (fill_read) begin
      r1_fill_next = read_header;
      r1_fill3_next = 1'b1;
      r1_fill4_next = read_four;
      r1_sop_next[1] = 1'b1;
      r1_eop_next[1] = 1'b1;
      r1_eop_dw_next[3:2] = {1'b1, read_four};
      r1_read_next[1] = 1'b1;
    end else if (fill_main) begin
      r1_fill_next = mq_header[fill_idx];
      r1_fill3_next = 1'b1;
      r1_fill4_next = mq_four[fill_idx];
      r1_sop_next[1] = 1'b1;
      r1_eop_next[1] = ~fill_mwr;
      r1_eop_dw_next[3:2] = fill_mwr ? 2'd0 : {1'b1, mq_four[fill_idx]};
    end
  end

  // Head TLP counters after this cycle. An MWr placed in slot 1 becomes the
  // TLP under way with its stream one slot on.
  always_comb begin
    next_started = x_started;
    next_first = x_first;
    next_off = x_off;
    next_left = x_left;
    next_keep_lo = x_keep_lo;
    next_word_neg = x_word_neg;
    next_word_zero = x_word_zero;
    next_pops = x_pops;
    if (preload_now) begin
      next_started = 1'b1;
      next_first = 1'b1;
      next_off = 1'b0;
      next_left = mq_end_byte[xh];
      next_keep_lo = mq_data_byte[xh];
      next_word_neg = 1'b0;
      next_word_zero = 1'b0;
      next_pops = mq_reads[xh] - 4'd1;
    end else if (beat & slot0_x & ~x_last) begin
      next_started = 1'b1;
      next_first = 1'b0;
      next_off = x_off_now;
      next_left = x_left_now - 9'd32;
      next_keep_lo = 5'd0;
      next_word_neg = 1'b0;
      next_word_zero = x_word_neg_now;
      next_pops = x_pops_now - {3'd0, x_pop};
    end else if (beat & fill_main & fill_mwr) begin
      next_started = 1'b1;
      next_first = 1'b0;
      next_off = 1'b1;
      next_left = mq_end_byte[fill_idx] - 9'd16;
      next_keep_lo = mq_data_byte[fill_idx] - 5'd16;
      next_word_neg = 1'b0;
      next_word_zero = mq_late_word[fill_idx];
      next_pops = mq_reads[fill_idx] - {3'd0, fill_pop};
    end else if (x_done | (beat & slot0_read)) begin
      next_started = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_started <= 1'b0;
      x_first <= 1'b0;
      x_off <= 1'b0;
      x_left <= 9'd0;
      x_keep_lo <= 5'd0;
      x_word_neg <= 1'b0;
      x_word_zero <= 1'b0;
      x_pops <= 4'd0;
      started_count <= 4'd0;
    end else begin
      x_started <= next_started;
      x_first <= next_first;
      x_off <= next_off;
      x_left <= next_left;
      x_keep_lo <= next_keep_lo;
      x_word_neg <= next_word_neg;
      x_word_zero <= next_word_zero;
      x_pops <= next_pops;
      started_count <= started_count + {2'd0, starts};
    end
  end

  assign tx_started = started_count;

  // The last word taken is the lower half of the next window.
  always_ff @(posedge clk) begin
    if (preload_now) begin
      x_low <= wq_word0;
    end else if (beat & fill_main & fill_pop) begin
      x_low <= (slot0_x & x_pop) ? wq_word1 : wq_word0;
    end else if (beat & slot0_x & x_pop) begin
      x_low <= wq_word0;
    end
  end

  // Read queue room for the splitter. Reads are never granted in consecutive
  // cycles, so a queue empty after this cycle still has room for the MRd
  // granted in the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_room <= 1'b0;
    end else begin
      read_room <= (rq_count_next == 2'd0);
    end
  end

  assign tx_read_ok = read_room;

  // ROTATOR STAGE
  assign r1_free = ~r1_valid | advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_keep_lo <= 5'd0;
      r1_keep_hi <= 6'd0;
      r1_hdr3 <= 1'b0;
      r1_hdr4 <= 1'b0;
      r1_fill3 <= 1'b0;
      r1_fill4 <= 1'b0;
      r1_sop <= 2'b00;
      r1_eop <= 2'b00;
      r1_eop_dw <= 4'd0;
      r1_read <= 2'b00;
    end else if (r1_free) begin
      r1_valid <= beat;
      if (beat) begin
        r1_keep_lo <= r1_keep_lo_next;
        r1_keep_hi <= r1_keep_hi_next;
        r1_hdr3 <= r1_hdr3_next;
        r1_hdr4 <= r1_hdr4_next;
        r1_fill3 <= r1_fill3_next;
        r1_fill4 <= r1_fill4_next;
        r1_sop <= r1_sop_next;
        r1_eop <= r1_eop_next;
        r1_eop_dw <= r1_eop_dw_next;
        r1_read <= r1_read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      r1_bytes <= r1_bytes_next;
      r1_fill <= r1_fill_next;
      r1_shift <= x_rotate[1:0];
    end
  end

  // Byte rotation, headers and idle bytes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if ((i < 12 & r1_hdr3) | (i < 16 & r1_hdr4)) begin
        final_beat[8*i +: 8] = r1_bytes[8*i +: 8];
      end else if ((i >= 16) & (((i < 28) & r1_fill3) | r1_fill4)) begin
        final_beat[8*i +: 8] = r1_fill[8*(i - 16) +: 8];
      end else if ((5'(i) >= r1_keep_lo) & (6'(i) < r1_keep_hi)) begin
        final_beat[8*i +: 8] = r1_bytes[8*(i + int'(r1_shift)) +: 8];
      end else begin
        final_beat[8*i +: 8] = 8'd0;
      end
    end
  end

  // BEAT OUTPUT
  assign advance = ~txb_valid | txb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      txb_valid <= 1'b0;
      txb_sop <= 2'b00;
      txb_eop <= 2'b00;
      txb_eop_dw <= 4'd0;
    end else if (advance) begin
      txb_valid <= r1_valid;
      txb_sop <= r1_valid ? r1_sop : 2'b00;
      txb_eop <= r1_valid ? r1_eop : 2'b00;
      txb_eop_dw <= r1_valid ? r1_eop_dw : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & r1_valid) begin
      txb_data <= final_beat;
    end
  end

  // GATE REQUEST
  assign tx_clk_req = tlp_valid | ring_free | (fs_valid & fs_ready) | (mq_count != 2'd0) | (rq_count != 2'd0)
                    | rd_sent_valid | rd_active | rd_pending | (wq_count != 2'd0) | r1_valid | txb_valid
                    | line_reclaim | wb_free;

  // CHECKS
  // Read requests are counted when placed and when they leave. One placed
  // three unstalled cycles ago must have left on txb, so that it leaves the
  // ctl_tx port register at most four cycles after its lines are reserved.
  logic [1:0]   txb_read;               // slots of txb that start a read request
  logic [7:0]   reads_in;
  logic [7:0]   reads_out;
  logic [7:0]   reads_in_seen [3];
  logic [7:0]   reads_in_now;
  logic [7:0]   reads_out_now;
  logic         txb_stall;

  assign txb_stall = txb_valid & ~txb_ready;
  assign reads_in_now = reads_in + {6'd0, rq_pops};
  assign reads_out_now = reads_out + ((txb_valid & txb_ready) ? {7'd0, txb_read[0]} + {7'd0, txb_read[1]} : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      txb_read <= 2'b00;
      reads_in <= 8'd0;
      reads_out <= 8'd0;
      for (int i = 0; i < 3; i++) begin
        reads_in_seen[i] <= 8'd0;
      end
    end else begin
      if (advance) begin
        txb_read <= r1_valid ? r1_read : 2'b00;
      end
      reads_in <= reads_in_now;
      reads_out <= reads_out_now;
      if (~txb_stall) begin
        reads_in_seen[0] <= reads_in_now;
        reads_in_seen[1] <= reads_in_seen[0];
        reads_in_seen[2] <= reads_in_seen[1];
      end
    end
  end

  ring_budget: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ~txb_stall |-> $signed(reads_out_now - reads_in_seen[2]) >= 0);

  gate_open_for_inputs: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tlp_valid | ring_free | (fs_valid & fs_ready) |-> tx_clk_req);

  ring_lines_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (rq_pops != 2'd0) |-> ({1'b0, ring_avail} + {9'd0, ring_free} >= {6'd0, rq_lines[rq_head]}));

  ring_lines_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ring_avail <= 9'd256);

  one_read_waits: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rq_count <= 2'd1);

  // fen_q is fresh while the reader works
  reader_clock_on: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rd_active |-> tx_clk_req);

  main_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    mq_push |-> (mq_count < 2'd3) | (mq_pops != 2'd0));

  read_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    in_read |-> (rq_count < 2'd2) | (rq_pops != 2'd0));

  command_payload_length: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tlp_valid & cmd_data |-> (tlp_len <= 10'd256));

  word_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ({1'b0, wq_count} + {2'd0, rd_pending} <= 3'd3) & (wq_pops <= wq_count));

  every_word_used: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    x_done & x_data |-> (x_pops_now == {3'd0, x_pop}));

  line_marked_once: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ((line_set & line_done) == 64'd0) & ~(rd_mark & rd_skip_mark & (rd_word[6:1] == mq_skip_line[rd_next])));

  txb_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    txb_stall |=> txb_valid & $stable(txb_data) & $stable(txb_sop) & $stable(txb_eop) & $stable(txb_eop_dw));

endmodule
