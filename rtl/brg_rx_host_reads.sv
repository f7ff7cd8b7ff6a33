// Host read table and the non-posted request queue in front of fab_m.
module brg_rx_host_reads
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Read headers of the parsed beat
  input  logic [255:0] beat_data,
  input  logic [1:0]   read_start,     // MRd header in slot k
  input  logic [2:0]   read_mark0,     // posted entries before the slot 0 read
  input  logic [2:0]   read_mark1,
  input  logic [2:0]   posted_out,     // posted entries that have left

  // Phase and reset views
  input  logic         fab_edge_next,
  input  logic         fab_rst_tl,

  // Head request to the gearbox
  output logic         hn_valid,
  output logic [63:0]  hn_addr,
  output logic [12:0]  hn_len,
  output logic [2:0]   hn_handle,
  input  logic         hn_pop,

  // Table view and release for the transmit assembler
  input  logic [2:0]   hrd_sel,
  output logic [15:0]  hrd_req_id,
  output logic [7:0]   hrd_tag,
  output logic [2:0]   hrd_tc,
  output logic [2:0]   hrd_attr,
  output logic [7:0]   hrd_addr_lo,
  output logic [7:0]   hrd_sent,       // read is on the fabric and not yet answered
  output logic [12:0]  hrd_byte_count,
  input  logic         hrd_done_valid,
  input  logic [2:0]   hrd_done_handle,
  output logic         hrd_abort_valid,
  output logic [2:0]   hrd_abort_handle,

  // Work
  output logic         abort_work,     // reads on the fabric that a clk_fab reset loses
  output logic         busy
);

  localparam int ENTRIES = HOST_READS;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;
  localparam logic [1:0] SENT = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  // TABLE
  logic [1:0]  state [ENTRIES];
  logic [15:0] entry_req_id [ENTRIES];
  logic [7:0]  entry_tag [ENTRIES];
  logic [2:0]  entry_tc [ENTRIES];
  logic [2:0]  entry_attr [ENTRIES];
  logic [63:0] entry_addr [ENTRIES];
  logic [12:0] entry_byte_count [ENTRIES];
  logic        entry_zero [ENTRIES];   // zero-length read

  // REQUEST QUEUE
  logic [2:0] queue_handle [ENTRIES];
  logic [2:0] queue_mark [ENTRIES];
  logic       queue_ready [ENTRIES];   // every older host write has left
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;

  logic hn_full;

  // A zero-length read (First BE 0000) keeps its DW address.
  function automatic logic [1:0] lead_zeros(logic [3:0] be);
    casez (be)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] trail_zeros(logic [3:0] be);
    casez (be)
      4'b1???: return 2'd0;
      4'b01??: return 2'd1;
      4'b001?: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // HEADER DECODE
  logic [15:0] hdr_req_id [2];
  logic [7:0]  hdr_tag [2];
  logic [2:0]  hdr_tc [2];
  logic [2:0]  hdr_attr [2];
  logic [63:0] hdr_addr [2];
  logic [12:0] hdr_byte_count [2];
  logic        hdr_zero [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic        hdr4;
      logic [9:0]  length_field;
      logic [3:0]  first_be;
      logic [3:0]  last_be;
      logic [31:0] addr_word2;
      logic [29:0] addr_word3;
      logic [10:0] length;
      hdr4 = beat_data[128*k+29];
      length_field = beat_data[128*k +: 10];
      first_be = beat_data[128*k+32 +: 4];
      last_be = beat_data[128*k+36 +: 4];
      addr_word2 = beat_data[128*k+64 +: 32];
      addr_word3 = beat_data[128*k+98 +: 30];
      length = {length_field == 10'd0, length_field};
      hdr_req_id[k] = beat_data[128*k+48 +: 16];
      hdr_tag[k] = beat_data[128*k+40 +: 8];
      hdr_tc[k] = beat_data[128*k+20 +: 3];
      hdr_attr[k] = {beat_data[128*k+18], beat_data[128*k+12 +: 2]};
      hdr_zero[k] = (length == 11'd1) && (first_be == 4'd0);
      if (hdr4) begin
        hdr_addr[k] = {addr_word2, addr_word3, lead_zeros(first_be)};
      end else begin
        hdr_addr[k] = {32'd0, addr_word2[31:2], lead_zeros(first_be)};
      end
      // PCIe byte count: a zero-length read counts one byte
      if (length == 11'd1) begin
        if (first_be == 4'd0) begin
          hdr_byte_count[k] = 13'd1;
        end else begin
          hdr_byte_count[k] = 13'd4 - 13'(lead_zeros(first_be)) - 13'(trail_zeros(first_be));
        end
      end else begin
        hdr_byte_count[k] = {length, 2'b00} - 13'(lead_zeros(first_be)) - 13'(trail_zeros(last_be));
      end
    end
  end

  // ALLOCATION
  logic [ENTRIES-1:0] free_map;
  logic [2:0]         alloc0;
  logic [2:0]         alloc1;
  logic               alloc0_found;
  logic               alloc1_found;
  logic [2:0]         slot_entry [2];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_map[i] = (state[i] == FREE);
    end
    alloc0 = '0;
    alloc0_found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        alloc0 = 3'(i);
        alloc0_found = 1'b1;
      end
    end
    alloc1 = '0;
    alloc1_found = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_map[i] && alloc0 != 3'(i)) begin
        alloc1 = 3'(i);
        alloc1_found = 1'b1;
      end
    end
    slot_entry[0] = alloc0;
    slot_entry[1] = read_start[0] ? alloc1 : alloc0;
  end

  // HEAD REQUEST CONTROL
  logic       pop_counted;
  logic       can_load;
  logic       load;
  logic       hn_full_next;
  logic [2:0] head_handle;

  assign pop_counted = hn_pop && fab_edge_next;
  assign head_handle = queue_handle[queue_head];
  assign can_load = (queue_count != 4'd0) && (queue_ready[queue_head] || queue_mark[queue_head] == posted_out);
  assign load = (!hn_full || pop_counted) && can_load;
  assign hn_full_next = load || (hn_full && !pop_counted);

  always_ff @(posedge clk) begin
    if (load) begin
      hn_addr <= entry_addr[head_handle];
      hn_len <= entry_zero[head_handle] ? 13'd0 : entry_byte_count[head_handle];
      hn_handle <= head_handle;
    end
  end

  // ABORTS AFTER A CLK_FAB RESET
  logic [ENTRIES-1:0] sent_map;
  logic [2:0]         abort_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sent_map[i] = (state[i] == SENT) && !(hrd_done_valid && hrd_done_handle == 3'(i));
    end
    abort_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (sent_map[i]) begin
        abort_entry = 3'(i);
      end
    end
  end

  assign abort_work = fab_rst_tl && (sent_map != '0);

  // TABLE AND QUEUE UPDATE
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (read_start[k]) begin
        entry_req_id[slot_entry[k]] <= hdr_req_id[k];
        entry_tag[slot_entry[k]] <= hdr_tag[k];
        entry_tc[slot_entry[k]] <= hdr_tc[k];
        entry_attr[slot_entry[k]] <= hdr_attr[k];
        entry_addr[slot_entry[k]] <= hdr_addr[k];
        entry_byte_count[slot_entry[k]] <= hdr_byte_count[k];
        entry_zero[slot_entry[k]] <= hdr_zero[k];
      end
    end
    if (read_start[0]) begin
      queue_handle[queue_tail] <= slot_entry[0];
      queue_mark[queue_tail] <= read_mark0;
    end
    if (read_start[1]) begin
      queue_handle[queue_tail + {2'b00, read_start[0]}] <= slot_entry[1];
      queue_mark[queue_tail + {2'b00, read_start[0]}] <= read_mark1;
    end
  end

  // Host writes pass waiting reads, so the count of writes that have left
  // steps through a read's mark once and may then wrap. The match is kept.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic pushed;
      pushed = (read_start[0] && queue_tail == 3'(i))
               || (read_start[1] && queue_tail + {2'b00, read_start[0]} == 3'(i));
      if (pushed) begin
        queue_ready[i] <= 1'b0;
      end else if (queue_mark[i] == posted_out) begin
        queue_ready[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= FREE;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      hn_full <= 1'b0;
      hn_valid <= 1'b0;
      hrd_abort_valid <= 1'b0;
      hrd_abort_handle <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (read_start[k]) begin
          state[slot_entry[k]] <= QUEUED;
        end
      end
      if (pop_counted) begin
        state[hn_handle] <= SENT;
      end
      if (hrd_done_valid) begin
        state[hrd_done_handle] <= FREE;
      end
      hrd_abort_valid <= abort_work;
      if (abort_work) begin
        state[abort_entry] <= ABORTED;
        hrd_abort_handle <= abort_entry;
      end

      queue_tail <= queue_tail + {2'b00, read_start[0]} + {2'b00, read_start[1]};
      queue_count <= queue_count + {3'b000, read_start[0]} + {3'b000, read_start[1]} - {3'b000, load};
      if (load) begin
        queue_head <= queue_head + 3'd1;
      end
      hn_full <= hn_full_next;
      if (fab_edge_next || fab_rst_tl) begin
        hn_valid <= hn_full_next;
      end
    end
  end

  // TABLE VIEW
  assign hrd_req_id = entry_req_id[hrd_sel];
  assign hrd_tag = entry_tag[hrd_sel];
  assign hrd_tc = entry_tc[hrd_sel];
  assign hrd_attr = entry_attr[hrd_sel];
  assign hrd_addr_lo = entry_addr[hrd_sel][7:0];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hrd_sent[i] = state[i] == SENT;
    end
  end
  assign hrd_byte_count = entry_byte_count[hrd_sel];

  assign busy = (queue_count != 4'd0) || hn_full || hn_valid || hrd_abort_valid;

  // CHECKS
  table_has_room: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (read_start == 2'b00 || alloc0_found) && (read_start != 2'b11 || alloc1_found));

  queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    queue_count + {3'b000, read_start[0]} + {3'b000, read_start[1]} <= 4'(ENTRIES));

  pop_only_when_valid: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted |-> hn_valid && hn_full);

  done_only_when_used: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    hrd_done_valid |-> state[hrd_done_handle] == SENT || state[hrd_done_handle] == ABORTED);

  head_stable_between_edges: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    hn_valid && !fab_edge_next && !fab_rst_tl |=> $stable({hn_valid, hn_addr, hn_len, hn_handle}));

  next_read_shown_after_pop: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted && can_load |=> hn_valid);

endmodule
