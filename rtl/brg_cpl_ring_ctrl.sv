// Ring writer: completion data rotated into line position, per-macro write queues and macro commands.
module brg_cpl_ring_ctrl #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fab_edge_next,

  // Beat and its controls from the update stage
  input  logic [255:0] beat_data,
  input  logic [7:0]   start_line0,      // ring line of the first data DW of the completion in slot k
  input  logic [7:0]   start_line1,
  input  logic         main_active,
  input  logic         main_new,
  input  logic [2:0]   rotate,
  input  logic [3:0]   main_push,
  input  logic [3:0]   main_wrap,
  input  logic [1:0]   carry_macro,
  input  logic [1:0]   carry_dws,
  input  logic [3:0]   carry_keep,
  input  logic         carry_high,
  input  logic         end_wrap,
  input  logic         late_start,
  input  logic [3:0]   late_push,
  input  logic         late_wrap,
  output logic [7:0]   writer_line,      // line of the running completion's next word

  // Read-out
  input  logic         read_valid,       // read read_line at the clk_fab edge closing this cycle
  input  logic [7:0]   read_line,
  output logic         line_pending,     // a word for read_line waits in a write queue
  output logic [3:0]   queue_words [4],
  output logic [3:0]   queue_blocked,    // queue k holds a read_line word behind another line
  output logic         busy,

  // Macro pins, macro k on the k-th field of each
  output logic [3:0]   ring_enable,
  output logic [3:0]   ring_write,
  output logic [31:0]  ring_addr,
  output logic [511:0] ring_wdata
);

  logic [127:0] carry;                 // partial word of the running completion
  logic [7:0]   line;                  // its ring line

  // ROTATION
  logic [31:0] rotated [8];
  logic [7:0]  main_line;
  logic [31:0] late_dw;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = beat_data[32*((i - int'(rotate)) & 7) +: 32];
    end
  end

  assign main_line = main_new ? start_line0 : line;
  assign writer_line = main_line;
  assign late_dw = beat_data[255:224];

  // WORDS
  logic [7:0]   word_line [4];
  logic [127:0] word_data [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_line[k] = main_line + {7'd0, main_wrap[k]};
      for (int j = 0; j < 4; j++) begin
        if (carry_macro == 2'(k) && 2'(j) < carry_dws) begin
          word_data[k][32*j +: 32] = carry[32*j +: 32];
        end else begin
          word_data[k][32*j +: 32] = rotated[(4 * k + j) % 8];
        end
      end
    end
  end

  // CARRY
  always_ff @(posedge clk) begin
    if (late_start) begin
      carry <= {4{late_dw}};
      line <= start_line1 + {7'd0, late_wrap};
    end else if (main_active) begin
      for (int j = 0; j < 4; j++) begin
        if (!carry_keep[j]) begin
          carry[32*j +: 32] <= rotated[{carry_high, 2'(j)}];
        end
      end
      line <= main_line + {7'd0, end_wrap};
    end
  end

  // WRITE QUEUES AND MACRO COMMANDS
  // The macros read in cycles with fab_edge_next = 0 and write in the others,
  // so each command is loaded one edge ahead of its cycle. In a clk_fab reset
  // the mark stays low and every cycle writes.
  logic [3:0]   queue_valid;
  logic [7:0]   queue_line [4];
  logic [127:0] queue_data [4];
  logic [3:0]   queue_pop;
  logic [3:0]   queue_has_line;

  assign queue_pop = fab_edge_next ? 4'd0 : queue_valid;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic [$clog2(QUEUE_DEPTH):0] count;

    brg_cpl_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .push0      (main_push[k]),
      .push0_line (word_line[k]),
      .push0_data (word_data[k]),
      .push1      (late_push[k]),
      .push1_line (start_line1),
      .push1_data ({4{late_dw}}),
      .pop        (queue_pop[k]),
      .head_valid (queue_valid[k]),
      .head_line  (queue_line[k]),
      .head_data  (queue_data[k]),
      .count      (count),
      .check_line (read_line),
      .has_line   (queue_has_line[k])
    );

    assign queue_words[k] = 4'(count);
    assign queue_blocked[k] = queue_has_line[k] && (queue_line[k] != read_line);

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_enable[k] <= 1'b0;
        ring_write[k] <= 1'b0;
      end else if (fab_edge_next) begin
        ring_enable[k] <= read_valid;
        ring_write[k] <= 1'b0;
      end else begin
        ring_enable[k] <= queue_valid[k];
        ring_write[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fab_edge_next) begin
        ring_addr[8*k +: 8] <= read_line;
      end else begin
        ring_addr[8*k +: 8] <= queue_line[k];
        ring_wdata[128*k +: 128] <= queue_data[k];
      end
    end
  end

  assign line_pending = (queue_has_line != 4'd0);
  assign busy = (queue_valid != 4'd0) || (ring_enable != 4'd0);

endmodule
