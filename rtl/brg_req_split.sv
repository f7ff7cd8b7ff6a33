// Request splitter: fab_s intake, command queues, cutting, tags, ring lines, credits and the transmit arbiter.
module brg_req_split
  import brg_pkg::*;
(
  input  logic         clk,              // splitter region gated clk_tl
  input  logic         rst,
  input  logic         fab_edge_next,
  input  logic         fab_rst_tl,
  input  logic         cfg_enable,

  // fab_s intake
  input  logic         fs_valid,
  input  logic [127:0] fs_user,
  input  logic         fs_last,
  output logic         fs_ready,
  output logic         np_credit,

  // Room left for fab_s at the last clk_fab edge, saturated at 3
  output logic         fs_enable,
  output logic [1:0]   fs_line_room,
  output logic [1:0]   fs_p_room,
  output logic [1:0]   fs_c_room,

  // Write buffer lines
  output logic [5:0]   wb_wr_line,
  input  logic         wb_free,

  // Transmit credits
  input  logic         txcr_ph,
  input  logic         txcr_nph,
  input  logic         txcr_ch,
  input  logic [5:0]   txcr_pd,
  input  logic [5:0]   txcr_cd,

  // Reads to reassembly
  output logic         rd_issue_valid,
  output logic [6:0]   rd_issue_tag,
  output logic [7:0]   rd_issue_line,
  output logic [3:0]   rd_issue_nlines,
  output logic [8:0]   rd_issue_addr,
  output logic [9:0]   rd_issue_len,
  output logic [7:0]   rd_issue_xfer,
  output logic [11:0]  rd_issue_offset,
  input  logic         tag_free_valid,
  input  logic [6:0]   tag_free_tag,
  input  logic         wq_hold,

  // Host read table
  output logic [2:0]   hrd_sel,
  input  logic [15:0]  hrd_req_id,
  input  logic [7:0]   hrd_tag,
  input  logic [2:0]   hrd_tc,
  input  logic [2:0]   hrd_attr,
  input  logic [7:0]   hrd_addr_lo,
  input  logic [7:0]   hrd_sent,
  input  logic [12:0]  hrd_byte_count,
  output logic         hrd_done_valid,
  output logic [2:0]   hrd_done_handle,
  input  logic         hrd_abort_valid,
  input  logic [2:0]   hrd_abort_handle,

  // TLP commands to the assembler
  output logic         tlp_valid,
  output logic [1:0]   tlp_kind,
  output logic [63:0]  tlp_addr,
  output logic [9:0]   tlp_len,
  output logic [7:0]   tlp_tag,
  output logic [15:0]  tlp_req_id,
  output logic [2:0]   tlp_tc,
  output logic [2:0]   tlp_attr,
  output logic [2:0]   tlp_status,
  output logic [11:0]  tlp_byte_count,
  output logic [11:0]  tlp_buf_addr,
  output logic         tlp_continues,
  output logic         tlp_packet_end,
  output logic [3:0]   tlp_lines,        // ring lines of an MRd
  input  logic [1:0]   tx_free,
  input  logic         tx_read_ok,
  input  logic [3:0]   tx_started,

  output logic         ev_drop_fab,
  output logic         sp_clk_req
);

  localparam int P_DEPTH = 4;
  localparam int NP_DEPTH = NP_CMD_DEPTH;
  localparam int C_DEPTH = HOST_READS;
  localparam int TAG_INDEX_W = $clog2(NUM_TAGS);

  localparam logic [1:0] TLP_MRD = 2'd0;
  localparam logic [1:0] TLP_MWR = 2'd1;
  localparam logic [1:0] TLP_CPLD = 2'd2;
  localparam logic [1:0] TLP_CPL = 2'd3;

  // granted class
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_P = 2'd1;
  localparam logic [1:0] CLASS_N = 2'd2;
  localparam logic [1:0] CLASS_C = 2'd3;

  // fab_s packet kinds
  localparam logic [1:0] PKT_DROP = 2'd0;
  localparam logic [1:0] PKT_P = 2'd1;
  localparam logic [1:0] PKT_N = 2'd2;
  localparam logic [1:0] PKT_C = 2'd3;

  // completion engine
  localparam logic [2:0] CE_IDLE = 3'd0;
  localparam logic [2:0] CE_FETCH = 3'd1;     // hrd_* of the selected handle is valid
  localparam logic [2:0] CE_FIRST = 3'd2;     // first piece length
  localparam logic [2:0] CE_NEED = 3'd3;      // first piece credits
  localparam logic [2:0] CE_READY = 3'd4;

  localparam logic [7:0] HDR_MAX = 8'hff;
  localparam logic [11:0] DATA_MAX = 12'hfff;

  // INTAKE COPY
  logic         in_valid;               // fs_valid copied at the mid edge
  logic         in_last;
  logic [1:0]   in_op;
  logic [7:0]   in_xfer;
  logic [12:0]  in_len;
  logic [2:0]   in_status;
  logic [63:0]  in_addr;
  logic [2:0]   in_handle;

  // PACKET
  logic         accept;
  logic         first_beat;
  logic         last_beat;
  logic         len_read_ok;
  logic         len_data_ok;
  logic [1:0]   first_kind;
  logic         first_data;
  logic [6:0]   first_needed;
  logic [9:0]   first_len;
  logic         pkt_open;               // more beats of this packet to come
  logic [1:0]   pkt_kind;
  logic         pkt_data;
  logic [5:0]   pkt_line;
  logic [6:0]   pkt_taken;              // lines taken so far
  logic [6:0]   pkt_needed;
  logic [9:0]   pkt_first_len;
  logic         beat_line;              // this beat takes a line
  logic [6:0]   taken_after;
  logic [1:0]   cur_kind;
  logic         cur_data;
  logic [6:0]   cur_needed;
  logic         cur_short;
  logic         first_whole;            // a first write piece of at most 64 bytes
  logic         keep_first;
  logic         rewind;
  logic [6:0]   rewind_lines;
  logic [5:0]   rewind_line;
  logic         fab_drop_open;

  // LINES
  logic [5:0]   wr_line;
  logic [6:0]   free_lines;
  logic         resv_c;
  logic         ready_target;
  logic [1:0]   line_room_next;
  logic [1:0]   p_room_next;
  logic [1:0]   c_room_next;

  // ENQUEUE
  logic         enq_p;
  logic         enq_first_only;         // a write that ended on its first beat keeps its first piece
  logic         enq_n;
  logic         enq_c;
  logic         enq_c_nodata;
  logic         enq_c_zero;             // zero-length host read: one CplD of one zero DW
  logic [2:0]   enq_c_status;
  logic         enq_credit;             // a dropped read command gives its credit back
  logic [4:0]   enq_first_pd;
  logic [10:0]  enq_line_sum;
  logic [3:0]   enq_lines;
  logic [12:0]  enq_rem;
  logic [2:0]   p_ahead;                // posted entries an arriving entry must wait for

  // POSTED QUEUE
  logic [63:0]  pq_addr [P_DEPTH];
  logic [5:0]   pq_line [P_DEPTH];
  logic [8:0]   pq_first_len [P_DEPTH];
  logic [4:0]   pq_first_pd [P_DEPTH];
  logic [12:0]  pq_rem [P_DEPTH];
  logic [1:0]   pq_wr;
  logic [1:0]   pq_rd;
  logic [1:0]   pq_next;
  logic [2:0]   p_count;
  logic         p_done;                 // last piece of the head granted
  logic         p_open;                 // the newest posted entry is still arriving
  logic [1:0]   p_open_idx;
  logic         head_open;
  logic         cut_start;              // a posted packet ends short or is cut by rst_fab_n
  logic         cut_step;               // second cycle of the cut
  logic [6:0]   cut_taken;
  logic [5:0]   cut_line;
  logic [1:0]   cut_idx;
  logic [12:0]  cut_len;                // length kept, at a piece boundary
  logic [12:0]  cut_rem;                // the kept bytes after the first piece
  logic         cut_none;
  logic [6:0]   cut_lines;

  logic         pc_valid;               // current piece of the head
  logic [63:0]  pc_addr;
  logic [8:0]   pc_len;
  logic [4:0]   pc_pd;
  logic [12:0]  pc_rem;                 // bytes after this piece
  logic [12:0]  pc_end;                 // packet bytes up to the end of this piece
  logic [11:0]  pc_buf;
  logic         pc_first;
  logic [63:0]  pn_addr;                // the piece after it
  logic [8:0]   pn_len;
  logic [4:0]   pn_pd;
  logic [12:0]  pn_rem;
  logic [12:0]  pn_end;
  logic [11:0]  pn_buf;

  // NON-POSTED QUEUE
  logic [63:0]  nq_addr [NP_DEPTH];
  logic [7:0]   nq_xfer [NP_DEPTH];
  logic [9:0]   nq_first_len [NP_DEPTH];
  logic [3:0]   nq_first_lines [NP_DEPTH];
  logic [12:0]  nq_rem [NP_DEPTH];
  logic [2:0]   nq_ahead [NP_DEPTH];
  logic [3:0]   nq_bar [NP_DEPTH];      // the last older write piece, numbered as granted
  logic         nq_bar_wait [NP_DEPTH]; // it has not started in the assembler yet
  logic [3:0]   main_granted;           // MWr, CplD and Cpl granted, modulo 16
  logic [3:0]   last_p_seq;
  logic         last_p_wait;
  logic [3:0]   grant_seq;
  logic [2:0]   nq_wr;
  logic [2:0]   nq_rd;
  logic [3:0]   n_count;
  logic         n_done;

  logic         nc_valid;
  logic [63:0]  nc_addr;
  logic [9:0]   nc_len;
  logic [3:0]   nc_lines;
  logic [12:0]  nc_rem;
  logic [11:0]  nc_offset;
  logic [63:0]  nn_addr;
  logic [9:0]   nn_len;
  logic [3:0]   nn_lines;
  logic [12:0]  nn_rem;
  logic [11:0]  nn_offset;

  // COMPLETION QUEUE AND ENGINE
  logic [2:0]   cq_handle [C_DEPTH];
  logic [12:0]  cq_len [C_DEPTH];
  logic         cq_nodata [C_DEPTH];
  logic         cq_zero [C_DEPTH];
  logic [2:0]   cq_status [C_DEPTH];
  logic [5:0]   cq_line [C_DEPTH];
  logic [2:0]   cq_ahead [C_DEPTH];
  logic [2:0]   cq_wr;
  logic [2:0]   cq_rd;
  logic [3:0]   c_count;
  logic [7:0]   cpl_owned;              // handle has a fabric completion queued
  logic [7:0]   abort_pend;
  logic [7:0]   owned_now;
  logic [2:0]   abort_pick;
  logic         done_late_valid;        // hrd_done of the previous cycle
  logic [2:0]   done_late_handle;

  logic [2:0]   ce_state;
  logic         ce_abort;
  logic         ce_nodata;
  logic         ce_zero;
  logic [2:0]   ce_status;
  logic [12:0]  ce_len;
  logic [15:0]  ce_req_id;
  logic [7:0]   ce_tag;
  logic [2:0]   ce_tc;
  logic [2:0]   ce_attr;
  logic [7:0]   cc_lo;                  // current piece
  logic [8:0]   cc_len;
  logic [4:0]   cc_cd;
  logic [12:0]  cc_rem;
  logic [11:0]  cc_bc;
  logic [11:0]  cc_buf;
  logic         cc_first;
  logic [8:0]   cn_len;                 // the piece after it
  logic [4:0]   cn_cd;
  logic [12:0]  cn_rem;
  logic [11:0]  cn_bc;
  logic [11:0]  cn_buf;
  logic [8:0]   ce_first_room;          // bytes up to the first cut
  logic         c_done;

  // CREDITS
  logic [7:0]   avail_ph;
  logic [11:0]  avail_pd;
  logic [7:0]   avail_nph;
  logic [7:0]   avail_cplh;
  logic [11:0]  avail_cd;

  // TAGS AND RING
  logic [NUM_TAGS-1:0] tag_free_map;
  logic [TAG_W-1:0] next_tag;
  logic [TAG_W-1:0] first_free_tag;
  logic [7:0]   ring_ptr;

  // ARBITER
  logic         elig_p;
  logic         piece_arrived;          // this piece and the one after it have arrived
  logic         elig_n;
  logic         balanced_n;             // the read fills whole lines, so it adds no queue backlog
  logic         elig_c;
  logic [1:0]   last_class;
  logic [1:0]   last_payload;
  logic         prefer_n;
  logic         cmd_room;
  logic         n_ready;
  logic         can_p;
  logic         can_n;
  logic         can_c;
  logic         grant_p;
  logic         grant_n;
  logic         grant_c;
  logic         c_last;

  // FABRIC READ COMMAND CREDITS
  logic [3:0]   np_owed;

  // GATE
  logic         fab_rst_seen;

  // INTAKE COPY
  // fs_* are clk_fab registers that hold for two clk_tl cycles. They are
  // copied at the mid edge with no logic in front, and every decision at the
  // clk_fab edge that follows reads the copy. The descriptor is kept while a
  // packet is open.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else if (~fab_edge_next) begin
      in_valid <= fs_valid;
      in_last <= fs_last;
    end
  end

  always_ff @(posedge clk) begin
    if (~fab_edge_next & ~pkt_open) begin
      in_op <= fs_user[1:0];
      in_xfer <= fs_user[15:8];
      in_len <= fs_user[28:16];
      in_status <= fs_user[31:29];
      in_addr <= fs_user[95:32];
    end
  end

  assign in_handle = in_addr[2:0];

  // PACKET
  assign accept = fab_edge_next & in_valid & fs_ready;
  assign first_beat = accept & ~pkt_open;
  assign last_beat = accept & in_last;
  assign len_read_ok = (in_len <= 13'd4096);
  assign len_data_ok = (in_len != 13'd0) & len_read_ok;
  assign first_needed = 7'((in_len + 13'd63) >> 6);

  // A completion whose handle already has one queued, or whose host read is
  // not waiting at the fabric, is dropped and counted. The host read table
  // frees an answered entry only in the cycle after hrd_done_valid, so the
  // handle counts as owned in that cycle too.
  always_comb begin
    case (in_op)
      OP_READ: first_kind = len_read_ok ? PKT_N : PKT_DROP;
      OP_WRITE: first_kind = len_data_ok ? PKT_P : PKT_DROP;
      OP_CPL: first_kind = (cpl_owned[in_handle] | (hrd_done_valid & (hrd_done_handle == in_handle))
                            | ~hrd_sent[in_handle]) ? PKT_DROP : PKT_C;
      default: first_kind = PKT_DROP;
    endcase
  end

  assign first_data = ((in_op == OP_WRITE) | ((in_op == OP_CPL) & (in_status == 3'd0))) & len_data_ok
                    & (first_kind != PKT_DROP);

  // First piece: up to the next 512-byte boundary for a read, 256 for a write.
  always_comb begin
    if (in_op == OP_READ) begin
      first_len = ((in_len >> 9) != 13'd0) ? 10'd512 - {1'b0, in_addr[8:0]}
                : (in_len[9:0] > 10'd512 - {1'b0, in_addr[8:0]}) ? 10'd512 - {1'b0, in_addr[8:0]} : in_len[9:0];
    end else begin
      first_len = ((in_len >> 8) != 13'd0) ? 10'd256 - {2'b00, in_addr[7:0]}
                : (in_len[9:0] > 10'd256 - {2'b00, in_addr[7:0]}) ? 10'd256 - {2'b00, in_addr[7:0]} : in_len[9:0];
    end
  end

  assign cur_kind = pkt_open ? pkt_kind : first_kind;
  assign cur_data = pkt_open ? pkt_data : first_data;
  assign cur_needed = pkt_open ? pkt_needed : first_needed;
  assign beat_line = accept & cur_data & ((pkt_open ? pkt_taken : 7'd0) < cur_needed);
  assign taken_after = (pkt_open ? pkt_taken : 7'd0) + {6'd0, beat_line};
  assign cur_short = cur_data & (taken_after < cur_needed);

  // A short packet gives its lines back at its last beat, and a packet cut
  // by rst_fab_n at once. Both are the newest lines, so the write pointer
  // steps back. This happens only at a clk_fab edge or with fs_valid low, so
  // both halves of every beat see one line. A write that ends short on its
  // first beat has its first piece whole when that piece is at most 64
  // bytes, which is when it starts at offset 0xC0 or above in its 256-byte
  // block. It then keeps the line and is queued with that piece alone.
  assign fab_drop_open = fab_rst_tl & pkt_open;
  assign first_whole = (in_addr[7:6] == 2'b11);
  assign keep_first = last_beat & ~pkt_open & (first_kind == PKT_P) & first_whole;
  assign rewind = ((last_beat & cur_short) | fab_drop_open) & ((cur_kind != PKT_P) | ~pkt_open) & ~keep_first;
  assign cut_start = ((last_beat & cur_short) | fab_drop_open) & (cur_kind == PKT_P) & pkt_open;
  assign rewind_lines = fab_drop_open ? pkt_taken : taken_after;
  assign rewind_line = pkt_open ? pkt_line : wr_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_open <= 1'b0;
      pkt_kind <= PKT_DROP;
      pkt_data <= 1'b0;
      pkt_taken <= 7'd0;
      pkt_needed <= 7'd0;
    end else if (fab_drop_open) begin
      pkt_open <= 1'b0;
      pkt_data <= 1'b0;
      pkt_taken <= 7'd0;
    end else if (accept) begin
      pkt_open <= ~in_last;
      pkt_taken <= taken_after;
      if (first_beat) begin
        pkt_kind <= first_kind;
        pkt_data <= first_data;
        pkt_needed <= first_needed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      pkt_line <= wr_line;
      pkt_first_len <= first_len;
    end
  end

  // LINES
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_line <= 6'd0;
      free_lines <= 7'd64;
    end else begin
      if (rewind) begin
        wr_line <= rewind_line;
      end else if (cut_step) begin
        wr_line <= cut_line + cut_lines[5:0];
      end else if (beat_line) begin
        wr_line <= wr_line + 6'd1;
      end
      free_lines <= free_lines + {6'd0, wb_free} - {6'd0, beat_line} + (rewind ? rewind_lines : 7'd0)
                  + (cut_step ? cut_taken - cut_lines : 7'd0);
    end
  end

  // POSTED PACKET CUT
  // A posted packet that ends short, or is cut by rst_fab_n, keeps its pieces
  // whose bytes have all arrived and gives back the lines after them. Its
  // pieces go out before the packet is whole, each once the piece after it has
  // arrived too, so a kept piece never shares a line with a lost one that has
  // already been granted. fs_ready is held low during the two cycles.
  always_ff @(posedge clk) begin
    logic [12:0] arrived;
    logic [4:0]  arrived_pieces;         // whole 256-byte pieces after the first
    arrived = {(cut_start & last_beat) ? taken_after : pkt_taken, 6'd0};
    arrived_pieces = 5'((arrived - {3'd0, pkt_first_len}) >> 8);
    if (rst) begin
      cut_step <= 1'b0;
    end else begin
      cut_step <= cut_start;
    end
    if (cut_start) begin
      cut_taken <= (cut_start & last_beat) ? taken_after : pkt_taken;
      cut_line <= pkt_open ? pkt_line : wr_line;
      cut_idx <= p_open_idx;
      cut_none <= (arrived < {3'd0, pkt_first_len});
      cut_rem <= {arrived_pieces, 8'd0};
      cut_len <= {3'd0, pkt_first_len} + {arrived_pieces, 8'd0};
    end
  end

  assign cut_lines = cut_none ? 7'd0 : 7'((cut_len + 13'd63) >> 6);

  assign wb_wr_line = wr_line;

  // FAB_S ROOM
  // The port holds fab_s_tready low unless the room left here after this
  // clk_fab edge covers the beats that it holds and the one that it takes
  // next. A beat that reaches fs_valid can therefore always be taken, and
  // fs_ready falls only for a cut and for rst_fab_n.
  always_comb begin
    logic       open_next;
    logic [6:0] free_next;
    logic [2:0] p_free;
    logic [3:0] c_free;
    open_next = accept ? ~in_last : pkt_open;
    free_next = free_lines - {6'd0, beat_line};
    p_free = 3'(P_DEPTH) - p_count - {2'd0, first_beat & (first_kind == PKT_P)};
    c_free = 4'(C_DEPTH) - c_count - {3'd0, resv_c | (first_beat & (first_kind == PKT_C))};
    ready_target = ~fab_rst_tl & ~cut_start & ~cut_step;
    line_room_next = (free_next >= 7'd3) ? 2'd3 : free_next[1:0];
    p_room_next = (p_free >= 3'd3) ? 2'd3 : p_free[1:0];
    c_room_next = (c_free >= 4'd3) ? 2'd3 : c_free[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst | fab_rst_tl) begin
      fs_ready <= 1'b0;
    end else if (fab_edge_next) begin
      fs_ready <= ready_target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fs_line_room <= 2'd3;
      fs_p_room <= 2'd3;
      fs_c_room <= 2'd3;
    end else if (fab_edge_next) begin
      fs_line_room <= line_room_next;
      fs_p_room <= p_room_next;
      fs_c_room <= c_room_next;
    end
  end

  // The clk_tl copy of CTRL keeps its value through rst_tl_n, so the port
  // sees it again as soon as the reset ends.
  always_ff @(posedge clk) begin
    if (rst | fab_edge_next) begin
      fs_enable <= cfg_enable;
    end
  end

  // ENQUEUE
  // A posted packet joins its queue in the cycle after its first beat, the
  // others in the cycle after their last beat, with the first piece worked
  // out. A completion keeps an entry reserved from its first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_p <= 1'b0;
      enq_first_only <= 1'b0;
      enq_n <= 1'b0;
      enq_c <= 1'b0;
      enq_c_nodata <= 1'b0;
      enq_c_zero <= 1'b0;
      enq_c_status <= 3'd0;
      enq_credit <= 1'b0;
      resv_c <= 1'b0;
      p_open <= 1'b0;
      p_open_idx <= 2'd0;
    end else begin
      enq_p <= first_beat & (first_kind == PKT_P) & (~(in_last & cur_short) | keep_first);
      enq_first_only <= keep_first & cur_short;
      enq_n <= last_beat & (cur_kind == PKT_N);
      enq_c <= last_beat & (cur_kind == PKT_C);
      enq_c_nodata <= ~((in_status == CPL_SC) & len_read_ok) | cur_short;
      enq_c_zero <= (in_status == CPL_SC) & (in_len == 13'd0);
      enq_c_status <= ((in_status == CPL_UR) & ~cur_data) ? CPL_UR : CPL_CA;
      enq_credit <= last_beat & (in_op == OP_READ) & (cur_kind == PKT_DROP);
      if (first_beat & (first_kind == PKT_P) & ~in_last) begin
        p_open <= 1'b1;
        p_open_idx <= pq_wr;
      end else if (last_beat | fab_drop_open) begin
        p_open <= 1'b0;
      end
      if (first_beat & (first_kind == PKT_C) & ~in_last) begin
        resv_c <= 1'b1;
      end else if (last_beat | fab_drop_open) begin
        resv_c <= 1'b0;
      end
    end
  end

  assign enq_first_pd = 5'(({8'd0, in_addr[1:0]} + pkt_first_len + 10'd15) >> 4);
  assign enq_line_sum = {5'd0, in_addr[5:0]} + {1'b0, pkt_first_len} + 11'd63;
  assign enq_lines = (pkt_first_len == 10'd0) ? 4'd1 : 4'(enq_line_sum >> 6);
  assign enq_rem = in_len - {3'd0, pkt_first_len};
  assign p_ahead = p_count - {2'd0, p_done};

  // POSTED QUEUE
  always_ff @(posedge clk) begin
    if (enq_p) begin
      pq_addr[pq_wr] <= in_addr;
      pq_line[pq_wr] <= pkt_line;
      pq_first_len[pq_wr] <= pkt_first_len[8:0];
      pq_first_pd[pq_wr] <= enq_first_pd;
      pq_rem[pq_wr] <= enq_first_only ? 13'd0 : enq_rem;
    end else if (cut_step & ~cut_none) begin
      pq_rem[cut_idx] <= cut_rem;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pq_wr <= 2'd0;
      pq_rd <= 2'd0;
      p_count <= 3'd0;
    end else begin
      if (enq_p) begin
        pq_wr <= pq_wr + 2'd1;
      end else if (cut_step & cut_none) begin
        pq_wr <= pq_wr - 2'd1;
      end
      if (p_done) begin
        pq_rd <= pq_rd + 2'd1;
      end
      p_count <= p_count + {2'd0, enq_p} - {2'd0, p_done} - {2'd0, cut_step & cut_none};
    end
  end

  // Pieces after the first start at a 256-byte boundary. The head may be the
  // packet still arriving.
  assign p_done = grant_p & (pc_rem == 13'd0);
  assign head_open = p_open & (p_open_idx == pq_rd);

  // When the last piece of the head is granted and another entry waits, its
  // first piece is loaded at once, so the next packet keeps the pace of the
  // pieces within one.
  assign pq_next = pq_rd + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_valid <= 1'b0;
    end else if (grant_p) begin
      pc_valid <= ~p_done | (p_count >= 3'd2);
    end else if (cut_step & cut_none & (cut_idx == pq_rd)) begin
      pc_valid <= 1'b0;
    end else if (~pc_valid & (p_count != 3'd0) & ~cut_step) begin
      pc_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_p & p_done) begin
      pc_addr <= pq_addr[pq_next];
      pc_len <= pq_first_len[pq_next];
      pc_pd <= pq_first_pd[pq_next];
      pc_rem <= pq_rem[pq_next];
      pc_end <= {4'd0, pq_first_len[pq_next]};
      pc_buf <= {pq_line[pq_next], 6'd0};
      pc_first <= 1'b1;
    end else if (grant_p) begin
      pc_addr <= pn_addr;
      pc_len <= pn_len;
      pc_pd <= pn_pd;
      pc_rem <= pn_rem;
      pc_end <= pn_end;
      pc_buf <= pn_buf;
      pc_first <= 1'b0;
    end else if (~pc_valid) begin
      pc_addr <= pq_addr[pq_rd];
      pc_len <= pq_first_len[pq_rd];
      pc_pd <= pq_first_pd[pq_rd];
      pc_rem <= pq_rem[pq_rd];
      pc_end <= {4'd0, pq_first_len[pq_rd]};
      pc_buf <= {pq_line[pq_rd], 6'd0};
      pc_first <= 1'b1;
    end else if (cut_step & ~cut_none & (cut_idx == pq_rd)) begin
      pc_rem <= cut_len - pc_end;
    end
  end

  always_ff @(posedge clk) begin
    pn_addr <= {pc_addr[63:8] + 56'd1, 8'd0};
    pn_len <= (pc_rem >= 13'd256) ? 9'd256 : pc_rem[8:0];
    pn_pd <= (pc_rem >= 13'd256) ? 5'd16 : 5'((pc_rem + 13'd15) >> 4);
    pn_rem <= (pc_rem >= 13'd256) ? pc_rem - 13'd256 : 13'd0;
    pn_end <= pc_end + ((pc_rem >= 13'd256) ? 13'd256 : pc_rem);
    pn_buf <= pc_buf + {3'd0, pc_len};
  end

  // NON-POSTED QUEUE
  // Each entry counts the posted entries ahead of it, and the head may go
  // only at zero. rst_fab_n empties the queue, because the fabric starts
  // again with all its credits.
  always_ff @(posedge clk) begin
    if (enq_n) begin
      nq_addr[nq_wr] <= in_addr;
      nq_xfer[nq_wr] <= in_xfer;
      nq_first_len[nq_wr] <= pkt_first_len;
      nq_first_lines[nq_wr] <= enq_lines;
      nq_rem[nq_wr] <= enq_rem;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < NP_DEPTH; i++) begin
        nq_ahead[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < NP_DEPTH; i++) begin
        if (enq_n & (nq_wr == 3'(i))) begin
          nq_ahead[i] <= p_ahead;
        end else if (p_done & (nq_ahead[i] != 3'd0)) begin
          nq_ahead[i] <= nq_ahead[i] - 3'd1;
        end
      end
    end
  end

  // A read goes to the assembler's read queue, which passes queued writes.
  // So it waits until its last older write piece has started there: that
  // piece's number is its bar, taken when its count of older writes reaches
  // zero.
  assign grant_seq = main_granted + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_granted <= 4'd0;
      last_p_seq <= 4'd0;
      last_p_wait <= 1'b0;
      for (int i = 0; i < NP_DEPTH; i++) begin
        nq_bar[i] <= 4'd0;
        nq_bar_wait[i] <= 1'b0;
      end
    end else begin
      if (grant_p | grant_c) begin
        main_granted <= grant_seq;
      end
      if (grant_p) begin
        last_p_seq <= grant_seq;
        last_p_wait <= 1'b1;
      end else if (~not_started(last_p_seq)) begin
        last_p_wait <= 1'b0;
      end
      for (int i = 0; i < NP_DEPTH; i++) begin
        if (enq_n & (nq_wr == 3'(i))) begin
          nq_bar[i] <= grant_p ? grant_seq : last_p_seq;
          nq_bar_wait[i] <= (p_ahead == 3'd0) & (grant_p | last_p_wait);
        end else if (p_done & (nq_ahead[i] == 3'd1)) begin
          nq_bar[i] <= grant_seq;
          nq_bar_wait[i] <= 1'b1;
        end else if (~not_started(nq_bar[i])) begin
          nq_bar_wait[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fab_rst_tl) begin
      nq_wr <= 3'd0;
      nq_rd <= 3'd0;
      n_count <= 4'd0;
    end else begin
      if (enq_n) begin
        nq_wr <= nq_wr + 3'd1;
      end
      if (n_done) begin
        nq_rd <= nq_rd + 3'd1;
      end
      n_count <= n_count + {3'd0, enq_n} - {3'd0, n_done};
    end
  end

  assign n_done = grant_n & (nc_rem == 13'd0);

  always_ff @(posedge clk) begin
    if (rst | fab_rst_tl) begin
      nc_valid <= 1'b0;
    end else if (grant_n) begin
      nc_valid <= ~n_done;
    end else if (~nc_valid & (n_count != 4'd0)) begin
      nc_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_n) begin
      nc_addr <= nn_addr;
      nc_len <= nn_len;
      nc_lines <= nn_lines;
      nc_rem <= nn_rem;
      nc_offset <= nn_offset;
    end else if (~nc_valid) begin
      nc_addr <= nq_addr[nq_rd];
      nc_len <= nq_first_len[nq_rd];
      nc_lines <= nq_first_lines[nq_rd];
      nc_rem <= nq_rem[nq_rd];
      nc_offset <= 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    nn_addr <= {nc_addr[63:9] + 55'd1, 9'd0};
    nn_len <= (nc_rem >= 13'd512) ? 10'd512 : nc_rem[9:0];
    nn_lines <= (nc_rem >= 13'd512) ? 4'd8 : 4'((nc_rem + 13'd63) >> 6);
    nn_rem <= (nc_rem >= 13'd512) ? nc_rem - 13'd512 : 13'd0;
    nn_offset <= nc_offset + {2'd0, nc_len};
  end

  // 1 while the piece numbered seq has not started in the assembler. Only
  // recent numbers are asked, so the difference does not wrap.
  function automatic logic not_started(logic [3:0] seq);
    return $signed(tx_started - seq) < 0;
  endfunction

  // COMPLETION QUEUE
  always_ff @(posedge clk) begin
    if (enq_c) begin
      cq_handle[cq_wr] <= in_handle;
      cq_len[cq_wr] <= in_len;
      cq_nodata[cq_wr] <= enq_c_nodata;
      cq_zero[cq_wr] <= enq_c_zero;
      cq_status[cq_wr] <= enq_c_status;
      cq_line[cq_wr] <= pkt_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < C_DEPTH; i++) begin
        cq_ahead[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < C_DEPTH; i++) begin
        if (enq_c & (cq_wr == 3'(i))) begin
          cq_ahead[i] <= p_ahead;
        end else if (p_done & (cq_ahead[i] != 3'd0)) begin
          cq_ahead[i] <= cq_ahead[i] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_wr <= 3'd0;
      cq_rd <= 3'd0;
      c_count <= 4'd0;
    end else begin
      if (enq_c) begin
        cq_wr <= cq_wr + 3'd1;
      end
      if (c_done & ~ce_abort) begin
        cq_rd <= cq_rd + 3'd1;
      end
      c_count <= c_count + {3'd0, enq_c} - {3'd0, c_done & ~ce_abort};
    end
  end

  // HOST READ ABORTS
  // A host read lost by rst_fab_n gets a CA completion, unless the fabric's
  // own completion for it is already queued or the handle is being answered.
  // An abort that meets the hrd_done of its handle, or comes one cycle after
  // it, is late and is dropped too.
  assign owned_now = cpl_owned | (enq_c ? 8'(1) << in_handle : 8'd0)
                   | ((ce_state != CE_IDLE) ? 8'(1) << hrd_sel : 8'd0)
                   | (hrd_done_valid ? 8'(1) << hrd_done_handle : 8'd0)
                   | (done_late_valid ? 8'(1) << done_late_handle : 8'd0);

  always_comb begin
    abort_pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (abort_pend[i]) begin
        abort_pick = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_owned <= 8'd0;
      abort_pend <= 8'd0;
    end else begin
      if (enq_c) begin
        cpl_owned[in_handle] <= 1'b1;
      end
      if (c_done & ~ce_abort) begin
        cpl_owned[hrd_sel] <= 1'b0;
      end
      if (hrd_abort_valid & ~owned_now[hrd_abort_handle]) begin
        abort_pend[hrd_abort_handle] <= 1'b1;
      end
      if ((ce_state == CE_IDLE) & (abort_pend != 8'd0)) begin
        abort_pend[abort_pick] <= 1'b0;
      end
    end
  end

  // COMPLETION ENGINE
  // Takes one host read at a time, an abort first: selects its table entry,
  // copies the fields, works out the first piece and then sends the pieces.
  // The first CplD ends at the next 256-byte address boundary. A zero-length
  // host read gets one CplD of one zero DW, which the assembler builds
  // without buffer data.
  assign c_last = ce_nodata | (cc_rem == 13'd0);
  assign c_done = grant_c & c_last;
  assign ce_first_room = 9'd256 - {1'b0, cc_lo};

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_state <= CE_IDLE;
      ce_abort <= 1'b0;
      hrd_sel <= 3'd0;
    end else begin
      case (ce_state)
        CE_IDLE: begin
          if (abort_pend != 8'd0) begin
            ce_state <= CE_FETCH;
            ce_abort <= 1'b1;
            hrd_sel <= abort_pick;
          end else if (c_count != 4'd0) begin
            ce_state <= CE_FETCH;
            ce_abort <= 1'b0;
            hrd_sel <= cq_handle[cq_rd];
          end
        end
        CE_FETCH: begin
          ce_state <= (ce_abort | cq_nodata[cq_rd]) ? CE_READY : CE_FIRST;
        end
        CE_FIRST: begin
          ce_state <= CE_NEED;
        end
        CE_NEED: begin
          ce_state <= CE_READY;
        end
        default: begin
          if (c_done) begin
            ce_state <= CE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ce_state == CE_FETCH) begin
      ce_nodata <= ce_abort | cq_nodata[cq_rd];
      ce_zero <= ~ce_abort & cq_zero[cq_rd];
      ce_status <= ce_abort ? CPL_CA : cq_status[cq_rd];
      ce_len <= cq_len[cq_rd];
      ce_req_id <= hrd_req_id;
      ce_tag <= hrd_tag;
      ce_tc <= hrd_tc;
      ce_attr <= hrd_attr;
      cc_lo <= hrd_addr_lo;
      cc_bc <= hrd_byte_count[11:0];
      cc_buf <= {cq_line[cq_rd], 6'd0};
      cc_first <= 1'b1;
      cc_len <= 9'd0;
      cc_cd <= 5'd0;
      cc_rem <= 13'd0;
    end else if (ce_state == CE_FIRST) begin
      cc_len <= (ce_len > {4'd0, ce_first_room}) ? ce_first_room : ce_len[8:0];
    end else if (ce_state == CE_NEED) begin
      cc_cd <= ce_zero ? 5'd1 : 5'(({8'd0, cc_lo[1:0]} + {1'b0, cc_len} + 10'd15) >> 4);
      cc_rem <= ce_len - {4'd0, cc_len};
    end else if (grant_c) begin
      cc_lo <= 8'd0;
      cc_len <= cn_len;
      cc_cd <= cn_cd;
      cc_rem <= cn_rem;
      cc_bc <= cn_bc;
      cc_buf <= cn_buf;
      cc_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    cn_len <= (cc_rem >= 13'd256) ? 9'd256 : cc_rem[8:0];
    cn_cd <= (cc_rem >= 13'd256) ? 5'd16 : 5'((cc_rem + 13'd15) >> 4);
    cn_rem <= (cc_rem >= 13'd256) ? cc_rem - 13'd256 : 13'd0;
    cn_bc <= cc_bc - {3'd0, cc_len};
    cn_buf <= cc_buf + {3'd0, cc_len};
  end

  // CREDITS
  // Grants from the controller add, each TLP granted takes its header credit
  // and ceiling(Length in DW / 4) data credits. The counters saturate, so an
  // endless grant stands for infinite credit.
  function automatic logic [7:0] header_next(logic [7:0] avail, logic grant, logic taken);
    logic [8:0] sum;
    sum = {1'b0, avail} + {8'd0, grant} - {8'd0, taken};
    return sum[8] ? HDR_MAX : sum[7:0];
  endfunction

  function automatic logic [11:0] data_next(logic [11:0] avail, logic [5:0] grant, logic [4:0] taken);
    logic [12:0] sum;
    sum = {1'b0, avail} + {7'd0, grant} - {8'd0, taken};
    return sum[12] ? DATA_MAX : sum[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_ph <= 8'd0;
      avail_pd <= 12'd0;
      avail_nph <= 8'd0;
      avail_cplh <= 8'd0;
      avail_cd <= 12'd0;
    end else begin
      avail_ph <= header_next(avail_ph, txcr_ph, grant_p);
      avail_pd <= data_next(avail_pd, txcr_pd, grant_p ? pc_pd : 5'd0);
      avail_nph <= header_next(avail_nph, txcr_nph, grant_n);
      avail_cplh <= header_next(avail_cplh, txcr_ch, grant_c);
      avail_cd <= data_next(avail_cd, txcr_cd, grant_c & ~ce_nodata ? cc_cd : 5'd0);
    end
  end

  // TAGS
  // The next free tag is registered from the map, so it is one cycle behind
  // it. Reads are never granted in consecutive cycles, and eligibility looks
  // at the map itself, so a granted read always finds its tag free.
  always_comb begin
    first_free_tag = '0;
    for (int i = NUM_TAGS - 1; i >= 0; i--) begin
      if (tag_free_map[i]) begin
        first_free_tag = TAG_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free_map <= '1;
      next_tag <= '0;
    end else begin
      if (grant_n) begin
        tag_free_map[next_tag[TAG_INDEX_W-1:0]] <= 1'b0;
      end
      if (tag_free_valid) begin
        tag_free_map[tag_free_tag[TAG_INDEX_W-1:0]] <= 1'b1;
      end
      next_tag <= first_free_tag;
    end
  end

  // RING LINES
  // Assigned in request order at the grant, one line for each 64-byte block
  // of the read. The assembler counts them as reserved when it sends the MRd,
  // and reassembly frees them in ring order.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ptr <= 8'd0;
    end else if (grant_n) begin
      ring_ptr <= ring_ptr + {4'd0, nc_lines};
    end
  end

  // ELIGIBILITY
  // Registered from this cycle's state. A class granted in this cycle is
  // therefore blocked in the next, when its flags are one grant old.
  assign piece_arrived = ({1'b0, pkt_taken, 6'd0} >= {1'b0, pc_end} + 14'd256);
  always_ff @(posedge clk) begin
    if (rst) begin
      elig_p <= 1'b0;
      elig_n <= 1'b0;
      balanced_n <= 1'b0;
      elig_c <= 1'b0;
    end else begin
      elig_p <= pc_valid & (avail_ph != 8'd0) & (avail_pd >= {7'd0, pc_pd})
              & (~head_open | piece_arrived) & ~cut_start & ~cut_step;
      elig_n <= nc_valid & (nq_ahead[nq_rd] == 3'd0) & ~nq_bar_wait[nq_rd] & (avail_nph != 8'd0) & (tag_free_map != '0)
              & ~fab_rst_tl;
      balanced_n <= (nc_addr[5:0] == 6'd0) & (nc_len[5:0] == 6'd0) & (nc_len != 10'd0);
      elig_c <= (ce_state == CE_READY) & (ce_abort | (cq_ahead[cq_rd] == 3'd0)) & (avail_cplh != 8'd0)
              & (ce_nodata | (avail_cd >= {7'd0, cc_cd}));
    end
  end

  // ARBITER
  // Reads and completions that are eligible are older than every waiting
  // posted write, so they go first, reads and completions taking turns. A
  // write passes them while they wait for tags, credit or, for a read, an
  // empty read queue in the assembler. There a read waits for its ring lines,
  // and writes pass it too.
  assign cmd_room = (tx_free >= 2'd2) | ((tx_free == 2'd1) & ~(tlp_valid & (tlp_kind != TLP_MRD)));

  // A read of whole lines passes the pacing hold. It gives every macro its
  // balanced share whenever its data comes, so it cannot add queue backlog.
  assign n_ready = elig_n & (~wq_hold | balanced_n) & ~fab_rst_tl & (last_class != CLASS_N);
  assign can_n = n_ready & tx_read_ok;
  assign can_c = elig_c & cmd_room & (last_class != CLASS_C);
  assign can_p = elig_p & cmd_room & (last_class != CLASS_P) & ~fab_rst_tl & ~cut_step;
  assign grant_n = can_n & (prefer_n | ~can_c);
  assign grant_c = can_c & ~grant_n;
  assign grant_p = can_p & ~can_n & ~can_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_class <= CLASS_NONE;
      last_payload <= CLASS_NONE;
      prefer_n <= 1'b1;
    end else begin
      last_class <= grant_p ? CLASS_P : grant_n ? CLASS_N : grant_c ? CLASS_C : CLASS_NONE;
      if (grant_p) begin
        last_payload <= CLASS_P;
      end else if (grant_c & ~ce_nodata & ~ce_zero) begin
        last_payload <= CLASS_C;
      end
      if (grant_n) begin
        prefer_n <= 1'b0;
      end else if (grant_c) begin
        prefer_n <= 1'b1;
      end
    end
  end

  // TLP COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      tlp_valid <= 1'b0;
      tlp_kind <= TLP_MRD;
    end else begin
      tlp_valid <= grant_p | grant_n | grant_c;
      tlp_kind <= grant_p ? TLP_MWR : grant_n ? TLP_MRD : ce_nodata ? TLP_CPL : TLP_CPLD;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_p) begin
      tlp_addr <= pc_addr;
      tlp_len <= {1'b0, pc_len};
      tlp_tag <= 8'd0;
      tlp_buf_addr <= pc_buf;
      tlp_continues <= (last_payload == CLASS_P) & ~pc_first;
      tlp_packet_end <= (pc_rem == 13'd0);
    end else if (grant_n) begin
      tlp_addr <= nc_addr;
      tlp_len <= nc_len;
      tlp_lines <= nc_lines;
      tlp_tag <= {1'b0, next_tag};
      tlp_buf_addr <= 12'd0;
      tlp_continues <= 1'b0;
      tlp_packet_end <= 1'b1;
    end else if (grant_c) begin
      tlp_addr <= {56'd0, cc_lo};
      tlp_len <= ce_nodata ? 10'd0 : {1'b0, cc_len};
      tlp_tag <= ce_tag;
      tlp_buf_addr <= cc_buf;
      tlp_continues <= (last_payload == CLASS_C) & ~cc_first;
      tlp_packet_end <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_c) begin
      tlp_req_id <= ce_req_id;
      tlp_tc <= ce_tc;
      tlp_attr <= ce_attr;
      tlp_status <= ce_nodata ? ce_status : CPL_SC;
      tlp_byte_count <= cc_bc;
    end
  end

  // READ ISSUE TO REASSEMBLY
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_issue_valid <= 1'b0;
    end else begin
      rd_issue_valid <= grant_n;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_n) begin
      rd_issue_tag <= next_tag;
      rd_issue_line <= ring_ptr;
      rd_issue_nlines <= nc_lines;
      rd_issue_addr <= nc_addr[8:0];
      rd_issue_len <= nc_len;
      rd_issue_xfer <= nq_xfer[nq_rd];
      rd_issue_offset <= nc_offset;
    end
  end

  // HOST READ DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      hrd_done_valid <= 1'b0;
      hrd_done_handle <= 3'd0;
      done_late_valid <= 1'b0;
      done_late_handle <= 3'd0;
    end else begin
      hrd_done_valid <= c_done;
      if (c_done) begin
        hrd_done_handle <= hrd_sel;
      end
      done_late_valid <= hrd_done_valid;
      done_late_handle <= hrd_done_handle;
    end
  end

  // FABRIC READ COMMAND CREDITS
  // A command's credit goes back when its entry leaves the queue at the grant
  // of its last read. np_credit holds for a whole clk_fab cycle.
  always_ff @(posedge clk) begin
    if (rst | fab_rst_tl) begin
      np_owed <= 4'd0;
      np_credit <= 1'b0;
    end else begin
      np_owed <= np_owed + {3'd0, n_done} + {3'd0, enq_credit} - {3'd0, fab_edge_next & (np_owed != 4'd0)};
      if (fab_edge_next) begin
        np_credit <= (np_owed != 4'd0);
      end
    end
  end

  // GATE REQUEST
  // A change of CTRL.enable or of the room keeps the clock running until the
  // port's copy has been loaded at a clk_fab edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rst_seen <= 1'b0;
    end else begin
      fab_rst_seen <= fab_rst_tl;
    end
  end

  assign sp_clk_req = fs_valid | tag_free_valid | wb_free | hrd_abort_valid
                    | txcr_ph | txcr_nph | txcr_ch | (txcr_pd != 6'd0) | (txcr_cd != 6'd0)
                    | (cfg_enable ^ fs_enable) | (fab_rst_tl ^ fab_rst_seen)
                    | ({line_room_next, p_room_next, c_room_next} != {fs_line_room, fs_p_room, fs_c_room})
                    | in_valid | pkt_open | enq_p | enq_n | enq_c | enq_credit
                    | (p_count != 3'd0) | (n_count != 4'd0) | (c_count != 4'd0) | (ce_state != CE_IDLE)
                    | (abort_pend != 8'd0) | tlp_valid | rd_issue_valid | hrd_done_valid | done_late_valid
                    | np_credit | (np_owed != 4'd0) | ev_drop_fab;

  // STRAY COMPLETIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop_fab <= 1'b0;
    end else begin
      ev_drop_fab <= first_beat & (in_op == OP_CPL) & (first_kind == PKT_DROP);
    end
  end

  // CHECKS
  // Arrival numbers of fab_s packets, for the ordering check only.
  logic [15:0]  arrival;
  logic [15:0]  pkt_arrival;
  logic [15:0]  pq_arrival [P_DEPTH];
  logic [15:0]  nq_arrival [NP_DEPTH];
  logic [15:0]  cq_arrival [C_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival <= 16'd0;
    end else if (first_beat) begin
      arrival <= arrival + 16'd1;
    end
    if (first_beat) begin
      pkt_arrival <= arrival;
    end
    if (enq_p) begin
      pq_arrival[pq_wr] <= pkt_arrival;
    end
    if (enq_n) begin
      nq_arrival[nq_wr] <= pkt_arrival;
    end
    if (enq_c) begin
      cq_arrival[cq_wr] <= pkt_arrival;
    end
  end

  read_after_older_writes: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_n & (p_count != 3'd0) |-> $signed(pq_arrival[pq_rd] - nq_arrival[nq_rd]) > 0);

  completion_after_older_writes: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_c & ~ce_abort & (p_count != 3'd0) |-> $signed(pq_arrival[pq_rd] - cq_arrival[cq_rd]) > 0);

  posted_credit_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_p |-> (avail_ph != 8'd0) & (avail_pd >= {7'd0, pc_pd}));

  non_posted_credit_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_n |-> (avail_nph != 8'd0));

  completion_credit_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_c |-> (avail_cplh != 8'd0) & (ce_nodata | (avail_cd >= {7'd0, cc_cd})));

  one_grant_a_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({grant_p, grant_n, grant_c}));

  command_room_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_p | grant_c |-> cmd_room);

  read_window_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_n |-> tx_read_ok & (~wq_hold | balanced_n) & ~nq_bar_wait[nq_rd]);

  posted_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    enq_p |-> (p_count < 3'(P_DEPTH)) | p_done);

  non_posted_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    enq_n |-> (n_count < 4'(NP_DEPTH)) | n_done | fab_rst_tl);

  completion_queue_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    enq_c |-> (c_count < 4'(C_DEPTH)) | (c_done & ~ce_abort));

  tag_granted_free: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    grant_n |-> tag_free_map[next_tag[TAG_INDEX_W-1:0]]);

  tag_freed_in_use: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tag_free_valid |-> ~tag_free_map[tag_free_tag[TAG_INDEX_W-1:0]] & (32'(tag_free_tag) < NUM_TAGS));

  host_read_count_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (ce_state == CE_FETCH) & ~ce_abort |-> (hrd_byte_count != 13'd0) & (hrd_byte_count <= 13'd4096));

  buffer_lines_kept: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    beat_line |-> free_lines != 7'd0);

  buffer_lines_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    free_lines <= 7'd64);

  read_issue_with_request: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rd_issue_valid == (tlp_valid & (tlp_kind == TLP_MRD)));

  fabric_side_stable: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ~fab_edge_next & ~fab_rst_tl |=> $stable(fs_ready) & $stable(np_credit)
                                      & $stable({fs_line_room, fs_p_room, fs_c_room}));

  // A beat under way keeps its line. Only rst_fab_n moves the line early,
  // while no beat can be taken.
  write_line_stable: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fs_valid & fs_ready & ~fab_edge_next & ~fab_rst_tl |=> $stable(wb_wr_line) | fab_rst_tl);

  descriptor_spare_bits_zero: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fs_valid & ~pkt_open & ~fab_edge_next |-> (fs_user[127:96] == 32'd0) & (fs_user[7:2] == 6'd0));

  gate_open_for_inputs: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fs_valid | tag_free_valid | wb_free | hrd_abort_valid | txcr_ph | txcr_nph | txcr_ch
    | (txcr_pd != 6'd0) | (txcr_cd != 6'd0) |-> sp_clk_req);

endmodule
