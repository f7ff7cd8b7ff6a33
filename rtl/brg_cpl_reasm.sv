// Completion reassembly: tag table and check, ring writes, in-order read-out, time-out and pacing.
module brg_cpl_reasm
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Phase, reset view, time base and configuration
  input  logic         fab_edge_next,
  input  logic         fab_rst_tl,
  input  logic         tick,
  input  logic [15:0]  cfg_timeout,

  // Completions from the parser
  input  logic         rxc_valid,
  input  logic [255:0] rxc_data,
  input  logic [1:0]   rxc_start,
  input  logic [7:0]   rxc_dw,
  input  logic [1:0]   rxc_end,

  // Reads from the splitter
  input  logic         rd_issue_valid,
  input  logic [6:0]   rd_issue_tag,
  input  logic [7:0]   rd_issue_line,
  input  logic [3:0]   rd_issue_nlines,
  input  logic [8:0]   rd_issue_addr,
  input  logic [9:0]   rd_issue_len,
  input  logic [7:0]   rd_issue_xfer,
  input  logic [11:0]  rd_issue_offset,
  output logic         tag_free_valid,
  output logic [6:0]   tag_free_tag,
  output logic         ring_free,
  output logic         ring_step,        // a line leaves the ring in this cycle, ring_free follows
  output logic         wq_hold,

  // MRds in the transmit assembler
  input  logic         rd_wait_valid,
  input  logic [6:0]   rd_wait_tag,
  input  logic         rd_sent_valid,
  input  logic [6:0]   rd_sent_tag,

  // Ring read-out to the gearbox
  output logic         rl_valid,
  output logic [511:0] ring_rdata,
  output logic         rl_first,
  output logic         rl_last,
  output logic [7:0]   rl_xfer,
  output logic [11:0]  rl_offset,
  output logic [12:0]  rl_len,
  output logic [5:0]   rl_addr,
  output logic [2:0]   rl_status,
  output logic         rl_nodata,
  input  logic         gb_line_pop,

  // Events and gate request
  output logic [1:0]   ev_unexp_cpl,
  output logic         ev_timeout,
  output logic [1:0]   ev_ur,
  output logic [1:0]   ev_ca,
  output logic [1:0]   ev_poison,
  output logic         ra_clk_req
);

  localparam int QUEUE_DEPTH = 8;
  // Queue words left for what the hold cannot see: words between the tag check
  // and the queues (2) and one read granted before the hold reaches the splitter (2).
  localparam int HOLD_MARGIN = 4;
  localparam int HOLD_LIMIT = 16 * (QUEUE_DEPTH - HOLD_MARGIN);
  localparam int ORDER_W = $clog2(NUM_TAGS);
  localparam int INDEX_W = $clog2(NUM_TAGS);

  // Words a read can deliver to one macro beyond its balanced share, in 1/16
  // word. Each payload DW gives every macro 1/16 word of drain time, because a
  // macro writes one word every two cycles and a beat holds eight DWs. Worked
  // out in two register steps: the read's words and DWs, then the charge.
  typedef struct packed {
    logic       some;                  // the read has data
    logic [4:0] first_word;
    logic [4:0] last_word;
    logic [7:0] dws;
  } read_shape_t;

  function automatic read_shape_t read_shape(logic [8:0] addr, logic [9:0] len);
    read_shape_t shape;
    shape.some = (len != 10'd0);
    shape.first_word = addr[8:4];
    shape.last_word = 5'(({1'b0, addr} + len - 10'd1) >> 4);
    shape.dws = 8'(({8'd0, addr[1:0]} + len + 10'd3) >> 2);
    return shape;
  endfunction

  function automatic logic [4:0] excess(read_shape_t shape, logic [1:0] macro);
    logic [5:0] words;
    logic [1:0] index;
    logic [3:0] macro_words;
    logic [8:0] share;
    words = {1'b0, shape.last_word} - {1'b0, shape.first_word} + 6'd1;
    index = macro - shape.first_word[1:0];
    macro_words = words[5:2] + {3'd0, index < words[1:0]};
    share = {1'b0, macro_words, 4'd0};
    if (shape.some && share > {1'b0, shape.dws}) begin
      return 5'(share - {1'b0, shape.dws});
    end
    return 5'd0;
  endfunction

  // TAG TABLE
  logic        tag_busy [NUM_TAGS];    // from the grant until the read-out ends
  logic        tag_open [NUM_TAGS];    // remaining count running
  logic        tag_quar [NUM_TAGS];    // quarantine after a time-out
  logic        tag_discard [NUM_TAGS]; // issued before a clk_fab reset
  logic        tag_ur [NUM_TAGS];
  logic        tag_ca [NUM_TAGS];
  logic        tag_timeout [NUM_TAGS];
  logic        tag_poison [NUM_TAGS];
  logic        tag_nodata [NUM_TAGS];  // zero-length read
  logic [9:0]  tag_count [NUM_TAGS];
  logic [15:0] tag_stamp [NUM_TAGS];   // tick count at the grant or the time-out
  logic [7:0]  tag_line [NUM_TAGS];
  logic [3:0]  tag_nlines [NUM_TAGS];
  logic [8:0]  tag_addr [NUM_TAGS];
  logic [9:0]  tag_len [NUM_TAGS];
  logic [7:0]  tag_xfer [NUM_TAGS];
  logic [11:0] tag_offset [NUM_TAGS];

  logic [15:0] now;                    // tick count

  // LOOKUP STAGE
  // Both slots read their entries here. The registered values meet the table
  // writes of the beat ahead in the update stage through forwarding.
  logic [7:0]  hdr_tag [2];
  logic        hdr_tag_ok [2];
  logic [2:0]  hdr_status [2];
  logic [12:0] hdr_bc [2];
  logic [6:0]  hdr_la [2];
  logic [6:0]  hdr_la_end [2];         // lower address plus byte count
  logic        hdr_poison [2];
  logic [12:0] hdr_cons [2];           // bytes this completion takes off the count
  logic [12:0] hdr_after [2];          // byte count left after it
  logic        hdr_last [2];
  logic        hdr_shape_ok [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [9:0]  length_field;
      logic [11:0] bc_field;
      logic        has_data;
      logic [12:0] covered_bytes;
      logic [13:0] short_by;           // byte count less the bytes covered
      logic [1:0]  end_word;
      length_field = rxc_data[128*k +: 10];
      bc_field = rxc_data[128*k+32 +: 12];
      has_data = rxc_data[128*k+30];
      hdr_tag[k] = rxc_data[128*k+72 +: 8];
      hdr_tag_ok[k] = (hdr_tag[k] < 8'(NUM_TAGS));
      hdr_status[k] = rxc_data[128*k+45 +: 3];
      hdr_bc[k] = {bc_field == 12'd0, bc_field};
      hdr_la[k] = rxc_data[128*k+64 +: 7];
      hdr_la_end[k] = hdr_la[k] + hdr_bc[k][6:0];
      hdr_poison[k] = rxc_data[128*k+14];
      covered_bytes = {length_field == 10'd0, length_field, 2'b00} - {11'd0, hdr_la[k][1:0]};
      short_by = {1'b0, hdr_bc[k]} - {1'b0, covered_bytes};
      hdr_last[k] = short_by[13] || (short_by == 14'd0);
      hdr_cons[k] = hdr_last[k] ? hdr_bc[k] : covered_bytes;
      hdr_after[k] = hdr_last[k] ? 13'd0 : short_by[12:0];
      end_word = hdr_la[k][3:2] + length_field[1:0];
      // The last completion may run on to the end of its last DW only. Any
      // other ends on a 16-byte word, as completions split at the RCB do.
      if (hdr_last[k]) begin
        hdr_shape_ok[k] = has_data && (14'(short_by + 14'd3) < 14'd4);
      end else begin
        hdr_shape_ok[k] = has_data && (end_word == 2'd0);
      end
    end
  end

  logic [255:0] lk_data;
  logic [7:0]   lk_dw;
  logic [1:0]   lk_end;
  logic         lk_any;
  logic [1:0]   lk_valid;
  logic [7:0]   lk_tag [2];
  logic         lk_tag_ok [2];
  logic         lk_sc [2];
  logic         lk_ur [2];
  logic [12:0]  lk_bc [2];
  logic [6:0]   lk_la [2];
  logic [6:0]   lk_la_end [2];
  logic         lk_poison [2];
  logic [12:0]  lk_cons [2];
  logic [12:0]  lk_after [2];
  logic         lk_last [2];
  logic         lk_shape_ok [2];
  logic         lk_open [2];
  logic [9:0]   lk_count [2];
  logic [8:0]   lk_addr [2];
  logic [9:0]   lk_len [2];
  logic [9:0]   lk_len_eff [2];        // one byte for a zero-length read
  logic         lk_nodata [2];
  logic [7:0]   lk_line [2];
  logic [1:0]   lk_fwd_hit [2];        // tag matches lane j of the beat now in the update stage

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= '0;
      lk_any <= 1'b0;
      lk_dw <= '0;
      lk_end <= '0;
    end else begin
      lk_valid <= rxc_valid ? rxc_start : 2'b00;
      lk_any <= rxc_valid;
      lk_dw <= rxc_valid ? rxc_dw : 8'd0;
      lk_end <= rxc_valid ? rxc_end : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rxc_valid) begin
      lk_data <= rxc_data;
      for (int k = 0; k < 2; k++) begin
        logic [INDEX_W-1:0] tag;
        tag = hdr_tag[k][INDEX_W-1:0];
        lk_tag[k] <= hdr_tag[k];
        lk_tag_ok[k] <= hdr_tag_ok[k];
        lk_sc[k] <= (hdr_status[k] == CPL_SC);
        lk_ur[k] <= (hdr_status[k] == CPL_UR);
        lk_bc[k] <= hdr_bc[k];
        lk_la[k] <= hdr_la[k];
        lk_la_end[k] <= hdr_la_end[k];
        lk_poison[k] <= hdr_poison[k];
        lk_cons[k] <= hdr_cons[k];
        lk_after[k] <= hdr_after[k];
        lk_last[k] <= hdr_last[k];
        lk_shape_ok[k] <= hdr_shape_ok[k];
        // A completion for the read whose MRd still waits in the assembler
        // is unexpected: its lines are not reserved yet.
        lk_open[k] <= hdr_tag_ok[k] && tag_open[tag] && !(rd_wait_valid && hdr_tag[k] == rd_wait_tag);
        lk_count[k] <= tag_count[tag];
        lk_addr[k] <= tag_addr[tag];
        lk_len[k] <= tag_len[tag];
        lk_len_eff[k] <= tag_nodata[tag] ? 10'd1 : tag_len[tag];
        lk_nodata[k] <= tag_nodata[tag];
        lk_line[k] <= tag_line[tag];
        for (int j = 0; j < 2; j++) begin
          lk_fwd_hit[k][j] <= (hdr_tag[k] == lk_tag[j]);
        end
      end
    end
  end

  // UPDATE STAGE
  // Each slot takes the count from either lane of the beat ahead when the tag
  // matches, else its lookup value. When both slots name one tag, lane 1 starts
  // from lane 0's result and subtracts both lengths, and the entry is written once.
  // A completion is taken only when its byte count equals the count it meets and
  // its lower address is where the count says the next byte is.
  logic        fwd_valid [2];
  logic [6:0]  fwd_tag [2];
  logic        fwd_open [2];
  logic [9:0]  fwd_count [2];

  logic        eff_open [2];
  logic [9:0]  eff_count [2];
  logic        same_tag;
  logic        address_ok [2];
  logic        fields_ok [2];
  logic        accept [2];
  logic        accept_sc [2];
  logic        accept_err [2];
  logic        new_open [2];
  logic [9:0]  new_count [2];
  logic        close [2];
  logic        write_entry [2];
  logic [7:0]  first_line [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [9:0] read_stop;
      logic [2:0] start_block;         // 64-byte block of the completion's first byte
      eff_open[k] = lk_open[k];
      eff_count[k] = lk_count[k];
      for (int j = 0; j < 2; j++) begin
        if (fwd_valid[j] && lk_fwd_hit[k][j]) begin
          eff_open[k] = fwd_open[j];
          eff_count[k] = fwd_count[j];
        end
      end
      // first byte of the completion = end of the read less its byte count
      read_stop = {1'b0, lk_addr[k]} + lk_len_eff[k];
      if (lk_nodata[k]) begin
        address_ok[k] = (lk_addr[k][6:2] == lk_la[k][6:2]);
      end else begin
        address_ok[k] = (read_stop[6:0] == lk_la_end[k]);
      end
      start_block = 3'((read_stop - lk_bc[k][9:0]) >> 6);
      first_line[k] = lk_line[k] + {5'd0, start_block - lk_addr[k][8:6]};
    end

    same_tag = lk_valid[0] && lk_valid[1] && (lk_tag[0] == lk_tag[1]);

    // Lane 0
    fields_ok[0] = (lk_bc[0] == {3'd0, eff_count[0]}) && lk_shape_ok[0] && address_ok[0];
    accept_sc[0] = lk_valid[0] && lk_tag_ok[0] && eff_open[0] && lk_sc[0] && fields_ok[0];
    accept_err[0] = lk_valid[0] && lk_tag_ok[0] && eff_open[0] && !lk_sc[0];
    accept[0] = accept_sc[0] || accept_err[0];
    new_open[0] = lk_sc[0] && !lk_last[0];
    new_count[0] = eff_count[0] - lk_cons[0][9:0];

    // Lane 1, after lane 0 when both name one tag
    begin
      logic       base_open;
      logic [9:0] check_count;
      if (same_tag && accept[0]) begin
        base_open = new_open[0];
        check_count = lk_after[0][9:0];
        new_count[1] = eff_count[1] - lk_cons[0][9:0] - lk_cons[1][9:0];
      end else begin
        base_open = eff_open[1];
        check_count = eff_count[1];
        new_count[1] = eff_count[1] - lk_cons[1][9:0];
      end
      fields_ok[1] = (lk_bc[1] == {3'd0, check_count}) && lk_shape_ok[1] && address_ok[1];
      accept_sc[1] = lk_valid[1] && lk_tag_ok[1] && base_open && lk_sc[1] && fields_ok[1];
      accept_err[1] = lk_valid[1] && lk_tag_ok[1] && base_open && !lk_sc[1];
    end
    accept[1] = accept_sc[1] || accept_err[1];
    new_open[1] = lk_sc[1] && !lk_last[1];

    for (int k = 0; k < 2; k++) begin
      close[k] = accept[k] && !new_open[k];
    end
    write_entry[0] = accept[0] && !(same_tag && accept[1]);
    write_entry[1] = accept[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid[0] <= 1'b0;
      fwd_valid[1] <= 1'b0;
    end else begin
      fwd_valid[0] <= accept[0];
      fwd_valid[1] <= accept[1];
    end
  end

  always_ff @(posedge clk) begin
    fwd_tag[0] <= lk_tag[0][6:0];
    fwd_tag[1] <= lk_tag[1][6:0];
    fwd_open[1] <= new_open[1];
    fwd_count[1] <= new_count[1];
    if (same_tag && accept[1]) begin
      fwd_open[0] <= new_open[1];
      fwd_count[0] <= new_count[1];
    end else begin
      fwd_open[0] <= new_open[0];
      fwd_count[0] <= new_count[0];
    end
  end

  // Data framing of the beat for the ring writer
  logic       stream_open;
  logic [6:0] stream_tag;
  logic       stream_accept;
  logic       ctl_main_active;
  logic       ctl_main_new;
  logic [6:0] ctl_main_tag;
  logic       ctl_main_accept;
  logic [2:0] ctl_rotate;
  logic [3:0] ctl_main_push;
  logic [3:0] ctl_main_wrap;
  logic [1:0] ctl_carry_macro;
  logic [1:0] ctl_carry_dws;
  logic [3:0] ctl_carry_keep;
  logic       ctl_carry_high;
  logic       ctl_end_wrap;
  logic       ctl_late_start;
  logic [6:0] ctl_late_tag;
  logic       ctl_late_accept;
  logic [3:0] ctl_late_push;
  logic       ctl_late_wrap;

  brg_cpl_stream u_stream (
    .clk             (clk),
    .rst             (rst),
    .beat_any        (lk_any),
    .beat_dw         (lk_dw),
    .beat_start      (lk_valid),
    .beat_end        (lk_end),
    .start_pos0      (lk_la[0][5:2]),
    .start_pos1      (lk_la[1][5:2]),
    .start_tag0      (lk_tag[0][6:0]),
    .start_tag1      (lk_tag[1][6:0]),
    .start_accept    ({accept_sc[1] && !lk_nodata[1], accept_sc[0] && !lk_nodata[0]}),
    .stream_open     (stream_open),
    .stream_tag      (stream_tag),
    .stream_accept   (stream_accept),
    .ctl_main_active (ctl_main_active),
    .ctl_main_new    (ctl_main_new),
    .ctl_main_tag    (ctl_main_tag),
    .ctl_main_accept (ctl_main_accept),
    .ctl_rotate      (ctl_rotate),
    .ctl_main_push   (ctl_main_push),
    .ctl_main_wrap   (ctl_main_wrap),
    .ctl_carry_macro (ctl_carry_macro),
    .ctl_carry_dws   (ctl_carry_dws),
    .ctl_carry_keep  (ctl_carry_keep),
    .ctl_carry_high  (ctl_carry_high),
    .ctl_end_wrap    (ctl_end_wrap),
    .ctl_late_start  (ctl_late_start),
    .ctl_late_tag    (ctl_late_tag),
    .ctl_late_accept (ctl_late_accept),
    .ctl_late_push   (ctl_late_push),
    .ctl_late_wrap   (ctl_late_wrap)
  );

  logic [255:0] up_data;
  logic [7:0]   up_line [2];

  always_ff @(posedge clk) begin
    if (lk_any) begin
      up_data <= lk_data;
      up_line[0] <= first_line[0];
      up_line[1] <= first_line[1];
    end
  end

  // RING WRITES
  logic       ring_busy;
  logic       read_valid;
  logic [7:0] read_line;
  logic       line_pending;
  logic [7:0] writer_line;
  logic [3:0] queue_words [4];
  logic [3:0] queue_blocked;
  logic [3:0]   ring_enable;
  logic [3:0]   ring_write;
  logic [31:0]  ring_addr;
  logic [511:0] ring_wdata;

  brg_cpl_ring_ctrl #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ring_ctrl (
    .clk           (clk),
    .rst           (rst),
    .fab_edge_next (fab_edge_next),
    .beat_data     (up_data),
    .start_line0   (up_line[0]),
    .start_line1   (up_line[1]),
    .main_active   (ctl_main_active),
    .main_new      (ctl_main_new),
    .rotate        (ctl_rotate),
    .main_push     (ctl_main_push),
    .main_wrap     (ctl_main_wrap),
    .carry_macro   (ctl_carry_macro),
    .carry_dws     (ctl_carry_dws),
    .carry_keep    (ctl_carry_keep),
    .carry_high    (ctl_carry_high),
    .end_wrap      (ctl_end_wrap),
    .late_start    (ctl_late_start),
    .late_push     (ctl_late_push),
    .late_wrap     (ctl_late_wrap),
    .writer_line   (writer_line),
    .read_valid    (read_valid),
    .read_line     (read_line),
    .line_pending  (line_pending),
    .queue_words   (queue_words),
    .queue_blocked (queue_blocked),
    .busy          (ring_busy),
    .ring_enable   (ring_enable),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata)
  );

  brg_sram_256x128 u_ring0 (
    .clk    (clk),
    .enable (ring_enable[0]),
    .write  (ring_write[0]),
    .addr   (ring_addr[7:0]),
    .wdata  (ring_wdata[127:0]),
    .rdata  (ring_rdata[127:0])
  );

  brg_sram_256x128 u_ring1 (
    .clk    (clk),
    .enable (ring_enable[1]),
    .write  (ring_write[1]),
    .addr   (ring_addr[15:8]),
    .wdata  (ring_wdata[255:128]),
    .rdata  (ring_rdata[255:128])
  );

  brg_sram_256x128 u_ring2 (
    .clk    (clk),
    .enable (ring_enable[2]),
    .write  (ring_write[2]),
    .addr   (ring_addr[23:16]),
    .wdata  (ring_wdata[383:256]),
    .rdata  (ring_rdata[383:256])
  );

  brg_sram_256x128 u_ring3 (
    .clk    (clk),
    .enable (ring_enable[3]),
    .write  (ring_write[3]),
    .addr   (ring_addr[31:24]),
    .wdata  (ring_wdata[511:384]),
    .rdata  (ring_rdata[511:384])
  );

  // TIME-OUT SCAN
  // One tag a cycle: stamp read, then compare, then the time-out or the end of
  // the quarantine. A grant or a placement of the scanned tag in between
  // cancels the step. The stamp is taken again when the MRd is placed, and a
  // read whose MRd still waits in the assembler does not time out.
  logic [ORDER_W-1:0] scan_tag;
  logic [6:0]  scan1_tag;
  logic [15:0] scan1_stamp;
  logic        scan1_cancel;
  logic [6:0]  scan2_tag;
  logic        scan2_expired;
  logic        scan2_quar_over;
  logic        scan2_cancel;
  logic        in_pipe;
  logic        timeout_now;
  logic        quar_end_want;
  logic        quar_end_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      scan_tag <= '0;
      scan1_cancel <= 1'b1;
      scan2_cancel <= 1'b1;
    end else begin
      if (tick) begin
        now <= now + 16'd1;
      end
      if (scan_tag == ORDER_W'(NUM_TAGS - 1)) begin
        scan_tag <= '0;
      end else begin
        scan_tag <= scan_tag + ORDER_W'(1);
      end
      scan1_cancel <= (rd_issue_valid && rd_issue_tag == 7'(scan_tag))
                      || (rd_sent_valid && rd_sent_tag == 7'(scan_tag));
      scan2_cancel <= scan1_cancel || (rd_issue_valid && rd_issue_tag == scan1_tag)
                      || (rd_sent_valid && rd_sent_tag == scan1_tag);
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] elapsed;
    elapsed = now - scan1_stamp;
    scan1_tag <= 7'(scan_tag);
    scan1_stamp <= tag_stamp[scan_tag];
    scan2_tag <= scan1_tag;
    scan2_expired <= (cfg_timeout != 16'd0) && (elapsed > cfg_timeout);
    scan2_quar_over <= (cfg_timeout == 16'd0) || (elapsed > cfg_timeout);
  end

  always_comb begin
    in_pipe = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (rxc_valid && rxc_start[k] && hdr_tag[k] == {1'b0, scan2_tag}) begin
        in_pipe = 1'b1;
      end
      if (lk_valid[k] && lk_tag[k] == {1'b0, scan2_tag}) begin
        in_pipe = 1'b1;
      end
    end
  end

  assign timeout_now = scan2_expired && !scan2_cancel && tag_open[scan2_tag[INDEX_W-1:0]] && !in_pipe
                       && !(rd_wait_valid && rd_wait_tag == scan2_tag)
                       && !(rd_sent_valid && rd_sent_tag == scan2_tag);
  assign quar_end_want = scan2_quar_over && !scan2_cancel && tag_quar[scan2_tag[INDEX_W-1:0]];

  // READ ORDER
  logic [6:0]         order_tag [NUM_TAGS];
  logic [ORDER_W-1:0] order_head;
  logic [ORDER_W-1:0] order_tail;
  logic [ORDER_W:0]   order_count;
  logic [6:0]         head_tag;
  logic               head_fresh;      // head fields below belong to head_tag

  // Head entry, read one cycle after head_tag
  logic        head_busy;
  logic        head_open;
  logic        head_discard;
  logic        head_nodata;
  logic        head_ur;
  logic        head_ca;
  logic        head_timeout;
  logic        head_poison;
  logic [7:0]  head_line;
  logic [3:0]  head_nlines;
  logic [8:0]  head_addr;
  logic [9:0]  head_len;
  logic [7:0]  head_xfer;
  logic [11:0] head_offset;

  always_ff @(posedge clk) begin
    head_busy <= tag_busy[head_tag[INDEX_W-1:0]];
    head_open <= tag_open[head_tag[INDEX_W-1:0]];
    head_discard <= tag_discard[head_tag[INDEX_W-1:0]];
    head_nodata <= tag_nodata[head_tag[INDEX_W-1:0]];
    head_ur <= tag_ur[head_tag[INDEX_W-1:0]];
    head_ca <= tag_ca[head_tag[INDEX_W-1:0]];
    head_timeout <= tag_timeout[head_tag[INDEX_W-1:0]];
    head_poison <= tag_poison[head_tag[INDEX_W-1:0]];
    head_line <= tag_line[head_tag[INDEX_W-1:0]];
    head_nlines <= tag_nlines[head_tag[INDEX_W-1:0]];
    head_addr <= tag_addr[head_tag[INDEX_W-1:0]];
    head_len <= tag_len[head_tag[INDEX_W-1:0]];
    head_xfer <= tag_xfer[head_tag[INDEX_W-1:0]];
    head_offset <= tag_offset[head_tag[INDEX_W-1:0]];
  end

  // READ-OUT
  // A line is read once its read has ended, no completion of it is still in the
  // ring writer, and no word for the line waits in a write queue. Error and
  // zero-length reads send one slot without data and free their lines alike.
  // Reads issued before a clk_fab reset free their lines and send nothing.
  logic [2:0] gb_credit;
  logic       gb_pop;
  logic       credit_ok;
  logic [3:0] line_index;
  logic       stream_block;
  logic       line_block;
  logic       head_ended;
  logic       head_ready;
  logic       kind_slot;
  logic       kind_data;
  logic       need_slot;
  logic       step;
  logic       slot_now;
  logic       readout_done;
  logic [2:0] head_status;

  assign gb_pop = gb_line_pop && fab_edge_next;
  assign credit_ok = (gb_credit != 3'd0) || gb_pop;

  assign stream_block = (stream_open && stream_tag == head_tag)
                        || (ctl_main_active && ctl_main_tag == head_tag)
                        || (ctl_late_start && ctl_late_tag == head_tag);

  assign head_ended = (order_count != '0) && head_fresh && head_busy && !head_open;
  assign kind_slot = !head_discard && (head_nodata || head_ur || head_ca || head_timeout);
  assign kind_data = !head_discard && !kind_slot;
  assign head_ready = head_ended && (kind_data ? !line_block : !stream_block);
  assign need_slot = kind_data || (kind_slot && line_index == 4'd0);
  // Lines are reserved and freed in ring order, so the next line to read or
  // free is a running ring pointer.
  logic [7:0] free_line;

  assign read_line = free_line;

  // A data line is read as soon as the last completion's words for it are in
  // the queues, while later words of that completion still stream in. The
  // running completion of the head read writes its lines in ascending order,
  // so it blocks only the line it is on. The check is registered for timing:
  // it compares the writer's line with both lines the pointer can hold next
  // cycle, and ring_free tells which one it holds.
  logic       writer_hit;
  logic       late_hit;
  logic [7:0] next_line;
  logic       block_same;
  logic       block_next;

  assign writer_hit = ctl_main_active ? (ctl_main_accept && ctl_main_tag == head_tag)
                      : (!ctl_late_start && stream_open && stream_accept && stream_tag == head_tag);
  assign late_hit = ctl_late_start && ctl_late_accept && ctl_late_tag == head_tag;
  assign next_line = free_line + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_same <= 1'b0;
      block_next <= 1'b0;
    end else begin
      block_same <= (writer_hit && writer_line == free_line) || (late_hit && up_line[1] == free_line);
      block_next <= (writer_hit && writer_line == next_line) || (late_hit && up_line[1] == next_line);
    end
  end

  assign line_block = ring_free ? block_next : block_same;
  assign step = head_ready && !line_pending
                && (!need_slot || (fab_edge_next && !fab_rst_tl && credit_ok));
  assign slot_now = step && need_slot;
  assign read_valid = step && kind_data;
  assign readout_done = step && (line_index + 4'd1 == head_nlines);
  assign ring_step = step;

  always_comb begin
    if (head_timeout) begin
      head_status = ST_TIMEOUT;
    end else if (head_ur) begin
      head_status = ST_UR;
    end else if (head_ca) begin
      head_status = ST_CA;
    end else if (head_poison) begin
      head_status = ST_POISONED;
    end else begin
      head_status = ST_OK;
    end
  end

  // Line slot for the gearbox, changed only at clk_fab edges
  always_ff @(posedge clk) begin
    if (rst || fab_rst_tl) begin
      rl_valid <= 1'b0;
      rl_first <= 1'b0;
      rl_last <= 1'b0;
      rl_nodata <= 1'b0;
      rl_status <= ST_OK;
    end else if (fab_edge_next) begin
      rl_valid <= slot_now;
      if (slot_now) begin
        rl_first <= (line_index == 4'd0);
        rl_last <= kind_slot || (line_index + 4'd1 == head_nlines);
        rl_nodata <= kind_slot;
        rl_status <= head_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fab_edge_next && slot_now) begin
      rl_xfer <= head_xfer;
      rl_offset <= head_offset;
      rl_len <= {3'd0, head_len};
      rl_addr <= head_addr[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fab_rst_tl) begin
      gb_credit <= 3'(GB_LINES);
    end else begin
      gb_credit <= gb_credit - {2'd0, slot_now} + {2'd0, gb_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_index <= '0;
      ring_free <= 1'b0;
      free_line <= '0;
    end else begin
      ring_free <= step;
      if (readout_done) begin
        line_index <= '0;
      end else if (step) begin
        line_index <= line_index + 4'd1;
      end
      if (step) begin
        free_line <= free_line + 8'd1;
      end
    end
  end

  // TAG RETURN
  // Decided from the entry after this cycle's writes. One tag a cycle, so a
  // quarantine end that would return a second tag waits for its next scan.
  logic ro_frees;
  logic quar_frees;

  assign ro_frees = readout_done
                    && (!tag_quar[head_tag[INDEX_W-1:0]] || (quar_end_want && scan2_tag == head_tag));
  assign quar_frees = quar_end_want
                      && (!tag_busy[scan2_tag[INDEX_W-1:0]] || (readout_done && head_tag == scan2_tag));
  assign quar_end_now = quar_end_want && !(ro_frees && quar_frees && head_tag != scan2_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free_valid <= 1'b0;
      tag_free_tag <= '0;
    end else begin
      tag_free_valid <= ro_frees || (quar_end_now && quar_frees);
      tag_free_tag <= ro_frees ? head_tag : scan2_tag;
    end
  end

  // ORDER QUEUE
  always_ff @(posedge clk) begin
    if (rd_issue_valid) begin
      order_tag[order_tail] <= rd_issue_tag;
    end
  end

  logic [ORDER_W-1:0] order_second;    // entry after the head

  // The queue has NUM_TAGS entries, so its pointers wrap there and not at a
  // power of two.
  function automatic logic [ORDER_W-1:0] order_next(logic [ORDER_W-1:0] index);
    return (index == ORDER_W'(NUM_TAGS - 1)) ? '0 : index + ORDER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_second <= ORDER_W'(1);
      order_tail <= '0;
      order_count <= '0;
      head_tag <= '0;
      head_fresh <= 1'b0;
    end else begin
      if (rd_issue_valid) begin
        order_tail <= order_next(order_tail);
      end
      order_count <= order_count + (ORDER_W + 1)'(rd_issue_valid) - (ORDER_W + 1)'(readout_done);
      if (readout_done) begin
        order_head <= order_second;
        order_second <= order_next(order_second);
      end
      if (rd_issue_valid && (order_count == '0 || (order_count == (ORDER_W + 1)'(1) && readout_done))) begin
        head_tag <= rd_issue_tag;
        head_fresh <= 1'b0;
      end else if (readout_done) begin
        head_tag <= order_tag[order_second];
        head_fresh <= 1'b0;
      end else begin
        head_tag <= order_tag[order_head];
        head_fresh <= 1'b1;
      end
    end
  end

  // TABLE WRITES
  // The writers never meet on one field: the lanes write open entries, the grant
  // free ones, the time-out open entries outside the pipeline, the read-out ended
  // ones and the quarantine end its own bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        tag_busy[t] <= 1'b0;
        tag_open[t] <= 1'b0;
        tag_quar[t] <= 1'b0;
        tag_discard[t] <= 1'b0;
      end
    end else begin
      if (fab_rst_tl) begin
        for (int t = 0; t < NUM_TAGS; t++) begin
          tag_discard[t] <= tag_busy[t] ? 1'b1 : tag_discard[t];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (write_entry[k]) begin
          tag_open[lk_tag[k][INDEX_W-1:0]] <= new_open[k];
        end
      end
      if (timeout_now) begin
        tag_open[scan2_tag[INDEX_W-1:0]] <= 1'b0;
        tag_quar[scan2_tag[INDEX_W-1:0]] <= 1'b1;
      end
      if (quar_end_now) begin
        tag_quar[scan2_tag[INDEX_W-1:0]] <= 1'b0;
      end
      if (readout_done) begin
        tag_busy[head_tag[INDEX_W-1:0]] <= 1'b0;
      end
      if (rd_issue_valid) begin
        tag_busy[rd_issue_tag[INDEX_W-1:0]] <= 1'b1;
        tag_open[rd_issue_tag[INDEX_W-1:0]] <= 1'b1;
        tag_discard[rd_issue_tag[INDEX_W-1:0]] <= fab_rst_tl;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (write_entry[k]) begin
        tag_count[lk_tag[k][INDEX_W-1:0]] <= new_count[k];
      end
      if (accept_err[k] && lk_ur[k]) begin
        tag_ur[lk_tag[k][INDEX_W-1:0]] <= 1'b1;
      end
      if (accept_err[k] && !lk_ur[k]) begin
        tag_ca[lk_tag[k][INDEX_W-1:0]] <= 1'b1;
      end
      if (accept_sc[k] && lk_poison[k]) begin
        tag_poison[lk_tag[k][INDEX_W-1:0]] <= 1'b1;
      end
    end
    if (timeout_now) begin
      tag_timeout[scan2_tag[INDEX_W-1:0]] <= 1'b1;
      tag_stamp[scan2_tag[INDEX_W-1:0]] <= now;
    end
    if (rd_sent_valid) begin
      tag_stamp[rd_sent_tag[INDEX_W-1:0]] <= now;
    end
    if (rd_issue_valid) begin
      tag_count[rd_issue_tag[INDEX_W-1:0]] <= (rd_issue_len == 10'd0) ? 10'd1 : rd_issue_len;
      tag_stamp[rd_issue_tag[INDEX_W-1:0]] <= now;
      tag_ur[rd_issue_tag[INDEX_W-1:0]] <= 1'b0;
      tag_ca[rd_issue_tag[INDEX_W-1:0]] <= 1'b0;
      tag_timeout[rd_issue_tag[INDEX_W-1:0]] <= 1'b0;
      tag_poison[rd_issue_tag[INDEX_W-1:0]] <= 1'b0;
      tag_nodata[rd_issue_tag[INDEX_W-1:0]] <= (rd_issue_len == 10'd0);
      tag_line[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_line;
      tag_nlines[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_nlines;
      tag_addr[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_addr;
      tag_len[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_len;
      tag_xfer[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_xfer;
      tag_offset[rd_issue_tag[INDEX_W-1:0]] <= rd_issue_offset;
    end
  end

  // WRITE QUEUE PACING
  // Each open read is charged what it can deliver to a macro beyond its
  // balanced share, from its grant to its end. A grant's charge is worked out
  // in the two cycles after it, so the hold meanwhile counts the largest charge
  // of any read (18) for it. A read that ends is released two cycles late, and
  // a timed-out read at its read-out.
  localparam logic [4:0] EXCESS_MAX = 5'd18;

  logic        grant_step;
  read_shape_t grant_shape;
  read_shape_t close_shape [2];
  read_shape_t timeout_shape;
  logic [4:0]  grant_excess [4];
  logic [4:0]  close_excess [2][4];
  logic [4:0]  timeout_excess [4];
  logic [10:0] excess_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_step <= 1'b0;
      grant_shape <= '0;
      close_shape[0] <= '0;
      close_shape[1] <= '0;
      timeout_shape <= '0;
      for (int m = 0; m < 4; m++) begin
        grant_excess[m] <= '0;
        close_excess[0][m] <= '0;
        close_excess[1][m] <= '0;
        timeout_excess[m] <= '0;
      end
    end else begin
      grant_step <= rd_issue_valid;
      grant_shape <= rd_issue_valid ? read_shape(rd_issue_addr, rd_issue_len) : '0;
      for (int k = 0; k < 2; k++) begin
        close_shape[k] <= close[k] ? read_shape(lk_addr[k], lk_len[k]) : '0;
      end
      timeout_shape <= (readout_done && head_timeout) ? read_shape(head_addr, head_len) : '0;
      for (int m = 0; m < 4; m++) begin
        grant_excess[m] <= excess(grant_shape, 2'(m));
        close_excess[0][m] <= excess(close_shape[0], 2'(m));
        close_excess[1][m] <= excess(close_shape[1], 2'(m));
        timeout_excess[m] <= excess(timeout_shape, 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 4; m++) begin
        excess_sum[m] <= '0;
      end
      wq_hold <= 1'b0;
    end else begin
      logic hold;
      hold = 1'b0;
      for (int m = 0; m < 4; m++) begin
        logic [10:0] next_sum;
        logic [11:0] load;
        next_sum = excess_sum[m] + 11'(grant_excess[m]) - 11'(close_excess[0][m])
                   - 11'(close_excess[1][m]) - 11'(timeout_excess[m]);
        excess_sum[m] <= next_sum;
        load = 12'({queue_words[m], 4'd0}) + {1'b0, next_sum}
               + (rd_issue_valid ? 12'(EXCESS_MAX) : 12'd0)
               + (grant_step ? 12'(EXCESS_MAX) : 12'd0);
        if (load > 12'(HOLD_LIMIT)) begin
          hold = 1'b1;
        end
      end
      wq_hold <= hold;
    end
  end

  // EVENTS
  // Events of one kind in a beat, 0 to 2
  logic [1:0] unexp_new;
  logic [1:0] ur_new;
  logic [1:0] ca_new;
  logic [1:0] poison_new;

  always_comb begin
    unexp_new = '0;
    ur_new = '0;
    ca_new = '0;
    poison_new = '0;
    for (int k = 0; k < 2; k++) begin
      unexp_new = unexp_new + {1'b0, lk_valid[k] && !accept[k]};
      ur_new = ur_new + {1'b0, accept_err[k] && lk_ur[k]};
      ca_new = ca_new + {1'b0, accept_err[k] && !lk_ur[k]};
      poison_new = poison_new + {1'b0, accept_sc[k] && lk_poison[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_unexp_cpl <= '0;
      ev_ur <= '0;
      ev_ca <= '0;
      ev_poison <= '0;
      ev_timeout <= 1'b0;
    end else begin
      ev_unexp_cpl <= unexp_new;
      ev_ur <= ur_new;
      ev_ca <= ca_new;
      ev_poison <= poison_new;
      ev_timeout <= timeout_now;
    end
  end

  // GATE REQUEST
  logic any_quar;
  logic busy;

  always_comb begin
    any_quar = 1'b0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      any_quar = any_quar || tag_quar[t];
    end
  end

  assign busy = lk_any || stream_open || ctl_main_active || ctl_late_start || ring_busy
                || (order_count != '0) || any_quar
                || tag_free_valid || ring_free || rl_valid
                || (ev_unexp_cpl != 2'd0) || (ev_ur != 2'd0) || (ev_ca != 2'd0) || (ev_poison != 2'd0)
                || ev_timeout;

  assign ra_clk_req = rxc_valid || rd_issue_valid || rd_sent_valid || gb_line_pop
                      || (fab_rst_tl && gb_credit != 3'(GB_LINES)) || busy;

  // CHECKS
  inputs_open_gate: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (rxc_valid || rd_issue_valid || rd_sent_valid || gb_line_pop) |-> ra_clk_req);

  grant_of_free_tag: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rd_issue_valid |-> !tag_busy[rd_issue_tag[INDEX_W-1:0]] && !tag_quar[rd_issue_tag[INDEX_W-1:0]]
                       && rd_issue_nlines != 4'd0 && rd_issue_nlines <= 4'd8);

  // The update lands in the cycle of the check, and the forwarding registers
  // always agree with the entry they shadow.
  update_in_one_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!fwd_valid[0] || (tag_open[fwd_tag[0][INDEX_W-1:0]] == fwd_open[0]
                       && (!fwd_open[0] || tag_count[fwd_tag[0][INDEX_W-1:0]] == fwd_count[0])))
    && (!fwd_valid[1] || (tag_open[fwd_tag[1][INDEX_W-1:0]] == fwd_open[1]
                          && (!fwd_open[1] || tag_count[fwd_tag[1][INDEX_W-1:0]] == fwd_count[1]))));

  no_timeout_in_pipe: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    timeout_now |-> !in_pipe);

  tag_return_of_idle_tag: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tag_free_valid |-> !tag_busy[tag_free_tag[INDEX_W-1:0]] && !tag_quar[tag_free_tag[INDEX_W-1:0]]);

  order_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    order_count + (ORDER_W + 1)'(rd_issue_valid) <= (ORDER_W + 1)'(NUM_TAGS));

  gearbox_credit_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    gb_credit <= 3'(GB_LINES) && !(gb_credit == 3'd0 && slot_now && !gb_pop));

  slot_on_fab_edge: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    slot_now |-> fab_edge_next && !fab_rst_tl);

  read_after_writes: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    step |-> !line_pending && (kind_data || !stream_block));

  // Words of the head read that reach the queues after a line was read must
  // belong to a later line of the read.
  logic [7:0] read_limit;

  assign read_limit = {4'd0, line_index} + {7'd0, step && kind_data};

  main_words_after_read: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    head_fresh && head_busy && kind_data && ctl_main_active && ctl_main_accept
    && ctl_main_tag == head_tag && ctl_main_push != 4'd0
    |-> 8'(writer_line - head_line) >= read_limit);

  late_words_after_read: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    head_fresh && head_busy && kind_data && ctl_late_start && ctl_late_accept
    && ctl_late_tag == head_tag && ctl_late_push != 4'd0
    |-> 8'(up_line[1] - head_line) >= read_limit);

  ring_order: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    step && line_index == 4'd0 |-> head_line == free_line);

  // Ring budget: the first line of the read at the head is read out at most four
  // cycles after the last beat of its last completion has left the tag check.
  // That allows two cycles of waiting once the beat has left the ring writer.
  // Cycles without a gearbox credit, in a clk_fab reset, or with a word of the
  // line queued behind another line's word do not count, because that wait is
  // not the pipeline's.
  logic [2:0] budget_cycles;
  logic       budget_wait;

  assign budget_wait = head_ended && !stream_block && kind_data && line_index == 4'd0 && !step;

  always_ff @(posedge clk) begin
    if (rst || !budget_wait) begin
      budget_cycles <= '0;
    end else if (credit_ok && !fab_rst_tl && queue_blocked == 4'd0 && budget_cycles != 3'd7) begin
      budget_cycles <= budget_cycles + 3'd1;
    end
  end

  ring_budget: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    budget_cycles <= 3'd2);

  excess_no_underflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    excess_sum[0] < 11'd1200 && excess_sum[1] < 11'd1200
    && excess_sum[2] < 11'd1200 && excess_sum[3] < 11'd1200);

endmodule
