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

  // Head word to the gearbox
  output logic         hp_valid,
  output logic [63:0]  hp_addr,
  output logic [12:0]  hp_len,
  output logic [511:0] hp_data,
  output logic [63:0]  hp_keep,
  output logic         hp_word_last,
  input  logic         hp_pop,

  // Entry leaving, ordering count and work
  output logic         entry_done,     // one entry left the queue
  output logic [4:0]   entry_credits,  // its posted data credits
  output logic [2:0]   posted_out,     // entries that have left, modulo 8
  output logic         head_started,   // a word of the head entry went to the fabric
  output logic         busy
);

  localparam int WORDS = 6;            // plus the output word, covers 16 data credits
  localparam int DESCS = RX_CR_PH;

  // DESCRIPTORS
  logic [63:0] desc_addr [DESCS];
  logic [12:0] desc_len [DESCS];
  logic [4:0]  desc_credits [DESCS];
  logic [3:0]  desc_first_be [DESCS];
  logic [3:0]  desc_last_be [DESCS];
  logic        desc_single [DESCS];    // one DW, first byte enables only
  logic [1:0]  desc_head;
  logic [1:0]  desc_tail;
  logic [2:0]  desc_count;
  logic [2:0]  complete_count;         // entries fully received, from the head on

  // WORD BUFFER
  logic [511:0] word_data [WORDS];
  logic [4:0]   word_ndw [WORDS];      // DWs written, 1 to 16
  logic         word_last [WORDS];
  logic [2:0]   word_head;
  logic [2:0]   word_tail;             // word being filled, or the next free one
  logic [3:0]   word_pos;              // next DW position in word_tail
  logic [2:0]   word_count;            // committed words

  // OUTPUT WORD
  logic hp_full;

  function automatic logic [2:0] word_add(logic [2:0] index, logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'b00, step};
    if (sum >= 4'(WORDS)) begin
      sum = sum - 4'(WORDS);
    end
    return sum[2:0];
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
  logic [2:0]  tail_after_main;
  logic [2:0]  tail_next;
  logic [2:0]  next_word;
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
  assign next_word = tail_after_main;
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
  logic [2:0] word_second;

  assign word_second = word_add(word_tail, 2'd1);

  always_ff @(posedge clk) begin
    for (int e = 0; e < WORDS; e++) begin
      logic current;
      logic second;
      logic late;
      current = (word_tail == 3'(e)) && (main_count != 4'd0);
      second = (word_second == 3'(e)) && main_spill;
      late = (next_word == 3'(e)) && next_data;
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

  // OUTPUT WORD CONTROL
  logic       pop_counted;
  logic       drop_word;
  logic       take;
  logic       take_last;
  logic       load;
  logic       hp_full_next;
  logic [1:0] load_desc;
  logic       desc_push0;
  logic       desc_push1;

  assign pop_counted = hp_pop && fab_edge_next;
  assign drop_word = fab_rst_tl && hp_full && head_started;
  assign take = pop_counted || drop_word;
  assign take_last = take && hp_word_last;

  always_comb begin
    if (take && !hp_word_last) begin
      load = 1'b1;
    end else if (take) begin
      load = (complete_count >= 3'd2);
    end else begin
      load = !hp_full && (complete_count != 3'd0);
    end
  end

  assign hp_full_next = load || (hp_full && !take);
  assign load_desc = take_last ? desc_head + 2'd1 : desc_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_full <= 1'b0;
      hp_valid <= 1'b0;
      hp_word_last <= 1'b0;
      head_started <= 1'b0;
      word_head <= '0;
      posted_out <= '0;
    end else begin
      hp_full <= hp_full_next;
      if (load) begin
        hp_word_last <= word_last[word_head];
      end
      if (fab_edge_next || fab_rst_tl) begin
        hp_valid <= hp_full_next;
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

  // Keep from the DWs written and the byte enables of the entry's ends.
  always_ff @(posedge clk) begin
    if (load) begin
      logic       first;
      logic       last;
      logic [4:0] ndw;
      first = !hp_full || hp_word_last;
      last = word_last[word_head];
      ndw = word_ndw[word_head];
      hp_data <= word_data[word_head];
      hp_addr <= desc_addr[load_desc];
      hp_len <= desc_len[load_desc];
      for (int i = 0; i < 16; i++) begin
        logic [3:0] keep;
        keep = (5'(i) < ndw) ? 4'hf : 4'h0;
        if (i == 0 && first) begin
          keep = keep & desc_first_be[load_desc];
        end
        if (last && !desc_single[load_desc] && 5'(i + 1) == ndw) begin
          keep = keep & desc_last_be[load_desc];
        end
        hp_keep[4*i +: 4] <= keep;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
      complete_count <= '0;
      word_tail <= '0;
      word_pos <= '0;
      word_count <= '0;
    end else begin
      desc_tail <= desc_tail + {1'b0, desc_push0} + {1'b0, desc_push1};
      desc_count <= desc_count + {2'b00, desc_push0} + {2'b00, desc_push1} - {2'b00, take_last};
      complete_count <= complete_count + {2'b00, main_end} + {2'b00, next_end} - {2'b00, take_last};
      if (take_last) begin
        desc_head <= desc_head + 2'd1;
      end
      word_tail <= tail_next;
      word_pos <= pos_next;
      word_count <= word_count + {1'b0, advance} - {2'b00, load};
    end
  end

  assign entry_done = take_last;
  assign entry_credits = desc_credits[desc_head];
  assign busy = (desc_count != 3'd0) || hp_valid;

  // CHECKS
  descriptor_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    desc_count + {2'b00, desc_push0} + {2'b00, desc_push1} <= 3'(DESCS));

  words_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    {1'b0, word_count} + 4'(advance) + 4'(pos_next != 4'd0) <= 4'(WORDS) + 4'(load));

  pop_only_when_valid: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted |-> hp_valid && hp_full);

  late_start_word_empty: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    next_data |-> pos_after_main == 4'd0);

  head_stable_between_edges: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    hp_valid && !fab_edge_next && !fab_rst_tl |=> $stable({hp_valid, hp_word_last, hp_addr, hp_len, hp_keep, hp_data}));

  next_word_shown_after_pop: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted && !hp_word_last |=> hp_valid);

  next_entry_shown_after_pop: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop_counted && hp_word_last && complete_count >= 3'd2 |=> hp_valid);

  write_credits_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (!desc_push0 || (hdr_credits[0] <= 5'd16 && hdr_credits[0] != 5'd0))
    && (!desc_push1 || (hdr_credits[1] <= 5'd16 && hdr_credits[1] != 5'd0)));

endmodule
