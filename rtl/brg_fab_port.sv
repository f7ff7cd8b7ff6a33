// Fabric-side port registers for fab_s and fab_m on clk_fab.
module brg_fab_port (
  input  logic         clk,            // clk_fab, ungated
  input  logic         rst,            // rst_fab
  input  logic         tl_rst_fab,     // clk_tl side in reset
  input  logic         tl_rst_notice,  // a clk_tl reset not yet acknowledged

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
  logic         fs_skid_valid;
  logic [511:0] fs_skid_data;
  logic [63:0]  fs_skid_keep;
  logic [127:0] fs_skid_user;
  logic         fs_skid_last;

  // fab_s packet tracking
  logic         in_packet;      // a beat without tlast was taken at the pins
  logic         drop_packet;    // the packet in progress, or the one offered next, is dropped
  logic         tl_reset_seen;  // fab_tl_active is low for a clk_tl reset
  logic         fab_s_take;
  logic         drop_beat;
  logic         fs_push;
  logic         fs_load;
  logic         fs_skid_valid_next;

  // FAB_S PACKET BOUNDARIES
  // A beat taken while the clk_tl side is in reset is dropped, and so is the rest of
  // its packet, so the splitter never starts in the middle of a packet. A first beat
  // offered while fab_tl_active is low for a clk_tl reset cannot be withdrawn, so
  // its packet is dropped when it is taken after the reset. In the first cycle after
  // a clk_fab reset tl_reset_seen is still clear, and a pending clk_tl reset notice
  // there means that the two resets overlapped, so a beat offered then is dropped too.
  assign fab_s_take = fab_s_tvalid & fab_s_tready;
  assign drop_beat = tl_rst_fab | drop_packet | (~in_packet & (fab_s_tuser[1:0] == OP_RESERVED));
  assign fs_push = fab_s_take & ~drop_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      drop_packet <= 1'b0;
      tl_reset_seen <= 1'b0;
      fab_drop <= 1'b0;
    end else begin
      if (fab_s_take) begin
        in_packet <= ~fab_s_tlast;
        drop_packet <= drop_beat & ~fab_s_tlast;
      end else if (tl_rst_fab & in_packet) begin
        drop_packet <= 1'b1;
      end else if ((tl_reset_seen | (tl_rst_notice & ~fab_tl_active)) & fab_s_tvalid) begin
        drop_packet <= 1'b1;
      end
      tl_reset_seen <= tl_rst_fab;
      fab_drop <= fab_s_take & drop_beat & fab_s_tlast & ~tl_rst_fab;
    end
  end

  // FAB_S PORT WITH SKID
  // fs_ready comes from a clk_tl register that changes only at clk_fab edges.
  assign fs_load = ~fs_valid | fs_ready;

  always_comb begin
    fs_skid_valid_next = fs_skid_valid;
    if (fs_load) begin
      fs_skid_valid_next = 1'b0;
    end else if (fs_push) begin
      fs_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | tl_rst_fab) begin
      fs_valid <= 1'b0;
      fs_skid_valid <= 1'b0;
      fab_s_tready <= 1'b0;
    end else begin
      if (fs_load) begin
        fs_valid <= fs_skid_valid | fs_push;
      end
      fs_skid_valid <= fs_skid_valid_next;
      fab_s_tready <= ~fs_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fs_load) begin
      fs_data <= fs_skid_valid ? fs_skid_data : fab_s_tdata;
      fs_keep <= fs_skid_valid ? fs_skid_keep : fab_s_tkeep;
      fs_user <= fs_skid_valid ? fs_skid_user : fab_s_tuser;
      fs_last <= fs_skid_valid ? fs_skid_last : fab_s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (~fs_load & ~fs_skid_valid) begin
      fs_skid_data <= fab_s_tdata;
      fs_skid_keep <= fab_s_tkeep;
      fs_skid_user <= fab_s_tuser;
      fs_skid_last <= fab_s_tlast;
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
    fab_s_tready |-> !fs_skid_valid);

  fs_quiet_in_tl_reset: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tl_rst_fab |=> !fs_valid && !fab_s_tready);

  tl_reset_seen_is_inactive: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    tl_reset_seen |-> !fab_tl_active && !fab_s_tready);

  fab_m_beat_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fab_m_tvalid && !fab_m_tready |=> fab_m_tvalid && $stable(fab_m_tdata) && $stable(fab_m_tuser) && $stable(fab_m_tlast));

endmodule
