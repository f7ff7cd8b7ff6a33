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
  output logic [1:0]   tx_free,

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

  localparam int CMD_DEPTH = 2;
  localparam int WORD_DEPTH = 3;

  // COMMAND DECODE
  logic         cmd_cpl;                // completion kinds, 3-DW header
  logic         cmd_data;               // payload follows the header
  logic         cmd_zero;               // zero-length read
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
  logic         cmd_word_ahead;         // first chunk needs two buffer words
  logic [3:0]   cmd_words_more;         // words after the first one
  logic         cmd_shared_start;       // first word was read for the previous piece
  logic [4:0]   cmd_end_low;
  logic         cmd_shared_end;         // last word is read again by the next piece
  logic [3:0]   cmd_reads;
  logic [6:0]   cmd_first_word;
  logic         cmd_skip_mark;

  // COMMAND QUEUE
  logic [127:0] cq_header [CMD_DEPTH];
  logic         cq_read [CMD_DEPTH];    // MRd, never held in the packer
  logic         cq_cpl [CMD_DEPTH];
  logic         cq_data [CMD_DEPTH];
  logic [4:0]   cq_data_byte [CMD_DEPTH];
  logic [8:0]   cq_end_byte [CMD_DEPTH];
  logic [4:0]   cq_rotate [CMD_DEPTH];
  logic         cq_preload [CMD_DEPTH];
  logic         cq_hi_from_lo [CMD_DEPTH];
  logic [3:0]   cq_reads [CMD_DEPTH];
  logic [6:0]   cq_first_word [CMD_DEPTH];
  logic         cq_shared_end [CMD_DEPTH];
  logic         cq_packet_end [CMD_DEPTH];
  logic         cq_skip_mark [CMD_DEPTH];
  logic [5:0]   cq_skip_line [CMD_DEPTH];
  logic [CMD_DEPTH-1:0] cq_valid;
  logic [CMD_DEPTH-1:0] cq_taken;       // the reader has taken the entry
  logic         cq_head;
  logic [1:0]   cq_count;
  logic         cq_push;
  logic         cq_pop;
  logic         cq_tail;
  logic [1:0]   cq_count_next;

  // BUFFER READER
  logic         rd_active;
  logic         rd_index;
  logic [6:0]   rd_word;
  logic [3:0]   rd_left;                // words still to read, current one included
  logic         rd_shared_end;
  logic         rd_packet_end;
  logic         rd_fire;
  logic         rd_last;
  logic         rd_pending;             // a read was issued in the previous cycle
  logic         rd_pending_odd;         // and it was of u_wbuf1
  logic         rd_next;
  logic         rd_next_ok;
  logic         rd_load;
  logic         rd_mark;
  logic         rd_skip_mark;

  // WORD QUEUE
  logic [255:0] wq_data [WORD_DEPTH];
  logic [1:0]   wq_head;
  logic [1:0]   wq_tail;
  logic [1:0]   wq_count;
  logic         wq_pop;
  logic [255:0] wq_word;
  logic [255:0] buf_rdata0;
  logic [255:0] buf_rdata1;
  logic [255:0] buf_word;

  // LINE RECLAIM
  logic [63:0]  line_done;
  logic [5:0]   line_tail;
  logic [63:0]  line_set;
  logic         line_reclaim;

  // CHUNK GENERATOR
  logic         gen_started;            // counters below belong to the head command
  logic         gen_first;              // next chunk carries the header
  logic [8:0]   gen_left;
  logic [3:0]   gen_pops;
  logic [255:0] gen_low;                // last word taken from the word queue
  logic         gen_busy;
  logic         gen_header_only;
  logic         gen_first_now;
  logic [8:0]   gen_left_now;
  logic [3:0]   gen_pops_now;
  logic         gen_preload;
  logic         gen_hi_from_lo;
  logic         gen_need_word;
  logic         gen_fire;
  logic         gen_last;
  logic [511:0] gen_window;
  logic [279:0] gen_shifted;
  logic [279:0] gen_bytes;

  // ROTATOR STAGE
  logic         r1_valid;
  logic [279:0] r1_bytes;
  logic [1:0]   r1_shift;
  logic [4:0]   r1_keep_lo;
  logic [5:0]   r1_keep_hi;
  logic         r1_hdr3;                // DW0-2 carry the header
  logic         r1_hdr4;                // DW3 carries the header too
  logic         r1_two;                 // two slots
  logic         r1_sop;
  logic         r1_eop0;
  logic         r1_eop1;
  logic [1:0]   r1_eop_dw;
  logic         r1_read;
  logic         r1_free;
  logic         bypass;
  logic         r1_load;

  logic [279:0] r1_bytes_next;
  logic [1:0]   r1_shift_next;
  logic [4:0]   r1_keep_lo_next;
  logic [5:0]   r1_keep_hi_next;
  logic         r1_hdr3_next;
  logic         r1_hdr4_next;
  logic         r1_two_next;
  logic         r1_sop_next;
  logic         r1_eop0_next;
  logic         r1_eop1_next;
  logic [1:0]   r1_eop_dw_next;
  logic         r1_read_next;

  // PACKER
  logic         advance;
  logic [255:0] chunk;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_eop;
  logic [1:0]   hold_eop_dw;
  logic         hold_sop;
  logic         pack_keep_one;          // park a lone slot for the next chunk

  // COMMAND DECODE
  // Header fields follow the TLP layout of the controller interface. Requests
  // carry TC 0 and no attributes.
  assign cmd_cpl = tlp_kind[1];
  assign cmd_data = (tlp_kind == TLP_MWR) | (tlp_kind == TLP_CPLD);
  assign cmd_zero = (tlp_kind == TLP_MRD) & (tlp_len == 10'd0);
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
      TLP_MRD: cmd_fmt = 3'b001;
      TLP_MWR: cmd_fmt = 3'b011;
      TLP_CPLD: cmd_fmt = 3'b010;
      default: cmd_fmt = 3'b000;
    endcase
  end

  always_comb begin
    if (cmd_cpl) begin
      cmd_dw0 = {cmd_fmt, 5'b01010, 1'b0, tlp_tc, 1'b0, tlp_attr[2], 4'b0000, tlp_attr[1:0], 2'b00,
                 cmd_data ? cmd_ldw : 10'd0};
      cmd_dw1 = {cfg_req_id, tlp_status, 1'b0, tlp_byte_count};
      cmd_dw2 = {tlp_req_id, tlp_tag, 1'b0, tlp_addr[6:0]};
      cmd_dw3 = 32'd0;
    end else begin
      cmd_dw0 = {cmd_fmt, 5'b00000, 14'd0, cmd_ldw};
      cmd_dw1 = {cfg_req_id, tlp_tag, cmd_lbe, cmd_fbe};
      cmd_dw2 = tlp_addr[63:32];
      cmd_dw3 = {tlp_addr[31:2], 2'b00};
    end
  end

  assign cmd_header = {cmd_dw3, cmd_dw2, cmd_dw1, cmd_dw0};

  // Payload placement. A chunk is 32 bytes of the TLP; chunk c takes buffer
  // bytes from buf - data_byte + 32c on, so the window of two buffer words
  // moves by one word per chunk.
  assign cmd_data_byte = {~cmd_cpl, cmd_cpl, cmd_cpl, cmd_addr_low};
  assign cmd_end_byte = cmd_data ? ({4'd0, cmd_data_byte} + tlp_len[8:0]) : (cmd_cpl ? 9'd12 : 9'd16);
  assign cmd_buf_low = tlp_buf_addr[4:0];
  assign cmd_rotate = cmd_buf_low - cmd_data_byte;
  assign cmd_word_ahead = (cmd_buf_low >= cmd_data_byte);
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

  // COMMAND QUEUE
  // A header-only command goes straight to the rotator stage when nothing is
  // queued, so a read request is on txb in the second cycle after it arrives.
  assign r1_free = ~r1_valid | advance;
  assign bypass = tlp_valid & ~cmd_data & (cq_count == 2'd0) & r1_free;
  assign cq_push = tlp_valid & ~bypass;
  assign cq_tail = cq_head ^ cq_count[0];
  assign cq_count_next = cq_count + {1'b0, cq_push} - {1'b0, cq_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_valid <= '0;
      cq_taken <= '0;
      cq_head <= 1'b0;
      cq_count <= 2'd0;
      tx_free <= 2'd2;
    end else begin
      if (cq_pop) begin
        cq_valid[cq_head] <= 1'b0;
        cq_head <= ~cq_head;
      end
      if (cq_push) begin
        cq_valid[cq_tail] <= 1'b1;
        cq_taken[cq_tail] <= ~cmd_data;
      end
      if (rd_load) begin
        cq_taken[rd_next] <= 1'b1;
      end
      cq_count <= cq_count_next;
      tx_free <= 2'd2 - cq_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_push) begin
      cq_header[cq_tail] <= cmd_header;
      cq_read[cq_tail] <= (tlp_kind == TLP_MRD);
      cq_cpl[cq_tail] <= cmd_cpl;
      cq_data[cq_tail] <= cmd_data;
      cq_data_byte[cq_tail] <= cmd_data_byte;
      cq_end_byte[cq_tail] <= cmd_end_byte;
      cq_rotate[cq_tail] <= cmd_rotate;
      cq_preload[cq_tail] <= cmd_word_ahead & ~cmd_shared_start;
      cq_hi_from_lo[cq_tail] <= cmd_shared_start & ~cmd_word_ahead;
      cq_reads[cq_tail] <= cmd_reads;
      cq_first_word[cq_tail] <= cmd_first_word;
      cq_shared_end[cq_tail] <= cmd_shared_end;
      cq_packet_end[cq_tail] <= tlp_packet_end;
      cq_skip_mark[cq_tail] <= cmd_skip_mark;
      cq_skip_line[cq_tail] <= tlp_buf_addr[11:6];
    end
  end

  // BUFFER READER
  // Runs ahead of the chunk generator through the queued payload commands.
  // u_wbuf0 holds the even words and reads when fab_edge_next is 1, u_wbuf1
  // the odd words with fab_edge_next 0. A read is issued only if its word
  // finds room in the word queue, counting the word taken in this cycle, so
  // that a steady stream keeps its phase.
  assign rd_last = (rd_left == 4'd1);
  assign rd_fire = rd_active & (rd_word[0] == ~fab_edge_next) & ({1'b0, wq_count} + {2'd0, rd_pending} <= {2'd1, wq_pop});
  assign rd_next = rd_active ? ~rd_index : (cq_valid[cq_head] & ~cq_taken[cq_head]) ? cq_head : ~cq_head;
  assign rd_next_ok = cq_valid[rd_next] & ~cq_taken[rd_next];
  assign rd_load = (~rd_active | (rd_fire & rd_last)) & rd_next_ok;
  assign rd_mark = rd_fire & ((rd_word[0] & ~(rd_last & rd_shared_end)) | (rd_last & rd_packet_end));
  assign rd_skip_mark = rd_load & cq_skip_mark[rd_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_pending <= 1'b0;
      rd_pending_odd <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_active <= (cq_reads[rd_next] != 4'd0);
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
      rd_word <= cq_first_word[rd_next];
      rd_left <= cq_reads[rd_next];
      rd_shared_end <= cq_shared_end[rd_next];
      rd_packet_end <= cq_packet_end[rd_next];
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
    .enable (fab_edge_next ? (rd_fire & ~rd_word[0]) : (fs_valid & fs_ready)),
    .write  (~fab_edge_next),
    .addr   (fab_edge_next ? rd_word[6:1] : wb_wr_line),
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
  // Read data is valid for one cycle only, so every read lands here.
  assign buf_word = rd_pending_odd ? buf_rdata1 : buf_rdata0;
  always_comb begin
    case (wq_head)
      2'd1: wq_word = wq_data[1];
      2'd2: wq_word = wq_data[2];
      default: wq_word = wq_data[0];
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
      if (wq_pop) begin
        wq_head <= (wq_head == 2'd2) ? 2'd0 : wq_head + 2'd1;
      end
      wq_count <= wq_count + {1'b0, rd_pending} - {1'b0, wq_pop};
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
      line_set[cq_skip_line[rd_next]] = 1'b1;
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

  // CHUNK GENERATOR
  // Works on the head command. A payload TLP takes one word from the word
  // queue per chunk as the upper half of its window, and the lower half is
  // the word taken before.
  assign gen_busy = cq_valid[cq_head];
  assign gen_header_only = ~cq_data[cq_head];
  assign gen_first_now = gen_started ? gen_first : 1'b1;
  assign gen_left_now = gen_started ? gen_left : cq_end_byte[cq_head];
  assign gen_pops_now = gen_started ? gen_pops : cq_reads[cq_head];
  assign gen_preload = ~gen_started & cq_preload[cq_head] & ~gen_header_only;
  assign gen_hi_from_lo = gen_first_now & cq_hi_from_lo[cq_head];
  assign gen_need_word = ~gen_header_only & (gen_pops_now != 4'd0) & ~gen_hi_from_lo;
  assign gen_last = (gen_left_now <= 9'd32);
  assign gen_fire = gen_busy & r1_free & ~gen_preload & ~(gen_need_word & (wq_count == 2'd0));
  assign wq_pop = gen_busy & (gen_preload ? (wq_count != 2'd0) : (gen_fire & gen_need_word));
  assign cq_pop = gen_fire & (gen_header_only | gen_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_started <= 1'b0;
      gen_first <= 1'b0;
      gen_left <= 9'd0;
      gen_pops <= 4'd0;
    end else if (gen_fire) begin
      gen_started <= ~cq_pop;
      gen_first <= 1'b0;
      gen_left <= gen_left_now - 9'd32;
      gen_pops <= gen_pops_now - {3'd0, wq_pop};
    end else if (wq_pop) begin
      gen_started <= 1'b1;
      gen_first <= 1'b1;
      gen_left <= gen_left_now;
      gen_pops <= gen_pops_now - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_pop) begin
      gen_low <= wq_word;
    end
  end

  // DW rotation and header
  assign gen_window = {gen_hi_from_lo ? gen_low : wq_word, gen_low};
  assign gen_shifted = 280'(gen_window >> {cq_rotate[cq_head][4:2], 5'd0});

  always_comb begin
    gen_bytes = gen_shifted;
    if (gen_header_only) begin
      gen_bytes = {152'd0, cq_header[cq_head]};
    end else if (gen_first_now) begin
      gen_bytes[95:0] = cq_header[cq_head][95:0];
      if (~cq_cpl[cq_head]) begin
        gen_bytes[127:96] = cq_header[cq_head][127:96];
      end
    end
  end

  // ROTATOR STAGE
  always_comb begin
    if (bypass) begin
      r1_bytes_next = {152'd0, cmd_header};
      r1_shift_next = 2'd0;
      r1_keep_lo_next = 5'd0;
      r1_keep_hi_next = 6'd0;
      r1_hdr3_next = 1'b1;
      r1_hdr4_next = ~cmd_cpl;
      r1_two_next = 1'b0;
      r1_sop_next = 1'b1;
      r1_eop0_next = 1'b1;
      r1_eop1_next = 1'b0;
      r1_eop_dw_next = cmd_cpl ? 2'd2 : 2'd3;
      r1_read_next = (tlp_kind == TLP_MRD);
    end else begin
      r1_bytes_next = gen_bytes;
      r1_shift_next = gen_header_only ? 2'd0 : cq_rotate[cq_head][1:0];
      r1_keep_lo_next = gen_first_now ? cq_data_byte[cq_head] : 5'd0;
      r1_keep_hi_next = gen_header_only ? 6'd0 : (gen_last ? gen_left_now[5:0] : 6'd32);
      r1_hdr3_next = gen_first_now;
      r1_hdr4_next = gen_first_now & ~cq_cpl[cq_head];
      r1_two_next = (gen_left_now > 9'd16);
      r1_sop_next = gen_first_now;
      r1_eop0_next = (gen_left_now <= 9'd16);
      r1_eop1_next = (gen_left_now > 9'd16) & gen_last;
      r1_eop_dw_next = 2'((gen_left_now - 9'd1) >> 2);
      r1_read_next = cq_read[cq_head];
    end
  end

  assign r1_load = bypass | gen_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_keep_lo <= 5'd0;
      r1_keep_hi <= 6'd0;
      r1_hdr3 <= 1'b0;
      r1_hdr4 <= 1'b0;
      r1_two <= 1'b0;
      r1_sop <= 1'b0;
      r1_eop0 <= 1'b0;
      r1_eop1 <= 1'b0;
      r1_eop_dw <= 2'd0;
      r1_read <= 1'b0;
    end else if (r1_free) begin
      r1_valid <= r1_load;
      if (r1_load) begin
        r1_keep_lo <= r1_keep_lo_next;
        r1_keep_hi <= r1_keep_hi_next;
        r1_hdr3 <= r1_hdr3_next;
        r1_hdr4 <= r1_hdr4_next;
        r1_two <= r1_two_next;
        r1_sop <= r1_sop_next;
        r1_eop0 <= r1_eop0_next;
        r1_eop1 <= r1_eop1_next;
        r1_eop_dw <= r1_eop_dw_next;
        r1_read <= r1_read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_free & r1_load) begin
      r1_bytes <= r1_bytes_next;
      r1_shift <= r1_shift_next;
    end
  end

  // Byte rotation, header and idle bytes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if ((i < 12 & r1_hdr3) | (i < 16 & r1_hdr4)) begin
        chunk[8*i +: 8] = r1_bytes[8*i +: 8];
      end else if ((5'(i) >= r1_keep_lo) & (6'(i) < r1_keep_hi)) begin
        chunk[8*i +: 8] = r1_bytes[8*(i + int'(r1_shift)) +: 8];
      end else begin
        chunk[8*i +: 8] = 8'd0;
      end
    end
  end

  // PACKER
  // A TLP that ends in slot 0 leaves slot 1 to the next TLP when the next
  // chunk is one cycle behind. A read request is never parked, so that it
  // keeps its latency from the grant. A parked slot in the middle of a TLP
  // waits for the next chunk, because a TLP has no idle DW inside.
  assign advance = ~txb_valid | txb_ready;
  assign pack_keep_one = ~hold_valid & r1_valid & ~r1_two & ~r1_read & (gen_fire | bypass);

  always_ff @(posedge clk) begin
    if (rst) begin
      txb_valid <= 1'b0;
      txb_sop <= 2'b00;
      txb_eop <= 2'b00;
      txb_eop_dw <= 4'd0;
      hold_valid <= 1'b0;
      hold_sop <= 1'b0;
      hold_eop <= 1'b0;
      hold_eop_dw <= 2'd0;
    end else if (advance) begin
      if (hold_valid & ~r1_valid & ~hold_eop) begin
        txb_valid <= 1'b0;
      end else if (hold_valid) begin
        txb_valid <= 1'b1;
        txb_sop <= {r1_valid & r1_sop, hold_sop};
        txb_eop <= {r1_valid & r1_eop0, hold_eop};
        txb_eop_dw <= {r1_valid & r1_eop0 ? r1_eop_dw : 2'd0, hold_eop ? hold_eop_dw : 2'd0};
        hold_valid <= r1_valid & r1_two;
        hold_sop <= 1'b0;
        hold_eop <= r1_eop1;
        hold_eop_dw <= r1_eop_dw;
      end else if (pack_keep_one) begin
        txb_valid <= 1'b0;
        txb_sop <= 2'b00;
        txb_eop <= 2'b00;
        txb_eop_dw <= 4'd0;
        hold_valid <= 1'b1;
        hold_sop <= r1_sop;
        hold_eop <= r1_eop0;
        hold_eop_dw <= r1_eop_dw;
      end else begin
        txb_valid <= r1_valid;
        txb_sop <= {1'b0, r1_valid & r1_sop};
        txb_eop <= {r1_valid & r1_eop1, r1_valid & r1_eop0};
        txb_eop_dw <= {r1_valid & r1_eop1 ? r1_eop_dw : 2'd0, r1_valid & r1_eop0 ? r1_eop_dw : 2'd0};
        hold_valid <= 1'b0;
        hold_sop <= 1'b0;
        hold_eop <= 1'b0;
        hold_eop_dw <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (hold_valid & ~r1_valid & ~hold_eop) begin
        txb_data <= txb_data;
      end else if (hold_valid) begin
        txb_data <= {r1_valid ? chunk[127:0] : 128'd0, hold_data};
        hold_data <= chunk[255:128];
      end else if (pack_keep_one) begin
        hold_data <= chunk[127:0];
      end else begin
        txb_data <= r1_valid ? chunk : 256'd0;
      end
    end
  end

  // GATE REQUEST
  assign tx_clk_req = tlp_valid | (fs_valid & fs_ready) | (cq_count != 2'd0) | rd_active | rd_pending
                    | (wq_count != 2'd0) | r1_valid | hold_valid | txb_valid | line_reclaim | wb_free;

  // CHECKS
  // Read requests are counted into and out of the assembler. One that
  // arrived three unstalled cycles ago must have left on txb, so that it
  // leaves the ctl_tx port register at most four cycles after its grant.
  logic [1:0]   txb_read;               // slots of txb that start a read request
  logic [7:0]   reads_in;
  logic [7:0]   reads_out;
  logic [7:0]   reads_in_seen [3];
  logic [7:0]   reads_in_now;
  logic [7:0]   reads_out_now;
  logic         txb_stall;

  assign txb_stall = txb_valid & ~txb_ready;
  assign reads_in_now = reads_in + {7'd0, tlp_valid & (tlp_kind == TLP_MRD)};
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
        if (hold_valid & ~r1_valid & ~hold_eop) begin
          txb_read <= 2'b00;
        end else if (hold_valid) begin
          txb_read <= {r1_valid & r1_read, 1'b0};
        end else if (pack_keep_one) begin
          txb_read <= 2'b00;
        end else begin
          txb_read <= {1'b0, r1_valid & r1_read};
        end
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
    $signed(reads_out_now - reads_in_seen[2]) >= 0);

  gate_open_for_inputs: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tlp_valid | (fs_valid & fs_ready) |-> tx_clk_req);

  command_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cq_push |-> (cq_count < 2'd2) | cq_pop);

  command_payload_length: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tlp_valid & cmd_data |-> (tlp_len != 10'd0) & (tlp_len <= 10'd256));

  word_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    {1'b0, wq_count} + {2'd0, rd_pending} <= 3'd3);

  every_word_used: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cq_pop & ~gen_header_only |-> (gen_pops_now == {3'd0, wq_pop}));

  line_marked_once: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ((line_set & line_done) == 64'd0) & ~(rd_mark & rd_skip_mark & (rd_word[6:1] == cq_skip_line[rd_next])));

  txb_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    txb_stall |=> txb_valid & $stable(txb_data) & $stable(txb_sop) & $stable(txb_eop) & $stable(txb_eop_dw));

endmodule
