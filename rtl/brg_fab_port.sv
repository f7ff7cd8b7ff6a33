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
  output logic         fs_wb_valid,    // the beat at fs_valid takes a write buffer line
  output logic [511:0] fs_data,
  output logic [63:0]  fs_keep,
  output logic [127:0] fs_user,
  output logic         fs_last,
  input  logic         fs_ready,
  input  logic         np_credit,

  // Room left in the splitter, saturated at 3
  input  logic         fs_enable,
  input  logic [1:0]   fs_line_room,
  input  logic [1:0]   fs_p_room,
  input  logic [1:0]   fs_c_room,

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

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CPL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // fab_s skid
  logic         fs_skid_valid;
  logic [511:0] fs_skid_data;
  logic [63:0]  fs_skid_keep;
  logic [127:0] fs_skid_user;
  logic         fs_skid_last;
  logic         fs_p;           // the beat at fs_valid starts a write
  logic         fs_c;           // it starts a completion
  logic         fs_skid_line;
  logic         fs_skid_p;
  logic         fs_skid_c;

  // fab_s packet tracking
  logic         in_packet;      // a beat without tlast was taken at the pins
  logic         drop_packet;    // the packet in progress, or the one offered next, is dropped
  logic         tl_reset_seen;  // fab_tl_active is low for a clk_tl reset
  logic         fab_s_take;
  logic         drop_beat;
  logic         fs_push;
  logic         fs_load;
  logic         fs_skid_valid_next;

  // fab_s room
  logic [1:0]   take_op;
  logic [12:0]  take_len;
  logic         take_data;      // the packet starting at the pins has data lines
  logic         take_line;      // the beat at the pins takes a line
  logic         take_p;
  logic         take_c;
  logic [5:0]   lines_left;     // lines still to come in the packet at the pins
  logic         next_start;
  logic         next_line;
  logic [1:0]   held_lines;
  logic [1:0]   held_p;
  logic [1:0]   held_c;
  logic         line_ok;
  logic         start_ok;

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

  // FAB_S ROOM
  // The splitter's room is counted at the last clk_fab edge, so it leaves out
  // the beats held here and the beat taken at this edge. fab_s_tready rises
  // only when the room also covers the next beat: a line for a beat within
  // the data, and a queue entry of each kind for a first beat. So every beat
  // taken reaches the splitter within two clk_fab cycles. Beats after the
  // data take no line and are taken whatever the room.
  assign take_op = fab_s_tuser[1:0];
  assign take_len = fab_s_tuser[28:16];
  assign take_data = ((take_op == OP_WRITE) | ((take_op == OP_CPL) & (fab_s_tuser[31:29] == 3'd0)))
                   & (take_len != 13'd0) & (take_len <= 13'd4096) & ~drop_beat;
  assign take_line = in_packet ? (lines_left != 6'd0) : take_data;
  assign take_p = ~in_packet & (take_op == OP_WRITE);
  assign take_c = ~in_packet & (take_op == OP_CPL);

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_left <= 6'd0;
    end else if (fab_s_take) begin
      if (~in_packet) begin
        lines_left <= take_data ? 6'((take_len - 13'd1) >> 6) : 6'd0;
      end else if (lines_left != 6'd0) begin
        lines_left <= lines_left - 6'd1;
      end
    end
  end

  assign next_start = fab_s_take ? fab_s_tlast : ~in_packet;
  assign next_line = fab_s_take ? (in_packet ? (lines_left > 6'd1) : (take_data & (take_len > 13'd64)))
                   : (lines_left != 6'd0);

  assign held_lines = 2'(fs_wb_valid) + 2'(fs_skid_valid & fs_skid_line) + 2'(fs_push & take_line);
  assign held_p = 2'(fs_valid & fs_p) + 2'(fs_skid_valid & fs_skid_p) + 2'(fs_push & take_p);
  assign held_c = 2'(fs_valid & fs_c) + 2'(fs_skid_valid & fs_skid_c) + 2'(fs_push & take_c);
  assign line_ok = fs_line_room > held_lines;
  assign start_ok = fs_enable & (fs_p_room > held_p) & (fs_c_room > held_c) & line_ok;

  // FAB_S PORT WITH SKID
  // fs_ready comes from a clk_tl register that changes only at clk_fab edges.
  // Only beats that take a line are written to the write buffer, because with
  // every line in use the splitter's write line is the oldest line in use.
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
      fs_wb_valid <= 1'b0;
      fs_skid_valid <= 1'b0;
      fab_s_tready <= 1'b0;
    end else begin
      if (fs_load) begin
        fs_valid <= fs_skid_valid | fs_push;
        fs_wb_valid <= fs_skid_valid ? fs_skid_line : (fs_push & take_line);
      end
      fs_skid_valid <= fs_skid_valid_next;
      fab_s_tready <= ~fs_skid_valid_next & (next_start ? start_ok : (~next_line | line_ok));
    end
  end

  always_ff @(posedge clk) begin
    if (fs_load) begin
      fs_data <= fs_skid_valid ? fs_skid_data : fab_s_tdata;
      fs_keep <= fs_skid_valid ? fs_skid_keep : fab_s_tkeep;
      fs_user <= fs_skid_valid ? fs_skid_user : fab_s_tuser;
      fs_last <= fs_skid_valid ? fs_skid_last : fab_s_tlast;
      fs_p <= fs_skid_valid ? fs_skid_p : take_p;
      fs_c <= fs_skid_valid ? fs_skid_c : take_c;
    end
  end

  always_ff @(posedge clk) begin
    if (~fs_load & ~fs_skid_valid) begin
      fs_skid_data <= fab_s_tdata;
      fs_skid_keep <= fab_s_tkeep;
      fs_skid_user <= fab_s_tuser;
      fs_skid_last <= fab_s_tlast;
      fs_skid_line <= take_line;
      fs_skid_p <= take_p;
      fs_skid_c <= take_c;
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

  // Only a cut in the splitter holds a beat, for one cycle.
  fs_beat_held_one_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    fs_valid && !fs_ready && !tl_rst_fab |=> fs_ready || tl_rst_fab);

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
