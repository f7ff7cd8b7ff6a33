// Reset synchronizer from an asynchronous active-low pin to an active-high domain reset.
module brg_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,      // pin, asynchronous
  input  logic scan_mode,
  output logic rst
);

  logic [STAGES-1:0] chain;  // active low, stage 0 samples the pin

  // The flops have no asynchronous reset, so assertion is synchronized as well
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n};
  end

  // Scan mode hands the pin straight to the domain. The two terms and the
  // domain reset are kept as nets, so that case analysis on scan_mode cuts
  // the pin's term: synthesis otherwise folds the bypass into each register's
  // reset logic, or builds the select with a consensus term that the pin
  // still reaches.
  (* keep *) logic pin_term;
  (* keep *) logic chain_term;
  (* keep *) logic domain_rst;

  assign pin_term = scan_mode & ~rst_n;
  assign chain_term = ~scan_mode & ~chain[STAGES-1];
  assign domain_rst = pin_term | chain_term;
  assign rst = domain_rst;

endmodule
