// Fabric-side port registers for fab_s and fab_m on clk_fab.
module brg_fab_port (
  input  logic         clk,            // clk_fab, ungated
  input  logic         rst,            // rst_fab
  input  logic         tl_rst_fab,     // clk_tl side in reset

  // fab_s pins
  input  logic         fab_s_tvalid,
  input  logic [511:0] fab_s_tdata,
  input  logic [63:0]  fab_s_tkeep,
  input  logic [127:0] fab_s_tuser,
  input  logic         fab_s_tlast,
  output logic         fab_s_tready,
  output logic         fab_s_np_credit,

  // Beats to the splitter
  output logic         fs_valid,
  output logic [511:0] fs_data,
  output logic [63:0]  fs_keep,
  output logic [127:0] fs_user,
  output logic         fs_last,
  input  logic         fs_ready,
  input  logic         np_credit,

  // Dropped fab_s packet, one clk_fab cycle
  output logic         fab_drop,

  // Beats from the gearbox
  input  logic         gbm_valid,
  input  logic [511:0] gbm_data,
  input  logic [63:0]  gbm_keep,
  input  logic [127:0] gbm_user,
  input  logic         gbm_last,
  output logic         gbm_ready,
  output logic         np_grant,       // host read credit from the fabric

  // fab_m pins
  output logic         fab_m_tvalid,
  output logic [511:0] fab_m_tdata,
  output logic [63:0]  fab_m_tkeep,
  output logic [127:0] fab_m_tuser,
  output logic         fab_m_tlast,
  input  logic         fab_m_tready,
  input  logic         fab_m_np_credit,
  output logic         fab_tl_active
);

  localparam logic [1:0] OP_RESERVED = 2'd3;

  // fab_s skid
  logic         s_skid_valid;
  logic [511:0] s_skid_data;
  logic [63:0]  s_skid_keep;
  logic [127:0] s_skid_user;
  logic         s_skid_last;

  // fab_s packet tracking
  logic         s_in_packet;    // a beat without tlast was taken at the pins
  logic         s_drop_packet;  // the packet in progress is being dropped
  logic         s_take;
  logic         s_drop_beat;
  logic         s_push;
  logic         s_out_load;
  logic         s_skid_valid_next;

  // FAB_S PACKET BOUNDARIES
  // A beat taken while the clk_tl side is in reset is dropped, and so is the rest of
  // its packet, so the splitter never starts in the middle of a packet.
  assign s_take = fab_s_tvalid & fab_s_tready;
  assign s_drop_beat = tl_rst_fab | (s_in_packet ? s_drop_packet : (fab_s_tuser[1:0] == OP_RESERVED));
  assign s_push = s_take & ~s_drop_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_in_packet <= 1'b0;
      s_drop_packet <= 1'b0;
      fab_drop <= 1'b0;
    end else begin
      if (s_take) begin
        s_in_packet <= ~fab_s_tlast;
        s_drop_packet <= s_drop_beat & ~fab_s_tlast;
      end else if (tl_rst_fab & s_in_packet) begin
        s_drop_packet <= 1'b1;
      end
      fab_drop <= s_take & s_drop_beat & fab_s_tlast & ~tl_rst_fab;
    end
  end

  // FAB_S PORT WITH SKID
  // fs_ready comes from a clk_tl register that changes only at clk_fab edges.
  assign s_out_load = ~fs_valid | fs_ready;

  always_comb begin
    s_skid_valid_next = s_skid_valid;
    if (s_out_load) begin
      s_skid_valid_next = 1'b0;
    end else if (s_push) begin
      s_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | tl_rst_fab) begin
      fs_valid <= 1'b0;
      s_skid_valid <= 1'b0;
      fab_s_tready <= 1'b0;
    end else begin
      if (s_out_load) begin
        fs_valid <= s_skid_valid | s_push;
      end
      s_skid_valid <= s_skid_valid_next;
      fab_s_tready <= ~s_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_out_load) begin
      fs_data <= s_skid_valid ? s_skid_data : fab_s_tdata;
      fs_keep <= s_skid_valid ? s_skid_keep : fab_s_tkeep;
      fs_user <= s_skid_valid ? s_skid_user : fab_s_tuser;
      fs_last <= s_skid_valid ? s_skid_last : fab_s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (~s_out_load & ~s_skid_valid) begin
      s_skid_data <= fab_s_tdata;
      s_skid_keep <= fab_s_tkeep;
      s_skid_user <= fab_s_tuser;
      s_skid_last <= fab_s_tlast;
    end
  end

  // CREDITS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_s_np_credit <= 1'b0;
      np_grant <= 1'b0;
      fab_tl_active <= 1'b0;
    end else begin
      fab_s_np_credit <= np_credit & ~tl_rst_fab;
      np_grant <= fab_m_np_credit;
      fab_tl_active <= ~tl_rst_fab;
    end
  end

  // FAB_M PORT
  // The gearbox's stage register holds a beat while these registers wait, so the
  // ready back to it is combinational from fab_m_tready.
  assign gbm_ready = ~fab_m_tvalid | fab_m_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_m_tvalid <= 1'b0;
      fab_m_tlast <= 1'b0;
      fab_m_tkeep <= '0;
      fab_m_tuser <= '0;
    end else if (gbm_ready) begin
      fab_m_tvalid <= gbm_valid;
      if (gbm_valid) begin
        fab_m_tlast <= gbm_last;
        fab_m_tkeep <= gbm_keep;
        fab_m_tuser <= gbm_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gbm_ready) begin
      fab_m_tdata <= gbm_data;
    end
  end

  // CHECKS
  fs_skid_never_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fab_s_tready |-> !s_skid_valid);

  fs_quiet_in_tl_reset: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tl_rst_fab |=> !fs_valid && !fab_s_tready);

  fab_m_beat_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fab_m_tvalid && !fab_m_tready |=> fab_m_tvalid && $stable(fab_m_tdata) && $stable(fab_m_tuser) && $stable(fab_m_tlast));

endmodule
