// Clock phase, time-out tick, reset views and regional gate enables for clk_tl and clk_fab.
module brg_clk_ctrl (
  input  logic clk_tl,
  input  logic clk_fab,
  input  logic rst_tl,
  input  logic rst_fab,

  // Region requests
  input  logic rx_clk_req,
  input  logic ra_clk_req,
  input  logic tx_clk_req,
  input  logic sp_clk_req,
  input  logic gb_clk_req,

  // Phase, tick and reset views
  output logic fab_edge_next,
  output logic tick,
  output logic tl_rst_fab,
  output logic fab_rst_tl,
  output logic tl_rst_notice,  // clk_fab view of a clk_tl reset not yet acknowledged

  // Gate enables
  output logic rx_gate_en,
  output logic ra_gate_en,
  output logic tx_gate_en,
  output logic sp_gate_en,
  output logic gb_gate_en
);

  logic       fab_toggle;     // clk_fab, stops in rst_fab
  logic       fab_toggle_tl;  // clk_tl sample of fab_toggle
  logic [7:0] tl_prescale;
  logic [6:0] fab_prescale;
  logic       fab_tick;
  logic       tl_reset_req;   // clk_tl, from each clk_tl reset until acknowledged
  logic       tl_reset_ack;   // clk_fab
  logic       tl_reset_ack_tl;

  // CLK_FAB PHASE
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      fab_toggle <= 1'b0;
    end else begin
      fab_toggle <= ~fab_toggle;
    end
  end

  // The toggle and its clk_tl sample differ in the cycle that closes on a mid edge,
  // so the registered difference marks the cycle that closes on a clk_fab edge.
  always_ff @(posedge clk_tl) begin
    fab_toggle_tl <= fab_toggle;
    fab_edge_next <= ~rst_tl & ~rst_fab & (fab_toggle ^ fab_toggle_tl);
  end

  // TIME-OUT TICKS
  always_ff @(posedge clk_tl) begin
    if (rst_tl) begin
      tl_prescale <= '0;
      tick <= 1'b0;
    end else begin
      tl_prescale <= tl_prescale + 8'd1;
      tick <= &tl_prescale;
    end
  end

  // clk_fab gate gets its own tick, because a one-cycle clk_tl pulse can fall in the
  // half of the clk_fab cycle in which the gate's latch is closed
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      fab_prescale <= '0;
      fab_tick <= 1'b0;
    end else begin
      fab_prescale <= fab_prescale + 7'd1;
      fab_tick <= &fab_prescale;
    end
  end

  // RESET VIEWS
  always_ff @(posedge clk_fab) begin
    tl_rst_fab <= rst_tl;
  end

  always_ff @(posedge clk_tl) begin
    fab_rst_tl <= rst_fab;
  end

  // CLK_TL RESET NOTICE
  // A clk_tl reset that lies inside a clk_fab reset has left tl_rst_fab before the
  // clk_fab side leaves reset, so each clk_tl reset also sets a request that stays
  // until the clk_fab side, out of its own reset, acknowledges it after the clk_tl
  // side has left reset.
  always_ff @(posedge clk_tl) begin
    if (rst_tl) begin
      tl_reset_req <= 1'b1;
    end else if (tl_reset_ack_tl) begin
      tl_reset_req <= 1'b0;
    end
  end

  brg_sync u_sync_tl_reset_req (
    .clk (clk_fab),
    .d   (tl_reset_req),
    .q   (tl_rst_notice)
  );

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      tl_reset_ack <= 1'b0;
    end else begin
      tl_reset_ack <= tl_rst_notice & ~tl_rst_fab;
    end
  end

  brg_sync u_sync_tl_reset_ack (
    .clk (clk_tl),
    .d   (tl_reset_ack),
    .q   (tl_reset_ack_tl)
  );

  // GATE ENABLES
  // Nothing is registered after the requests: rx_clk_req carries the ctl_rx valid
  // port register into the receive gate within one cycle.
  assign rx_gate_en = rx_clk_req | tick | rst_tl;
  assign ra_gate_en = ra_clk_req | tick | rst_tl;
  assign tx_gate_en = tx_clk_req | tick | rst_tl;
  assign sp_gate_en = sp_clk_req | tick | rst_tl;
  assign gb_gate_en = gb_clk_req | fab_tick | rst_fab;

  // CHECKS
  fab_edge_alternates: assert property (
    @(posedge clk_tl) disable iff (rst_tl !== 1'b0)
    fab_edge_next |=> !fab_edge_next);

  fab_edge_out_of_reset: assert property (
    @(posedge clk_tl) disable iff (rst_tl !== 1'b0)
    fab_edge_next |-> !fab_rst_tl);

  tick_one_cycle: assert property (
    @(posedge clk_tl) disable iff (rst_tl !== 1'b0)
    tick |=> !tick);

endmodule
