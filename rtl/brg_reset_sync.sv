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

  // Scan mode hands the pin straight to the domain. The domain reset is kept
  // as one net, so that synthesis does not fold the bypass into every
  // register's reset logic, where case analysis on scan_mode no longer cuts it.
  (* keep *) logic domain_rst;

  assign domain_rst = scan_mode ? ~rst_n : ~chain[STAGES-1];
  assign rst = domain_rst;

endmodule
