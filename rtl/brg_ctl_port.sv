// Controller-side port registers for ctl_rx, ctl_tx and their credits.
module brg_ctl_port (
  input  logic         clk,            // clk_tl, ungated
  input  logic         rst,

  // ctl_rx pins
  input  logic         ctl_rx_valid,
  input  logic [255:0] ctl_rx_data,
  input  logic [1:0]   ctl_rx_sop,
  input  logic [1:0]   ctl_rx_eop,
  input  logic [3:0]   ctl_rx_eop_dw,
  output logic         ctl_rx_cr_ph,
  output logic [4:0]   ctl_rx_cr_pd,
  output logic         ctl_rx_cr_nph,

  // Receive beats to the parser
  output logic         rxb_valid,
  output logic [255:0] rxb_data,
  output logic [1:0]   rxb_sop,
  output logic [1:0]   rxb_eop,
  output logic [3:0]   rxb_eop_dw,

  // Credit returns from the parser
  input  logic         cr_ph,
  input  logic [4:0]   cr_pd,
  input  logic         cr_nph,

  // Transmit beats from the assembler
  input  logic         txb_valid,
  input  logic [255:0] txb_data,
  input  logic [1:0]   txb_sop,
  input  logic [1:0]   txb_eop,
  input  logic [3:0]   txb_eop_dw,
  output logic         txb_ready,

  // ctl_tx pins
  output logic         ctl_tx_valid,
  output logic [255:0] ctl_tx_data,
  output logic [1:0]   ctl_tx_sop,
  output logic [1:0]   ctl_tx_eop,
  output logic [3:0]   ctl_tx_eop_dw,
  input  logic         ctl_tx_ready,
  input  logic         ctl_tx_cr_ph,
  input  logic         ctl_tx_cr_nph,
  input  logic         ctl_tx_cr_ch,
  input  logic [5:0]   ctl_tx_cr_pd,
  input  logic [5:0]   ctl_tx_cr_cd,

  // Transmit credit grants to the splitter
  output logic         txcr_ph,
  output logic         txcr_nph,
  output logic         txcr_ch,
  output logic [5:0]   txcr_pd,
  output logic [5:0]   txcr_cd
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_sop;
  logic [1:0]   skid_eop;
  logic [3:0]   skid_eop_dw;

  logic         tx_take;       // beat from the assembler at this edge
  logic         out_load;      // ctl_tx registers take a new beat
  logic         skid_valid_next;

  // RECEIVE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      rxb_valid <= 1'b0;
      rxb_sop <= '0;
      rxb_eop <= '0;
      rxb_eop_dw <= '0;
    end else begin
      rxb_valid <= ctl_rx_valid;
      rxb_sop <= ctl_rx_sop;
      rxb_eop <= ctl_rx_eop;
      rxb_eop_dw <= ctl_rx_eop_dw;
    end
  end

  always_ff @(posedge clk) begin
    rxb_data <= ctl_rx_data;
  end

  // RECEIVE CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_rx_cr_ph <= 1'b0;
      ctl_rx_cr_pd <= '0;
      ctl_rx_cr_nph <= 1'b0;
    end else begin
      ctl_rx_cr_ph <= cr_ph;
      ctl_rx_cr_pd <= cr_pd;
      ctl_rx_cr_nph <= cr_nph;
    end
  end

  // TRANSMIT PORT WITH SKID
  // txb_ready promises room for one beat whatever ctl_tx_ready does in that cycle,
  // so it is high only while the skid register is empty.
  assign tx_take = txb_valid & txb_ready;
  assign out_load = ~ctl_tx_valid | ctl_tx_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_load) begin
      skid_valid_next = 1'b0;
    end else if (tx_take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_tx_valid <= 1'b0;
      ctl_tx_sop <= '0;
      ctl_tx_eop <= '0;
      ctl_tx_eop_dw <= '0;
      skid_valid <= 1'b0;
      txb_ready <= 1'b0;
    end else begin
      if (out_load) begin
        if (skid_valid) begin
          ctl_tx_valid <= 1'b1;
          ctl_tx_sop <= skid_sop;
          ctl_tx_eop <= skid_eop;
          ctl_tx_eop_dw <= skid_eop_dw;
        end else begin
          ctl_tx_valid <= tx_take;
          ctl_tx_sop <= txb_sop;
          ctl_tx_eop <= txb_eop;
          ctl_tx_eop_dw <= txb_eop_dw;
        end
      end
      skid_valid <= skid_valid_next;
      txb_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      ctl_tx_data <= skid_valid ? skid_data : txb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_load & ~skid_valid) begin
      skid_data <= txb_data;
      skid_sop <= txb_sop;
      skid_eop <= txb_eop;
      skid_eop_dw <= txb_eop_dw;
    end
  end

  // TRANSMIT CREDIT INTAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      txcr_ph <= 1'b0;
      txcr_nph <= 1'b0;
      txcr_ch <= 1'b0;
      txcr_pd <= '0;
      txcr_cd <= '0;
    end else begin
      txcr_ph <= ctl_tx_cr_ph;
      txcr_nph <= ctl_tx_cr_nph;
      txcr_ch <= ctl_tx_cr_ch;
      txcr_pd <= ctl_tx_cr_pd;
      txcr_cd <= ctl_tx_cr_cd;
    end
  end

  // CHECKS
  skid_never_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    txb_ready |-> !skid_valid);

  tx_beat_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    ctl_tx_valid && !ctl_tx_ready |=> ctl_tx_valid && $stable(ctl_tx_data) && $stable(ctl_tx_sop) && $stable(ctl_tx_eop));

  rx_credit_bound: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    cr_pd <= 5'd16);

endmodule
