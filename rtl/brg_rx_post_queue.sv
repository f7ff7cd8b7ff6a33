// Host write queue: descriptors and DW-packed 64-byte data words for fab_m.
module brg_rx_post_queue
  import brg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Write content of the parsed beat
  input  logic [255:0] beat_data,
  input  logic [1:0]   write_start,    // MWr header in slot k
  input  logic [3:0]   main_count,     // data DWs of the write that owns slot 0
  input  logic [2:0]   main_first,     // beat DW of its first data DW (0, 3 or 4)
  input  logic         main_end,       // that write ends in this beat
  input  logic         next_data,      // write starting in slot 1 has DW 7 as data
  input  logic         next_end,       // and ends with it

  // Phase and reset views
  input  logic         fab_edge_next,
  input  logic         fab_rst_tl,

  // Head word and the word behind it, to the gearbox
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
  output logic         hp_block,       // a queued write must go before read data
  output logic         hp_marked,      // a mark placed for waiting read data is held
  input  logic         hp_pop,
  input  logic         hold_request,   // read data or a host read waits at a packet boundary
  input  logic         hold_read,      // read data waits

  // Credits, ordering count and work
  output logic         free_header,    // an entry's last word left the buffer
  output logic [2:0]   free_data,      // data credits of the word that left the buffer
  output logic [2:0]   posted_out,     // entries that have left, modulo 8
  output logic         head_started,   // a word of the head entry went to the fabric
  output logic         busy
);

  // Credits cover the buffer only. Every write starts a new word, so an entry
  // with c data credits out holds at most ceiling(c / 4) words.
  localparam int WORDS = (RX_CR_PD + 3 * RX_CR_PH) / 4;
  localparam int WORD_W = $clog2(WORDS);
  localparam int DESCS = RX_CR_PH;
  localparam int OPEN_W = $clog2(DESCS + 3);

  // DESCRIPTORS
  logic [63:0] desc_addr [DESCS];
  logic [12:0] desc_len [DESCS];
  logic [4:0]  desc_credits [DESCS];
  logic [3:0]  desc_first_be [DESCS];
  logic [3:0]  desc_last_be [DESCS];
  logic        desc_single [DESCS];    // one DW, first byte enables only
  logic [1:0]  desc_head;              // entry of the next word to leave the buffer
  logic [1:0]  desc_tail;
  logic [2:0]  desc_count;
  logic [OPEN_W-1:0] open_entries;     // entries not yet wholly taken or dropped

  // WORD BUFFER
  logic [511:0]      word_data [WORDS];
  logic [4:0]        word_ndw [WORDS]; // DWs written, 1 to 16
  logic              word_last [WORDS];
  logic [WORD_W-1:0] word_head;
  logic [WORD_W-1:0] word_tail;        // word being filled, or the next free one
  logic [3:0]        word_pos;         // next DW position in word_tail
  logic [WORD_W:0]   word_count;       // committed words

  // OUTPUT REGISTERS
  logic       head_full;
  logic       next_full;
  logic       load_first;              // the next word out of the buffer starts an entry
  logic [4:0] credits_left;            // data credits of the leaving entry not yet returned

  // TAIL MARK
  logic              mark_active;
  logic              mark_read;        // read data waited when the mark was placed
  logic [OPEN_W-1:0] mark_count;       // entries still to go before the waiting read
  logic              drop_rest;        // the rest of a partly sent entry is dropped

  function automatic logic [WORD_W-1:0] word_add(logic [WORD_W-1:0] index, logic [1:0] step);
    logic [WORD_W:0] sum;
    sum = {1'b0, index} + (WORD_W + 1)'(step);
    if (sum >= (WORD_W + 1)'(WORDS)) begin
      sum = sum - (WORD_W + 1)'(WORDS);
    end
    return sum[WORD_W-1:0];
  endfunction

  // A zero-length write (First BE 0000) keeps its DW address.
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
  logic [63:0] hdr_addr [2];
  logic [12:0] hdr_len [2];
  logic [4:0]  hdr_credits [2];
  logic [3:0]  hdr_first_be [2];
  logic [3:0]  hdr_last_be [2];
  logic        hdr_single [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic        hdr4;
      logic [9:0]  length_field;
      logic [3:0]  first_be;
      logic [3:0]  last_be;
      logic [31:0] addr_word2;
      logic [29:0] addr_word3;
      logic [10:0] length;
      logic [12:0] bytes;
      logic [4:0]  credits;
      hdr4 = beat_data[128*k+29];
      length_field = beat_data[128*k +: 10];
      first_be = beat_data[128*k+32 +: 4];
      last_be = beat_data[128*k+36 +: 4];
      addr_word2 = beat_data[128*k+64 +: 32];
      addr_word3 = beat_data[128*k+98 +: 30];
      length = {length_field == 10'd0, length_field};
      bytes = {length, 2'b00};
      hdr_first_be[k] = first_be;
      hdr_last_be[k] = last_be;
      hdr_single[k] = (length == 11'd1);
      if (hdr4) begin
        hdr_addr[k] = {addr_word2, addr_word3, lead_zeros(first_be)};
      end else begin
        hdr_addr[k] = {32'd0, addr_word2[31:2], lead_zeros(first_be)};
      end
      if (length == 11'd1) begin
        if (first_be == 4'd0) begin
          hdr_len[k] = 13'd0;
        end else begin
          hdr_len[k] = 13'd4 - 13'(lead_zeros(first_be)) - 13'(trail_zeros(first_be));
        end
      end else begin
        hdr_len[k] = bytes - 13'(lead_zeros(first_be)) - 13'(trail_zeros(last_be));
      end
      credits = 5'((length + 11'd3) >> 2);
      hdr_credits[k] = credits;
    end
  end

  // WRITE WINDOW
  // The write that owns slot 0 fills word_tail from word_pos and may run into the
  // next word. A write that starts in slot 1 with a 3-DW header has only DW 7 in
  // this beat, which goes to position 0 of the word after the first write's last.
  logic [4:0]  main_stop;
  logic        main_fill;
  logic        main_spill;
  logic [1:0]  main_advance;
  logic [3:0]  pos_after_main;
  logic [WORD_W-1:0] tail_after_main;
  logic [WORD_W-1:0] tail_next;
  logic [3:0]  pos_next;
  logic [1:0]  advance;
  logic [31:0] window;
  logic [2:0]  rotate;
  logic [31:0] rotated [8];

  assign main_stop = {1'b0, word_pos} + {1'b0, main_count};
  assign main_fill = (main_stop >= 5'd16);
  assign main_spill = (main_stop > 5'd16);
  assign main_advance = {1'b0, main_fill} + {1'b0, main_end && (main_stop != 5'd16)};
  assign pos_after_main = main_end ? 4'd0 : main_stop[3:0];
  assign tail_after_main = word_add(word_tail, main_advance);
  assign tail_next = word_add(tail_after_main, {1'b0, next_data && next_end});
  assign advance = main_advance + {1'b0, next_data && next_end};

  always_comb begin
    if (next_data) begin
      pos_next = next_end ? 4'd0 : 4'd1;
    end else begin
      pos_next = pos_after_main;
    end
  end

  always_comb begin
    logic [8:0] count_bit;
    logic [7:0] span;
    count_bit = 9'd1 << main_count;
    span = 8'(count_bit - 9'd1);
    window = {24'd0, span} << word_pos;
  end

  assign rotate = word_pos[2:0] - main_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = beat_data[32*((i - int'(rotate)) & 7) +: 32];
    end
  end

  // WORD BUFFER WRITES
  // Word selects come from the decoded tail, and the window terms only pick among
  // them, to keep the wrap of the word index off the write enables.
  logic [WORDS-1:0] tail_at;

  always_comb begin
    for (int e = 0; e < WORDS; e++) begin
      tail_at[e] = (word_tail == WORD_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WORDS; e++) begin
      logic current;
      logic second;
      logic late;
      current = tail_at[e] && (main_count != 4'd0);
      second = tail_at[(e + WORDS - 1) % WORDS] && main_spill;
      late = next_data && ((main_advance == 2'd0 && tail_at[e])
                           || (main_advance == 2'd1 && tail_at[(e + WORDS - 1) % WORDS])
                           || (main_advance == 2'd2 && tail_at[(e + WORDS - 2) % WORDS]));
      for (int p = 0; p < 16; p++) begin
        if (p == 0 && late) begin
          word_data[e][31:0] <= beat_data[255:224];
        end else if ((current && window[p]) || (second && window[16+p])) begin
          word_data[e][32*p +: 32] <= rotated[p % 8];
        end
      end
      if (late) begin
        word_ndw[e] <= 5'd1;
        word_last[e] <= next_end;
      end else if (second) begin
        word_ndw[e] <= main_stop - 5'd16;
        word_last[e] <= main_end;
      end else if (current) begin
        word_ndw[e] <= main_fill ? 5'd16 : main_stop;
        word_last[e] <= main_end && !main_spill;
      end
    end
  end

  // OUTPUT REGISTERS
  // The gearbox takes the head word, or the word behind it when it took the head
  // at the previous clk_fab edge, and a take is counted at the next clk_fab edge.
  // The shown valids change only at clk_fab edges, so a register is loaded between
  // edges only while it is not shown.
  logic             pop_counted;
  logic             discard;
  logic             take;
  logic             take_last;
  logic [1:0]       remain;
  logic             load;
  logic             load_head;
  logic             load_next;
  logic             load_last;
  logic             head_full_next;
  logic             next_full_next;
  logic             head_last_next;
  logic             mark_active_next;
  logic             mark_read_next;
  logic [OPEN_W-1:0] mark_count_next;
  logic [OPEN_W-1:0] open_entries_next;
  logic             drop_rest_next;
  logic             show_edge;
  logic             desc_push0;
  logic             desc_push1;
  logic [511:0]     load_data;
  logic [63:0]      load_keep;
  logic [4:0]       load_credits;

  assign pop_counted = hp_pop && fab_edge_next;
  assign discard = drop_rest && head_full && (fab_edge_next || fab_rst_tl);
  assign take = pop_counted || discard;
  assign take_last = take && hp_word_last;
  assign remain = {1'b0, head_full} + {1'b0, next_full} - {1'b0, take};
  assign load = (word_count != '0) && (remain != 2'd2);
  assign load_head = load && (remain == 2'd0);
  assign load_next = load && (remain == 2'd1);
  assign load_last = word_last[word_head];
  assign show_edge = fab_edge_next || fab_rst_tl;

  assign head_full_next = (remain != 2'd0) || load;
  assign next_full_next = (remain == 2'd2) || load_next;

  always_comb begin
    if (load_head) begin
      head_last_next = load_last;
    end else if (take) begin
      head_last_next = hp_next_word_last;
    end else begin
      head_last_next = hp_word_last;
    end
  end

  // Keep from the DWs written and the byte enables of the entry's ends.
  always_comb begin
    logic       last;
    logic [4:0] ndw;
    last = word_last[word_head];
    ndw = word_ndw[word_head];
    load_data = word_data[word_head];
    for (int i = 0; i < 16; i++) begin
      logic [3:0] keep;
      keep = (5'(i) < ndw) ? 4'hf : 4'h0;
      if (i == 0 && load_first) begin
        keep = keep & desc_first_be[desc_head];
      end
      if (last && !desc_single[desc_head] && 5'(i + 1) == ndw) begin
        keep = keep & desc_last_be[desc_head];
      end
      load_keep[4*i +: 4] = keep;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      hp_data <= load_data;
      hp_keep <= load_keep;
      hp_word_last <= load_last;
      hp_addr <= desc_addr[desc_head];
      hp_len <= desc_len[desc_head];
    end else if (take) begin
      hp_data <= hp_next_data;
      hp_keep <= hp_next_keep;
      hp_word_last <= hp_next_word_last;
      hp_addr <= hp_next_addr;
      hp_len <= hp_next_len;
    end
    if (load_next) begin
      hp_next_data <= load_data;
      hp_next_keep <= load_keep;
      hp_next_word_last <= load_last;
      hp_next_addr <= desc_addr[desc_head];
      hp_next_len <= desc_len[desc_head];
    end
  end

  // CREDIT RETURN
  // Four data credits leave with each word, and the rest of the entry's credits
  // and its header credit with its last word.
  assign load_credits = load_first ? desc_credits[desc_head] : credits_left;
  assign free_header = load && load_last;
  assign free_data = !load ? 3'd0 : (load_last ? load_credits[2:0] : 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_first <= 1'b1;
    end else if (load) begin
      load_first <= load_last;
    end
    if (load) begin
      credits_left <= load_credits - 5'd4;
    end
  end

  // TAIL MARK
  // hold_request is a clk_fab register, read once in the cycle that closes on a
  // clk_fab edge. The entries queued when it is first seen go before the waiting
  // read data or host read, and later ones are not shown until it has started.
  // Read data may pass the held entries only under a mark placed while it waited,
  // because a write that arrived before its last completion is queued by then.
  // Under a mark placed for a host read alone, read data waits for every entry.
  assign open_entries_next = open_entries + OPEN_W'(desc_push0) + OPEN_W'(desc_push1) - OPEN_W'(take_last);
  assign drop_rest_next = (drop_rest || (fab_rst_tl && head_started)) && !(discard && hp_word_last);

  always_comb begin
    mark_active_next = mark_active;
    mark_read_next = mark_read;
    mark_count_next = mark_count - OPEN_W'(take_last && mark_count != '0);
    if (fab_rst_tl) begin
      mark_active_next = 1'b0;
    end else if (fab_edge_next) begin
      if (!mark_active && hold_request) begin
        mark_active_next = 1'b1;
        mark_read_next = hold_read;
        mark_count_next = open_entries - OPEN_W'(take_last);
      end else if (mark_active && !(mark_read ? hold_read : hold_request)) begin
        mark_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      next_full <= 1'b0;
      hp_valid <= 1'b0;
      hp_next_valid <= 1'b0;
      hp_block <= 1'b0;
      hp_marked <= 1'b0;
      head_started <= 1'b0;
      drop_rest <= 1'b0;
      mark_active <= 1'b0;
      mark_read <= 1'b0;
      mark_count <= '0;
      open_entries <= '0;
      word_head <= '0;
      posted_out <= '0;
    end else begin
      head_full <= head_full_next;
      next_full <= next_full_next;
      drop_rest <= drop_rest_next;
      mark_active <= mark_active_next;
      mark_read <= mark_read_next;
      mark_count <= mark_count_next;
      open_entries <= open_entries_next;
      if (show_edge) begin
        hp_valid <= head_full_next && !drop_rest_next
                    && (!mark_active_next || mark_count_next != '0);
        hp_next_valid <= next_full_next && !drop_rest_next
                         && (!mark_active_next || mark_count_next > OPEN_W'(head_last_next));
        hp_block <= (mark_active_next && mark_read_next) ? (mark_count_next != '0) : (open_entries_next != '0);
        hp_marked <= mark_active_next && mark_read_next;
      end
      if (take_last) begin
        head_started <= 1'b0;
      end else if (pop_counted) begin
        head_started <= 1'b1;
      end
      if (load) begin
        word_head <= word_add(word_head, 2'd1);
      end
      if (take_last) begin
        posted_out <= posted_out + 3'd1;
      end
    end
  end

  // DESCRIPTOR FIFO
  assign desc_push0 = write_start[0];
  assign desc_push1 = write_start[1];

  always_ff @(posedge clk) begin
    if (desc_push0) begin
      desc_addr[desc_tail] <= hdr_addr[0];
      desc_len[desc_tail] <= hdr_len[0];
      desc_credits[desc_tail] <= hdr_credits[0];
      desc_first_be[desc_tail] <= hdr_first_be[0];
      desc_last_be[desc_tail] <= hdr_last_be[0];
      desc_single[desc_tail] <= hdr_single[0];
    end
    if (desc_push1) begin
      logic [1:0] index;
      index = desc_tail + {1'b0, desc_push0};
      desc_addr[index] <= hdr_addr[1];
      desc_len[index] <= hdr_len[1];
      desc_credits[index] <= hdr_credits[1];
      desc_first_be[index] <= hdr_first_be[1];
      desc_last_be[index] <= hdr_last_be[1];
      desc_single[index] <= hdr_single[1];
    end
  end

  // Loads are taken off first, so the late advance passes one adder.
  logic [WORD_W:0] words_kept;

  assign words_kept = word_count - (WORD_W + 1)'(load);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
      word_tail <= '0;
      word_pos <= '0;
      word_count <= '0;
    end else begin
      desc_tail <= desc_tail + {1'b0, desc_push0} + {1'b0, desc_push1};
      desc_count <= desc_count + {2'b00, desc_push0} + {2'b00, desc_push1} - {2'b00, free_header};
      if (free_header) begin
        desc_head <= desc_head + 2'd1;
      end
      word_tail <= tail_next;
      word_pos <= pos_next;
      word_count <= words_kept + (WORD_W + 1)'(advance);
    end
  end

  assign busy = (open_entries != '0) || head_full || next_full || hp_valid || hp_block
                || mark_active || drop_rest;

  // CHECKS
  descriptor_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    desc_count + {2'b00, desc_push0} + {2'b00, desc_push1} <= 3'(DESCS));

  words_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    {1'b0, word_count} + (WORD_W + 2)'(advance) + (WORD_W + 2)'(pos_next != 4'd0)
      <= (WORD_W + 2)'(WORDS) + (WORD_W + 2)'(load));

  pop_only_when_full: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted |-> head_full && !drop_rest);

  late_start_word_empty: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    next_data |-> pos_after_main == 4'd0);

  words_stable_between_edges: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !fab_edge_next && !fab_rst_tl |=> $stable({hp_valid, hp_next_valid, hp_block, hp_marked})
      && (!hp_valid || $stable({hp_word_last, hp_addr, hp_len, hp_keep, hp_data}))
      && (!hp_next_valid || $stable({hp_next_word_last, hp_next_addr, hp_next_len, hp_next_keep, hp_next_data})));

  shown_words_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!hp_valid || head_full) && (!hp_next_valid || (next_full && hp_valid)));

  entry_credits_cover_words: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    load && load_last |-> load_credits != 5'd0 && load_credits <= 5'd4);

  open_entries_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    open_entries <= OPEN_W'(DESCS + 2));

  write_credits_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!desc_push0 || (hdr_credits[0] <= 5'd16 && hdr_credits[0] != 5'd0))
    && (!desc_push1 || (hdr_credits[1] <= 5'd16 && hdr_credits[1] != 5'd0)));

endmodule
