// Two register stages in each direction of the NoC through-link.
module brg_noc_pipe #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] noc_w_in,
  output logic [WIDTH-1:0] noc_e_out,
  input  logic [WIDTH-1:0] noc_e_in,
  output logic [WIDTH-1:0] noc_w_out
);

  logic [WIDTH-1:0] east_stage1;  // west strip
  logic [WIDTH-1:0] east_stage2;  // east strip
  logic [WIDTH-1:0] west_stage1;  // east strip
  logic [WIDTH-1:0] west_stage2;  // west strip

  // EASTBOUND
  always_ff @(posedge clk) begin
    if (rst) begin
      east_stage1 <= '0;
      east_stage2 <= '0;
    end else begin
      east_stage1 <= noc_w_in;
      east_stage2 <= east_stage1;
    end
  end

  assign noc_e_out = east_stage2;

  // WESTBOUND
  always_ff @(posedge clk) begin
    if (rst) begin
      west_stage1 <= '0;
      west_stage2 <= '0;
    end else begin
      west_stage1 <= noc_e_in;
      west_stage2 <= west_stage1;
    end
  end

  assign noc_w_out = west_stage2;

endmodule
