// Receive parser: splits ctl_rx beats into completions, host requests and dropped TLPs.
module brg_rx_parser
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Receive beats from the port registers
  input  logic         rxb_valid,
  input  logic [255:0] rxb_data,
  input  logic [1:0]   rxb_sop,
  input  logic [1:0]   rxb_eop,
  input  logic [3:0]   rxb_eop_dw,

  // Phase and reset views
  input  logic         fab_edge_next,
  input  logic         fab_rst_tl,

  // Credit returns
  output logic         cr_ph,
  output logic [4:0]   cr_pd,
  output logic         cr_nph,

  // Completions to reassembly
  output logic         rxc_valid,
  output logic [255:0] rxc_data,
  output logic [1:0]   rxc_start,
  output logic [7:0]   rxc_dw,
  output logic [1:0]   rxc_end,

  // Host posted queue
  output logic         hp_valid,
  output logic [63:0]  hp_addr,
  output logic [12:0]  hp_len,
  output logic [511:0] hp_data,
  output logic [63:0]  hp_keep,
  output logic         hp_word_last,
  output logic         hp_next_valid,
  output logic [63:0]  hp_next_addr,
  output logic [12:0]  hp_next_len,
  output logic [511:0] hp_next_data,
  output logic [63:0]  hp_next_keep,
  output logic         hp_next_word_last,
  output logic         hp_block,
  output logic         hp_marked,
  input  logic         hp_pop,
  input  logic         hold_request,
  input  logic         hold_read,

  // Host non-posted queue
  output logic         hn_valid,
  output logic [63:0]  hn_addr,
  output logic [12:0]  hn_len,
  output logic [2:0]   hn_handle,
  input  logic         hn_pop,

  // Host read table
  input  logic [2:0]   hrd_sel,
  output logic [15:0]  hrd_req_id,
  output logic [7:0]   hrd_tag,
  output logic [2:0]   hrd_tc,
  output logic [2:0]   hrd_attr,
  output logic [7:0]   hrd_addr_lo,
  output logic [7:0]   hrd_sent,
  output logic [12:0]  hrd_byte_count,
  input  logic         hrd_done_valid,
  input  logic [2:0]   hrd_done_handle,
  output logic         hrd_abort_valid,
  output logic [2:0]   hrd_abort_handle,

  // Events and gate request
  output logic [1:0]   ev_drop_tlp,
  output logic         rx_clk_req
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CPL = 3'd1;
  localparam logic [2:0] KIND_WRITE = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_DROP = 3'd4;

  logic [2:0] open_kind;               // TLP that runs on into the next beat

  // HEADER DECODE
  logic [2:0] new_kind [2];
  logic       new_data [2];            // 3-DW header with data: first data DW in the header slot
  logic       new_drop_ph [2];
  logic       new_drop_nph [2];
  logic [4:0] new_drop_pd [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0]  fmt;
      logic [4:0]  kind_type;
      logic        poisoned;
      logic [9:0]  length_field;
      logic [10:0] length;
      logic [4:0]  credits;
      fmt = rxb_data[128*k+29 +: 3];
      kind_type = rxb_data[128*k+24 +: 5];
      poisoned = rxb_data[128*k+14];
      length_field = rxb_data[128*k +: 10];
      length = {length_field == 10'd0, length_field};
      credits = 5'((length + 11'd3) >> 2);
      new_data[k] = (fmt[1:0] == 2'b10);
      new_drop_ph[k] = 1'b0;
      new_drop_nph[k] = 1'b0;
      new_drop_pd[k] = '0;
      if (fmt[2]) begin
        // TLP prefix: dropped without a credit
        new_kind[k] = KIND_DROP;
      end else if (kind_type == 5'b00000) begin
        if (!fmt[1]) begin
          new_kind[k] = KIND_READ;
        end else if (poisoned) begin
          // Poisoned host write: dropped, credits returned
          new_kind[k] = KIND_DROP;
          new_drop_ph[k] = 1'b1;
          new_drop_pd[k] = credits;
        end else begin
          new_kind[k] = KIND_WRITE;
        end
      end else if (kind_type == 5'b01010 && !fmt[0]) begin
        new_kind[k] = KIND_CPL;
      end else begin
        new_kind[k] = KIND_DROP;
        if (kind_type[4:3] == 2'b10) begin
          new_drop_ph[k] = 1'b1;
          new_drop_pd[k] = fmt[1] ? credits : 5'd0;
        end else if (kind_type == 5'b00001 || kind_type == 5'b00010 || kind_type[4:1] == 4'b0010
                     || (kind_type[4:2] == 3'b011 && kind_type[1:0] != 2'b11)) begin
          new_drop_nph[k] = 1'b1;
        end
      end
    end
  end

  // SLOT FRAMING
  logic [2:0] slot_kind [2];
  logic       slot_new [2];
  logic       slot1_cont;
  logic [7:0] data_dw;
  logic [2:0] open_kind_next;

  always_comb begin
    slot_new[0] = (open_kind == KIND_NONE) && rxb_sop[0];
    if (open_kind != KIND_NONE) begin
      slot_kind[0] = open_kind;
    end else if (rxb_sop[0]) begin
      slot_kind[0] = new_kind[0];
    end else begin
      slot_kind[0] = KIND_NONE;
    end
    slot1_cont = (slot_kind[0] != KIND_NONE) && !rxb_eop[0];
    slot_new[1] = !slot1_cont && rxb_sop[1];
    if (slot1_cont) begin
      slot_kind[1] = slot_kind[0];
    end else if (rxb_sop[1]) begin
      slot_kind[1] = new_kind[1];
    end else begin
      slot_kind[1] = KIND_NONE;
    end
    if (slot_kind[1] != KIND_NONE && !rxb_eop[1]) begin
      open_kind_next = slot_kind[1];
    end else begin
      open_kind_next = KIND_NONE;
    end
  end

  // Data DWs of each slot: after the header of a new TLP, up to the end DW.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] first;
      logic [1:0] last;
      if (slot_new[k]) begin
        first = new_data[k] ? 3'd3 : 3'd4;
      end else begin
        first = 3'd0;
      end
      last = rxb_eop[k] ? rxb_eop_dw[2*k +: 2] : 2'd3;
      for (int j = 0; j < 4; j++) begin
        data_dw[4*k+j] = (slot_kind[k] != KIND_NONE) && (3'(j) >= first) && (2'(j) <= last);
      end
    end
  end

  // WRITE STREAMS
  // The write that owns slot 0 (continued, or new in slot 0) is the main stream.
  // A write that starts in slot 1 brings at most DW 7 in this beat.
  logic [7:0] write_dw;
  logic [7:0] main_dw;
  logic [3:0] main_count_comb;
  logic [2:0] main_first_comb;
  logic       write_new1;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      write_dw[j] = data_dw[j] && (slot_kind[j / 4] == KIND_WRITE);
    end
    write_new1 = slot_new[1] && (slot_kind[1] == KIND_WRITE);
    main_dw = write_dw & ~{write_new1, 7'd0};
    main_count_comb = '0;
    for (int j = 0; j < 8; j++) begin
      main_count_comb = main_count_comb + {3'd0, main_dw[j]};
    end
    if (main_dw[0]) begin
      main_first_comb = 3'd0;
    end else if (main_dw[3]) begin
      main_first_comb = 3'd3;
    end else begin
      main_first_comb = 3'd4;
    end
  end

  // PARSED BEAT REGISTERS
  logic [255:0] beat_data;
  logic         beat_valid;
  logic [1:0]   write_start;
  logic [3:0]   main_count;
  logic [2:0]   main_first;
  logic         main_end;
  logic         next_data;
  logic         next_end;
  logic [1:0]   read_start;
  logic [1:0]   drop_event;
  logic [1:0]   drop_ph;
  logic [1:0]   drop_nph;
  logic [4:0]   drop_pd [2];

  always_ff @(posedge clk) begin
    if (rxb_valid) begin
      beat_data <= rxb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !rxb_valid) begin
      beat_valid <= 1'b0;
      rxc_start <= '0;
      rxc_dw <= '0;
      rxc_end <= '0;
      write_start <= '0;
      main_count <= '0;
      main_first <= '0;
      main_end <= 1'b0;
      next_data <= 1'b0;
      next_end <= 1'b0;
      read_start <= '0;
      drop_event <= '0;
      drop_ph <= '0;
      drop_nph <= '0;
      drop_pd[0] <= '0;
      drop_pd[1] <= '0;
    end else begin
      beat_valid <= 1'b1;
      for (int k = 0; k < 2; k++) begin
        logic is_new_drop;
        is_new_drop = slot_new[k] && (new_kind[k] == KIND_DROP);
        rxc_start[k] <= slot_new[k] && (new_kind[k] == KIND_CPL);
        rxc_end[k] <= (slot_kind[k] == KIND_CPL) && rxb_eop[k];
        write_start[k] <= slot_new[k] && (new_kind[k] == KIND_WRITE);
        read_start[k] <= slot_new[k] && (new_kind[k] == KIND_READ);
        drop_event[k] <= is_new_drop;
        drop_ph[k] <= is_new_drop && new_drop_ph[k];
        drop_nph[k] <= is_new_drop && new_drop_nph[k];
        drop_pd[k] <= is_new_drop ? new_drop_pd[k] : 5'd0;
      end
      for (int j = 0; j < 8; j++) begin
        rxc_dw[j] <= data_dw[j] && (slot_kind[j / 4] == KIND_CPL);
      end
      main_count <= main_count_comb;
      main_first <= main_first_comb;
      main_end <= ((slot_kind[0] == KIND_WRITE) && rxb_eop[0])
                  || ((slot_kind[1] == KIND_WRITE) && rxb_eop[1] && !write_new1);
      next_data <= write_new1 && write_dw[7];
      next_end <= write_new1 && write_dw[7] && rxb_eop[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_kind <= KIND_NONE;
    end else if (rxb_valid) begin
      open_kind <= open_kind_next;
    end
  end

  assign rxc_valid = (rxc_start != 2'b00) || (rxc_dw != 8'd0);
  assign rxc_data = beat_data;

  // POSTED ORDER
  // Each host read carries the count of host writes that arrived before it.
  logic [2:0] posted_in;
  logic [2:0] posted_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      posted_in <= '0;
    end else begin
      posted_in <= posted_in + {2'b00, write_start[0]} + {2'b00, write_start[1]};
    end
  end

  // HOST REQUEST QUEUES
  logic       free_header;
  logic [2:0] free_data;
  logic       head_started;
  logic       post_busy;
  logic       abort_work;
  logic       reads_busy;

  brg_rx_post_queue u_post (
    .clk               (clk),
    .rst               (rst),
    .beat_data         (beat_data),
    .write_start       (write_start),
    .main_count        (main_count),
    .main_first        (main_first),
    .main_end          (main_end),
    .next_data         (next_data),
    .next_end          (next_end),
    .fab_edge_next     (fab_edge_next),
    .fab_rst_tl        (fab_rst_tl),
    .hp_valid          (hp_valid),
    .hp_addr           (hp_addr),
    .hp_len            (hp_len),
    .hp_data           (hp_data),
    .hp_keep           (hp_keep),
    .hp_word_last      (hp_word_last),
    .hp_next_valid     (hp_next_valid),
    .hp_next_addr      (hp_next_addr),
    .hp_next_len       (hp_next_len),
    .hp_next_data      (hp_next_data),
    .hp_next_keep      (hp_next_keep),
    .hp_next_word_last (hp_next_word_last),
    .hp_block          (hp_block),
    .hp_marked         (hp_marked),
    .hp_pop            (hp_pop),
    .hold_request      (hold_request),
    .hold_read         (hold_read),
    .free_header       (free_header),
    .free_data         (free_data),
    .posted_out        (posted_out),
    .head_started      (head_started),
    .busy              (post_busy)
  );

  brg_rx_host_reads u_reads (
    .clk              (clk),
    .rst              (rst),
    .beat_data        (beat_data),
    .read_start       (read_start),
    .read_mark0       (posted_in),
    .read_mark1       (posted_in + {2'b00, write_start[0]}),
    .posted_out       (posted_out),
    .fab_edge_next    (fab_edge_next),
    .fab_rst_tl       (fab_rst_tl),
    .hn_valid         (hn_valid),
    .hn_addr          (hn_addr),
    .hn_len           (hn_len),
    .hn_handle        (hn_handle),
    .hn_pop           (hn_pop),
    .hrd_sel          (hrd_sel),
    .hrd_req_id       (hrd_req_id),
    .hrd_tag          (hrd_tag),
    .hrd_tc           (hrd_tc),
    .hrd_attr         (hrd_attr),
    .hrd_addr_lo      (hrd_addr_lo),
    .hrd_sent         (hrd_sent),
    .hrd_byte_count   (hrd_byte_count),
    .hrd_done_valid   (hrd_done_valid),
    .hrd_done_handle  (hrd_done_handle),
    .hrd_abort_valid  (hrd_abort_valid),
    .hrd_abort_handle (hrd_abort_handle),
    .abort_work       (abort_work),
    .busy             (reads_busy)
  );

  // CREDIT RETURNS AND DROP EVENTS
  // Returns of one cycle are summed and sent one header credit and at most 16
  // data credits a cycle. The advertised credits bound every pending count.
  logic [2:0] ph_pending;
  logic [5:0] pd_pending;
  logic [3:0] nph_pending;
  logic [3:0] ph_total;
  logic [4:0] nph_total;
  logic [6:0] pd_total;
  logic [4:0] pd_send;

  assign ph_total = {1'b0, ph_pending} + {3'd0, free_header} + {3'd0, drop_ph[0]} + {3'd0, drop_ph[1]};
  assign nph_total = {1'b0, nph_pending} + {4'd0, hrd_done_valid} + {4'd0, drop_nph[0]} + {4'd0, drop_nph[1]};
  assign pd_total = {1'b0, pd_pending} + {4'd0, free_data} + {2'd0, drop_pd[0]} + {2'd0, drop_pd[1]};
  assign pd_send = (pd_total > 7'd16) ? 5'd16 : pd_total[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ph_pending <= '0;
      pd_pending <= '0;
      nph_pending <= '0;
      cr_ph <= 1'b0;
      cr_pd <= '0;
      cr_nph <= 1'b0;
      ev_drop_tlp <= '0;
    end else begin
      cr_ph <= (ph_total != 4'd0);
      ph_pending <= 3'(ph_total - {3'd0, ph_total != 4'd0});
      cr_pd <= pd_send;
      pd_pending <= 6'(pd_total - {2'd0, pd_send});
      cr_nph <= (nph_total != 5'd0);
      nph_pending <= 4'(nph_total - {4'd0, nph_total != 5'd0});
      ev_drop_tlp <= {1'b0, drop_event[0]} + {1'b0, drop_event[1]};
    end
  end

  // GATE REQUEST
  logic busy;

  assign busy = beat_valid || post_busy || reads_busy
                || (ph_pending != 3'd0) || (pd_pending != 6'd0) || (nph_pending != 4'd0)
                || cr_ph || (cr_pd != 5'd0) || cr_nph || (ev_drop_tlp != 2'd0);

  assign rx_clk_req = rxb_valid || hp_pop || hold_request || hn_pop || hrd_done_valid || abort_work || busy;

  // CHECKS
  inputs_open_gate: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (rxb_valid || hp_pop || hold_request || hn_pop || hrd_done_valid || abort_work) |-> rx_clk_req);

  no_start_inside_tlp: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rxb_valid |-> !(rxb_sop[0] && open_kind != KIND_NONE) && !(rxb_sop[1] && slot1_cont));

  end_inside_tlp: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    rxb_valid |-> (!rxb_eop[0] || slot_kind[0] != KIND_NONE) && (!rxb_eop[1] || slot_kind[1] != KIND_NONE));

  credits_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pd_total <= 7'(RX_CR_PD) && ph_total <= 4'(RX_CR_PH) && nph_total <= 5'(RX_CR_NPH));

  partial_write_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    head_started |-> post_busy);

endmodule
