// Write queue of one ring macro: words with their ring lines, two pushes and one pop a cycle.
module brg_cpl_write_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,

  // Pushes, first before second
  input  logic         push0,
  input  logic [7:0]   push0_line,
  input  logic [127:0] push0_data,
  input  logic         push1,
  input  logic [7:0]   push1_line,
  input  logic [127:0] push1_data,

  // Head
  input  logic         pop,
  output logic         head_valid,
  output logic [7:0]   head_line,
  output logic [127:0] head_data,
  output logic [$clog2(DEPTH):0] count,

  // Line search for the read-out
  input  logic [7:0]   check_line,
  output logic         has_line
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [7:0]   entry_line [DEPTH];
  logic [127:0] entry_data [DEPTH];
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;

  assign head_valid = (count != '0);
  assign head_line = entry_line[head];
  assign head_data = entry_data[head];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push0) begin
      entry_line[tail] <= push0_line;
      entry_data[tail] <= push0_data;
    end
    if (push1) begin
      entry_line[tail + PTR_W'(push0)] <= push1_line;
      entry_data[tail + PTR_W'(push0)] <= push1_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + PTR_W'(push0) + PTR_W'(push1);
      if (pop) begin
        head <= head + PTR_W'(1);
      end
      count <= count + (PTR_W + 1)'(push0) + (PTR_W + 1)'(push1) - (PTR_W + 1)'(pop);
    end
  end

  // LINE SEARCH
  always_comb begin
    has_line = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [PTR_W-1:0] offset;
      offset = PTR_W'(i) - head;
      if ((PTR_W + 1)'(offset) < count && entry_line[i] == check_line) begin
        has_line = 1'b1;
      end
    end
  end

  // CHECKS
  queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    count + (PTR_W + 1)'(push0) + (PTR_W + 1)'(push1) - (PTR_W + 1)'(pop) <= (PTR_W + 1)'(DEPTH));

  pop_only_when_valid: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    pop |-> head_valid);

endmodule
