// PCIe transaction-layer bridge between one x8 controller and the FPGA fabric.
module marias_brg
  import brg_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_tl,
  input  logic         clk_fab,
  input  logic         clk_noc,
  input  logic         clk_apb,
  input  logic         rst_tl_n,
  input  logic         rst_fab_n,
  input  logic         rst_noc_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Controller receive
  input  logic         ctl_rx_valid,
  input  logic [255:0] ctl_rx_data,
  input  logic [1:0]   ctl_rx_sop,
  input  logic [1:0]   ctl_rx_eop,
  input  logic [3:0]   ctl_rx_eop_dw,
  output logic         ctl_rx_cr_ph,
  output logic [4:0]   ctl_rx_cr_pd,
  output logic         ctl_rx_cr_nph,

  // Controller transmit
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

  // Fabric slave stream
  input  logic         fab_s_tvalid,
  input  logic         fab_s_tlast,
  input  logic [511:0] fab_s_tdata,
  input  logic [63:0]  fab_s_tkeep,
  input  logic [127:0] fab_s_tuser,
  output logic         fab_s_tready,
  output logic         fab_s_np_credit,

  // Fabric master stream
  output logic         fab_m_tvalid,
  output logic         fab_m_tlast,
  output logic [511:0] fab_m_tdata,
  output logic [63:0]  fab_m_tkeep,
  output logic [127:0] fab_m_tuser,
  input  logic         fab_m_tready,
  input  logic         fab_m_np_credit,
  output logic         fab_tl_active,

  // NoC through-link
  input  logic [287:0] noc_w_in,
  output logic [287:0] noc_e_out,
  input  logic [287:0] noc_e_in,
  output logic [287:0] noc_w_out,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,      // bit 0 only
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // DOMAIN RESETS
  logic rst_tl;
  logic rst_fab;
  logic rst_noc;
  logic rst_apb;

  // CLOCK CONTROL
  logic clk_rx;
  logic clk_reasm;
  logic clk_tx;
  logic clk_split;
  logic clk_gb;
  logic rx_gate_en;
  logic ra_gate_en;
  logic tx_gate_en;
  logic sp_gate_en;
  logic gb_gate_en;
  logic rx_clk_req;
  logic ra_clk_req;
  logic tx_clk_req;
  logic sp_clk_req;
  logic gb_clk_req;
  logic fab_edge_next;
  logic tick;
  logic tl_rst_fab;
  logic fab_rst_tl;
  logic tl_rst_notice;

  // CONTROLLER PORT SIGNALS
  logic         rxb_valid;
  logic [255:0] rxb_data;
  logic [1:0]   rxb_sop;
  logic [1:0]   rxb_eop;
  logic [3:0]   rxb_eop_dw;
  logic         cr_ph;
  logic [4:0]   cr_pd;
  logic         cr_nph;
  logic         txb_valid;
  logic [255:0] txb_data;
  logic [1:0]   txb_sop;
  logic [1:0]   txb_eop;
  logic [3:0]   txb_eop_dw;
  logic         txb_ready;
  logic         txcr_ph;
  logic         txcr_nph;
  logic         txcr_ch;
  logic [5:0]   txcr_pd;
  logic [5:0]   txcr_cd;

  // RECEIVE TO REASSEMBLY
  logic         rxc_valid;
  logic [255:0] rxc_data;
  logic [1:0]   rxc_start;
  logic [7:0]   rxc_dw;
  logic [1:0]   rxc_end;

  // HOST REQUEST QUEUES
  logic         hp_valid;
  logic [63:0]  hp_addr;
  logic [12:0]  hp_len;
  logic [511:0] hp_data;
  logic [63:0]  hp_keep;
  logic         hp_word_last;
  logic         hp_next_valid;
  logic [63:0]  hp_next_addr;
  logic [12:0]  hp_next_len;
  logic [511:0] hp_next_data;
  logic [63:0]  hp_next_keep;
  logic         hp_next_word_last;
  logic         hp_block;
  logic         hp_marked;
  logic         hp_pop;
  logic         hold_request;
  logic         hold_read;
  logic         hn_valid;
  logic [63:0]  hn_addr;
  logic [12:0]  hn_len;
  logic [2:0]   hn_handle;
  logic         hn_pop;

  // HOST READ TABLE
  logic [2:0]   hrd_sel;
  logic [15:0]  hrd_req_id;
  logic [7:0]   hrd_tag;
  logic [2:0]   hrd_tc;
  logic [2:0]   hrd_attr;
  logic [7:0]   hrd_addr_lo;
  logic [7:0]   hrd_sent;
  logic         ev_drop_fab;
  logic [12:0]  hrd_byte_count;
  logic         hrd_done_valid;
  logic [2:0]   hrd_done_handle;
  logic         hrd_abort_valid;
  logic [2:0]   hrd_abort_handle;

  // TAGS, RING AND PACING
  logic         rd_issue_valid;
  logic [6:0]   rd_issue_tag;
  logic [7:0]   rd_issue_line;
  logic [3:0]   rd_issue_nlines;
  logic [8:0]   rd_issue_addr;
  logic [9:0]   rd_issue_len;
  logic [7:0]   rd_issue_xfer;
  logic [11:0]  rd_issue_offset;
  logic         tag_free_valid;
  logic [6:0]   tag_free_tag;
  logic         ring_free;
  logic         ring_step;
  logic         rd_wait_valid;
  logic [6:0]   rd_wait_tag;
  logic         rd_sent_valid;
  logic [6:0]   rd_sent_tag;
  logic         wq_hold;

  // RING READ-OUT
  logic         rl_valid;
  logic [511:0] ring_rdata;
  logic         rl_first;
  logic         rl_last;
  logic [7:0]   rl_xfer;
  logic [11:0]  rl_offset;
  logic [12:0]  rl_len;
  logic [5:0]   rl_addr;
  logic [2:0]   rl_status;
  logic         rl_nodata;
  logic         gb_line_pop;

  // SPLITTER TO TRANSMIT
  logic [5:0]   wb_wr_line;
  logic         wb_free;
  logic         tlp_valid;
  logic [1:0]   tlp_kind;
  logic [63:0]  tlp_addr;
  logic [9:0]   tlp_len;
  logic [7:0]   tlp_tag;
  logic [15:0]  tlp_req_id;
  logic [2:0]   tlp_tc;
  logic [2:0]   tlp_attr;
  logic [2:0]   tlp_status;
  logic [11:0]  tlp_byte_count;
  logic [11:0]  tlp_buf_addr;
  logic         tlp_continues;
  logic         tlp_packet_end;
  logic [3:0]   tlp_lines;
  logic [1:0]   tx_free;
  logic         tx_read_ok;
  logic [3:0]   tx_started;

  // FABRIC PORT SIGNALS
  logic         fs_valid;
  logic         fs_wb_valid;
  logic [511:0] fs_data;
  logic [63:0]  fs_keep;
  logic [127:0] fs_user;
  logic         fs_last;
  logic         fs_ready;
  logic         fs_enable;
  logic [1:0]   fs_line_room;
  logic [1:0]   fs_p_room;
  logic [1:0]   fs_c_room;
  logic         np_credit;
  logic         fab_drop;
  logic         np_grant;
  logic         gbm_valid;
  logic [511:0] gbm_data;
  logic [63:0]  gbm_keep;
  logic [127:0] gbm_user;
  logic         gbm_last;
  logic         gbm_ready;

  // CONFIGURATION AND EVENTS
  logic         cfg_enable;
  logic [15:0]  cfg_req_id;
  logic [15:0]  cfg_timeout;
  logic [1:0]   ev_unexp_cpl;
  logic         ev_timeout;
  logic [1:0]   ev_ur;
  logic [1:0]   ev_ca;
  logic [1:0]   ev_poison;
  logic [1:0]   ev_drop_tlp;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  brg_reset_sync u_rst_tl (
    .clk       (clk_tl),
    .rst_n     (rst_tl_n),
    .scan_mode (scan_mode),
    .rst       (rst_tl)
  );

  brg_reset_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (rst_fab)
  );

  brg_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_n     (rst_noc_n),
    .scan_mode (scan_mode),
    .rst       (rst_noc)
  );

  brg_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .scan_mode (scan_mode),
    .rst       (rst_apb)
  );

  // CLOCK CONTROL AND REGIONAL GATES
  brg_clk_ctrl u_clk_ctrl (
    .clk_tl        (clk_tl),
    .clk_fab       (clk_fab),
    .rst_tl        (rst_tl),
    .rst_fab       (rst_fab),
    .rx_clk_req    (rx_clk_req),
    .ra_clk_req    (ra_clk_req),
    .tx_clk_req    (tx_clk_req),
    .sp_clk_req    (sp_clk_req),
    .gb_clk_req    (gb_clk_req),
    .fab_edge_next (fab_edge_next),
    .tick          (tick),
    .tl_rst_fab    (tl_rst_fab),
    .fab_rst_tl    (fab_rst_tl),
    .tl_rst_notice (tl_rst_notice),
    .rx_gate_en    (rx_gate_en),
    .ra_gate_en    (ra_gate_en),
    .tx_gate_en    (tx_gate_en),
    .sp_gate_en    (sp_gate_en),
    .gb_gate_en    (gb_gate_en)
  );

  brg_clock_gate u_cg_rx (
    .clk         (clk_tl),
    .enable      (rx_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_rx)
  );

  brg_clock_gate u_cg_reasm (
    .clk         (clk_tl),
    .enable      (ra_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_reasm)
  );

  brg_clock_gate u_cg_tx (
    .clk         (clk_tl),
    .enable      (tx_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  brg_clock_gate u_cg_split (
    .clk         (clk_tl),
    .enable      (sp_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_split)
  );

  brg_clock_gate u_cg_gearbox (
    .clk         (clk_fab),
    .enable      (gb_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_gb)
  );

  // CONTROLLER PORTS
  brg_ctl_port u_ctl_port (
    .clk           (clk_tl),
    .rst           (rst_tl),
    .ctl_rx_valid  (ctl_rx_valid),
    .ctl_rx_data   (ctl_rx_data),
    .ctl_rx_sop    (ctl_rx_sop),
    .ctl_rx_eop    (ctl_rx_eop),
    .ctl_rx_eop_dw (ctl_rx_eop_dw),
    .ctl_rx_cr_ph  (ctl_rx_cr_ph),
    .ctl_rx_cr_pd  (ctl_rx_cr_pd),
    .ctl_rx_cr_nph (ctl_rx_cr_nph),
    .rxb_valid     (rxb_valid),
    .rxb_data      (rxb_data),
    .rxb_sop       (rxb_sop),
    .rxb_eop       (rxb_eop),
    .rxb_eop_dw    (rxb_eop_dw),
    .cr_ph         (cr_ph),
    .cr_pd         (cr_pd),
    .cr_nph        (cr_nph),
    .txb_valid     (txb_valid),
    .txb_data      (txb_data),
    .txb_sop       (txb_sop),
    .txb_eop       (txb_eop),
    .txb_eop_dw    (txb_eop_dw),
    .txb_ready     (txb_ready),
    .ctl_tx_valid  (ctl_tx_valid),
    .ctl_tx_data   (ctl_tx_data),
    .ctl_tx_sop    (ctl_tx_sop),
    .ctl_tx_eop    (ctl_tx_eop),
    .ctl_tx_eop_dw (ctl_tx_eop_dw),
    .ctl_tx_ready  (ctl_tx_ready),
    .ctl_tx_cr_ph  (ctl_tx_cr_ph),
    .ctl_tx_cr_nph (ctl_tx_cr_nph),
    .ctl_tx_cr_ch  (ctl_tx_cr_ch),
    .ctl_tx_cr_pd  (ctl_tx_cr_pd),
    .ctl_tx_cr_cd  (ctl_tx_cr_cd),
    .txcr_ph       (txcr_ph),
    .txcr_nph      (txcr_nph),
    .txcr_ch       (txcr_ch),
    .txcr_pd       (txcr_pd),
    .txcr_cd       (txcr_cd)
  );

  // RECEIVE PARSER
  brg_rx_parser u_rx_parser (
    .clk               (clk_rx),
    .rst               (rst_tl),
    .rxb_valid         (rxb_valid),
    .rxb_data          (rxb_data),
    .rxb_sop           (rxb_sop),
    .rxb_eop           (rxb_eop),
    .rxb_eop_dw        (rxb_eop_dw),
    .fab_edge_next     (fab_edge_next),
    .fab_rst_tl        (fab_rst_tl),
    .cr_ph             (cr_ph),
    .cr_pd             (cr_pd),
    .cr_nph            (cr_nph),
    .rxc_valid         (rxc_valid),
    .rxc_data          (rxc_data),
    .rxc_start         (rxc_start),
    .rxc_dw            (rxc_dw),
    .rxc_end           (rxc_end),
    .hp_valid          (hp_valid),
    .hp_addr           (hp_addr),
    .hp_len            (hp_len),
    .hp_data           (hp_data),
    .hp_keep           (hp_keep),
    .hp_word_last      (hp_word_last),
    .hp_next_valid     (hp_next_valid),
    .hp_next_addr      (hp_next_addr),
    .hp_next_len       (hp_next_len),
    .hp_next_data      (hp_next_data),
    .hp_next_keep      (hp_next_keep),
    .hp_next_word_last (hp_next_word_last),
    .hp_block          (hp_block),
    .hp_marked         (hp_marked),
    .hp_pop            (hp_pop),
    .hold_request      (hold_request),
    .hold_read         (hold_read),
    .hn_valid          (hn_valid),
    .hn_addr           (hn_addr),
    .hn_len            (hn_len),
    .hn_handle         (hn_handle),
    .hn_pop            (hn_pop),
    .hrd_sel           (hrd_sel),
    .hrd_req_id        (hrd_req_id),
    .hrd_tag           (hrd_tag),
    .hrd_tc            (hrd_tc),
    .hrd_attr          (hrd_attr),
    .hrd_addr_lo       (hrd_addr_lo),
    .hrd_sent          (hrd_sent),
    .hrd_byte_count    (hrd_byte_count),
    .hrd_done_valid    (hrd_done_valid),
    .hrd_done_handle   (hrd_done_handle),
    .hrd_abort_valid   (hrd_abort_valid),
    .hrd_abort_handle  (hrd_abort_handle),
    .ev_drop_tlp       (ev_drop_tlp),
    .rx_clk_req        (rx_clk_req)
  );

  // COMPLETION REASSEMBLY
  brg_cpl_reasm u_reasm (
    .clk             (clk_reasm),
    .rst             (rst_tl),
    .fab_edge_next   (fab_edge_next),
    .fab_rst_tl      (fab_rst_tl),
    .tick            (tick),
    .cfg_timeout     (cfg_timeout),
    .rxc_valid       (rxc_valid),
    .rxc_data        (rxc_data),
    .rxc_start       (rxc_start),
    .rxc_dw          (rxc_dw),
    .rxc_end         (rxc_end),
    .rd_issue_valid  (rd_issue_valid),
    .rd_issue_tag    (rd_issue_tag),
    .rd_issue_line   (rd_issue_line),
    .rd_issue_nlines (rd_issue_nlines),
    .rd_issue_addr   (rd_issue_addr),
    .rd_issue_len    (rd_issue_len),
    .rd_issue_xfer   (rd_issue_xfer),
    .rd_issue_offset (rd_issue_offset),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .ring_free       (ring_free),
    .ring_step       (ring_step),
    .rd_wait_valid   (rd_wait_valid),
    .rd_wait_tag     (rd_wait_tag),
    .rd_sent_valid   (rd_sent_valid),
    .rd_sent_tag     (rd_sent_tag),
    .wq_hold         (wq_hold),
    .rl_valid        (rl_valid),
    .ring_rdata      (ring_rdata),
    .rl_first        (rl_first),
    .rl_last         (rl_last),
    .rl_xfer         (rl_xfer),
    .rl_offset       (rl_offset),
    .rl_len          (rl_len),
    .rl_addr         (rl_addr),
    .rl_status       (rl_status),
    .rl_nodata       (rl_nodata),
    .gb_line_pop     (gb_line_pop),
    .ev_unexp_cpl    (ev_unexp_cpl),
    .ev_timeout      (ev_timeout),
    .ev_ur           (ev_ur),
    .ev_ca           (ev_ca),
    .ev_poison       (ev_poison),
    .ra_clk_req      (ra_clk_req)
  );

  // REQUEST SPLITTER
  brg_req_split u_split (
    .clk              (clk_split),
    .rst              (rst_tl),
    .fab_edge_next    (fab_edge_next),
    .fab_rst_tl       (fab_rst_tl),
    .cfg_enable       (cfg_enable),
    .fs_valid         (fs_valid),
    .fs_user          (fs_user),
    .fs_last          (fs_last),
    .fs_ready         (fs_ready),
    .np_credit        (np_credit),
    .fs_enable        (fs_enable),
    .fs_line_room     (fs_line_room),
    .fs_p_room        (fs_p_room),
    .fs_c_room        (fs_c_room),
    .txcr_ph          (txcr_ph),
    .txcr_nph         (txcr_nph),
    .txcr_ch          (txcr_ch),
    .txcr_pd          (txcr_pd),
    .txcr_cd          (txcr_cd),
    .rd_issue_valid   (rd_issue_valid),
    .rd_issue_tag     (rd_issue_tag),
    .rd_issue_line    (rd_issue_line),
    .rd_issue_nlines  (rd_issue_nlines),
    .rd_issue_addr    (rd_issue_addr),
    .rd_issue_len     (rd_issue_len),
    .rd_issue_xfer    (rd_issue_xfer),
    .rd_issue_offset  (rd_issue_offset),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .wq_hold          (wq_hold),
    .hrd_sel          (hrd_sel),
    .hrd_req_id       (hrd_req_id),
    .hrd_tag          (hrd_tag),
    .hrd_tc           (hrd_tc),
    .hrd_attr         (hrd_attr),
    .hrd_addr_lo      (hrd_addr_lo),
    .hrd_sent         (hrd_sent),
    .hrd_byte_count   (hrd_byte_count),
    .hrd_done_valid   (hrd_done_valid),
    .hrd_done_handle  (hrd_done_handle),
    .hrd_abort_valid  (hrd_abort_valid),
    .hrd_abort_handle (hrd_abort_handle),
    .wb_wr_line       (wb_wr_line),
    .wb_free          (wb_free),
    .tlp_valid        (tlp_valid),
    .tlp_kind         (tlp_kind),
    .tlp_addr         (tlp_addr),
    .tlp_len          (tlp_len),
    .tlp_tag          (tlp_tag),
    .tlp_req_id       (tlp_req_id),
    .tlp_tc           (tlp_tc),
    .tlp_attr         (tlp_attr),
    .tlp_status       (tlp_status),
    .tlp_byte_count   (tlp_byte_count),
    .tlp_buf_addr     (tlp_buf_addr),
    .tlp_continues    (tlp_continues),
    .tlp_packet_end   (tlp_packet_end),
    .tlp_lines        (tlp_lines),
    .tx_free          (tx_free),
    .tx_read_ok       (tx_read_ok),
    .tx_started       (tx_started),
    .ev_drop_fab      (ev_drop_fab),
    .sp_clk_req       (sp_clk_req)
  );

  // TRANSMIT ASSEMBLER
  brg_tx_asm u_tx_asm (
    .clk            (clk_tx),
    .rst            (rst_tl),
    .fab_edge_next  (fab_edge_next),
    .tx_read_ok     (tx_read_ok),
    .tx_started     (tx_started),
    .ring_free      (ring_free),
    .ring_step      (ring_step),
    .rd_wait_valid  (rd_wait_valid),
    .rd_wait_tag    (rd_wait_tag),
    .rd_sent_valid  (rd_sent_valid),
    .rd_sent_tag    (rd_sent_tag),
    .cfg_req_id     (cfg_req_id),
    .fs_valid       (fs_wb_valid),
    .fs_data        (fs_data),
    .fs_ready       (fs_ready),
    .wb_wr_line     (wb_wr_line),
    .wb_free        (wb_free),
    .tlp_valid      (tlp_valid),
    .tlp_kind       (tlp_kind),
    .tlp_addr       (tlp_addr),
    .tlp_len        (tlp_len),
    .tlp_tag        (tlp_tag),
    .tlp_req_id     (tlp_req_id),
    .tlp_tc         (tlp_tc),
    .tlp_attr       (tlp_attr),
    .tlp_status     (tlp_status),
    .tlp_byte_count (tlp_byte_count),
    .tlp_buf_addr   (tlp_buf_addr),
    .tlp_continues  (tlp_continues),
    .tlp_packet_end (tlp_packet_end),
    .tlp_lines      (tlp_lines),
    .tx_free        (tx_free),
    .txb_valid      (txb_valid),
    .txb_data       (txb_data),
    .txb_sop        (txb_sop),
    .txb_eop        (txb_eop),
    .txb_eop_dw     (txb_eop_dw),
    .txb_ready      (txb_ready),
    .tx_clk_req     (tx_clk_req)
  );

  // REALIGNER AND GEARBOX
  brg_gearbox u_gearbox (
    .clk               (clk_gb),
    .rst               (rst_fab),
    .tl_rst_fab        (tl_rst_fab),
    .rl_valid          (rl_valid),
    .ring_rdata        (ring_rdata),
    .rl_first          (rl_first),
    .rl_last           (rl_last),
    .rl_xfer           (rl_xfer),
    .rl_offset         (rl_offset),
    .rl_len            (rl_len),
    .rl_addr           (rl_addr),
    .rl_status         (rl_status),
    .rl_nodata         (rl_nodata),
    .gb_line_pop       (gb_line_pop),
    .hp_valid          (hp_valid),
    .hp_addr           (hp_addr),
    .hp_len            (hp_len),
    .hp_data           (hp_data),
    .hp_keep           (hp_keep),
    .hp_word_last      (hp_word_last),
    .hp_next_valid     (hp_next_valid),
    .hp_next_addr      (hp_next_addr),
    .hp_next_len       (hp_next_len),
    .hp_next_data      (hp_next_data),
    .hp_next_keep      (hp_next_keep),
    .hp_next_word_last (hp_next_word_last),
    .hp_block          (hp_block),
    .hp_marked         (hp_marked),
    .hp_pop            (hp_pop),
    .hold_request      (hold_request),
    .hold_read         (hold_read),
    .hn_valid          (hn_valid),
    .hn_addr           (hn_addr),
    .hn_len            (hn_len),
    .hn_handle         (hn_handle),
    .hn_pop            (hn_pop),
    .np_grant          (np_grant),
    .gbm_valid         (gbm_valid),
    .gbm_data          (gbm_data),
    .gbm_keep          (gbm_keep),
    .gbm_user          (gbm_user),
    .gbm_last          (gbm_last),
    .gbm_ready         (gbm_ready),
    .gb_clk_req        (gb_clk_req)
  );

  // FABRIC PORTS
  brg_fab_port u_fab_port (
    .clk             (clk_fab),
    .rst             (rst_fab),
    .tl_rst_fab      (tl_rst_fab),
    .tl_rst_notice   (tl_rst_notice),
    .fab_s_tvalid    (fab_s_tvalid),
    .fab_s_tdata     (fab_s_tdata),
    .fab_s_tkeep     (fab_s_tkeep),
    .fab_s_tuser     (fab_s_tuser),
    .fab_s_tlast     (fab_s_tlast),
    .fab_s_tready    (fab_s_tready),
    .fab_s_np_credit (fab_s_np_credit),
    .fs_valid        (fs_valid),
    .fs_wb_valid     (fs_wb_valid),
    .fs_data         (fs_data),
    .fs_keep         (fs_keep),
    .fs_user         (fs_user),
    .fs_last         (fs_last),
    .fs_ready        (fs_ready),
    .np_credit       (np_credit),
    .fs_enable       (fs_enable),
    .fs_line_room    (fs_line_room),
    .fs_p_room       (fs_p_room),
    .fs_c_room       (fs_c_room),
    .fab_drop        (fab_drop),
    .gbm_valid       (gbm_valid),
    .gbm_data        (gbm_data),
    .gbm_keep        (gbm_keep),
    .gbm_user        (gbm_user),
    .gbm_last        (gbm_last),
    .gbm_ready       (gbm_ready),
    .np_grant        (np_grant),
    .fab_m_tvalid    (fab_m_tvalid),
    .fab_m_tdata     (fab_m_tdata),
    .fab_m_tkeep     (fab_m_tkeep),
    .fab_m_tuser     (fab_m_tuser),
    .fab_m_tlast     (fab_m_tlast),
    .fab_m_tready    (fab_m_tready),
    .fab_m_np_credit (fab_m_np_credit),
    .fab_tl_active   (fab_tl_active)
  );

  // NOC THROUGH-LINK
  brg_noc_pipe u_noc (
    .clk       (clk_noc),
    .rst       (rst_noc),
    .noc_w_in  (noc_w_in),
    .noc_e_out (noc_e_out),
    .noc_e_in  (noc_e_in),
    .noc_w_out (noc_w_out)
  );

  // CONFIGURATION AND STATUS
  brg_apb_regs u_apb (
    .clk_apb       (clk_apb),
    .rst_apb       (rst_apb),
    .clk_tl        (clk_tl),
    .rst_tl        (rst_tl),
    .rst_fab       (rst_fab),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_privileged (apb_pprot[0]),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_enable    (cfg_enable),
    .cfg_req_id    (cfg_req_id),
    .cfg_timeout   (cfg_timeout),
    .fab_edge_next (fab_edge_next),
    .ev_unexp_cpl  (ev_unexp_cpl),
    .ev_timeout    (ev_timeout),
    .ev_ur         (ev_ur),
    .ev_ca         (ev_ca),
    .ev_poison     (ev_poison),
    .ev_drop_tlp   (ev_drop_tlp),
    .ev_drop_fab   (ev_drop_fab),
    .fab_drop      (fab_drop)
  );

  // CHECKS
  // The valid port register must open the receive gate for the next edge
  receive_gate_opens: assert property (
    @(posedge clk_tl) disable iff (rst_tl !== 1'b0)
    rxb_valid |-> rx_gate_en);

  gearbox_gate_opens: assert property (
    @(posedge clk_fab) disable iff (rst_fab !== 1'b0)
    (rl_valid | hp_valid | hn_valid | np_grant | tl_rst_fab) |-> gb_gate_en);

endmodule
