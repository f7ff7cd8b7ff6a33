`timescale 1ns/1ps

module marias_brg_tb;

  import brg_pkg::*;
  import brg_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  real period_ns = 1.0;
  real tl_half = 0.5;
  real tl_skew = 0.1;
  real noc_half = 0.498;
  real apb_half = 5.0;
  int unsigned seed_value = 1;
  real watchdog_ns = 60000.0;

  // PORTS
  logic clk_tl = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_tl_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  logic ctl_rx_valid = 1'b0;
  logic [255:0] ctl_rx_data = '0;
  logic [1:0] ctl_rx_sop = 2'b00;
  logic [1:0] ctl_rx_eop = 2'b00;
  logic [3:0] ctl_rx_eop_dw = 4'h0;
  wire ctl_rx_cr_ph;
  wire [4:0] ctl_rx_cr_pd;
  wire ctl_rx_cr_nph;
  wire ctl_tx_valid;
  wire [255:0] ctl_tx_data;
  wire [1:0] ctl_tx_sop;
  wire [1:0] ctl_tx_eop;
  wire [3:0] ctl_tx_eop_dw;
  logic ctl_tx_ready = 1'b0;
  logic ctl_tx_cr_ph = 1'b0;
  logic ctl_tx_cr_nph = 1'b0;
  logic ctl_tx_cr_ch = 1'b0;
  logic [5:0] ctl_tx_cr_pd = 6'h0;
  logic [5:0] ctl_tx_cr_cd = 6'h0;

  logic fab_s_tvalid = 1'b0;
  logic fab_s_tlast = 1'b0;
  logic [511:0] fab_s_tdata = '0;
  logic [63:0] fab_s_tkeep = '0;
  logic [127:0] fab_s_tuser = '0;
  wire fab_s_tready;
  wire fab_s_np_credit;
  wire fab_m_tvalid;
  wire fab_m_tlast;
  wire [511:0] fab_m_tdata;
  wire [63:0] fab_m_tkeep;
  wire [127:0] fab_m_tuser;
  logic fab_m_tready = 1'b0;
  logic fab_m_np_credit = 1'b0;
  wire fab_tl_active;

  logic [287:0] noc_w_in = '0;
  logic [287:0] noc_e_in = '0;
  wire [287:0] noc_e_out;
  wire [287:0] noc_w_out;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  logic [2:0] apb_pprot = 3'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  marias_brg dut (.*);

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_REQUESTER_ID = 12'h008;
  localparam logic [11:0] REG_CPL_TIMEOUT = 12'h00c;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_UNEXPECTED_CPL = 12'h020;
  localparam logic [11:0] REG_TIMEOUTS = 12'h024;
  localparam logic [11:0] REG_UR_CPL = 12'h028;
  localparam logic [11:0] REG_CA_CPL = 12'h02c;
  localparam logic [11:0] REG_POISONED_CPL = 12'h030;
  localparam logic [11:0] REG_DROPPED_TLP = 12'h034;
  localparam logic [11:0] REG_DROPPED_FAB = 12'h038;
  localparam logic [11:0] REG_SCRATCH = 12'h03c;

  // Settling allowance after a reset pin moves, in cycles of its own clock:
  // two synchronizer flops, the synchronous reset and the port register.
  localparam int SYNC_CYCLES = 6;

  // A domain leaves reset at the second or third edge of its clock after the
  // pin rises, and its ports take transfers from the cycle after that edge.
  // The bench offers the first transfer that must count at TAKE_EDGE, and one
  // that must be lost at LOST_EDGE. A value the bench drives in cycle N is
  // sampled at edge N+1, counted from the cycle in which the pin rose.
  localparam int LOST_EDGE = 2;
  localparam int TAKE_EDGE = 4;

  // The clk_fab side sees a clk_tl reset one clk_fab edge after the clk_tl
  // side does, two or three clk_fab edges after the pin moves.
  localparam int TL_FAB_EDGES_MIN = 2;
  localparam int TL_FAB_EDGES_MAX = 3;

  // Cycles from the last beat of a read's last completion on ctl_rx to its
  // first beat taken on fab_m (bench cycles, fab_m always ready): port
  // register, parser, lookup and update, one cycle each, at most four to the
  // ring read, one to the clk_fab capture, then two clk_fab cycles to the pins
  // and the clk_fab edge that takes the beat.
  localparam int CPL_TO_FAB_M = 15;

  // BENCH STATE
  longint tl_cycle = 0;
  longint fab_cycle = 0;
  longint noc_cycle = 0;
  longint apb_cycle = 0;
  int error_count = 0;
  bit tl_on = 1'b0;                      // clk_tl side checked
  bit fab_on = 1'b0;                     // clk_fab side checked
  bit noc_on = 1'b0;
  bit tl_in_reset = 1'b1;
  bit fab_in_reset = 1'b1;
  longint tl_reset_edge = 0;             // clk_tl cycle of the last rst_tl_n edge
  longint fab_reset_edge = 0;            // clk_fab cycle of the last rst_fab_n edge
  longint tl_assert_fab_cycle = 0;       // clk_fab cycle in which rst_tl_n was last asserted
  longint tl_release_fab_cycle = 0;      // clk_fab cycle in which rst_tl_n was last released
  bit fab_active_seen = 1'b0;

  // COUNTER MIRRORS
  int cnt_unexpected = 0;
  int cnt_timeouts = 0;
  int cnt_ur = 0;
  int cnt_ca = 0;
  int cnt_poisoned = 0;
  int cnt_dropped_tlp = 0;
  int cnt_dropped_fab = 0;

  // Errors of one kind (the same first words) are printed three times, and
  // the run stops after 200 errors in all.
  int error_kinds[string];

  function automatic void fail(string msg);
    string kind;
    error_count++;
    kind = msg.substr(0, (msg.len() > 20) ? 19 : msg.len() - 1);
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3) begin
      $display("ERROR at %0.3f ns: %s", $realtime, msg);
    end else if (error_kinds[kind] == 4) begin
      $display("ERROR at %0.3f ns: %s (further errors of this kind not shown)", $realtime, msg);
    end
    if (error_count >= 200) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("%0.3f ns: %s", $realtime, msg);
  endfunction

  //==========================================================================
  // CONTROLLER MODEL
  //==========================================================================

  // settings
  int ctl_rtt = 500;                     // clk_tl cycles from a request's first beat to its first completion
  int ctl_split = SPLIT_MAX;
  bit ctl_split_random = 1'b0;
  int tx_ready_mode = 0;                 // 0 always, 1 random, 2 periodic
  int tx_ready_pct = 100;
  int cr_return_delay = 8;
  int init_ph = 32;
  int init_pd = 512;
  int init_nph = 32;
  int init_ch = 32;
  int init_cd = 512;
  bit withhold_posted = 1'b0;
  bit withhold_np = 1'b0;
  bit withhold_cpl = 1'b0;
  bit grant_fill = 1'b0;                 // grant until 264 headers and 4104 data credits of each kind are held
  bit ctl_hold = 1'b0;                   // park completions until released
  bit ctl_interleave = 1'b0;             // spread one read's completions so others slip between
  int rx_gap_pct = 0;                    // idle ctl_rx cycles, inside TLPs too
  int grant_start_delay = SYNC_CYCLES;   // clk_tl cycles after rst_tl_n before the first grant
  logic [15:0] cfg_req_id = 16'h0000;    // REQUESTER_ID as the bridge should use it
  logic [15:0] cfg_req_id_old = 16'h0000;
  longint cfg_req_id_settle = 0;         // either value is taken until this cycle
  logic [15:0] root_id = 16'h0008;       // requester ID of host requests
  logic [15:0] completer_id = 16'h0100;

  // transmit credits granted to the bridge
  int g_ph = 0;
  int g_pd = 0;
  int g_nph = 0;
  int g_ch = 0;
  int g_cd = 0;
  int u_ph = 0;
  int u_pd = 0;
  int u_nph = 0;
  int u_ch = 0;
  int u_cd = 0;
  int p_ph = 0;
  int p_pd = 0;
  int p_nph = 0;
  int p_ch = 0;
  int p_cd = 0;
  typedef struct {
    longint due;
    int ph;
    int pd;
    int nph;
    int ch;
    int cd;
  } credit_return_t;
  credit_return_t cr_ret_q[$];

  // transmit parser
  logic [31:0] txp_dw[$];
  bit txp_open = 1'b0;
  longint txp_start = 0;
  int txp_start_slot = 0;
  int txp_end_slot = 0;
  bit tx_ready_now = 1'b0;
  bit tx_prev_held = 1'b0;               // a ctl_tx beat waited for ready in the last cycle
  logic [255:0] tx_prev_data = '0;
  logic [1:0] tx_prev_sop = 2'b00;
  logic [1:0] tx_prev_eop = 2'b00;
  logic [3:0] tx_prev_eop_dw = 4'h0;
  int tx_stall_phase = 0;

  // receive sender
  rx_item rx_q[$];
  rx_item rx_held[$];
  rx_item rx_cur = null;
  int rx_pos = 0;
  int rx_ph = 0;
  int rx_pd = 0;
  int rx_nph = 0;
  longint rx_seq = 0;
  logic n_rx_valid = 1'b0;
  logic [255:0] n_rx_data = '0;
  logic [1:0] n_rx_sop = 2'b00;
  logic [1:0] n_rx_eop = 2'b00;
  logic [3:0] n_rx_eop_dw = 4'h0;
  logic n_cr_ph = 1'b0;
  logic n_cr_nph = 1'b0;
  logic n_cr_ch = 1'b0;
  logic [5:0] n_cr_pd = 6'h0;
  logic [5:0] n_cr_cd = 6'h0;
  bit rx_beat_in_reset = 1'b0;           // offer one host write while rst_tl_n is held
  bit tl_early_offer = 1'b0;             // a host write and every grant at LOST_EDGE after rst_tl_n
  bit rx_stall_on = 1'b0;                // rx_stall_item is held on ctl_rx from DW rx_stall_dw on
  rx_item rx_stall_item;
  int rx_stall_dw = 0;

  // scoreboard
  read_cut ctl_tag_read[256];
  longint tag_timeout_cycle[256];
  longint tag_quarantine[256];           // earliest cycle the tag may be given out again
  read_cut mrd_expect[$];
  read_cut fabm_expect[$];
  dma_write wr_expect[$];
  host_write hw_expect[$];
  host_read hr_expect[$];
  host_read hr_held[$];                  // owed one CA and never to go out on fab_m
  bit hr_stage_open = 1'b0;              // the read in the gearbox stage at rst_fab_n may still get CA
  longint hr_stage_rxseq = 0;            // last ctl_rx TLP before that rst_fab_n
  host_read hr_by_tag[256];
  host_read hr_by_handle[8];
  int host_tag_next = 0;
  int cut_id_next = 0;
  int reads_done = 0;
  int mrd_count = 0;
  int closes_seen = 0;                   // fab_m packets closed by rst_tl_n
  int aborts_seen = 0;                   // host reads answered with CA after rst_fab_n
  int tails_dropped = 0;                 // fab_s packets whose rest rst_tl_n cut off
  int fab_cut_writes = 0;                // DMA writes cut by rst_fab_n
  int fab_cut_pieces = 0;                // their pieces kept
  int fab_cut_dropped = 0;               // of them, dropped whole
  int race_timeouts = 0;
  int writes_done = 0;
  int host_writes_done = 0;
  int host_reads_done = 0;
  int stray_cpls = 0;                    // completions on ctl_tx with no host read outstanding
  int timeout_value = 16'h0f42;          // CPL_TIMEOUT as the bridge should use it

  // ctl_tx TLPs in the order sent, by slot position (two slots a beat)
  bit tx_log_on = 1'b0;
  logic [7:0] tx_log_type[$];
  longint unsigned tx_log_addr[$];
  longint tx_log_first[$];
  longint tx_log_last[$];

  // measuring window
  bit win_on = 1'b0;
  longint win_start = 0;
  longint win_end = 0;
  longint win_cycles = 0;
  longint win_rx_beats = 0;
  longint win_tx_beats = 0;
  longint win_min_rtt = 64'h7fff_ffff;
  longint win_fm_cycles = 0;             // clk_fab cycles in the window
  longint win_fm_ready = 0;              // of those, with fab_m_tready high
  longint win_fm_beats = 0;              // of those, with a beat moving on fab_m
  longint win_reads = 0;
  real win_start_ns = 0.0;
  real win_end_ns = 0.0;
  bit tag_seen[256];

  function automatic int ceil4(int n);
    return (n + 3) / 4;
  endfunction

  function automatic bit req_id_ok(logic [15:0] id);
    if (id == cfg_req_id) begin
      return 1'b1;
    end
    return (tl_cycle <= cfg_req_id_settle) && (id == cfg_req_id_old);
  endfunction

  // CTL_RX SCHEDULE

  function automatic void rx_push(rx_item it);
    int i;
    i = rx_q.size();
    while (i > 0 && rx_q[i - 1].ready > it.ready) begin
      i--;
    end
    rx_q.insert(i, it);
  endfunction

  function automatic rx_item rx_pick(longint cyc);
    rx_item it;
    bit np_blocked;
    np_blocked = 1'b0;
    for (int i = 0; i < rx_q.size(); i++) begin
      it = rx_q[i];
      if (it.ready > cyc) begin
        return null;
      end
      if (it.cls == CLS_POSTED) begin
        if (it.ph > rx_ph || it.pd > rx_pd) begin
          return null;
        end
        rx_ph -= it.ph;
        rx_pd -= it.pd;
        rx_q.delete(i);
        return it;
      end else if (it.cls == CLS_NP) begin
        if (!np_blocked && it.nph <= rx_nph) begin
          rx_nph -= it.nph;
          rx_q.delete(i);
          return it;
        end
        np_blocked = 1'b1;
      end else begin
        rx_q.delete(i);
        return it;
      end
    end
    return null;
  endfunction

  // Called when an item's first DW is placed on ctl_rx in cycle cyc.
  function automatic void rx_started(rx_item it, longint cyc);
    rx_seq++;
    if (it.cut != null) begin
      if (it.first_of_read && it.cut.first_cpl_cycle < 0) begin
        it.cut.first_cpl_cycle = cyc;
        if (win_on && cyc >= win_start && cyc < win_end && it.cut.mrd_cycle >= 0) begin
          win_reads++;
          if (cyc - it.cut.mrd_cycle < win_min_rtt) begin
            win_min_rtt = cyc - it.cut.mrd_cycle;
          end
        end
      end
      if (it.last_of_read) begin
        it.cut.last_cpl_rxseq = rx_seq;
        if (it.cut.tag >= 0) begin
          if (ctl_tag_read[it.cut.tag] == it.cut) begin
            ctl_tag_read[it.cut.tag] = null;
          end
        end
      end
    end
    if (it.hw != null) begin
      it.hw.rxseq = rx_seq;
      it.hw.rx_cycle = cyc;
      hw_expect.push_back(it.hw);
    end
    if (it.hr != null) begin
      it.hr.rxseq = rx_seq;
      hr_expect.push_back(it.hr);
      hr_by_tag[it.hr.tag] = it.hr;
    end
    if (it.unexpected) begin
      cnt_unexpected++;
    end
    if (it.dw[0][31:24] == FT_CPL || it.dw[0][31:24] == FT_CPLD) begin
      if (!it.unexpected) begin
        if (it.dw[1][15:13] == CPL_UR) begin
          cnt_ur++;
        end
        if (it.dw[1][15:13] == CPL_CA) begin
          cnt_ca++;
        end
        if (it.dw[0][14]) begin
          cnt_poisoned++;
        end
      end
    end else if (it.dw[0][31:24] == FT_MSG || it.dropped) begin
      cnt_dropped_tlp++;
    end
  endfunction

  function automatic void rx_build_beat(longint cyc);
    int used;
    bit held;
    bit idle;
    n_rx_valid = 1'b0;
    n_rx_sop = 2'b00;
    n_rx_eop = 2'b00;
    n_rx_eop_dw = 4'h0;
    held = 1'b0;
    for (int i = 0; i < 8; i++) begin
      n_rx_data[32*i +: 32] = $urandom;
    end
    if (rx_gap_pct > 0 && $urandom_range(99, 0) < rx_gap_pct) begin
      return;
    end
    for (int k = 0; k < 2; k++) begin
      // A held item skips both slots.
      if (rx_stall_on) begin
        if (rx_cur == rx_stall_item && rx_pos >= rx_stall_dw) begin
          held = 1'b1;
        end
      end
      if (held) begin
        continue;
      end
      // A compare with null joined to other terms in one expression is lost
      // in one simulator's build, so it stands in a statement of its own.
      idle = (rx_cur == null);
      if (k == 0 && idle && rx_q.size() > 0) begin
        if (rx_q[0].in_slot1 && rx_q[0].ready <= cyc) begin
          continue;
        end
      end
      if (rx_cur == null) begin
        rx_cur = rx_pick(cyc);
        if (rx_cur != null) begin
          rx_pos = 0;
          n_rx_sop[k] = 1'b1;
          rx_started(rx_cur, cyc);
        end
      end
      if (rx_cur != null) begin
        n_rx_valid = 1'b1;
        used = 0;
        for (int i = 0; i < 4; i++) begin
          if (rx_pos < rx_cur.dw.size()) begin
            n_rx_data[32*(4*k+i) +: 32] = rx_cur.dw[rx_pos];
            rx_pos++;
            used++;
          end
        end
        if (rx_pos == rx_cur.dw.size()) begin
          if (rx_cur.cut != null) begin
            if (rx_cur.last_of_read) begin
              rx_cur.cut.last_cpl_end = cyc;
            end
          end
          n_rx_eop[k] = 1'b1;
          n_rx_eop_dw[2*k +: 2] = 2'(used - 1);
          rx_cur = null;
        end
      end
    end
  endfunction

  // COMPLETER

  function automatic void schedule_completions(read_cut c, longint req_cycle);
    int sizes[$];
    logic [31:0] dws[$];
    longint unsigned a;
    int remaining;
    int mode;
    int n;
    rx_item it;
    longint ready;
    logic [15:0] rid;
    rid = txp_dw[1][31:16];
    ready = req_cycle + ((c.rtt > 0) ? c.rtt : ctl_rtt);
    if (c.action == ACT_DROP || c.action == ACT_LATE) begin
      return;
    end
    if (c.action == ACT_DATA_CA) begin
      // the data up to the first 64-byte boundary, then CA in the same beat
      n = int'(((c.addr & ~64'h3f) + 64'd64) - c.addr);
      it = new();
      brg_ref_model::dma_cpl(c, c.addr, n, c.len, rid, CPL_SC, 1'b0, dws);
      it.dw = dws;
      it.cut = c;
      it.first_of_read = 1'b1;
      it.ready = ready;
      rx_push(it);
      it = new();
      brg_ref_model::dma_cpl(c, c.addr + longint'(n), 0, c.len - n, rid, CPL_CA, 1'b0, dws);
      it.dw = dws;
      it.cut = c;
      it.last_of_read = 1'b1;
      it.ready = ready;
      rx_push(it);
      return;
    end
    if (c.action == ACT_UR || c.action == ACT_CA) begin
      it = new();
      brg_ref_model::dma_cpl(c, c.addr, 0, (c.len == 0) ? 1 : c.len, rid,
                             (c.action == ACT_UR) ? CPL_UR : CPL_CA, 1'b0, dws);
      it.dw = dws;
      it.cut = c;
      it.first_of_read = 1'b1;
      it.last_of_read = 1'b1;
      it.ready = ready;
      if (ctl_hold) begin
        rx_held.push_back(it);
      end else begin
        rx_push(it);
      end
      return;
    end
    mode = ctl_split_random ? int'($urandom_range(3, 0)) : c.split_mode;
    if (c.len == 0) begin
      sizes.push_back(0);
    end else begin
      brg_ref_model::split_cpl(c.addr, c.len, mode, sizes);
    end
    a = c.addr;
    remaining = (c.len == 0) ? 1 : c.len;
    for (int i = 0; i < sizes.size(); i++) begin
      if (c.action == ACT_HALF && i > 0) begin
        break;
      end
      it = new();
      brg_ref_model::dma_cpl(c, a, sizes[i], remaining, rid, CPL_SC,
                             (c.action == ACT_POISON && i == 0) ? 1'b1 : 1'b0, dws);
      it.dw = dws;
      it.cut = c;
      it.first_of_read = (i == 0);
      it.last_of_read = (i == sizes.size() - 1);
      it.ready = ready;
      if (ctl_interleave) begin
        ready += longint'($urandom_range(12, 0));
      end
      if (ctl_hold) begin
        rx_held.push_back(it);
      end else begin
        rx_push(it);
      end
      a += longint'(sizes[i]);
      remaining -= sizes[i];
    end
  endfunction

  // A completion for a tag with no read outstanding, which the bridge drops.
  function automatic void send_unexpected(int tag, longint unsigned addr, int len, longint ready);
    read_cut c;
    rx_item it;
    logic [31:0] dws[$];
    c = new();
    c.tag = tag;
    c.addr = addr;
    c.len = len;
    it = new();
    brg_ref_model::dma_cpl(c, addr, len, len, cfg_req_id, CPL_SC, 1'b0, dws);
    it.dw = dws;
    it.unexpected = 1'b1;
    it.ready = ready;
    rx_push(it);
  endfunction

  function automatic void release_held();
    while (rx_held.size() > 0) begin
      rx_held[0].ready = tl_cycle + 1;
      rx_push(rx_held.pop_front());
    end
    ctl_hold = 1'b0;
  endfunction

  // HOST REQUESTS

  function automatic void host_write_req(longint unsigned addr, int len, longint ready);
    void'(host_write_item(addr, len, ready));
  endfunction

  function automatic rx_item host_write_item(longint unsigned addr, int len, longint ready);
    host_write hw;
    rx_item it;
    logic [31:0] dws[$];
    longint unsigned dw_addr;
    int ndw;
    logic [31:0] d;
    longint unsigned x;
    hw = new(addr, len);
    brg_ref_model::host_request(addr, len, (addr >= 64'h1_0000_0000) ? FT_MWR4 : FT_MWR3,
                                root_id, 8'h00, 3'd0, 3'd0, dws);
    ndw = hdr_len(dws[0]);
    dw_addr = addr & ~64'h3;
    for (int i = 0; i < ndw; i++) begin
      for (int b = 0; b < 4; b++) begin
        x = dw_addr + longint'(4 * i + b);
        if (x >= addr && x < addr + longint'(len)) begin
          d[8*b +: 8] = hw.data[x - addr];
        end else begin
          d[8*b +: 8] = 8'($urandom);
        end
      end
      dws.push_back(d);
    end
    it = new();
    it.dw = dws;
    it.cls = CLS_POSTED;
    it.ph = 1;
    it.pd = ceil4(ndw);
    it.hw = hw;
    it.ready = ready;
    rx_push(it);
    return it;
  endfunction

  function automatic host_read host_read_req(longint unsigned addr, int len, int fab_status,
                                             logic [2:0] tc, logic [2:0] attr, longint ready);
    host_read hr;
    rx_item it;
    logic [31:0] dws[$];
    int guard;
    hr = new();
    guard = 0;
    for (int i = 0; i < 256; i++) begin
      if (hr_by_tag[host_tag_next] == null) begin
        break;
      end
      host_tag_next = (host_tag_next + 1) % 256;
    end
    hr.tag = host_tag_next;
    host_tag_next = (host_tag_next + 1) % 256;
    hr.addr = addr;
    hr.len = len;
    hr.req_id = root_id;
    hr.tc = tc;
    hr.attr = attr;
    hr.fab_status = fab_status;
    hr.exp_status = (fab_status == 0) ? 0 : ((fab_status == 1) ? 1 : 4);
    brg_ref_model::host_request(addr, len, (addr >= 64'h1_0000_0000) ? FT_MRD4 : FT_MRD3,
                                root_id, 8'(hr.tag), tc, attr, dws);
    it = new();
    it.dw = dws;
    it.cls = CLS_NP;
    it.nph = 1;
    it.hr = hr;
    it.ready = ready;
    rx_push(it);
    return hr;
  endfunction

  // An unhandled TLP type, which the bridge drops and counts.
  function automatic void host_message(longint ready);
    rx_item it;
    it = new();
    it.dw.push_back({FT_MSG, 24'h0});
    it.dw.push_back({root_id, 8'h00, 8'h7f});
    it.dw.push_back(32'h0);
    it.dw.push_back(32'h0);
    it.cls = CLS_POSTED;
    it.ph = 1;
    it.pd = 0;
    it.ready = ready;
    rx_push(it);
  endfunction

  // A locked completion, which the bridge drops and counts without a credit.
  function automatic void host_locked_cpl(int tag, longint ready);
    rx_item it;
    it = new();
    it.dw.push_back(hdr_dw0(FT_CPLLK, 0, 3'd0, 3'd0, 1'b0));
    it.dw.push_back({completer_id, CPL_SC, 1'b0, 12'd4});
    it.dw.push_back({root_id, 8'(tag), 8'h00});
    it.cls = CLS_CPL;
    it.dropped = 1'b1;
    it.ready = ready;
    rx_push(it);
  endfunction

  // A poisoned host write, which the bridge drops and counts.
  function automatic void host_write_poisoned(longint unsigned addr, int len, longint ready);
    rx_item it;
    it = host_write_item(addr, len, ready);
    it.dw[0][14] = 1'b1;
    it.hw = null;
    it.dropped = 1'b1;
  endfunction

  // CTL_TX CHECKS

  function automatic void write_passed_check(longint seq, string what);
    foreach (wr_expect[i]) begin
      if (wr_expect[i].fab_seq < seq) begin
        fail($sformatf("%s passed the older DMA write %0d (fab_s order %0d < %0d)",
                       what, wr_expect[i].id, wr_expect[i].fab_seq, seq));
        return;
      end
    end
  endfunction

  // The format follows the address: a 4-DW header whose upper address DW is
  // zero breaks the rule of the PCIe base specification.
  function automatic void address_format_check(string kind, string what);
    if (txp_dw[0][29] && txp_dw[2] == 32'h0) begin
      fail($sformatf("%s for %s at %h in the 64-bit format: Fmt %b with a 4-DW header whose address DW 2 is 0 (PCI Express Base Specification, Address-Based Routing Rules: below 4 GB a requester must use the 32-bit format)",
                     kind, what, {txp_dw[2], txp_dw[3]}, txp_dw[0][31:29]));
    end
  endfunction

  function automatic logic [63:0] request_address(logic [7:0] ft);
    if (ft == FT_MRD4 || ft == FT_MWR4) begin
      return {txp_dw[2], txp_dw[3]};
    end
    if (ft == FT_MRD3 || ft == FT_MWR3) begin
      return {32'h0, txp_dw[2]};
    end
    return 64'h0;
  endfunction

  function automatic void got_mrd();
    read_cut c;
    logic [31:0] hdr[4];
    int tag;
    tag = int'(txp_dw[1][15:8]);
    if (mrd_expect.size() == 0) begin
      fail($sformatf("MRd with no DMA read expected: %h %h %h %h", txp_dw[0], txp_dw[1],
                     txp_dw[2], txp_dw[3]));
      return;
    end
    c = mrd_expect.pop_front();
    brg_ref_model::mrd_header(c, txp_dw[1][31:16], 8'(tag), hdr);
    address_format_check("MRd", $sformatf("xfer %0d offset %0d", c.xfer, c.offset));
    if (txp_dw[0] != hdr[0] || txp_dw[1] != hdr[1] || txp_dw[2] != hdr[2]
        || (hdr_dws(hdr[0]) == 4 && txp_dw[3] != hdr[3])) begin
      fail($sformatf("MRd for xfer %0d offset %0d: got %h %h %h %h, expected %h %h %h %h",
                     c.xfer, c.offset, txp_dw[0], txp_dw[1], txp_dw[2], txp_dw[3],
                     hdr[0], hdr[1], hdr[2], hdr[3]));
    end
    if (!req_id_ok(txp_dw[1][31:16])) begin
      fail($sformatf("MRd requester ID %h, REQUESTER_ID is %h", txp_dw[1][31:16], cfg_req_id));
    end
    if (tag >= NUM_TAGS) begin
      fail($sformatf("MRd tag %0d beyond NUM_TAGS", tag));
    end
    if (ctl_tag_read[tag] != null) begin
      fail($sformatf("MRd reuses tag %0d, still outstanding for xfer %0d offset %0d",
                     tag, ctl_tag_read[tag].xfer, ctl_tag_read[tag].offset));
    end
    if (tag_timeout_cycle[tag] > 0 && txp_start < tag_quarantine[tag]) begin
      fail($sformatf("tag %0d reused %0d cycles after its time-out was seen, within its quarantine",
                     tag, txp_start - tag_timeout_cycle[tag]));
    end
    tag_timeout_cycle[tag] = 0;
    write_passed_check(c.fab_seq, $sformatf("MRd for xfer %0d offset %0d", c.xfer, c.offset));
    c.tag = tag;
    c.mrd_cycle = txp_start;
    c.mrd_seen = 1'b1;
    mrd_count++;
    tag_seen[tag & 255] = 1'b1;
    ctl_tag_read[tag] = c;
    schedule_completions(c, txp_start);
  endfunction

  function automatic void got_mwr();
    dma_write w;
    logic [31:0] hdr[4];
    longint unsigned a;
    longint unsigned dw_addr;
    longint unsigned x;
    int n;
    int ndw;
    int hdws;
    int bad;
    logic [7:0] got;
    if (wr_expect.size() == 0) begin
      fail($sformatf("MWr with no DMA write expected: %h %h %h %h", txp_dw[0], txp_dw[1],
                     txp_dw[2], txp_dw[3]));
      return;
    end
    w = wr_expect[0];
    a = w.addr + longint'(w.next_byte);
    n = brg_ref_model::write_chunk_len(a, w.len - w.next_byte);
    brg_ref_model::mwr_header(a, n, txp_dw[1][31:16], hdr);
    address_format_check("MWr", $sformatf("DMA write %0d at byte %0d", w.id, w.next_byte));
    if (txp_dw[0] != hdr[0] || txp_dw[1][31:16] != hdr[1][31:16] || txp_dw[1][7:0] != hdr[1][7:0]
        || txp_dw[2] != hdr[2] || (hdr_dws(hdr[0]) == 4 && txp_dw[3] != hdr[3])) begin
      fail($sformatf("MWr of DMA write %0d at byte %0d: got %h %h %h %h, expected %h %h %h %h",
                     w.id, w.next_byte, txp_dw[0], txp_dw[1], txp_dw[2], txp_dw[3],
                     hdr[0], hdr[1], hdr[2], hdr[3]));
      void'(wr_expect.pop_front());
      return;
    end
    if (!req_id_ok(txp_dw[1][31:16])) begin
      fail($sformatf("MWr requester ID %h, REQUESTER_ID is %h", txp_dw[1][31:16], cfg_req_id));
    end
    ndw = hdr_len(txp_dw[0]);
    hdws = hdr_dws(txp_dw[0]);
    dw_addr = a & ~64'h3;
    bad = 0;
    for (int i = 0; i < ndw && hdws + i < txp_dw.size(); i++) begin
      for (int b = 0; b < 4; b++) begin
        x = dw_addr + longint'(4 * i + b);
        got = txp_dw[hdws + i][8*b +: 8];
        if (x >= a && x < a + longint'(n)) begin
          if (got != w.data[x - w.addr] && bad < 4) begin
            fail($sformatf("MWr of DMA write %0d byte %0d: got %h, expected %h", w.id,
                           x - w.addr, got, w.data[x - w.addr]));
            bad++;
          end
        end else if (got != 8'h0 && bad < 4) begin
          fail($sformatf("MWr of DMA write %0d: byte outside the byte enables is %h", w.id, got));
          bad++;
        end
      end
    end
    w.next_byte += n;
    if (w.next_byte >= w.len) begin
      void'(wr_expect.pop_front());
      writes_done++;
    end
  endfunction

  function automatic void host_read_finished(host_read hr);
    foreach (hr_held[i]) begin
      if (hr_held[i] == hr) begin
        hr_held.delete(i);
        break;
      end
    end
    hr_by_tag[hr.tag] = null;
    if (hr.handle >= 0) begin
      if (hr_by_handle[hr.handle] == hr) begin
        hr_by_handle[hr.handle] = null;
      end
    end
    host_reads_done++;
  endfunction

  function automatic void got_cpl();
    host_read hr;
    int tag;
    int n;
    int ndw;
    longint unsigned a;
    longint unsigned dw_addr;
    longint unsigned x;
    logic [31:0] exp0;
    logic [31:0] exp1;
    logic [31:0] exp2;
    logic [2:0] st;
    int bad;
    tag = int'(txp_dw[2][15:8]);
    hr = hr_by_tag[tag];
    if (hr == null) begin
      stray_cpls++;
      fail($sformatf("completion on ctl_tx for tag %0d with no host read outstanding: %h %h %h",
                     tag, txp_dw[0], txp_dw[1], txp_dw[2]));
      return;
    end
    if (!hr.sent_fab_m && !hr.optional && !hr.either && !hr.held && hr_stage_open
        && hr == first_unsent_read() && hr.rxseq <= hr_stage_rxseq) begin
      note($sformatf("host read tag %0d answered with CA from the gearbox stage at rst_fab_n", tag));
      hr.either = 1'b1;
      hr_stage_open = 1'b0;
    end
    if (!hr.sent_fab_m && !hr.optional && !hr.either && !hr.held) begin
      fail($sformatf("completion for host read tag %0d before it went to the fabric", tag));
    end
    if (!req_id_ok(txp_dw[1][31:16])) begin
      fail($sformatf("completer ID %h, REQUESTER_ID is %h", txp_dw[1][31:16], cfg_req_id));
    end
    st = txp_dw[1][15:13];
    if (hr.either && !hr.sent_fab_m) begin
      // lost by rst_fab_n between the clk_tl queue and fab_m
      if (txp_dw[0][31:24] != FT_CPL || st != CPL_CA) begin
        hr.wrong_answer = 1'b1;
        fail($sformatf("host read tag %0d lost by rst_fab_n before fab_m: expected Cpl with CA, got %h %h %h",
                       tag, txp_dw[0], txp_dw[1], txp_dw[2]));
      end
      foreach (hr_expect[i]) begin
        if (hr_expect[i] == hr) begin
          hr_expect.delete(i);
          break;
        end
      end
      hr.lost_ca = 1'b1;
      host_read_finished(hr);
      return;
    end
    if (hr.exp_status != 0) begin
      exp0 = hdr_dw0(FT_CPL, 0, hr.tc, hr.attr, 1'b0);
      if (txp_dw[0][31:24] != FT_CPL || st != 3'(hr.exp_status)) begin
        hr.wrong_answer = 1'b1;
        fail($sformatf("host read tag %0d: expected Cpl with status %0d, got %h %h %h", tag,
                       hr.exp_status, txp_dw[0], txp_dw[1], txp_dw[2]));
      end
      if (txp_dw[2][31:16] != hr.req_id) begin
        fail($sformatf("host read tag %0d: requester ID %h, expected %h", tag,
                       txp_dw[2][31:16], hr.req_id));
      end
      if (hr.aborted) begin
        aborts_seen++;
      end
      host_read_finished(hr);
      return;
    end
    if (hr.done_bytes == 0 && hr.cpl_seq >= 0) begin
      write_passed_check(hr.cpl_seq, $sformatf("completion for host read tag %0d", tag));
    end
    a = hr.addr + longint'(hr.done_bytes);
    n = brg_ref_model::host_cpl_len(a, hr.len - hr.done_bytes);
    if (hr.len == 0) begin
      ndw = 1;
      exp1 = {16'h0, 3'b000, 1'b0, 12'd1};
    end else begin
      ndw = int'(((a + longint'(n) - 1) >> 2) - (a >> 2)) + 1;
      exp1 = {16'h0, 3'b000, 1'b0, 12'(hr.len - hr.done_bytes)};
    end
    exp0 = hdr_dw0(FT_CPLD, ndw, hr.tc, hr.attr, 1'b0);
    exp2 = {hr.req_id, 8'(hr.tag), 1'b0, a[6:0]};
    if (txp_dw[0] != exp0 || txp_dw[1][15:0] != exp1[15:0] || txp_dw[2] != exp2) begin
      hr.wrong_answer = 1'b1;
      fail($sformatf("CplD for host read tag %0d at byte %0d: got %h %h %h, expected %h ....%h %h",
                     tag, hr.done_bytes, txp_dw[0], txp_dw[1], txp_dw[2], exp0, exp1[15:0], exp2));
      // follow the TLP's own length, so that the rest of the read is still checked
      n = hdr_len(txp_dw[0]) * 4 - int'(a[1:0]);
      if (n > hr.len - hr.done_bytes || txp_dw[0][31:24] != FT_CPLD) begin
        n = hr.len - hr.done_bytes;
      end
      ndw = int'(((a + longint'(n) - 1) >> 2) - (a >> 2)) + 1;
    end
    if (hr.len == 0 && txp_dw.size() > 3) begin
      if (txp_dw[3] != 32'h0) begin
        fail($sformatf("CplD for the zero-length host read tag %0d carries data %h", tag, txp_dw[3]));
      end
    end
    dw_addr = a & ~64'h3;
    bad = 0;
    for (int i = 0; i < ndw && 3 + i < txp_dw.size(); i++) begin
      for (int b = 0; b < 4; b++) begin
        x = dw_addr + longint'(4 * i + b);
        if (x >= a && x < a + longint'(n)) begin
          if (txp_dw[3 + i][8*b +: 8] != dev_byte(x) && bad < 4) begin
            fail($sformatf("CplD for host read tag %0d byte %0d: got %h, expected %h", tag,
                           x - hr.addr, txp_dw[3 + i][8*b +: 8], dev_byte(x)));
            bad++;
          end
        end else if (txp_dw[3 + i][8*b +: 8] != 8'h0 && bad < 4) begin
          fail($sformatf("CplD for host read tag %0d: byte outside the read is %h", tag,
                         txp_dw[3 + i][8*b +: 8]));
          bad++;
        end
      end
    end
    hr.done_bytes += n;
    if (hr.done_bytes >= hr.len) begin
      host_read_finished(hr);
    end
  endfunction

  function automatic void credit_use(int ph, int pd, int nph, int ch, int cd);
    u_ph += ph;
    u_pd += pd;
    u_nph += nph;
    u_ch += ch;
    u_cd += cd;
    if (u_ph > g_ph || u_pd > g_pd || u_nph > g_nph || u_ch > g_ch || u_cd > g_cd) begin
      fail($sformatf("bridge overran its transmit credits: used %0d/%0d/%0d/%0d/%0d of %0d/%0d/%0d/%0d/%0d (PH PD NPH CPLH CPLD)",
                     u_ph, u_pd, u_nph, u_ch, u_cd, g_ph, g_pd, g_nph, g_ch, g_cd));
    end
    cr_ret_q.push_back('{tl_cycle + cr_return_delay, ph, pd, nph, ch, cd});
  endfunction

  function automatic void tx_tlp_done();
    logic [7:0] ft;
    int len;
    if (txp_dw.size() < 3) begin
      fail($sformatf("TLP of %0d DW on ctl_tx", txp_dw.size()));
      return;
    end
    ft = txp_dw[0][31:24];
    len = hdr_len(txp_dw[0]);
    if (tx_log_on) begin
      tx_log_type.push_back(ft);
      tx_log_addr.push_back(request_address(ft));
      tx_log_first.push_back(2 * txp_start + longint'(txp_start_slot));
      tx_log_last.push_back(2 * tl_cycle + longint'(txp_end_slot));
    end
    if (txp_dw.size() != tlp_dws(txp_dw[0])) begin
      fail($sformatf("TLP on ctl_tx of %0d DW, header %h says %0d", txp_dw.size(), txp_dw[0],
                     tlp_dws(txp_dw[0])));
      return;
    end
    if (ft == FT_MRD4 || ft == FT_MRD3) begin
      credit_use(0, 0, 1, 0, 0);
      got_mrd();
    end else if (ft == FT_MWR4 || ft == FT_MWR3) begin
      credit_use(1, ceil4(len), 0, 0, 0);
      got_mwr();
    end else if (ft == FT_CPLD) begin
      credit_use(0, 0, 0, 1, ceil4(len));
      got_cpl();
    end else if (ft == FT_CPL) begin
      credit_use(0, 0, 0, 1, 0);
      got_cpl();
    end else begin
      fail($sformatf("TLP type %h on ctl_tx", ft));
    end
  endfunction

  function automatic void tx_take_beat();
    bit s;
    bit e;
    int last;
    bit any;
    any = 1'b0;
    for (int k = 0; k < 2; k++) begin
      s = ctl_tx_sop[k];
      e = ctl_tx_eop[k];
      last = e ? int'(ctl_tx_eop_dw[2*k +: 2]) : 3;
      if (!txp_open) begin
        if (!s) begin
          if (e) begin
            fail("ctl_tx eop with no TLP open");
          end
          if (ctl_tx_data[128*k +: 128] != '0) begin
            fail($sformatf("ctl_tx idle slot %0d is not zero", k));
          end
          continue;
        end
        txp_open = 1'b1;
        txp_dw.delete();
        txp_start = tl_cycle;
        txp_start_slot = k;
      end else if (s) begin
        fail("ctl_tx sop inside an open TLP");
        txp_dw.delete();
        txp_start = tl_cycle;
        txp_start_slot = k;
      end
      any = 1'b1;
      for (int i = 0; i <= last; i++) begin
        txp_dw.push_back(ctl_tx_data[32*(4*k+i) +: 32]);
      end
      for (int i = last + 1; i < 4; i++) begin
        if (ctl_tx_data[32*(4*k+i) +: 32] != 32'h0) begin
          fail($sformatf("ctl_tx DW %0d after the end of a TLP is not zero", 4 * k + i));
        end
      end
      if (txp_dw.size() > 1100) begin
        fail("ctl_tx TLP runs past 1024 DW");
        txp_open = 1'b0;
        txp_dw.delete();
      end
      if (e && txp_open) begin
        txp_open = 1'b0;
        txp_end_slot = k;
        tx_tlp_done();
      end
    end
    if (!any) begin
      fail("ctl_tx beat with both slots idle");
    end
  endfunction

  // CONTROLLER CYCLE
  // Sampled just before a clk_tl edge: what moves at that edge, and what
  // the controller drives after it.
  function automatic void tl_sample();
    bit ready_next;
    if (!tl_on) begin
      return;
    end
    if (win_on && tl_cycle >= win_start && tl_cycle < win_end) begin
      win_cycles++;
      if (ctl_rx_valid) begin
        win_rx_beats++;
      end
      if (ctl_tx_valid && ctl_tx_ready) begin
        win_tx_beats++;
      end
    end

    // transmit beats
    if (tl_in_reset) begin
      if (tl_cycle - tl_reset_edge > SYNC_CYCLES) begin
        if (ctl_tx_valid) begin
          fail("ctl_tx_valid while rst_tl_n is asserted");
        end
        if (ctl_rx_cr_ph || ctl_rx_cr_nph || ctl_rx_cr_pd != 0) begin
          fail("ctl_rx credit returned while rst_tl_n is asserted");
        end
      end
      // A host write offered while the clk_tl side is held in reset must
      // leave no trace: nothing on fab_m and no credit returned.
      if (rx_beat_in_reset) begin
        rx_beat_in_reset = 1'b0;
        rx_stray_write(32'h8000_0f00);
      end
      return;
    end
    if (tx_prev_held) begin
      if (!ctl_tx_valid || ctl_tx_data != tx_prev_data || ctl_tx_sop != tx_prev_sop
          || ctl_tx_eop != tx_prev_eop || ctl_tx_eop_dw != tx_prev_eop_dw) begin
        fail("ctl_tx beat changed or withdrawn before it was taken");
      end
    end
    tx_prev_held = ctl_tx_valid && !ctl_tx_ready;
    tx_prev_data = ctl_tx_data;
    tx_prev_sop = ctl_tx_sop;
    tx_prev_eop = ctl_tx_eop;
    tx_prev_eop_dw = ctl_tx_eop_dw;
    if (ctl_tx_valid && ctl_tx_ready) begin
      tx_take_beat();
    end

    // credits returned by the bridge
    rx_ph += int'(ctl_rx_cr_ph);
    rx_pd += int'(ctl_rx_cr_pd);
    rx_nph += int'(ctl_rx_cr_nph);
    if (ctl_rx_cr_pd > 5'd16) begin
      fail($sformatf("ctl_rx_cr_pd of %0d in one cycle", ctl_rx_cr_pd));
    end
    if (rx_ph > RX_CR_PH || rx_pd > RX_CR_PD || rx_nph > RX_CR_NPH) begin
      fail($sformatf("bridge returned more receive credit than it advertises: PH %0d PD %0d NPH %0d",
                     rx_ph, rx_pd, rx_nph));
      rx_ph = (rx_ph > RX_CR_PH) ? RX_CR_PH : rx_ph;
      rx_pd = (rx_pd > RX_CR_PD) ? RX_CR_PD : rx_pd;
      rx_nph = (rx_nph > RX_CR_NPH) ? RX_CR_NPH : rx_nph;
    end

    // transmit credit returns and grants
    while (cr_ret_q.size() > 0 && cr_ret_q[0].due <= tl_cycle) begin
      p_ph += cr_ret_q[0].ph;
      p_pd += cr_ret_q[0].pd;
      p_nph += cr_ret_q[0].nph;
      p_ch += cr_ret_q[0].ch;
      p_cd += cr_ret_q[0].cd;
      void'(cr_ret_q.pop_front());
    end
    n_cr_ph = 1'b0;
    n_cr_pd = 6'h0;
    n_cr_nph = 1'b0;
    n_cr_ch = 1'b0;
    n_cr_cd = 6'h0;
    if (grant_fill) begin
      n_cr_ph = (g_ph - u_ph < 264);
      n_cr_pd = (g_pd - u_pd < 4104) ? 6'd63 : 6'd0;
      n_cr_nph = (g_nph - u_nph < 264);
      n_cr_ch = (g_ch - u_ch < 264);
      n_cr_cd = (g_cd - u_cd < 4104) ? 6'd63 : 6'd0;
      g_ph += int'(n_cr_ph);
      g_pd += int'(n_cr_pd);
      g_nph += int'(n_cr_nph);
      g_ch += int'(n_cr_ch);
      g_cd += int'(n_cr_cd);
    end else if (tl_cycle - tl_reset_edge >= longint'(grant_start_delay)) begin
      if (!withhold_posted) begin
        if (p_ph > 0) begin
          n_cr_ph = 1'b1;
          p_ph--;
          g_ph++;
        end
        if (p_pd > 0) begin
          n_cr_pd = 6'((p_pd > 63) ? 63 : p_pd);
          p_pd -= int'(n_cr_pd);
          g_pd += int'(n_cr_pd);
        end
      end
      if (!withhold_np && p_nph > 0) begin
        n_cr_nph = 1'b1;
        p_nph--;
        g_nph++;
      end
      if (!withhold_cpl) begin
        if (p_ch > 0) begin
          n_cr_ch = 1'b1;
          p_ch--;
          g_ch++;
        end
        if (p_cd > 0) begin
          n_cr_cd = 6'((p_cd > 63) ? 63 : p_cd);
          p_cd -= int'(n_cr_cd);
          g_cd += int'(n_cr_cd);
        end
      end
    end

    // transmit ready pattern
    case (tx_ready_mode)
      1: ready_next = ($urandom_range(99, 0) < tx_ready_pct);
      2: begin
        tx_stall_phase = (tx_stall_phase + 1) % 40;
        ready_next = (tx_stall_phase >= 12);
      end
      default: ready_next = 1'b1;
    endcase
    tx_ready_now = ready_next;

    // receive beat for the next cycle
    rx_build_beat(tl_cycle + 1);

    // A host write and a grant of each credit type sampled before the ports
    // take transfers are lost, so the bench neither expects the write nor
    // counts the grants.
    if (tl_early_offer && tl_cycle - tl_reset_edge == longint'(LOST_EDGE - 2)) begin
      tl_early_offer = 1'b0;
      if (n_rx_valid || n_cr_ph || n_cr_nph || n_cr_ch || n_cr_pd != 0 || n_cr_cd != 0) begin
        fail("bench: ctl_rx or a credit grant already in use where the lost offer is due");
      end
      rx_stray_write(32'h8000_0f40);
      n_cr_ph = 1'b1;
      n_cr_pd = 6'd16;
      n_cr_nph = 1'b1;
      n_cr_ch = 1'b1;
      n_cr_cd = 6'd16;
    end
  endfunction

  // A one-beat host write of 4 bytes that the bridge must never take.
  function automatic void rx_stray_write(logic [31:0] addr);
    n_rx_valid = 1'b1;
    n_rx_sop = 2'b01;
    n_rx_eop = 2'b01;
    n_rx_eop_dw = 4'h3;
    n_rx_data = '0;
    n_rx_data[31:0] = hdr_dw0(FT_MWR3, 1, 3'd0, 3'd0, 1'b0);
    n_rx_data[63:32] = {root_id, 8'h00, 4'h0, 4'hf};
    n_rx_data[95:64] = addr;
    n_rx_data[127:96] = 32'hdead_beef;
  endfunction

  function automatic void tl_drive();
    ctl_rx_valid = n_rx_valid;
    ctl_rx_data = n_rx_data;
    ctl_rx_sop = n_rx_sop;
    ctl_rx_eop = n_rx_eop;
    ctl_rx_eop_dw = n_rx_eop_dw;
    ctl_tx_ready = tx_ready_now;
    ctl_tx_cr_ph = n_cr_ph;
    ctl_tx_cr_pd = n_cr_pd;
    ctl_tx_cr_nph = n_cr_nph;
    ctl_tx_cr_ch = n_cr_ch;
    ctl_tx_cr_cd = n_cr_cd;
  endfunction

  function automatic void tl_idle_inputs();
    n_rx_valid = 1'b0;
    n_rx_sop = 2'b00;
    n_rx_eop = 2'b00;
    n_rx_eop_dw = 4'h0;
    n_cr_ph = 1'b0;
    n_cr_pd = 6'h0;
    n_cr_nph = 1'b0;
    n_cr_ch = 1'b0;
    n_cr_cd = 6'h0;
    tx_ready_now = 1'b0;
  endfunction

  //==========================================================================
  // FABRIC MODEL
  //==========================================================================

  // settings
  int fs_idle_pct = 0;                   // gaps between fab_s beats
  int fm_ready_mode = 0;                 // 0 always, 1 random, 2 periodic, 3 never, 4 three cycles of four, 5 every other cycle
  int fm_ready_pct = 100;
  int hr_credit_init = 4;                // host read credits granted after rst_fab_n
  bit hr_answer_random = 1'b0;
  int fab_grant_start = SYNC_CYCLES;     // clk_fab cycles after rst_fab_n before the first grant

  // fab_s
  fab_packet fs_q[$];
  fab_packet fs_cur = null;
  int fs_beat = 0;
  longint fs_beats_taken = 0;
  bit fs_in_order = 1'b0;                // a read command without credit holds up the packets behind it
  bit fs_tail_drop = 1'b0;
  bit fs_lost = 1'b0;
  bit fs_stale = 1'b0;                   // first beat offered while fab_tl_active was low
  int stale_dropped = 0;                 // such packets dropped to their tlast
  bit fs_eager = 1'b0;                   // offer packets while fab_tl_active is low
  fab_packet fs_force_pkt = null;        // offered from fs_force_cycle, inside rst_fab_n too
  longint fs_force_cycle = 0;
  bit fs_force_drop = 1'b0;              // the bridge must drop it to its tlast
  bit fs_force_on = 1'b0;
  bit fs_force_in_reset = 1'b0;          // it was first offered while rst_fab_n was held
  bit fs_reads_first = 1'b0;             // a read command with credit goes before other packets
  int fm_credit_in_reset = 0;            // fab_m_np_credit pulses to offer while rst_fab_n is held
  bit fab_early_offer = 1'b0;            // a fab_m_np_credit pulse at LOST_EDGE after rst_fab_n
  bit fs_valid_now = 1'b0;
  int fs_credits = 0;
  longint fs_seq = 0;
  int xfer_next = 0;
  int write_id_next = 0;
  logic n_fs_valid = 1'b0;
  logic n_fs_last = 1'b0;
  logic [511:0] n_fs_data = '0;
  logic [63:0] n_fs_keep = '0;
  logic [127:0] n_fs_user = '0;

  // fab_m
  bit fm_ready_now = 1'b0;
  int fm_stall_phase = 0;
  logic [511:0] fm_data[$];
  logic [63:0] fm_keep[$];
  logic [127:0] fm_user0 = '0;
  bit fm_open = 1'b0;
  bit fm_prev_valid = 1'b0;
  bit fm_prev_ready = 1'b0;
  bit fm_tl_watch = 1'b0;                // fab_m packet starts judged against rst_tl_n
  bit fm_tl_idle = 1'b0;                 // fab_m_tvalid low since the reset reached clk_fab
  int fm_tl_left = 0;                    // beats built before the reset still to come on fab_m
  logic [511:0] fm_prev_data = '0;
  logic [63:0] fm_prev_keep = '0;
  logic [127:0] fm_prev_user = '0;
  logic fm_prev_last = 1'b0;
  read_cut fm_cut = null;                // read whose packet is open
  longint fm_start_cycle = 0;
  int fm_credits = 0;                    // host read credits the bridge holds
  int fm_grant_pending = 0;
  logic n_fm_credit = 1'b0;
  fab_packet fcpl_sched[$];
  longint fcpl_due[$];
  bit tl_close_pending = 1'b0;           // an open read packet must close with status 5
  int tl_close_budget = 0;

  // fab_m beats in the order taken, for the directed cases
  bit fm_log_on = 1'b0;
  logic [127:0] fm_log_user[$];
  logic [63:0] fm_log_keep[$];
  logic [511:0] fm_log_data[$];
  bit fm_log_last[$];
  longint fm_log_cycle[$];

  function automatic logic [127:0] desc(int op, int xfer, int len, int status, longint unsigned addr);
    logic [127:0] u;
    u = '0;
    u[1:0] = 2'(op);
    u[15:8] = 8'(xfer);
    u[28:16] = 13'(len);
    u[31:29] = 3'(status);
    u[95:32] = addr;
    return u;
  endfunction

  function automatic int action_status(int action);
    case (action)
      ACT_UR: return int'(ST_UR);
      ACT_CA: return int'(ST_CA);
      ACT_POISON: return int'(ST_POISONED);
      ACT_DROP, ACT_LATE, ACT_HALF: return int'(ST_TIMEOUT);
      ACT_DATA_CA: return int'(ST_CA);
      default: return int'(ST_OK);
    endcase
  endfunction

  function automatic fab_packet dma_read(longint unsigned addr, int len, int action = ACT_OK,
                                         int split = -1, int rtt = 0);
    fab_packet p;
    p = new();
    p.op = 0;
    p.xfer = xfer_next;
    xfer_next = (xfer_next + 1) % 256;
    p.addr = addr;
    p.len = len;
    p.user = desc(0, p.xfer, len, 0, addr);
    p.data.push_back({16{$urandom}});
    p.keep.push_back(64'h0);
    brg_ref_model::cut_read(p.xfer, addr, len, p.cuts);
    foreach (p.cuts[i]) begin
      p.cuts[i].action = action;
      p.cuts[i].split_mode = (split < 0) ? ctl_split : split;
      p.cuts[i].rtt = rtt;
      p.cuts[i].exp_status = action_status(action);
    end
    fs_q.push_back(p);
    return p;
  endfunction

  function automatic fab_packet dma_write_req(longint unsigned addr, int len);
    fab_packet p;
    int nbeats;
    int rem;
    logic [511:0] d;
    p = new();
    p.op = 1;
    p.addr = addr;
    p.len = len;
    p.wr = new(write_id_next, addr, len);
    write_id_next++;
    p.user = desc(1, 0, len, 0, addr);
    nbeats = (len + 63) / 64;
    for (int b = 0; b < nbeats; b++) begin
      rem = len - 64 * b;
      for (int j = 0; j < 64; j++) begin
        d[8*j +: 8] = (j < rem) ? p.wr.data[64 * b + j] : 8'($urandom);
      end
      p.data.push_back(d);
      p.keep.push_back((rem >= 64) ? 64'hffff_ffff_ffff_ffff : ((64'h1 << rem) - 1));
    end
    fs_q.push_back(p);
    return p;
  endfunction

  function automatic fab_packet fab_reserved(int nbeats);
    fab_packet p;
    p = new();
    p.op = 3;
    p.user = desc(3, 0, 64 * nbeats, 0, 64'h0);
    for (int b = 0; b < nbeats; b++) begin
      p.data.push_back({16{$urandom}});
      p.keep.push_back(64'hffff_ffff_ffff_ffff);
    end
    p.drop_expected = 1'b1;
    fs_q.push_back(p);
    return p;
  endfunction

  // A read command longer than 4096 bytes, which the bridge drops and whose
  // credit it returns at once.
  function automatic fab_packet fab_long_read(int len);
    fab_packet p;
    p = new();
    p.op = 0;
    p.xfer = xfer_next;
    xfer_next = (xfer_next + 1) % 256;
    p.len = len;
    p.user = desc(0, p.xfer, len, 0, read_base);
    p.data.push_back({16{$urandom}});
    p.keep.push_back(64'h0);
    fs_q.push_back(p);
    return p;
  endfunction

  // A write whose tlast comes on the given beat, before beat ceiling(len / 64).
  // The pieces that the model keeps are expected on ctl_tx, and nothing else.
  function automatic fab_packet dma_write_cut(longint unsigned addr, int len, int beats);
    fab_packet p;
    int kept;
    logic [511:0] d;
    p = new();
    p.op = 1;
    p.addr = addr;
    p.len = len;
    p.user = desc(1, 0, len, 0, addr);
    kept = brg_ref_model::write_kept_len(addr, len, beats);
    if (kept > 0) begin
      p.wr = new(write_id_next, addr, kept);
    end
    for (int b = 0; b < beats; b++) begin
      for (int j = 0; j < 64; j++) begin
        d[8*j +: 8] = write_byte(write_id_next, 64 * b + j);
      end
      p.data.push_back(d);
      p.keep.push_back(64'hffff_ffff_ffff_ffff);
    end
    write_id_next++;
    fs_q.push_back(p);
    return p;
  endfunction

  // A write of length 0, which the bridge drops whole, or one whose tlast
  // comes early.
  function automatic fab_packet fab_bad_write(int len, int nbeats);
    fab_packet p;
    if (len > 0) begin
      return dma_write_cut(write_base + 64'h00ff_0000, len, nbeats);
    end
    p = new();
    p.op = 1;
    p.len = len;
    p.user = desc(1, 0, len, 0, write_base + 64'h00ff_0000);
    for (int b = 0; b < nbeats; b++) begin
      p.data.push_back({16{$urandom}});
      p.keep.push_back(64'hffff_ffff_ffff_ffff);
    end
    fs_q.push_back(p);
    return p;
  endfunction

  // A completion for a handle with no host read open, dropped and counted.
  function automatic fab_packet fab_stray_cpl(int handle);
    fab_packet p;
    logic [127:0] u;
    p = new();
    p.op = 2;
    u = desc(2, 0, 64, 0, 64'h0);
    u[34:32] = 3'(handle);
    p.user = u;
    p.data.push_back({16{$urandom}});
    p.keep.push_back(64'hffff_ffff_ffff_ffff);
    p.drop_expected = 1'b1;
    fs_q.push_back(p);
    return p;
  endfunction

  function automatic void fab_answer(host_read hr);
    fab_packet p;
    int nbeats;
    int rem;
    logic [511:0] d;
    logic [127:0] u;
    int len;
    p = new();
    p.op = 2;
    p.hr = hr;
    len = (hr.fab_status == 0) ? hr.len : 0;
    u = desc(2, 0, len, hr.fab_status, 64'h0);
    u[34:32] = 3'(hr.handle);
    p.user = u;
    if (len == 0) begin
      p.data.push_back({16{$urandom}});
      p.keep.push_back(64'h0);
    end else begin
      nbeats = (len + 63) / 64;
      if (hr.answer_short && nbeats > 1) begin
        nbeats--;
      end
      for (int b = 0; b < nbeats; b++) begin
        rem = len - 64 * b;
        for (int j = 0; j < 64; j++) begin
          d[8*j +: 8] = (j < rem) ? dev_byte(hr.addr + longint'(64 * b + j)) : 8'($urandom);
        end
        p.data.push_back(d);
        p.keep.push_back((rem >= 64) ? 64'hffff_ffff_ffff_ffff : ((64'h1 << rem) - 1));
      end
      for (int b = 0; b < hr.answer_extra; b++) begin
        p.data.push_back({16{$urandom}});
        p.keep.push_back(64'hffff_ffff_ffff_ffff);
      end
    end
    fcpl_sched.push_back(p);
    fcpl_due.push_back(fab_cycle + longint'(hr_answer_random ? $urandom_range(2 * hr.answer_delay, 4)
                                                             : hr.answer_delay));
  endfunction

  // A second answer goes in ahead of the answers that fall due after it.
  function automatic void fab_schedule(fab_packet p, longint due);
    int i;
    i = fcpl_due.size();
    while (i > 0 && fcpl_due[i - 1] > due) begin
      i--;
    end
    fcpl_sched.insert(i, p);
    fcpl_due.insert(i, due);
  endfunction

  // A second answer for a handle whose host read has been answered, one beat
  // with status UR and tkeep zero, which the bridge drops and counts.
  function automatic fab_packet fab_second_answer(int handle);
    fab_packet p;
    logic [127:0] u;
    p = new();
    p.op = 2;
    u = desc(2, 0, 0, 1, 64'h0);
    u[34:32] = 3'(handle);
    p.user = u;
    p.data.push_back({16{$urandom}});
    p.keep.push_back(64'h0);
    p.drop_expected = 1'b1;
    return p;
  endfunction

  function automatic fab_packet fs_pick();
    fab_packet p;
    if (fs_in_order) begin
      if (fs_q.size() == 0) begin
        return null;
      end
      if (fs_q[0].op == 0 && fs_credits <= 0) begin
        return null;
      end
      return fs_q.pop_front();
    end
    if (fs_reads_first && fs_credits > 0) begin
      for (int i = 0; i < fs_q.size(); i++) begin
        if (fs_q[i].op == 0) begin
          p = fs_q[i];
          fs_q.delete(i);
          return p;
        end
      end
    end
    for (int i = 0; i < fs_q.size(); i++) begin
      p = fs_q[i];
      if (p.op == 0 && fs_credits <= 0) begin
        continue;
      end
      fs_q.delete(i);
      return p;
    end
    return null;
  endfunction

  // FAB_S ACCEPTANCE
  function automatic void fs_accept();
    fab_packet p;
    bit last;
    bit has_write;
    bit has_read;
    p = fs_cur;
    last = (fs_beat == p.data.size() - 1);
    p.beats_taken++;
    fs_beats_taken++;
    if (fs_beat == 0) begin
      p.first_ns = $realtime;
    end
    if (fs_stale) begin
      if (last) begin
        cnt_dropped_fab++;
        stale_dropped++;
        fs_stale = 1'b0;
      end
    end else if (fs_tail_drop) begin
      if (last) begin
        cnt_dropped_fab++;
        tails_dropped++;
        fs_tail_drop = 1'b0;
      end
    end else begin
      if (fs_beat == 0) begin
        p.first_cycle = fab_cycle;
        fs_seq++;
        // a packet that starts while rst_tl_n is asserted is lost with the clk_tl side
        fs_lost = tl_in_reset;
      end
      if (fs_beat == 0 && !fs_lost) begin
        case (p.op)
          0: begin
            fs_credits--;
            if (fs_credits < 0) begin
              fail("bench sent a read command without credit");
            end
            foreach (p.cuts[i]) begin
              p.cuts[i].fab_seq = fs_seq;
              p.cuts[i].id = cut_id_next++;
              mrd_expect.push_back(p.cuts[i]);
              fabm_expect.push_back(p.cuts[i]);
            end
          end
          1: begin
            if (p.wr != null) begin
              p.wr.fab_seq = fs_seq;
              wr_expect.push_back(p.wr);
            end
          end
          2: begin
            if (p.hr != null) begin
              p.hr.cpl_seq = fs_seq;
              if (p.hr.second_gap > 0) begin
                fab_schedule(fab_second_answer(p.hr.handle), fab_cycle + longint'(p.hr.second_gap) - 1);
              end
            end
          end
          default: ;
        endcase
      end
      has_write = (p.wr != null);
      if (p.op == 1 && has_write && !fs_lost) begin
        p.wr.bytes_in += $countones(p.keep[fs_beat]);
        if (last) begin
          p.wr.complete_in = 1'b1;
        end
      end
      has_read = (p.hr != null);
      if (p.op == 2 && has_read && last && !fs_lost) begin
        p.hr.cpl_taken = 1'b1;
        fm_grant_pending++;
      end
      if (p.drop_expected && last && !fs_lost) begin
        cnt_dropped_fab++;
      end
    end
    if (last) begin
      p.last_cycle = fab_cycle;
      p.last_ns = $realtime;
      fs_cur = null;
      fs_force_on = 1'b0;
    end else begin
      fs_beat++;
    end
  endfunction

  // A packet offered while rst_fab_n is held stays offered until the bridge
  // takes it, because AXI4-Stream does not let the fabric withdraw a beat.
  function automatic void fs_force_offer();
    bit due;
    bit idle;
    due = 1'b0;
    if (fs_force_pkt != null) begin
      due = (fab_cycle >= fs_force_cycle);
    end
    if (due) begin
      idle = (fs_cur == null);
      if (!idle) begin
        fail("bench: fab_s is busy where the forced packet is due");
      end
      fs_cur = fs_force_pkt;
      fs_force_pkt = null;
      fs_beat = 0;
      fs_stale = fs_force_drop;
      fs_force_on = 1'b1;
      fs_force_in_reset = fab_in_reset;
    end
    if (fs_force_on) begin
      fs_valid_now = 1'b1;
      n_fs_valid = 1'b1;
      n_fs_data = fs_cur.data[fs_beat];
      n_fs_keep = fs_cur.keep[fs_beat];
      n_fs_last = (fs_beat == fs_cur.data.size() - 1);
      n_fs_user = (fs_beat == 0) ? fs_cur.user : ~fs_cur.user;
    end
  endfunction

  function automatic void fm_log_clear();
    fm_log_user.delete();
    fm_log_keep.delete();
    fm_log_data.delete();
    fm_log_last.delete();
    fm_log_cycle.delete();
  endfunction

  // FAB_M PACKETS

  function automatic read_cut match_read(int xfer, int offset);
    read_cut c;
    while (fabm_expect.size() > 0) begin
      c = fabm_expect[0];
      if (c.xfer == xfer && c.offset == offset) begin
        void'(fabm_expect.pop_front());
        if (c.forbidden) begin
          fail($sformatf("fab_m read data for xfer %0d offset %0d, which rst_fab_n must discard",
                         xfer, offset));
        end
        return c;
      end
      if (c.optional || c.forbidden) begin
        void'(fabm_expect.pop_front());
        continue;
      end
      fail($sformatf("fab_m read data for xfer %0d offset %0d, expected xfer %0d offset %0d next",
                     xfer, offset, c.xfer, c.offset));
      foreach (fabm_expect[i]) begin
        if (fabm_expect[i].xfer == xfer && fabm_expect[i].offset == offset) begin
          c = fabm_expect[i];
          fabm_expect.delete(i);
          return c;
        end
      end
      return null;
    end
    fail($sformatf("fab_m read data for xfer %0d offset %0d with no read expected", xfer, offset));
    return null;
  endfunction

  function automatic void check_posted_order(longint rxseq, string what);
    foreach (hw_expect[i]) begin
      if (!hw_expect[i].optional && hw_expect[i].rxseq < rxseq) begin
        fail($sformatf("%s passed an earlier host write to %h of %0d bytes (ctl_rx order %0d < %0d, the write's first beat in cycle %0d, now cycle %0d)",
                       what, hw_expect[i].addr, hw_expect[i].len, hw_expect[i].rxseq, rxseq,
                       hw_expect[i].rx_cycle, tl_cycle));
        return;
      end
    end
  endfunction

  function automatic void fm_read_packet(logic [127:0] ulast);
    read_cut c;
    int xfer;
    int offset;
    int len;
    int st;
    int nb;
    int bad;
    logic [63:0] k;
    xfer = int'(fm_user0[15:8]);
    offset = int'(fm_user0[43:32]);
    len = int'(fm_user0[28:16]);
    st = int'(ulast[31:29]);
    c = (fm_cut != null) ? fm_cut : match_read(xfer, offset);
    fm_cut = null;
    if (c == null) begin
      return;
    end
    c.got_status = st;
    if (st == int'(ST_RESET)) begin
      if (!c.tl_victim) begin
        fail($sformatf("fab_m read xfer %0d offset %0d closed with status 5 and no rst_tl_n",
                       xfer, offset));
      end
      if (fm_keep[fm_keep.size() - 1] != 64'h0) begin
        fail($sformatf("fab_m read xfer %0d offset %0d: closing beat with tkeep %h", xfer, offset,
                       fm_keep[fm_keep.size() - 1]));
      end
      bad = 0;
      for (int b = 0; b < fm_data.size() - 1; b++) begin
        for (int j = 0; j < 64 && 64 * b + j < c.len; j++) begin
          if (fm_data[b][8*j +: 8] != host_byte(c.addr + longint'(64 * b + j)) && bad < 4) begin
            fail($sformatf("fab_m read xfer %0d offset %0d byte %0d before the close: got %h, expected %h",
                           xfer, offset, 64 * b + j, fm_data[b][8*j +: 8],
                           host_byte(c.addr + longint'(64 * b + j))));
            bad++;
          end
        end
      end
      tl_close_pending = 1'b0;
      closes_seen++;
      return;
    end
    if (len != c.len) begin
      fail($sformatf("fab_m read xfer %0d offset %0d: length %0d, expected %0d", xfer, offset,
                     len, c.len));
    end
    if (c.action == ACT_RACE && st == int'(ST_TIMEOUT)) begin
      // the completion lost the race and was dropped as unexpected
      cnt_unexpected++;
      race_timeouts++;
    end else if (st != c.exp_status) begin
      fail($sformatf("fab_m read xfer %0d offset %0d: status %0d, expected %0d", xfer, offset,
                     st, c.exp_status));
    end
    if (c.tl_victim) begin
      tl_close_pending = 1'b0;
    end
    if ((st == int'(ST_OK) || st == int'(ST_POISONED)) && c.len > 0) begin
      nb = (c.len + 63) / 64;
      if (fm_data.size() != nb) begin
        fail($sformatf("fab_m read xfer %0d offset %0d: %0d beats for %0d bytes", xfer, offset,
                       fm_data.size(), c.len));
      end
      bad = 0;
      for (int b = 0; b < fm_data.size() && b < nb; b++) begin
        k = (c.len - 64 * b >= 64) ? 64'hffff_ffff_ffff_ffff : ((64'h1 << (c.len - 64 * b)) - 1);
        if (fm_keep[b] != k) begin
          fail($sformatf("fab_m read xfer %0d offset %0d beat %0d: tkeep %h, expected %h", xfer,
                         offset, b, fm_keep[b], k));
        end
        for (int j = 0; j < 64 && 64 * b + j < c.len; j++) begin
          if (fm_data[b][8*j +: 8] != host_byte(c.addr + longint'(64 * b + j)) && bad < 4) begin
            fail($sformatf("fab_m read xfer %0d offset %0d byte %0d: got %h, expected %h", xfer,
                           offset, 64 * b + j, fm_data[b][8*j +: 8],
                           host_byte(c.addr + longint'(64 * b + j))));
            bad++;
          end
        end
      end
    end else begin
      if (fm_data.size() != 1 || fm_keep[0] != 64'h0) begin
        fail($sformatf("fab_m read xfer %0d offset %0d with status %0d or no data: %0d beats, tkeep %h",
                       xfer, offset, st, fm_data.size(), fm_keep[0]));
      end
    end
    if (c.last_cpl_rxseq >= 0) begin
      check_posted_order(c.last_cpl_rxseq,
                         $sformatf("read data xfer %0d offset %0d of %0d bytes (last completion ended in cycle %0d, packet started in cycle %0d)",
                                   xfer, offset, c.len, c.last_cpl_end, fm_start_cycle));
    end
    if (st == int'(ST_TIMEOUT)) begin
      cnt_timeouts++;
    end
    if (st == int'(ST_TIMEOUT) && c.tag >= 0) begin
      tag_timeout_cycle[c.tag] = tl_cycle;
      // the time-out comes at least CPL_TIMEOUT periods after the grant and
      // the quarantine lasts at least one more period
      tag_quarantine[c.tag] = c.mrd_cycle + 2 * longint'(timeout_value) * 256 - 64;
      if (ctl_tag_read[c.tag] == c) begin
        ctl_tag_read[c.tag] = null;
      end
      if (c.action == ACT_LATE) begin
        send_unexpected(c.tag, c.addr, (c.len > 64 || c.len == 0) ? 4 : c.len, tl_cycle + 20);
      end
    end
    if (c.tag >= 0 && (st == int'(ST_OK) || st == int'(ST_POISONED))) begin
      if (ctl_tag_read[c.tag] == c) begin
        fail($sformatf("fab_m read xfer %0d offset %0d delivered before its last completion", xfer,
                       offset));
      end
    end
    c.fabm_start = fm_start_cycle;
    c.delivered = 1'b1;
    reads_done++;
  endfunction

  function automatic void fm_host_write_packet(logic [127:0] ulast);
    host_write hw;
    longint unsigned a;
    longint unsigned dw_addr;
    longint unsigned x;
    int nb;
    int bad;
    bit kexp;
    hw = null;
    a = fm_user0[95:32];
    while (hw_expect.size() > 0) begin
      if (hw_expect[0].addr == a && hw_expect[0].len == int'(fm_user0[28:16])) begin
        hw = hw_expect.pop_front();
        break;
      end
      if (hw_expect[0].optional) begin
        void'(hw_expect.pop_front());
        continue;
      end
      break;
    end
    if (hw == null) begin
      if (hw_expect.size() > 0) begin
        fail($sformatf("fab_m host write to %h length %0d, expected %h length %0d next", a,
                       fm_user0[28:16], hw_expect[0].addr, hw_expect[0].len));
        void'(hw_expect.pop_front());
      end else begin
        fail($sformatf("fab_m host write to %h with none expected", a));
      end
      return;
    end
    dw_addr = hw.addr & ~64'h3;
    nb = int'((hw.addr + longint'(hw.len) - dw_addr + 63) / 64);
    if (nb == 0) begin
      // a zero-length write is one beat with tkeep zero
      nb = 1;
    end
    if (ulast[31:29] == ST_RESET) begin
      if (!hw.optional) begin
        fail($sformatf("fab_m host write to %h closed with status 5 and no rst_tl_n", hw.addr));
      end
      if (fm_keep[fm_keep.size() - 1] != 64'h0) begin
        fail($sformatf("fab_m host write to %h: closing beat with tkeep %h", hw.addr,
                       fm_keep[fm_keep.size() - 1]));
      end
      tl_close_pending = 1'b0;
      closes_seen++;
      nb = fm_data.size() - 1;
    end else if (ulast[31:29] != 3'd0) begin
      fail($sformatf("fab_m host write to %h with status %0d", hw.addr, ulast[31:29]));
    end else if (fm_data.size() != nb) begin
      fail($sformatf("fab_m host write to %h: %0d beats, expected %0d", hw.addr, fm_data.size(), nb));
    end
    bad = 0;
    for (int b = 0; b < fm_data.size() && b < nb; b++) begin
      for (int j = 0; j < 64; j++) begin
        x = dw_addr + longint'(64 * b + j);
        kexp = (x >= hw.addr && x < hw.addr + longint'(hw.len));
        if (fm_keep[b][j] != kexp && bad < 4) begin
          fail($sformatf("fab_m host write to %h beat %0d lane %0d: tkeep %0d", hw.addr, b, j,
                         fm_keep[b][j]));
          bad++;
        end else if (kexp && fm_data[b][8*j +: 8] != hw.data[x - hw.addr] && bad < 4) begin
          fail($sformatf("fab_m host write to %h byte %0d: got %h, expected %h", hw.addr,
                         x - hw.addr, fm_data[b][8*j +: 8], hw.data[x - hw.addr]));
          bad++;
        end
      end
    end
    host_writes_done++;
  endfunction

  function automatic host_read first_unsent_read();
    foreach (hr_expect[i]) begin
      if (!hr_expect[i].optional) begin
        return hr_expect[i];
      end
    end
    return null;
  endfunction

  function automatic void fm_host_read_packet();
    host_read hr;
    host_read skipped;
    longint unsigned a;
    int h;
    hr = null;
    a = fm_user0[95:32];
    foreach (hr_held[i]) begin
      if (hr_held[i].addr == a && hr_held[i].len == int'(fm_user0[28:16])) begin
        hr = hr_held[i];
        break;
      end
    end
    if (hr != null && (first_unsent_read() == null || first_unsent_read().addr != a
                       || first_unsent_read().len != int'(fm_user0[28:16]))) begin
      fail($sformatf("fab_m host read of %h length %0d (tag %0d), owed CA by rst_fab_n, went out after the reset",
                     a, hr.len, hr.tag));
      return;
    end
    hr = null;

    // The first read after rst_fab_n may skip one that the reset caught in
    // the gearbox stage, which then owes its CA.
    if (hr_stage_open) begin
      skipped = first_unsent_read();
      hr_stage_open = 1'b0;
      if (skipped != null && skipped.rxseq <= hr_stage_rxseq
          && (skipped.addr != a || skipped.len != int'(fm_user0[28:16]))) begin
        foreach (hr_expect[i]) begin
          if (hr_expect[i] == skipped) begin
            hr_expect.delete(i);
            break;
          end
        end
        skipped.either = 1'b1;
        hr_held.push_back(skipped);
        note($sformatf("host read tag %0d of %h caught in the gearbox stage at rst_fab_n, owes CA", skipped.tag,
                       skipped.addr));
      end
    end

    while (hr_expect.size() > 0) begin
      if (hr_expect[0].addr == a && hr_expect[0].len == int'(fm_user0[28:16])) begin
        hr = hr_expect.pop_front();
        break;
      end
      if (hr_expect[0].optional) begin
        void'(hr_expect.pop_front());
        continue;
      end
      break;
    end
    if (hr == null) begin
      if (hr_expect.size() == 0) begin
        fail($sformatf("fab_m host read of %h length %0d with none expected", a, fm_user0[28:16]));
        return;
      end
      // answer the oldest one anyway, so that the run goes on
      hr = hr_expect.pop_front();
      fail($sformatf("fab_m host read of %h length %0d, expected %h length %0d", a,
                     fm_user0[28:16], hr.addr, hr.len));
    end
    if (fm_data.size() != 1 || fm_keep[0] != 64'h0) begin
      fail($sformatf("fab_m host read of %h: %0d beats, tkeep %h", a, fm_data.size(), fm_keep[0]));
    end
    fm_credits--;
    if (fm_credits < 0) begin
      fail("bridge sent a host read on fab_m without credit");
      fm_credits = 0;
    end
    check_posted_order(hr.rxseq, $sformatf("host read of %h", a));
    h = int'(fm_user0[98:96]);
    // A read taken while fab_tl_active is low is lost with the clk_tl side,
    // so the fabric does not answer it and grants its credit again.
    if (!fab_tl_active) begin
      note($sformatf("host read of %h taken with fab_tl_active low, not answered", a));
      hr.handle = h;
      hr.sent_fab_m = 1'b1;
      fm_grant_pending++;
      return;
    end
    // A handle is free once the bridge has the fabric's completion and has
    // queued its TLPs, which can be before they show on ctl_tx.
    if (hr_by_handle[h] != null) begin
      if (!hr_by_handle[h].cpl_taken) begin
        fail($sformatf("host read handle %0d given out again before its completion came from the fabric", h));
      end
    end
    hr.handle = h;
    hr.sent_fab_m = 1'b1;
    hr_by_handle[h] = hr;
    fab_answer(hr);
  endfunction

  // Beats are built up to the clk_fab edge that sees rst_tl_n, and after it
  // only a closing beat. At that edge the beats built wait in the port
  // register and the gearbox's stage register, so from then on at most the
  // beat on the port and one behind it may come, only the one in the stage
  // if the port is idle, and none after a cycle with fab_m_tvalid low.
  // Judged from the latest edge that the specification allows, until beats
  // built after the reset's end can reach the port.
  function automatic void fm_tl_judge();
    longint seen;
    bit offer;
    string which;
    seen = tl_assert_fab_cycle + TL_FAB_EDGES_MAX;
    if (!tl_in_reset && fab_cycle > tl_release_fab_cycle + TL_FAB_EDGES_MIN + 1) begin
      fm_tl_watch = 1'b0;
      return;
    end
    if (fab_cycle < seen) begin
      return;
    end
    offer = fab_m_tvalid && fab_m_tuser[31:29] != ST_RESET;
    if (fab_cycle == seen) begin
      fm_tl_left = fab_m_tvalid ? 2 : 1;
    end else begin
      offer = offer && !(fm_prev_valid && !fm_prev_ready);
    end
    if (offer) begin
      if (fm_tl_left == 0) begin
        which = fm_open ? "later" : "first";
        fail($sformatf("fab_m %s beat of kind %0d (xfer %0d offset %0d, address %h) built after rst_tl_n reached clk_fab, %s",
                       which, fab_m_tuser[1:0], fab_m_tuser[15:8], fab_m_tuser[43:32], fab_m_tuser[95:32],
                       fm_tl_idle ? "after fab_m_tvalid was low" : "behind the beats held then"));
      end else begin
        fm_tl_left--;
      end
    end
    if (fab_cycle > seen && !fab_m_tvalid) begin
      fm_tl_idle = 1'b1;
      fm_tl_left = 0;
    end
  endfunction

  function automatic void fm_take_beat();
    logic [127:0] u;
    u = fab_m_tuser;
    if (!fm_open) begin
      fm_open = 1'b1;
      fm_user0 = u;
      fm_data.delete();
      fm_keep.delete();
      fm_start_cycle = tl_cycle;
      fm_cut = null;
      if (u[1:0] == KIND_READ_DATA) begin
        fm_cut = match_read(int'(u[15:8]), int'(u[43:32]));
      end else if (u[1:0] == 2'd3) begin
        fail("fab_m packet of kind 3");
      end
    end else begin
      if (u[1:0] != fm_user0[1:0] || u[28:8] != fm_user0[28:8] || u[127:32] != fm_user0[127:32]) begin
        fail($sformatf("fab_m tuser changed inside a packet: %h then %h", fm_user0, u));
      end
    end
    fm_data.push_back(fab_m_tdata);
    fm_keep.push_back(fab_m_tkeep);
    if (fm_data.size() > 70) begin
      fail("fab_m packet runs past 70 beats");
      fm_open = 1'b0;
      return;
    end
    if (fab_m_tlast) begin
      fm_open = 1'b0;
      case (fm_user0[1:0])
        KIND_READ_DATA: fm_read_packet(u);
        KIND_HOST_WRITE: fm_host_write_packet(u);
        KIND_HOST_READ: fm_host_read_packet();
        default: ;
      endcase
    end
  endfunction

  // FABRIC CYCLE
  // A host read on fab_m while rst_fab_n is low is never taken, because the
  // fabric holds fab_m_tready low, and the reset clears it from the port
  // register, so it owes exactly one CA.
  function automatic void fm_held_read();
    host_read hr;
    // The power-up reset starts from a random port register.
    if (fab_reset_edge == 0) begin
      return;
    end
    if (!fab_m_tvalid || fab_m_tuser[1:0] != KIND_HOST_READ) begin
      return;
    end
    foreach (hr_held[i]) begin
      if (hr_held[i].addr == fab_m_tuser[95:32] && hr_held[i].len == int'(fab_m_tuser[28:16])) begin
        return;
      end
    end
    // A host read that rst_tl_n has already lost with the clk_tl side owes nothing.
    foreach (hr_expect[i]) begin
      if (hr_expect[i].optional && hr_expect[i].addr == fab_m_tuser[95:32]
          && hr_expect[i].len == int'(fab_m_tuser[28:16])) begin
        return;
      end
    end
    hr = first_unsent_read();
    if (hr == null || hr.addr != fab_m_tuser[95:32] || hr.len != int'(fab_m_tuser[28:16])) begin
      fail($sformatf("fab_m shows host read of %h length %0d at rst_fab_n, expected the oldest unsent one",
                     fab_m_tuser[95:32], fab_m_tuser[28:16]));
      return;
    end
    foreach (hr_expect[i]) begin
      if (hr_expect[i] == hr) begin
        hr_expect.delete(i);
        break;
      end
    end
    hr.held = 1'b1;
    hr.exp_status = 4;
    hr.aborted = 1'b1;
    hr_held.push_back(hr);
    note($sformatf("host read tag %0d of %h held on fab_m at rst_fab_n, owes CA", hr.tag, hr.addr));
  endfunction

  function automatic void fab_sample();
    bit ready_next;
    bit gap;
    bit accepted;
    bit busy;
    if (!fab_on) begin
      return;
    end
    if (fab_in_reset) begin
      if (fab_cycle - fab_reset_edge > SYNC_CYCLES) begin
        if (fab_m_tvalid) begin
          fail("fab_m_tvalid while rst_fab_n is asserted");
        end
        if (fab_s_tready) begin
          fail("fab_s_tready while rst_fab_n is asserted");
        end
      end
      fm_held_read();
      fab_idle_inputs();
      // credit pulses while the gearbox is held in reset must not count
      if (fm_credit_in_reset > 0 && fab_cycle - fab_reset_edge > 2) begin
        n_fm_credit = fab_cycle[0];
        if (fab_cycle[0]) begin
          fm_credit_in_reset--;
        end
      end
      fs_force_offer();
      return;
    end

    // clk_tl side seen from the fabric
    if (fab_tl_active != fab_active_seen) begin
      fab_active_seen = fab_tl_active;
      if (!fab_tl_active) begin
        fab_tl_lost();
      end else begin
        fs_credits = NP_CMD_DEPTH;
      end
    end
    if (!fab_tl_active && fab_s_tready) begin
      fail("fab_s_tready while fab_tl_active is low");
    end

    // A packet whose first beat is offered at an edge where fab_tl_active is
    // low is dropped to its tlast, except just after a clk_fab reset, where
    // fab_tl_active is low only because the clk_fab side was in reset.
    busy = (fs_cur != null);
    if (busy && fs_beat == 0 && fs_valid_now && !fab_tl_active && !fs_tail_drop && !fs_force_on
        && fab_cycle - fab_reset_edge > SYNC_CYCLES) begin
      fs_stale = 1'b1;
    end

    // fab_s
    // The simulator drops a compare with null that is joined in one
    // expression with a bit it has folded to a constant, so every compare
    // with null stands in a statement of its own.
    busy = (fs_cur != null);
    accepted = busy && fs_valid_now && fab_s_tready;
    if (accepted) begin
      fs_accept();
    end
    if (fab_s_np_credit) begin
      fs_credits++;
      if (fs_credits > NP_CMD_DEPTH) begin
        fail($sformatf("fab_s_np_credit returned a credit beyond %0d", NP_CMD_DEPTH));
        fs_credits = NP_CMD_DEPTH;
      end
    end

    // fab_m
    if (fm_prev_valid && !fm_prev_ready) begin
      if (!fab_m_tvalid || fab_m_tdata != fm_prev_data || fab_m_tkeep != fm_prev_keep
          || fab_m_tuser != fm_prev_user || fab_m_tlast != fm_prev_last) begin
        fail("fab_m beat changed or withdrawn before it was taken");
      end
    end
    if (fm_tl_watch) begin
      fm_tl_judge();
    end
    if (win_on && tl_cycle >= win_start && tl_cycle < win_end) begin
      win_fm_cycles++;
      if (fm_ready_now) begin
        win_fm_ready++;
      end
      if (fab_m_tvalid && fm_ready_now) begin
        win_fm_beats++;
      end
    end
    if (fab_m_tvalid && fm_ready_now) begin
      if (fm_log_on) begin
        fm_log_user.push_back(fab_m_tuser);
        fm_log_keep.push_back(fab_m_tkeep);
        fm_log_data.push_back(fab_m_tdata);
        fm_log_last.push_back(fab_m_tlast);
        fm_log_cycle.push_back(tl_cycle);
      end
      fm_take_beat();
    end
    if (tl_close_pending) begin
      if (!fm_open) begin
        tl_close_pending = 1'b0;
      end else if (fm_ready_now) begin
        tl_close_budget--;
        if (tl_close_budget < 0) begin
          fail("open fab_m read packet not closed at once after rst_tl_n");
          tl_close_pending = 1'b0;
        end
      end
    end
    fm_prev_valid = fab_m_tvalid;
    fm_prev_ready = fm_ready_now;
    fm_prev_data = fab_m_tdata;
    fm_prev_keep = fab_m_tkeep;
    fm_prev_user = fab_m_tuser;
    fm_prev_last = fab_m_tlast;

    // host read answers due
    while (fcpl_due.size() > 0 && fcpl_due[0] <= fab_cycle) begin
      fs_q.push_back(fcpl_sched.pop_front());
      void'(fcpl_due.pop_front());
    end

    // fab_m ready and host read credit
    case (fm_ready_mode)
      1: ready_next = ($urandom_range(99, 0) < fm_ready_pct);
      2: begin
        fm_stall_phase = (fm_stall_phase + 1) % 30;
        ready_next = (fm_stall_phase >= 10);
      end
      3: ready_next = 1'b0;
      4: begin
        fm_stall_phase = (fm_stall_phase + 1) % 4;
        ready_next = (fm_stall_phase != 0);
      end
      5: begin
        fm_stall_phase = (fm_stall_phase + 1) % 2;
        ready_next = (fm_stall_phase == 0);
      end
      default: ready_next = 1'b1;
    endcase
    fm_ready_now = ready_next;
    n_fm_credit = 1'b0;
    if (fm_grant_pending > 0 && fab_cycle - fab_reset_edge >= longint'(fab_grant_start)) begin
      n_fm_credit = 1'b1;
      fm_grant_pending--;
      fm_credits++;
    end

    // a pulse before the ports take transfers is lost and not counted
    if (fab_early_offer && fab_cycle - fab_reset_edge == longint'(LOST_EDGE - 2)) begin
      fab_early_offer = 1'b0;
      if (n_fm_credit) begin
        fail("bench: fab_m_np_credit already in use where the lost pulse is due");
      end
      n_fm_credit = 1'b1;
    end

    // fab_s beat for the next cycle
    if (accepted) begin
      fs_valid_now = 1'b0;
    end
    if (!fs_valid_now) begin
      gap = (fs_idle_pct > 0) && ($urandom_range(99, 0) < fs_idle_pct);
      busy = (fs_cur != null);
      if (!busy && !gap && (fab_tl_active || fs_eager)) begin
        fs_cur = fs_pick();
        fs_beat = 0;
      end
      busy = (fs_cur != null);
      fs_valid_now = busy && !gap;
    end
    n_fs_valid = fs_valid_now;
    if (fs_valid_now) begin
      n_fs_data = fs_cur.data[fs_beat];
      n_fs_keep = fs_cur.keep[fs_beat];
      n_fs_last = (fs_beat == fs_cur.data.size() - 1);
      n_fs_user = (fs_beat == 0) ? fs_cur.user : ~fs_cur.user;
    end else begin
      n_fs_last = 1'b0;
      n_fs_keep = 64'h0;
    end
  endfunction

  function automatic void fab_drive();
    fab_s_tvalid = n_fs_valid;
    fab_s_tdata = n_fs_data;
    fab_s_tkeep = n_fs_keep;
    fab_s_tuser = n_fs_user;
    fab_s_tlast = n_fs_last;
    fab_m_tready = fm_ready_now;
    fab_m_np_credit = n_fm_credit;
  endfunction

  function automatic void fab_idle_inputs();
    n_fs_valid = 1'b0;
    n_fs_last = 1'b0;
    n_fs_keep = 64'h0;
    fs_valid_now = 1'b0;
    fm_ready_now = 1'b0;
    n_fm_credit = 1'b0;
    fm_prev_valid = 1'b0;
  endfunction

  // The fabric learns from fab_tl_active that its outstanding transfers are
  // lost. A packet already under way is finished, and the bridge drops the rest.
  function automatic void fab_tl_lost();
    fs_credits = 0;
    fs_q.delete();
    fcpl_sched.delete();
    fcpl_due.delete();
    // The bridge keeps its host read credits through rst_tl_n, so the fabric
    // grants again the credit of every host read that it will not answer.
    for (int h = 0; h < 8; h++) begin
      if (hr_by_handle[h] != null) begin
        if (!hr_by_handle[h].cpl_taken) begin
          fm_grant_pending++;
        end
      end
      hr_by_handle[h] = null;
    end
    // A first beat already offered cannot be withdrawn and is dropped with
    // its packet, and one not yet offered is given up.
    if (fs_cur != null) begin
      if (fs_beat > 0) begin
        fs_tail_drop = 1'b1;
      end else if (!fs_valid_now) begin
        fs_cur = null;
      end
    end
  endfunction

  //==========================================================================
  // NOC MODEL
  //==========================================================================

  logic [287:0] noc_hist_w[$];
  logic [287:0] noc_hist_e[$];
  bit noc_in_reset = 1'b1;
  longint noc_reset_edge = 0;
  longint noc_checked = 0;
  bit noc_rst_next = 1'b0;
  int noc_mode = 1;                      // 0 zero, 1 random every cycle, 2 walking one
  int noc_reset_lag = SYNC_CYCLES;       // clk_noc cycles after the pin falls until the outputs are zero
  int noc_release_lag = SYNC_CYCLES + 2; // clk_noc cycles after the pin rises until the outputs follow

  function automatic logic [287:0] noc_value(int which);
    logic [287:0] v;
    case (noc_mode)
      0: v = '0;
      2: begin
        v = '0;
        v[(noc_cycle * 7 + which * 13) % 288] = 1'b1;
      end
      default: begin
        for (int i = 0; i < 9; i++) begin
          v[32*i +: 32] = $urandom;
        end
      end
    endcase
    return v;
  endfunction

  function automatic void noc_sample();
    logic [287:0] exp_e;
    logic [287:0] exp_w;
    longint since;
    if (!noc_on || noc_hist_w.size() < 3) begin
      return;
    end
    exp_e = noc_hist_w[noc_hist_w.size() - 3];
    exp_w = noc_hist_e[noc_hist_e.size() - 3];
    since = noc_cycle - noc_reset_edge;
    if (noc_in_reset) begin
      if (since > longint'(noc_reset_lag) && (noc_e_out != '0 || noc_w_out != '0)) begin
        fail("NoC output not cleared while rst_noc_n is asserted");
      end
    end else if (since <= longint'(noc_release_lag)) begin
      if ((noc_e_out != exp_e && noc_e_out != '0) || (noc_w_out != exp_w && noc_w_out != '0)) begin
        fail("NoC output neither cleared nor two cycles old after rst_noc_n");
      end
    end else begin
      if (noc_e_out != exp_e) begin
        fail($sformatf("noc_e_out is not noc_w_in of two clk_noc cycles before: %h, expected %h",
                       noc_e_out[63:0], exp_e[63:0]));
      end
      if (noc_w_out != exp_w) begin
        fail($sformatf("noc_w_out is not noc_e_in of two clk_noc cycles before: %h, expected %h",
                       noc_w_out[63:0], exp_w[63:0]));
      end
      noc_checked++;
    end
  endfunction

  function automatic void noc_drive();
    if (rst_noc_n != noc_rst_next) begin
      rst_noc_n = noc_rst_next;
      noc_in_reset = !noc_rst_next;
      noc_reset_edge = noc_cycle;
    end
    noc_w_in = noc_value(0);
    noc_e_in = noc_value(1);
    noc_hist_w.push_back(noc_w_in);
    noc_hist_e.push_back(noc_e_in);
    if (noc_hist_w.size() > 4) begin
      void'(noc_hist_w.pop_front());
      void'(noc_hist_e.pop_front());
    end
  endfunction

  //==========================================================================
  // APB MASTER
  //==========================================================================

  real apb_skew = 1.0;
  bit apb_rst_next = 1'b0;
  bit apb_in_reset = 1'b1;
  longint apb_reset_edge = 0;
  bit apb_first_access = 1'b0;           // start an access with the first cycle after rst_apb_n, or at once after the last

  // One process carries out every APB transfer, so that the bench's many
  // register accesses share a single copy of the protocol.
  bit apb_req = 1'b0;
  bit apb_req_write = 1'b0;
  logic [11:0] apb_req_addr = 12'h0;
  logic [31:0] apb_req_wdata = 32'h0;
  logic [3:0] apb_req_strb = 4'h0;
  bit apb_req_prot_set = 1'b0;           // apb_req_prot as given, else random with a privileged configuration write
  logic [2:0] apb_req_prot = 3'h0;
  logic [31:0] apb_rsp_data = 32'h0;
  bit apb_rsp_err = 1'b0;
  bit apb_rsp_done = 1'b0;

  // Every access that ends is held to the register model.
  function automatic void apb_model_check(bit write, logic [11:0] addr, logic [31:0] wdata,
                                          logic [3:0] strb, logic [2:0] prot, logic [31:0] rdata,
                                          bit err);
    bit expect_err;
    bit copy;
    logic [31:0] value;
    logic [31:0] mask;
    if (write) begin
      expect_err = brg_apb_model::write(addr, wdata, strb, prot, copy);
      if (err != expect_err) begin
        fail($sformatf("APB write to %h, PPROT %b, PSTRB %b: PSLVERR %0d, the register model gives %0d",
                       addr, prot, strb, err, expect_err));
      end
      return;
    end
    expect_err = brg_apb_model::read(addr, value, mask);
    if (brg_apb_model::counter_offset(addr) && err) begin
      if (rdata != 32'h0) begin
        fail($sformatf("counter read of %h ends with PSLVERR and data %h", addr, rdata));
      end
      return;
    end
    if (err != expect_err) begin
      fail($sformatf("APB read of %h, PPROT %b: PSLVERR %0d, the register model gives %0d", addr, prot,
                     err, expect_err));
    end
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("APB read of %h, PPROT %b: %h, the register model gives %h (mask %h)", addr, prot,
                     rdata, value, mask));
    end
  endfunction

  task automatic apb_server();
    int waits;
    forever begin
      wait (apb_req);
      if (!apb_first_access) begin
        @(posedge clk_apb);
        #(apb_skew);
      end
      apb_first_access = 1'b0;
      apb_rsp_done = 1'b0;
      apb_rsp_data = 32'h0;
      apb_rsp_err = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_write ? apb_req_wdata : $urandom;
      apb_pstrb = apb_req_write ? apb_req_strb : 4'h0;
      apb_pprot = 3'($urandom);
      if (apb_req_prot_set) begin
        apb_pprot = apb_req_prot;
      end else if (apb_req_write && brg_apb_model::config_offset(apb_req_addr)) begin
        apb_pprot[0] = 1'b1;
      end
      @(posedge clk_apb);
      #(apb_skew);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(2.0 * apb_half - 2.0 * apb_skew);
        if (apb_pready) begin
          apb_rsp_data = apb_prdata;
          apb_rsp_err = apb_pslverr;
          apb_rsp_done = 1'b1;
          apb_model_check(apb_req_write, apb_req_addr, apb_pwdata, apb_pstrb, apb_pprot, apb_prdata,
                          apb_pslverr);
          break;
        end
        waits++;
        if (waits > 300) begin
          fail($sformatf("APB access to %h never completed", apb_req_addr));
          break;
        end
        @(posedge clk_apb);
        #(apb_skew);
      end
      @(posedge clk_apb);
      #(apb_skew);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_req = 1'b0;
    end
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_req = 1'b1;
    wait (!apb_req);
    rdata = apb_rsp_data;
    slverr = apb_rsp_err;
    done = apb_rsp_done;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 1'b0,
                           logic [3:0] strb = 4'hf);
    logic [31:0] r;
    bit err;
    bit done;
    apb_access(1'b1, addr, data, strb, r, err, done);
    if (done && err != expect_err) begin
      fail($sformatf("APB write to %h: PSLVERR %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    bit done;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, err, done);
    if (done && err != expect_err) begin
      fail($sformatf("APB read of %h: PSLVERR %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                            bit expect_err = 1'b0);
    logic [31:0] r;
    apb_read(addr, r, expect_err);
    if ((r & mask) != (value & mask)) begin
      fail($sformatf("APB register %h reads %h, expected %h (mask %h)", addr, r, value, mask));
    end
  endtask

  // Waits until the configuration has reached clk_tl.
  task automatic cfg_settle();
    logic [31:0] r;
    for (int i = 0; i < 50; i++) begin
      apb_read(REG_STATUS, r);
      if (r[2:0] == 3'b011) begin
        return;
      end
    end
    fail("STATUS keeps a configuration update pending");
  endtask

  task automatic set_requester_id(logic [15:0] id);
    cfg_req_id_old = cfg_req_id;
    cfg_req_id = id;
    cfg_req_id_settle = 64'h7fff_ffff_ffff;
    apb_write(REG_REQUESTER_ID, {16'h0, id});
    cfg_settle();
    cfg_req_id_settle = tl_cycle + 50;
  endtask

  task automatic set_timeout(int ticks);
    apb_write(REG_CPL_TIMEOUT, 32'(ticks));
    cfg_settle();
    timeout_value = ticks;
  endtask

  task automatic check_counters(string where);
    logic [11:0] addr[7];
    int value[7];
    addr = '{REG_UNEXPECTED_CPL, REG_TIMEOUTS, REG_UR_CPL, REG_CA_CPL, REG_POISONED_CPL,
             REG_DROPPED_TLP, REG_DROPPED_FAB};
    value = '{cnt_unexpected, cnt_timeouts, cnt_ur, cnt_ca, cnt_poisoned, cnt_dropped_tlp,
              cnt_dropped_fab};
    for (int i = 0; i < 7; i++) begin
      apb_expect(addr[i], 32'(value[i]));
    end
    note($sformatf("counters checked %s", where));
  endtask

  //==========================================================================
  // DOMAIN LOOPS AND RESETS
  //==========================================================================

  bit tl_rst_next = 1'b0;
  bit fab_rst_next = 1'b0;

  // clk_tl side of the controller and the bench lose everything in flight.
  function automatic void tl_reset_actions();
    rx_q.delete();
    rx_held.delete();
    rx_cur = null;
    ctl_hold = 1'b0;
    rx_ph = 0;
    rx_pd = 0;
    rx_nph = 0;
    g_ph = 0;
    g_pd = 0;
    g_nph = 0;
    g_ch = 0;
    g_cd = 0;
    u_ph = 0;
    u_pd = 0;
    u_nph = 0;
    u_ch = 0;
    u_cd = 0;
    p_ph = 0;
    p_pd = 0;
    p_nph = 0;
    p_ch = 0;
    p_cd = 0;
    cr_ret_q.delete();
    txp_open = 1'b0;
    txp_dw.delete();
    tx_prev_held = 1'b0;
    for (int t = 0; t < 256; t++) begin
      ctl_tag_read[t] = null;
      tag_timeout_cycle[t] = 0;
      hr_by_tag[t] = null;
    end
    mrd_expect.delete();
    foreach (fabm_expect[i]) begin
      fabm_expect[i].optional = 1'b1;
      fabm_expect[i].tl_victim = 1'b1;
    end
    if (fm_open && fm_user0[1:0] != KIND_HOST_READ) begin
      if (fm_cut != null) begin
        fm_cut.tl_victim = 1'b1;
      end
      tl_close_pending = 1'b1;
      tl_close_budget = SYNC_CYCLES + 4;
    end
    wr_expect.delete();
    foreach (hw_expect[i]) begin
      hw_expect[i].optional = 1'b1;
    end
    foreach (hr_expect[i]) begin
      hr_expect[i].optional = 1'b1;
    end
    hr_held.delete();
    hr_stage_open = 1'b0;
    cnt_unexpected = 0;
    cnt_timeouts = 0;
    cnt_ur = 0;
    cnt_ca = 0;
    cnt_poisoned = 0;
    cnt_dropped_tlp = 0;
    cnt_dropped_fab = 0;
    cfg_req_id_old = 16'h0000;
    tl_idle_inputs();
  endfunction

  function automatic void tl_release_actions();
    rx_ph = RX_CR_PH;
    rx_pd = RX_CR_PD;
    rx_nph = RX_CR_NPH;
    p_ph = init_ph;
    p_pd = init_pd;
    p_nph = init_nph;
    p_ch = init_ch;
    p_cd = init_cd;
    cfg_req_id_settle = tl_cycle + 400;
  endfunction

  // Write buffer lines that fab_s packets may still hold, counted at the
  // ports: each beat taken of a DMA write not yet wholly on ctl_tx, and of a
  // successful completion not yet answered on ctl_tx.
  function automatic int buffer_lines_bound();
    int n;
    bit taken;
    n = 0;
    foreach (wr_expect[i]) begin
      n += (wr_expect[i].bytes_in + 63) / 64;
    end
    for (int t = 0; t < 256; t++) begin
      if (hr_by_tag[t] == null) begin
        continue;
      end
      taken = hr_by_tag[t].cpl_taken && hr_by_tag[t].fab_status == 0;
      if (taken) begin
        n += (hr_by_tag[t].len + 63) / 64;
      end
    end
    return n;
  endfunction

  // A DMA write cut by rst_fab_n keeps exactly the pieces whose bytes had
  // all been taken on fab_s when the pin fell, and the rest is dropped. The
  // fabric stops offering at the fall. A beat taken is kept through the
  // clk_fab reset also where it still waits in the port registers for a
  // write buffer line.
  function automatic void write_cut_by_reset(dma_write w);
    int beats;
    int kept;
    int pieces;
    longint unsigned a;
    beats = (w.bytes_in + 63) / 64;
    kept = brg_ref_model::write_kept_len(w.addr, w.len, beats);
    pieces = 0;
    a = w.addr;
    while (a < w.addr + longint'(kept)) begin
      a += longint'(brg_ref_model::write_chunk_len(a, kept - int'(a - w.addr)));
      pieces++;
    end
    if (w.next_byte > kept) begin
      fail($sformatf("DMA write %0d cut by rst_fab_n after %0d of %0d bytes: %0d bytes already on ctl_tx, beyond the %0d whose pieces had arrived",
                     w.id, w.bytes_in, w.len, w.next_byte, kept));
    end
    note($sformatf("DMA write %0d at %h cut by rst_fab_n after %0d of %0d bytes: %0d bytes in %0d pieces kept, %0d bytes on ctl_tx before the cut",
                   w.id, w.addr, w.bytes_in, w.len, kept, pieces, w.next_byte));
    fab_cut_writes++;
    fab_cut_pieces += pieces;
    if (kept == 0) begin
      fab_cut_dropped++;
    end
    w.len = kept;
  endfunction

  // The fabric resets with rst_fab_n: what it had under way is lost.
  function automatic void fab_reset_actions();
    fs_cur = null;
    fs_force_on = 1'b0;
    fs_tail_drop = 1'b0;
    fs_stale = 1'b0;
    fs_q.delete();
    fcpl_sched.delete();
    fcpl_due.delete();
    fs_credits = 0;
    for (int h = 0; h < 8; h++) begin
      if (hr_by_handle[h] != null) begin
        if (!hr_by_handle[h].cpl_taken) begin
          hr_by_handle[h].exp_status = 4;
          hr_by_handle[h].aborted = 1'b1;
        end
      end
      hr_by_handle[h] = null;
    end
    hr_stage_open = 1'b1;
    hr_stage_rxseq = rx_seq;
    for (int i = wr_expect.size() - 1; i >= 0; i--) begin
      if (!wr_expect[i].complete_in) begin
        write_cut_by_reset(wr_expect[i]);
        if (wr_expect[i].next_byte >= wr_expect[i].len) begin
          wr_expect.delete(i);
        end
      end
    end
    foreach (fabm_expect[i]) begin
      if (fabm_expect[i].mrd_seen) begin
        fabm_expect[i].forbidden = 1'b1;
      end else begin
        fabm_expect[i].optional = 1'b1;
      end
    end
    if (fm_open) begin
      if (fm_user0[1:0] == KIND_HOST_WRITE && hw_expect.size() > 0) begin
        void'(hw_expect.pop_front());
      end
      fm_open = 1'b0;
      fm_cut = null;
    end
    if (hw_expect.size() > 0) begin
      hw_expect[0].optional = 1'b1;
    end
    tl_close_pending = 1'b0;
    fm_credits = 0;
    fm_grant_pending = 0;
    fab_active_seen = 1'b0;
    fab_idle_inputs();
  endfunction

  function automatic void tl_drive_all();
    if (rst_tl_n != tl_rst_next) begin
      rst_tl_n = tl_rst_next;
      tl_reset_edge = tl_cycle;
      if (!tl_rst_next) begin
        tl_in_reset = 1'b1;
        tl_assert_fab_cycle = fab_cycle;
        fm_tl_watch = 1'b1;
        fm_tl_idle = 1'b0;
        fm_tl_left = 0;
        tl_reset_actions();
      end else begin
        tl_in_reset = 1'b0;
        tl_release_fab_cycle = fab_cycle;
        tl_release_actions();
      end
    end
    tl_drive();
  endfunction

  function automatic void fab_drive_all();
    if (rst_fab_n != fab_rst_next) begin
      rst_fab_n = fab_rst_next;
      fab_reset_edge = fab_cycle;
      if (!fab_rst_next) begin
        fab_in_reset = 1'b1;
        fab_reset_actions();
      end else begin
        fab_in_reset = 1'b0;
        fm_grant_pending = hr_credit_init;
      end
    end
    fab_drive();
  endfunction

  task automatic tl_loop();
    forever begin
      @(posedge clk_tl);
      tl_cycle++;
      #(tl_skew);
      tl_drive_all();
      #(2.0 * tl_half - 2.0 * tl_skew);
      if (tl_in_reset) begin
        tl_idle_inputs();
        tl_sample();
      end else begin
        tl_sample();
      end
    end
  endtask

  task automatic fab_loop();
    forever begin
      @(posedge clk_fab);
      fab_cycle++;
      #(tl_skew);
      fab_drive_all();
      #(4.0 * tl_half - 2.0 * tl_skew);
      fab_sample();
    end
  endtask

  task automatic noc_loop();
    forever begin
      @(posedge clk_noc);
      noc_cycle++;
      #(0.1);
      noc_drive();
      #(2.0 * noc_half - 0.2);
      noc_sample();
    end
  endtask

  task automatic apb_loop();
    forever begin
      @(posedge clk_apb);
      apb_cycle++;
      #(apb_skew / 2.0);
      if (rst_apb_n != apb_rst_next) begin
        rst_apb_n = apb_rst_next;
        apb_in_reset = !apb_rst_next;
        apb_reset_edge = apb_cycle;
        if (!apb_rst_next) begin
          brg_apb_model::reset();
        end
        if (!apb_rst_next && apb_cycle > 20) begin
          // the clk_tl copy of the configuration returns to its reset values
          cfg_req_id_old = cfg_req_id;
          cfg_req_id = 16'h0000;
          cfg_req_id_settle = tl_cycle + 400;
          timeout_value = 16'h0f42;
        end
      end
      if (apb_in_reset && apb_cycle - apb_reset_edge > 4 && apb_pready) begin
        fail("PREADY while rst_apb_n is asserted");
      end
    end
  endtask

  task automatic tl_wait(int n);
    repeat (n) @(posedge clk_tl);
  endtask

  task automatic fab_wait(int n);
    repeat (n) @(posedge clk_fab);
  endtask

  // RESET PULSES (cycles of the domain's own clock)

  task automatic pulse_tl_reset(int cycles);
    tl_rst_next = 1'b0;
    while (rst_tl_n) @(posedge clk_tl);
    tl_wait(cycles);
    tl_rst_next = 1'b1;
    while (!rst_tl_n) @(posedge clk_tl);
  endtask

  task automatic pulse_fab_reset(int cycles);
    fab_rst_next = 1'b0;
    while (rst_fab_n) @(posedge clk_fab);
    fab_wait(cycles);
    fab_rst_next = 1'b1;
    while (!rst_fab_n) @(posedge clk_fab);
  endtask

  task automatic pulse_noc_reset(int cycles);
    noc_rst_next = 1'b0;
    while (rst_noc_n) @(posedge clk_noc);
    repeat (cycles) @(posedge clk_noc);
    noc_rst_next = 1'b1;
    while (!rst_noc_n) @(posedge clk_noc);
  endtask

  task automatic pulse_apb_reset(int cycles);
    apb_rst_next = 1'b0;
    while (rst_apb_n) @(posedge clk_apb);
    repeat (cycles) @(posedge clk_apb);
    apb_rst_next = 1'b1;
    while (!rst_apb_n) @(posedge clk_apb);
  endtask

  // Waits for the clk_tl side to come back after rst_tl_n and for its
  // configuration to arrive.
  task automatic wait_tl_up();
    int n;
    n = 0;
    while (!fab_tl_active) begin
      @(posedge clk_fab);
      n++;
      if (n > 2000) begin
        fail("fab_tl_active does not rise after rst_tl_n");
        return;
      end
    end
  endtask

  //==========================================================================
  // TRAFFIC
  //==========================================================================

  longint unsigned read_base = 64'h0000_0012_0000_0000;
  longint unsigned write_base = 64'h0000_0034_0000_0000;
  longint unsigned host_base = 64'h0000_0000_8000_0000;
  longint unsigned host_base64 = 64'h0000_0056_0000_0000;
  longint unsigned read_next = 0;
  longint unsigned write_next = 0;
  bit gen_on = 1'b0;
  int gen_kind = 0;                      // 0 aligned workload, 1 unaligned reads with writes, 2 random
  int mix_step = 0;
  bit gen_reads = 1'b1;
  bit gen_writes = 1'b1;
  int gen_host_pct = 0;
  int gen_error_pct = 0;
  int gen_rtt_min = 0;
  int gen_rtt_max = 0;

  function automatic int count_op(int op);
    int n;
    n = 0;
    foreach (fs_q[i]) begin
      if (fs_q[i].op == op) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int host_waiting();
    int n;
    n = 0;
    foreach (rx_q[i]) begin
      if (rx_q[i].cls != CLS_CPL) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int rand_len();
    int r;
    r = $urandom_range(99, 0);
    if (r < 4) begin
      return 0;
    end else if (r < 15) begin
      return $urandom_range(8, 1);
    end else if (r < 40) begin
      return $urandom_range(64, 1);
    end else if (r < 75) begin
      return $urandom_range(600, 1);
    end
    return $urandom_range(4096, 1);
  endfunction

  function automatic int rand_action();
    int r;
    r = $urandom_range(99, 0);
    if (r >= gen_error_pct) begin
      return ACT_OK;
    end
    case ($urandom_range(2, 0))
      0: return ACT_UR;
      1: return ACT_CA;
      default: return ACT_POISON;
    endcase
  endfunction

  function automatic void random_host_request();
    longint unsigned a;
    int len;
    a = ($urandom_range(1, 0) ? host_base : host_base64) + longint'($urandom_range(20'hfffff, 0));
    if ($urandom_range(1, 0)) begin
      len = $urandom_range(256 - int'(a[1:0]), 1);
    end else begin
      len = $urandom_range(512, 1);
    end
    // a request never crosses a 4 KB boundary
    if (int'(a[11:0]) + len > 4096) begin
      len = 4096 - int'(a[11:0]);
    end
    if (len <= 256 - int'(a[1:0]) && $urandom_range(1, 0)) begin
      host_write_req(a, len, tl_cycle + 1);
    end else begin
      void'(host_read_req(a, len, 0, 3'($urandom_range(7, 0)), 3'($urandom_range(7, 0)),
                          tl_cycle + 1));
    end
  endfunction

  task automatic traffic_gen();
    longint unsigned a;
    int len;
    int offset;
    forever begin
      @(posedge clk_fab);
      if (!gen_on || !fab_tl_active || fab_in_reset || tl_in_reset) begin
        continue;
      end
      if (gen_kind == 1) begin
        // Eight 4 KB reads, each from a random start that is not a multiple of
        // 64, and seven 4 KB writes at offsets 1 to 255 between them, in this
        // order on fab_s with three packets kept queued.
        while (fs_q.size() < 3) begin
          if (mix_step % 2 == 0) begin
            do begin
              offset = $urandom_range(4095, 1);
            end while (offset % 64 == 0);
            a = read_base + read_next + longint'(offset);
            read_next += 64'h2000;
            void'(dma_read(a, 4096));
          end else begin
            a = write_base + write_next + longint'($urandom_range(255, 1));
            write_next += 64'h2000;
            void'(dma_write_req(a, 4096));
          end
          mix_step = (mix_step + 1) % 15;
        end
      end else if (gen_kind == 0) begin
        // Read commands are one beat each and wait only for credit, so two are
        // kept ready and go ahead of the next write: the command queue stays
        // full and no read waits behind a write that arrived before it.
        if (gen_reads && count_op(0) < 2) begin
          a = read_base + read_next;
          read_next += 64'h1000;
          void'(dma_read(a, 4096));
        end
        if (gen_writes && count_op(1) == 0) begin
          a = write_base + write_next;
          write_next += 64'h1000;
          void'(dma_write_req(a, 4096));
        end
      end else begin
        if (gen_reads && count_op(0) < 2 && $urandom_range(99, 0) < 25) begin
          a = read_base + longint'($urandom_range(24'hffffff, 0));
          len = rand_len();
          void'(dma_read(a, len, rand_action(), -1,
                         (gen_rtt_max > 0) ? $urandom_range(gen_rtt_max, gen_rtt_min) : 0));
        end
        if (gen_writes && count_op(1) < 1 && $urandom_range(99, 0) < 15) begin
          a = write_base + longint'($urandom_range(24'hffffff, 0));
          len = rand_len();
          void'(dma_write_req(a, (len == 0) ? 1 : len));
        end
        if (gen_host_pct > 0 && host_waiting() < 4 && $urandom_range(99, 0) < gen_host_pct) begin
          random_host_request();
        end
      end
    end
  endtask

  // HOST WRITE STREAM
  // Keeps three host writes waiting for credit, so that ctl_rx carries a
  // write whenever the bridge has returned the credit for it.
  bit hs_on = 1'b0;
  int hs_len = 256;
  longint unsigned hs_base = 0;
  longint unsigned hs_next = 0;

  task automatic host_stream();
    forever begin
      @(posedge clk_tl);
      if (!hs_on || tl_in_reset) begin
        continue;
      end
      while (host_waiting() < 3) begin
        host_write_req(hs_base + (hs_next % 64'h10_0000), hs_len, tl_cycle + 1);
        hs_next += longint'(hs_len);
      end
    end
  endtask

  //==========================================================================
  // WAITING AND SUMMARIES
  //==========================================================================

  function automatic bit host_read_open(int tag);
    bit open;
    open = (hr_by_tag[tag] != null);
    return open;
  endfunction

  function automatic bit read_packet_open(int xfer);
    if (!fm_open) begin
      return 1'b0;
    end
    if (fm_cut == null) begin
      return 1'b0;
    end
    return fm_cut.xfer == xfer;
  endfunction

  function automatic bit read_command_under_way();
    if (fs_cur == null) begin
      return 1'b0;
    end
    return fs_cur.op == 0;
  endfunction

  function automatic bit quiet();
    if (rx_q.size() > 0 || rx_held.size() > 0) begin
      return 1'b0;
    end
    if (rx_cur != null) begin
      return 1'b0;
    end
    if (fs_q.size() > 0 || fcpl_sched.size() > 0 || fm_open || txp_open) begin
      return 1'b0;
    end
    if (fs_cur != null) begin
      return 1'b0;
    end
    foreach (mrd_expect[i]) begin
      if (!mrd_expect[i].optional) begin
        return 1'b0;
      end
    end
    foreach (fabm_expect[i]) begin
      if (!fabm_expect[i].optional && !fabm_expect[i].forbidden) begin
        return 1'b0;
      end
    end
    if (wr_expect.size() > 0) begin
      return 1'b0;
    end
    foreach (hw_expect[i]) begin
      if (!hw_expect[i].optional) begin
        return 1'b0;
      end
    end
    foreach (hr_expect[i]) begin
      if (!hr_expect[i].optional) begin
        return 1'b0;
      end
    end
    if (hr_held.size() > 0) begin
      return 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      if (hr_by_tag[t] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_summary();
    string s;
    s = $sformatf("ctl_rx queue %0d, fab_s queue %0d%s, MRd expected %0d, fab_m reads expected %0d, DMA writes %0d, host writes %0d, host reads to fab_m %0d",
                  rx_q.size() + rx_held.size(), fs_q.size(), (fs_cur != null) ? " and one under way" : "",
                  mrd_expect.size(), fabm_expect.size(), wr_expect.size(), hw_expect.size(),
                  hr_expect.size());
    if (hr_held.size() > 0) begin
      s = {s, $sformatf("; host read tag %0d owed CA by rst_fab_n", hr_held[0].tag)};
    end
    if (mrd_expect.size() > 0) begin
      s = {s, $sformatf("; next MRd xfer %0d offset %0d", mrd_expect[0].xfer, mrd_expect[0].offset)};
    end
    if (fabm_expect.size() > 0) begin
      s = {s, $sformatf("; next fab_m read xfer %0d offset %0d tag %0d, completions from cycle %0d",
                        fabm_expect[0].xfer, fabm_expect[0].offset, fabm_expect[0].tag,
                        fabm_expect[0].first_cpl_cycle)};
    end
    if (wr_expect.size() > 0) begin
      s = {s, $sformatf("; DMA write %0d at byte %0d of %0d", wr_expect[0].id,
                        wr_expect[0].next_byte, wr_expect[0].len)};
    end
    for (int t = 0; t < 256; t++) begin
      if (hr_by_tag[t] != null) begin
        s = {s, $sformatf("; host read tag %0d handle %0d %0d of %0d bytes", t, hr_by_tag[t].handle,
                          hr_by_tag[t].done_bytes, hr_by_tag[t].len)};
        break;
      end
    end
    return s;
  endfunction

  // Completion of all outstanding work is watched by one process.
  bit drain_busy = 1'b0;
  int drain_limit = 0;
  longint drain_start = 0;
  string drain_what = "";

  task automatic drain_watch();
    forever begin
      @(posedge clk_tl);
      if (drain_busy) begin
        if (quiet()) begin
          drain_busy = 1'b0;
        end else if (tl_cycle - drain_start > longint'(drain_limit)) begin
          fail($sformatf("%s did not finish in %0d cycles: %s", drain_what, drain_limit,
                         pending_summary()));
          drain_busy = 1'b0;
        end
      end
    end
  endtask

  task automatic drain(int limit, string what);
    drain_limit = limit;
    drain_what = what;
    drain_start = tl_cycle;
    drain_busy = 1'b1;
    wait (!drain_busy);
  endtask

  task automatic wait_mrds(int count, int stall_limit);
    int last;
    longint t_last;
    last = mrd_count;
    t_last = tl_cycle;
    while (mrd_count < count) begin
      @(posedge clk_tl);
      if (mrd_count != last) begin
        last = mrd_count;
        t_last = tl_cycle;
      end
      if (tl_cycle - t_last > longint'(stall_limit)) begin
        return;
      end
    end
  endtask

  task automatic check_credits_home(string where);
    tl_wait(100);
    if (rx_ph != RX_CR_PH || rx_pd != RX_CR_PD || rx_nph != RX_CR_NPH) begin
      fail($sformatf("%s: receive credits not all returned: PH %0d PD %0d NPH %0d", where, rx_ph,
                     rx_pd, rx_nph));
    end
    if (fab_tl_active && fs_credits != NP_CMD_DEPTH) begin
      fail($sformatf("%s: %0d of %0d read command credits returned", where, fs_credits, NP_CMD_DEPTH));
    end
  endtask

  // Further reads until the bridge gives the tag out again.
  task automatic follow_tag(int tag, string what);
    fab_packet q;
    if (tag < 0) begin
      fail($sformatf("%s: the read never got a tag", what));
      return;
    end
    tag_seen[tag] = 1'b0;
    for (int batch = 0; batch < 40; batch++) begin
      for (int i = 0; i < 8; i++) begin
        q = dma_read(read_base + 64'h0100_0000 + longint'((batch * 8 + i) * 64), 64);
      end
      drain(4000, what);
      if (tag_seen[tag]) begin
        return;
      end
    end
    fail($sformatf("%s: tag %0d not given out again in 320 reads", what, tag));
  endtask

  //==========================================================================
  // TESTS
  //==========================================================================

  // The aligned run keeps two read commands ready ahead of each write. The
  // unaligned run sends its reads and writes in a fixed order, so that reads
  // wait behind writes on fab_s, over a longer window because its margin to
  // full rate is small.
  task automatic run_workload(bit unaligned);
    real rx_pct;
    real tx_pct;
    string prefix;
    ctl_rtt = 500;
    ctl_split = SPLIT_MAX;
    gen_kind = unaligned ? 1 : 0;
    fs_reads_first = !unaligned;
    fs_in_order = unaligned;
    win_start = tl_cycle + (unaligned ? 2000 : 1600);
    win_end = win_start + (unaligned ? 40000 : 10000);
    win_on = 1'b1;
    gen_on = 1'b1;
    while (tl_cycle < win_end) begin
      @(posedge clk_tl);
      if (tl_cycle == win_start) begin
        win_start_ns = $realtime;
      end
    end
    win_end_ns = $realtime;
    gen_on = 1'b0;

    // Figures are printed as soon as the window closes, so that a failure
    // later in the run does not hide them. The round trip is the shortest
    // from an MRd to its first completion on ctl_rx within the window.
    if (win_cycles == 0) begin
      fail("measuring window counted no clk_tl cycle");
      win_cycles = 1;
    end
    rx_pct = 100.0 * real'(win_rx_beats) / real'(win_cycles);
    tx_pct = 100.0 * real'(win_tx_beats) / real'(win_cycles);
    prefix = unaligned ? "unaligned_" : "";
    // The ctl_rx share that the limits hold comes from the unaligned run.
    if (unaligned) begin
      $display("FIGURE rx_beat_pct %0.2f", rx_pct);
      $display("FIGURE unaligned_rx_beat_pct %0.2f", rx_pct);
    end else begin
      $display("FIGURE aligned_rx_beat_pct %0.2f", rx_pct);
    end
    $display("FIGURE %stx_beat_pct %0.2f", prefix, tx_pct);
    if (win_reads > 0) begin
      $display("FIGURE %sread_rtt_ns %0.1f", prefix, real'(win_min_rtt) * period_ns);
    end
    $display("FIGURE %swindow_start_ns %0.1f", prefix, win_start_ns);
    $display("FIGURE %swindow_end_ns %0.1f", prefix, win_end_ns);
    drain(20000, "workload");
    note($sformatf("window of %0d cycles: %0d reads, %0d DMA reads and %0d DMA writes finished in the run",
                   win_cycles, win_reads, reads_done, writes_done));
    if (win_reads == 0) begin
      fail("no read completed in the measuring window");
    end
    if (real'(win_min_rtt) * period_ns < 500.0) begin
      fail("controller model gave a read less than 500 ns");
    end
    if (unaligned && rx_pct < 99.5) begin
      fail($sformatf("ctl_rx carries a beat in %0.2f%% of clk_tl cycles with unaligned 4 KB DMA reads and 4 KB DMA writes ahead of them on fab_s, below 99.5%% (specification, Throughput and ring: full rate for 4 KB DMA reads, aligned or not, at a 500 ns round trip)",
                     rx_pct));
    end
  endtask

  // Counts ctl_rx beats and fab_m beats over a window of clk_tl cycles.
  task automatic host_window(string name, int cycles, output real rx_pct, output real fm_pct);
    win_cycles = 0;
    win_rx_beats = 0;
    win_fm_cycles = 0;
    win_fm_ready = 0;
    win_fm_beats = 0;
    win_start = tl_cycle + 1;
    win_end = win_start + longint'(cycles);
    win_on = 1'b1;
    wait_until(win_end + 2);
    win_on = 1'b0;
    if (win_cycles == 0 || win_fm_ready == 0) begin
      fail($sformatf("%s: the window counted no cycle", name));
      rx_pct = 0.0;
      fm_pct = 0.0;
      return;
    end
    rx_pct = 100.0 * real'(win_rx_beats) / real'(win_cycles);
    fm_pct = 100.0 * real'(win_fm_beats) / real'(win_fm_ready);
    $display("FIGURE %s_rx_beat_pct %0.2f", name, rx_pct);
    $display("FIGURE %s_fab_m_beat_pct %0.2f", name, fm_pct);
  endtask

  // Longest wait, in clk_tl cycles from the end of its last completion, of a
  // read behind a stream of aligned host writes of len bytes. The receive
  // credits bound the words queued ahead of it (each write starts a word), and
  // two output registers, one host read and two clk_fab cycles to mark the
  // queue come on top, then the read's own read-out.
  function automatic int s3_bound(int len, bit ready75);
    int words;
    int beats;
    words = RX_CR_PH * ((len + 63) / 64);
    if (words > (RX_CR_PD + 3 * RX_CR_PH) / 4) begin
      words = (RX_CR_PD + 3 * RX_CR_PH) / 4;
    end
    beats = words + 5;
    if (ready75) begin
      beats = (4 * beats + 2) / 3;
    end
    return 2 * beats + 24;
  endfunction

  task automatic s3_stream(string what, int len, longint unsigned base, int ready_mode);
    fab_packet reads[$];
    read_cut c;
    longint worst;
    longint wait_cycles;
    int worst_index;
    fm_ready_mode = ready_mode;
    hs_base = base;
    hs_len = len;
    hs_on = 1'b1;
    ctl_rtt = 100;
    tl_wait(300);
    for (int i = 0; i < 8; i++) begin
      reads.push_back(dma_read(read_base + 64'h0200_0000 + longint'(i * 4096), 256));
      tl_wait(250);
    end
    tl_wait(600);
    hs_on = 1'b0;
    drain(20000, what);
    fm_ready_mode = 0;
    worst = 0;
    worst_index = 0;
    foreach (reads[i]) begin
      c = reads[i].cuts[0];
      if (!c.delivered || c.last_cpl_end < 0) begin
        fail($sformatf("S3, %s: read %0d never finished", what, i));
        continue;
      end
      wait_cycles = c.fabm_start - c.last_cpl_end;
      if (wait_cycles > worst) begin
        worst = wait_cycles;
        worst_index = i;
      end
    end
    note($sformatf("S3, %s: finished reads waited up to %0d cycles for fab_m", what, worst));
    if (worst > longint'(s3_bound(len, ready_mode == 4))) begin
      fail($sformatf("S3, %s: read %0d waited %0d cycles for fab_m after its last completion, more than the %0d that the host writes ahead of it take",
                     what, worst_index, worst, s3_bound(len, ready_mode == 4)));
    end
  endtask

  task automatic run_host_writes();
    real rx_pct;
    real fm_pct;
    real rx_slow;
    real fm_slow;
    ctl_rtt = 200;

    // 256-byte writes with fab_m always ready: ctl_rx at full rate
    hs_base = host_base64;
    hs_len = 256;
    hs_on = 1'b1;
    tl_wait(400);
    host_window("host", 4000, rx_pct, fm_pct);

    // fab_m ready three cycles in four: the fabric sets the rate, and a host
    // write word moves in every cycle that it is ready
    fm_ready_mode = 4;
    tl_wait(400);
    host_window("host_ready75", 4000, rx_slow, fm_slow);
    hs_on = 1'b0;
    drain(8000, "host write stream");
    fm_ready_mode = 0;
    if (rx_pct < 99.5) begin
      fail($sformatf("host writes below full rate: ctl_rx carries a beat in %0.2f%% of clk_tl cycles",
                     rx_pct));
    end
    // 99.5% of ctl_rx cycles carry 8 / 8.5 as many fab_m words
    if (fm_pct < 99.5 * 8.0 / 8.5) begin
      fail($sformatf("host writes at full rate fill only %0.2f%% of fab_m cycles", fm_pct));
    end
    if (win_fm_beats != win_fm_ready) begin
      fail($sformatf("host writes moved in %0d of the %0d fab_m cycles with fab_m_tready high, while more waited",
                     win_fm_beats, win_fm_ready));
    end

    // S3: host write streams that keep the host request queue full
    s3_stream("256-byte host writes, fab_m ready three cycles in four", 256, host_base64, 4);
    s3_stream("256-byte host writes, fab_m always ready", 256, host_base64, 0);
    s3_stream("4-byte host writes, fab_m always ready", 4, host_base, 0);

    host_write_mix(600);
  endtask

  // One-DW writes that start in slot 1, one for each word of the host write
  // queue and more, then writes of mixed sizes with both header sizes, packed
  // two to a beat where they fit, so that a write can start in slot 1 right
  // behind the end of another at any DW position of its 64-byte word.
  task automatic host_write_mix(int count);
    rx_item it;
    longint unsigned a;
    int len;
    ctl_rtt = 200;
    for (int i = 0; i < 24; i++) begin
      it = host_write_item(host_base + 64'h10_0000 + longint'(i * 64), 4, tl_cycle + 1);
      it.in_slot1 = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      while (host_waiting() >= 6) @(posedge clk_tl);
      a = ($urandom_range(1, 0) ? host_base : host_base64) + 64'h20_0000
          + longint'($urandom_range(20'hfffff, 0));
      case ($urandom_range(3, 0))
        0: len = $urandom_range(4 - int'(a[1:0]), 1);
        1: len = $urandom_range(16, 1);
        2: len = $urandom_range(80, 40);
        default: len = $urandom_range(256 - int'(a[1:0]), 1);
      endcase
      if (int'(a[11:0]) + len > 4096) begin
        len = 4096 - int'(a[11:0]);
      end
      it = host_write_item(a, len, tl_cycle + 1);
      it.in_slot1 = ($urandom_range(9, 0) == 0);
    end
    drain(8000, "host writes of mixed sizes");
  endtask

  task automatic run_review();
    fab_packet p;
    fab_packet q;
    int base_count;

    // R7: one read and one lost completion on an idle block
    ctl_rtt = 100;
    p = dma_read(read_base + 64'h1000, 64);
    drain(3000, "single read");
    $display("FIGURE cpl_to_fab_m_ns %0.1f",
             real'(p.cuts[0].fabm_start - p.cuts[0].last_cpl_end) * period_ns);
    $display("FIGURE mrd_to_fab_m_ns %0.1f",
             real'(p.cuts[0].fabm_start - p.cuts[0].mrd_cycle) * period_ns);
    set_timeout(2);
    tl_wait(50);
    p = dma_read(read_base + 64'h2000, 64, ACT_DROP);
    drain(3000, "lost completion on an idle block");
    p = dma_read(read_base + 64'h2400, 512, ACT_HALF);
    drain(3000, "half-completed read on an idle block");
    set_timeout(16'h0f42);

    // last beat of a burst and the read-out after it, with no further input
    for (int i = 0; i < 8; i++) begin
      p = dma_read(read_base + 64'h3000 + longint'(i * 256), 256);
    end
    drain(3000, "burst of eight reads");

    // R1: 256-byte reads at offsets 4 and 8, back to back
    ctl_rtt = 150;
    for (int i = 0; i < 64; i++) begin
      p = dma_read(read_base + 64'h10000 + longint'(i * 512) + ((i % 2 == 1) ? 8 : 4), 256, ACT_OK,
                   (i % 4 < 2) ? SPLIT_MAX : SPLIT_RCB);
    end
    drain(12000, "R1 unaligned 256-byte reads");

    // R2: NUM_TAGS short reads whose completions come back to back
    for (int size_sel = 0; size_sel < 2; size_sel++) begin
      for (int word = 0; word < 4; word++) begin
        ctl_hold = 1'b1;
        base_count = mrd_count;
        for (int i = 0; i < NUM_TAGS; i++) begin
          p = dma_read(read_base + 64'h20000 + longint'(i * 64 + word * 16),
                       (size_sel == 0) ? 4 : 16);
        end
        wait_mrds(base_count + NUM_TAGS, 300);
        note($sformatf("R2: %0d reads of %0d bytes outstanding at word %0d", mrd_count - base_count,
                       (size_sel == 0) ? 4 : 16, word));
        release_held();
        drain(12000, "R2 short reads");
      end
    end

    // R3: two completions of one tag in one beat, in either slot order
    ctl_rtt = 60;
    for (int v = 0; v < 2; v++) begin
      ctl_hold = 1'b1;
      p = dma_read(read_base + 64'h3c, 8, ACT_OK, SPLIT_RCB);
      q = dma_read(read_base + 64'h103c, 260, ACT_OK, SPLIT_FIRST_RCB);
      wait_mrds(mrd_count + 2, 200);
      tl_wait(70);
      if (v == 1) begin
        host_write_req(host_base + 64'h40, 4, tl_cycle + 1);
      end
      release_held();
      drain(3000, "R3 completions sharing a beat");
      p = dma_read(read_base + 64'h203c, 8, ACT_OK, SPLIT_RCB);
      drain(3000, "R3 8-byte read");
      p = dma_read(read_base + 64'h303c, 260, ACT_OK, SPLIT_FIRST_RCB);
      drain(3000, "R3 260-byte read");
    end

    // completions of many tags interleaved
    ctl_interleave = 1'b1;
    ctl_rtt = 200;
    for (int i = 0; i < 24; i++) begin
      p = dma_read(read_base + 64'h40000 + longint'(i * 1024) + longint'($urandom_range(3, 0) * 4),
                   $urandom_range(1024, 1), ACT_OK, SPLIT_RCB);
    end
    drain(8000, "interleaved completions");
    ctl_interleave = 1'b0;

    // Completions with idle ctl_rx cycles between their beats: a read ends
    // with the header of its last completion, and its read-out catches up
    // with the lines that are still being written.
    ctl_rtt = 100;
    rx_gap_pct = 75;
    for (int i = 0; i < 12; i++) begin
      p = dma_read(read_base + 64'h60000 + longint'(i * 1024) + ((i % 3 == 2) ? 64'h24 : 64'h0),
                   (i % 2 == 0) ? 512 : 320, ACT_OK, (i % 4 < 2) ? SPLIT_MAX : SPLIT_FIRST_RCB);
    end
    drain(12000, "completions with idle cycles inside them");
    rx_gap_pct = 0;

    // Completions of eight 16-byte reads in one macro's word, in reverse order,
    // so that the oldest read ends while its word waits behind seven others.
    // A filler read between rounds moves the lines against the queue's entries.
    ctl_rtt = 60;
    for (int word = 0; word < 4; word++) begin
      for (int round = 0; round < 4; round++) begin
        ctl_hold = 1'b1;
        base_count = mrd_count;
        for (int i = 0; i < 8; i++) begin
          p = dma_read(read_base + 64'h70000 + longint'(i * 64 + word * 16 + round * 4096), 16);
        end
        wait_mrds(base_count + 8, 300);
        rx_held.reverse();
        release_held();
        drain(3000, $sformatf("reversed completions on macro %0d, round %0d", word, round));
        p = dma_read(read_base + 64'h78000 + longint'(round * 64), 64);
        drain(2000, "filler read");
      end
    end

    for (int word = 0; word < 4; word++) begin
      ring_turn(word);
    end

    // T2 and T1
    review_t2(0, "ready always");
    review_t2(4, "ready three cycles of four");
    review_t1_cases();

    // reads that wait in the transmit assembler for ring lines
    writes_pass_waiting_read();
    reset_while_read_waits(0);
    reset_while_read_waits(1);
    reset_while_read_waits(2);
    fab_reset_while_read_waits(0);
    fab_reset_while_read_waits(1);
    fab_reset_while_read_waits(2);
    read_waits_past_timeout();
    cpl_for_waiting_read(1'b0);
    cpl_for_waiting_read(1'b1);

    // a DMA read behind DMA writes to its address
    read_behind_write(0);
    read_behind_write(1);
    read_behind_write(2);
  endtask

  // One turn of the ring in which macro `word` gets few words: a whole-line
  // read, 255 one-line reads of which six have a word in that macro, and a
  // last read that takes the first read's line again. The read before the
  // last is answered late, so that the last read waits in the ring, in
  // request order, after its words are written.
  task automatic ring_turn(int word);
    fab_packet p;
    longint unsigned a;
    int other;
    int placed;
    ctl_rtt = 60;
    a = read_base + 64'h0500_0000 + longint'(word) * 64'h10_0000;
    p = dma_read(a, 64);
    placed = 0;
    for (int i = 1; i < 256; i++) begin
      if (i % 40 == 0 && placed < 6) begin
        other = word;
        placed++;
      end else begin
        other = (word + 1 + i % 3) % 4;
      end
      p = dma_read(a + longint'(i) * 64 + longint'(16 * other), 4, ACT_OK, -1, (i == 255) ? 400 : 0);
    end
    p = dma_read(a + 64'h8000, 64);
    drain(8000, $sformatf("ring turn with six words in macro %0d", word));
  endtask

  int cut_next = 0;
  int t1_next = 0;

  // T2: a 256-byte host write is held on ctl_rx after `words` of its four
  // words, and rst_tl_n falls `delay` clk_tl cycles after its first beat has
  // moved on fab_m. The words delivered, one closing beat and the next host
  // write are checked beat by beat from the fab_m log.
  task automatic host_write_cut(int words, int delay, output int delivered);
    rx_item it;
    longint unsigned cut_addr;
    longint unsigned next_addr;
    logic [127:0] u0;
    logic [127:0] u;
    longint t0;
    int close;
    delivered = -1;
    fm_log_clear();
    fm_log_on = 1'b1;
    cut_addr = host_base64 + 64'h0300_0000 + longint'(cut_next) * 64'h1000;
    next_addr = cut_addr + 64'h800;
    cut_next++;
    it = host_write_item(cut_addr, 256, tl_cycle + 1);
    rx_stall_item = it;
    rx_stall_dw = 4 + 16 * words;
    rx_stall_on = 1'b1;
    t0 = tl_cycle;
    while (fm_log_user.size() == 0 && tl_cycle - t0 < 500) @(posedge clk_tl);
    if (fm_log_user.size() == 0) begin
      fail($sformatf("T2: host write to %h never reached fab_m", cut_addr));
    end
    tl_wait(delay);
    tl_rst_next = 1'b0;
    while (rst_tl_n) @(posedge clk_tl);
    rx_stall_on = 1'b0;
    tl_wait(32);
    tl_rst_next = 1'b1;
    while (!rst_tl_n) @(posedge clk_tl);
    wait_tl_up();
    cfg_settle();
    void'(host_write_item(next_addr, 256, tl_cycle + 1));
    drain(4000, "T2 host write after the cut");
    fm_log_on = 1'b0;

    // words of the cut write, then its closing beat
    close = 0;
    while (close < fm_log_user.size() && !fm_log_last[close]) begin
      close++;
    end
    if (close >= fm_log_user.size()) begin
      fail($sformatf("T2: host write to %h (%0d words in, reset %0d cycles after its first beat) never closed on fab_m",
                     cut_addr, words, delay));
      return;
    end
    delivered = close;
    u0 = fm_log_user[0];
    for (int i = 0; i <= close; i++) begin
      u = fm_log_user[i];
      if (u[1:0] != KIND_HOST_WRITE || u[95:32] != cut_addr || u[28:16] != 13'd256) begin
        fail($sformatf("T2: beat %0d on fab_m has tuser %h, expected the host write to %h", i, u,
                       cut_addr));
      end
    end
    if (close < 1 || close > words) begin
      fail($sformatf("T2: host write to %h closed after %0d words, with %0d words sent on ctl_rx",
                     cut_addr, close, words));
    end
    u = fm_log_user[close];
    if (u[31:29] != ST_RESET || fm_log_keep[close] != 64'h0) begin
      fail($sformatf("T2: host write to %h closed with status %0d and tkeep %h, expected status 5 and tkeep zero",
                     cut_addr, u[31:29], fm_log_keep[close]));
    end
    if (u[127:32] != u0[127:32] || u[28:0] != u0[28:0]) begin
      fail($sformatf("T2: closing beat tuser %h is not the packet's tuser %h", u, u0));
    end

    // the next host write, whole and on its own
    if (fm_log_user.size() != close + 5) begin
      fail($sformatf("T2: %0d beats on fab_m after the closing beat, expected the 4 of the next host write",
                     fm_log_user.size() - close - 1));
    end
    for (int i = close + 1; i < fm_log_user.size(); i++) begin
      u = fm_log_user[i];
      if (u[1:0] != KIND_HOST_WRITE || u[95:32] != next_addr) begin
        fail($sformatf("T2: beat %0d after the closing beat has tuser %h, expected the host write to %h",
                       i - close, u, next_addr));
      end
      if (fm_log_last[i] != (i == fm_log_user.size() - 1)) begin
        fail($sformatf("T2: tlast %0d on beat %0d of the host write after the cut", fm_log_last[i],
                       i - close));
      end
      if (fm_log_last[i] && u[31:29] != 3'd0) begin
        fail($sformatf("T2: host write after the cut ends with status %0d", u[31:29]));
      end
    end
  endtask

  task automatic review_t2(int ready_mode, string what);
    int errors_before;
    int delivered;
    int fewest;
    int most;
    int cuts;
    errors_before = error_count;
    fm_ready_mode = ready_mode;
    fewest = 99;
    most = -1;
    cuts = 0;
    for (int words = 1; words <= 3; words++) begin
      for (int delay = 0; delay <= 8; delay += 4) begin
        host_write_cut(words, delay, delivered);
        if (delivered >= 0) begin
          cuts++;
          fewest = (delivered < fewest) ? delivered : fewest;
          most = (delivered > most) ? delivered : most;
        end
      end
    end
    fm_ready_mode = 0;
    check_counters("after the host writes cut by rst_tl_n");
    $display("CASE T2 host write cut by rst_tl_n, fab_m %s: %0d of 9 cuts closed, %0d to %0d words before the closing beat: %s",
             what, cuts, fewest, most, (error_count == errors_before) ? "PASS" : "FAIL");
  endtask

  // T1: fab_m is stalled with the two words of host write W0 in its output
  // registers while W1, a host read with credit and W2 to W4 arrive. fab_m
  // then moves until W2 has started, so that the read has waited at the
  // boundary after W1 while W2 went, and the host write queue is marked
  // behind W4 for it. With fab_m stalled again W5 arrives, and right behind
  // it the last completion of DMA read R, which is then ready long before
  // fab_m resumes in `resume_mode`. The read must go between W4 and W5, and
  // W5 must leave before R. With read_first clear the host read arrives
  // after W4 instead, and only the order of W5 and R is checked.
  task automatic review_t1(int resume_mode, int latency, bit read_first);
    bit sending;
    fab_packet r;
    host_read h;
    host_write w[6];
    rx_item it;
    longint unsigned base;
    longint t0;
    longint w2_start;
    longint resume_cycle;
    int start_w5;
    int start_r;
    int start_h;
    int w4_last;
    int errors_before;
    string where;
    string pace;
    string verdict;
    logic [127:0] u;
    errors_before = error_count;
    base = host_base64 + 64'h0400_0000 + longint'(t1_next) * 64'h1_0000;
    fm_log_clear();
    fm_log_on = 1'b1;

    // R's completion parked
    ctl_rtt = 60;
    ctl_hold = 1'b1;
    r = dma_read(read_base + 64'h0700_0000 + longint'(t1_next) * 64'h1000, 64);
    t1_next++;
    t0 = tl_cycle;
    while (rx_held.size() == 0 && tl_cycle - t0 < 1000) @(posedge clk_tl);

    // W0 stalled on fab_m, W1 to W4 and the host read behind it
    fm_ready_mode = 3;
    it = host_write_item(base, 128, tl_cycle + 1);
    w[0] = it.hw;
    t0 = tl_cycle;
    while (!fab_m_tvalid && tl_cycle - t0 < 500) @(posedge clk_tl);
    for (int i = 1; i <= 4; i++) begin
      it = host_write_item(base + longint'(i) * 64'h100, 128, tl_cycle + 1);
      w[i] = it.hw;
      if (i == 1 && read_first) begin
        h = host_read_req(base + 64'h800, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
      end
    end
    if (!read_first) begin
      h = host_read_req(base + 64'h800, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    end
    tl_wait(80);
    sending = (rx_cur != null);
    if (rx_q.size() > 0 || sending || !fab_m_tvalid) begin
      fail("T1: W1 to W4 and the host read did not all arrive while W0 waited on fab_m");
    end

    // W0 and W1 leave and W2 starts, then fab_m stops again
    fm_ready_mode = 5;
    t0 = tl_cycle;
    while (fm_log_user.size() < 5 && tl_cycle - t0 < 200) @(posedge clk_tl);
    fm_ready_mode = 3;
    tl_wait(4);
    if (fm_log_user.size() < 5 || fm_log_user.size() > 8) begin
      fail($sformatf("T1: fab_m stopped after %0d beats, not inside W2 or W3", fm_log_user.size()));
    end
    w2_start = fm_log_cycle[4];

    // W5, R's last completion, and R ready while fab_m waits
    it = host_write_item(base + 64'h600, 16, tl_cycle + 1);
    w[5] = it.hw;
    release_held();
    tl_wait(latency + 30);
    fm_ready_mode = resume_mode;
    resume_cycle = tl_cycle;
    drain(4000, "T1 sequence");
    fm_ready_mode = 0;
    fm_log_on = 1'b0;

    // packet order on fab_m
    start_w5 = -1;
    start_r = -1;
    start_h = -1;
    w4_last = -1;
    for (int i = 0; i < fm_log_user.size(); i++) begin
      u = fm_log_user[i];
      if (u[1:0] == KIND_HOST_WRITE && u[95:32] == w[4].addr && fm_log_last[i]) begin
        w4_last = i;
      end
      if (i > 0 && !fm_log_last[i - 1]) begin
        continue;
      end
      if (u[1:0] == KIND_HOST_WRITE && u[95:32] == w[5].addr) begin
        start_w5 = i;
      end else if (u[1:0] == KIND_READ_DATA && u[15:8] == 8'(r.xfer)) begin
        start_r = i;
      end else if (u[1:0] == KIND_HOST_READ && u[95:32] == h.addr) begin
        start_h = i;
      end
    end
    if (start_w5 < 0 || start_r < 0 || start_h < 0 || w4_last < 0) begin
      fail($sformatf("T1: packets missing from fab_m (W5 at beat %0d, R at %0d, host read at %0d, W4 ended at %0d)",
                     start_w5, start_r, start_h, w4_last));
      return;
    end
    if (start_r < start_w5) begin
      fail($sformatf("T1: read R left fab_m at beat %0d, before W5 at beat %0d", start_r, start_w5));
    end

    // the case is reached only if W5 came after W2 had started and R was
    // ready before fab_m resumed
    if (w[5].rx_cycle <= w2_start || w[5].rxseq > r.cuts[0].last_cpl_rxseq) begin
      fail($sformatf("T1 not reached: W5 started on ctl_rx in cycle %0d, W2 on fab_m in cycle %0d, W5 order %0d against R's last completion %0d",
                     w[5].rx_cycle, w2_start, w[5].rxseq, r.cuts[0].last_cpl_rxseq));
    end
    if (r.cuts[0].last_cpl_end + longint'(latency) > resume_cycle) begin
      fail($sformatf("T1 not reached: R's last completion ended in cycle %0d, less than %0d cycles before fab_m resumed in cycle %0d",
                     r.cuts[0].last_cpl_end, latency, resume_cycle));
    end
    if (read_first && (start_h != w4_last + 1 || start_w5 < start_h)) begin
      fail($sformatf("T1: the host read left fab_m at beat %0d, not between W4 (last beat %0d) and W5 (beat %0d), although W5 arrived behind the mark placed for it",
                     start_h, w4_last, start_w5));
    end
    where = read_first ? "between W1 and W2" : "after W4";
    pace = (resume_mode == 0) ? "always ready" : "every other cycle";
    verdict = (error_count == errors_before) ? "PASS" : "FAIL";
    $display("CASE T1 host read %s, fab_m resumed %s, fab_m order W4 to beat %0d, host read %0d, W5 %0d, R %0d: %s",
             where, pace, w4_last, start_h, start_w5, start_r, verdict);
  endtask

  task automatic review_t1_cases();
    fab_packet p;
    int latency;
    ctl_rtt = 60;
    p = dma_read(read_base + 64'h06ff_f000, 64);
    drain(2000, "T1 read latency");
    latency = int'(p.cuts[0].fabm_start - p.cuts[0].last_cpl_end);
    for (int resume = 0; resume <= 5; resume += 5) begin
      review_t1(resume, latency, 1'b1);
      review_t1(resume, latency, 1'b0);
    end
  endtask

  // READ QUEUE CASES
  // Four 4 KB commands give 32 reads of 512 bytes, which hold all 256 ring
  // lines, so that one more read waits in the transmit assembler.

  task automatic fill_ring(longint unsigned base, int action, ref fab_packet fill[$]);
    fill.delete();
    for (int i = 0; i < 4; i++) begin
      fill.push_back(dma_read(base + longint'(i) * 64'h1000, 4096, action));
    end
  endtask

  // The read's command credit returns once the read has been granted into
  // the read queue, where its MRd must wait.
  task automatic wait_read_queued(fab_packet w, string what);
    longint t0;
    t0 = tl_cycle;
    while ((w.cuts[0].fab_seq <= 0 || fs_credits != NP_CMD_DEPTH) && !w.cuts[0].mrd_seen
           && tl_cycle - t0 < 400) @(posedge clk_tl);
    if (w.cuts[0].mrd_seen) begin
      fail($sformatf("%s: the MRd of the 33rd read left while 32 reads held all 256 ring lines", what));
    end else if (fs_credits != NP_CMD_DEPTH) begin
      fail($sformatf("%s: %0d of %0d read command credits back 400 cycles after the 33rd command, so its read was not granted into the read queue",
                     what, fs_credits, NP_CMD_DEPTH));
    end
  endtask

  function automatic int delivered_count(fab_packet fill[$]);
    int n;
    n = 0;
    foreach (fill[i]) begin
      foreach (fill[i].cuts[k]) begin
        n += int'(fill[i].cuts[k].delivered);
      end
    end
    return n;
  endfunction

  function automatic string verdict(int errors_before);
    return (error_count == errors_before) ? "PASS" : "FAIL";
  endfunction

  // The 32 reads get no completion and free their lines only at their
  // time-outs. The non-posted credits are used up beforehand, so that the
  // first of them is placed only after the 33rd command has been taken, and
  // the 33rd read then waits longer than the time-out period. It is granted
  // about 100 cycles after the first placement and answered 440 cycles after
  // its MRd, inside the time-out period counted from its placement but past
  // the latest time-out counted from its grant.
  task automatic read_waits_past_timeout();
    fab_packet fill[$];
    fab_packet w;
    read_cut c;
    longint t0;
    longint command_cycle;
    longint first_mrd;
    longint first_status;
    longint period;
    int held;
    int base;
    int errors_before;
    errors_before = error_count;
    ctl_rtt = 100;
    set_timeout(2);
    period = 2 * 256;

    // non-posted credits used up
    withhold_np = 1'b1;
    tl_wait(2);
    held = g_nph - u_nph;
    base = mrd_count;
    for (int i = 0; i < held; i++) begin
      void'(dma_read(read_base + 64'h0800_0000 + longint'(i * 64), 64));
    end
    wait_mrds(base + held, 300);
    drain(3000, "reads that use the non-posted credits");
    if (g_nph != u_nph) begin
      fail($sformatf("read waits past the time-out: the bridge still holds %0d non-posted credits",
                     g_nph - u_nph));
    end

    // ring filled, then the 33rd read
    base = mrd_count;
    fill_ring(read_base + 64'h0900_0000, ACT_DROP, fill);
    w = dma_read(read_base + 64'h0904_0000, 512, ACT_OK, -1, 440);
    t0 = tl_cycle;
    while (w.cuts[0].fab_seq <= 0 && tl_cycle - t0 < 500) @(posedge clk_tl);
    command_cycle = tl_cycle;
    tl_wait(10);
    withhold_np = 1'b0;
    wait_mrds(base + 32, 400);
    if (mrd_count - base != 32) begin
      fail($sformatf("read waits past the time-out: %0d of the 32 reads that fill the ring went out",
                     mrd_count - base));
    end
    wait_read_queued(w, "read waits past the time-out");
    first_mrd = fill[0].cuts[0].mrd_cycle;

    t0 = tl_cycle;
    while (!w.cuts[0].mrd_seen && tl_cycle - t0 < 4 * period) @(posedge clk_tl);
    drain(4000, "read that waited past the time-out");

    // order of the MRd against the time-outs
    first_status = 64'h7fff_ffff;
    foreach (fill[i]) begin
      foreach (fill[i].cuts[k]) begin
        c = fill[i].cuts[k];
        if (c.delivered && c.fabm_start < first_status) begin
          first_status = c.fabm_start;
        end
      end
    end
    if (delivered_count(fill) != 32) begin
      fail($sformatf("read waits past the time-out: %0d of the 32 older reads ended on fab_m",
                     delivered_count(fill)));
    end
    if (!w.cuts[0].mrd_seen || !w.cuts[0].delivered) begin
      fail("read waits past the time-out: the waiting read never went out or never ended on fab_m");
    end else begin
      // The MRd may reach ctl_tx a few cycles before the status that freed
      // its lines reaches fab_m, so the second check allows 16 cycles.
      if (w.cuts[0].mrd_cycle - first_mrd <= period) begin
        fail($sformatf("read waits past the time-out: its MRd left %0d cycles after the first older MRd, before any older read could time out",
                       w.cuts[0].mrd_cycle - first_mrd));
      end
      if (w.cuts[0].mrd_cycle < first_status - 16) begin
        fail($sformatf("read waits past the time-out: its MRd left in cycle %0d, ahead of the first time-out status on fab_m in cycle %0d",
                       w.cuts[0].mrd_cycle, first_status));
      end
      if (w.cuts[0].mrd_cycle - command_cycle <= period) begin
        fail($sformatf("read waits past the time-out not reached: the read waited %0d cycles from its command, not more than the time-out period of %0d",
                       w.cuts[0].mrd_cycle - command_cycle, period));
      end
    end
    check_counters("after the read that waited past the time-out");
    $display("CASE read waits past the time-out: checked that with 32 reads without completions on all 256 ring lines the 33rd is granted and its MRd waits for the time-outs (it waited %0d cycles from its command against a time-out period of %0d, its MRd left %0d cycles after the first older MRd and %0d cycles from the first time-out status on fab_m), that the %0d older reads ended with the time-out status, and that the waiting read, answered 440 cycles after its MRd, ended with its data and status 0 (status %0d seen): %s",
             w.cuts[0].mrd_cycle - command_cycle, period, w.cuts[0].mrd_cycle - first_mrd,
             w.cuts[0].mrd_cycle - first_status, delivered_count(fill), w.cuts[0].got_status,
             verdict(errors_before));

    // quarantine of the timed-out tags at the short time-out
    tl_wait(3 * int'(period) + 100);
    set_timeout(16'h0f42);
  endtask

  // A DMA write behind the waiting read on fab_s, then the fabric's answer
  // to a host read behind the write.
  task automatic writes_pass_waiting_read();
    fab_packet fill[$];
    fab_packet w;
    fab_packet d;
    host_read h;
    longint t0;
    longint passed_cycle;
    int writes_before;
    int base;
    int errors_before;
    errors_before = error_count;
    ctl_rtt = 100;
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0a00_0000, ACT_OK, fill);
    wait_mrds(base + 32, 400);
    w = dma_read(read_base + 64'h0a04_0000, 512);
    wait_read_queued(w, "writes pass a waiting read");

    writes_before = writes_done;
    d = dma_write_req(write_base + 64'h0a00_0024, 300);
    h = host_read_req(host_base + 64'h0a000, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    h.answer_delay = 40;
    t0 = tl_cycle;
    while ((writes_done == writes_before || h.done_bytes < h.len) && !w.cuts[0].mrd_seen
           && tl_cycle - t0 < 1500) @(posedge clk_tl);
    passed_cycle = tl_cycle;
    if (w.cuts[0].mrd_seen) begin
      fail("writes pass a waiting read: the read's MRd left while its lines were held");
    end else if (writes_done == writes_before || h.done_bytes < h.len) begin
      fail($sformatf("writes pass a waiting read: after 1500 cycles the DMA write is %0s and the host read completion %0s, behind a read that waits for ring lines",
                     (writes_done == writes_before) ? "not out" : "out",
                     (h.done_bytes < h.len) ? "not out" : "out"));
    end
    if (d.wr.fab_seq <= w.cuts[0].fab_seq || h.cpl_seq <= d.wr.fab_seq) begin
      fail($sformatf("writes pass a waiting read not reached: fab_s order read %0d, write %0d, completion %0d",
                     w.cuts[0].fab_seq, d.wr.fab_seq, h.cpl_seq));
    end

    release_held();
    drain(6000, "read after the write and completion that passed it");
    if (!w.cuts[0].delivered || delivered_count(fill) != 32) begin
      fail("writes pass a waiting read: the reads did not all end on fab_m");
    end
    $display("CASE writes pass a waiting read: checked that with 32 reads on all 256 ring lines and the 33rd granted and waiting, a 300-byte DMA write and then a host read completion, both behind it on fab_s, went out on ctl_tx in that order with their data (by cycle %0d), and that the read's MRd followed once lines were free (cycle %0d) and the read ended with its data and status 0 (status %0d seen): %s",
             passed_cycle, w.cuts[0].mrd_cycle, w.cuts[0].got_status, verdict(errors_before));
  endtask

  // rst_tl_n while the 33rd read waits with all lines held (mode 0), in the
  // cycle in which its MRd is placed on the lines of the oldest read (mode 2),
  // or once that MRd is on ctl_tx (mode 1). Mode 1 measures the cycles from
  // the oldest read's answer to the MRd, which mode 2 then uses. No read from
  // before the reset may show later, save the oldest in modes 1 and 2, and
  // the ring must then take exactly 256 lines of new reads.
  longint placed_delay = 0;

  task automatic reset_while_read_waits(int mode);
    fab_packet fill[$];
    fab_packet fresh[$];
    fab_packet w;
    fab_packet x;
    read_cut r1;
    read_cut c;
    rx_item items[$];
    logic [127:0] u;
    longint t0;
    longint released;
    longint unsigned offset;
    int old_xfer[$];
    int base;
    int mrds_at_reset;
    int errors_before;
    int leaked;
    bit low_seen;
    bit is_old;
    string what;
    string oldest;
    errors_before = error_count;
    case (mode)
      1: what = "reset while a read waits, once its MRd is on ctl_tx";
      2: what = "reset while a read waits, as its MRd is placed";
      default: what = "reset while a read waits in the read queue";
    endcase
    offset = longint'(mode) * 64'h10_0000;
    ctl_rtt = 100;
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0b00_0000 + offset, ACT_OK, fill);
    wait_mrds(base + 32, 400);
    w = dma_read(read_base + 64'h0b08_0000 + offset, 512);
    wait_read_queued(w, what);
    foreach (fill[i]) begin
      old_xfer.push_back(fill[i].xfer);
    end
    old_xfer.push_back(w.xfer);
    r1 = fill[0].cuts[0];
    fm_log_clear();
    fm_log_on = 1'b1;

    // oldest read answered alone, at a clk_fab edge
    if (mode > 0) begin
      @(posedge clk_fab);
      items.delete();
      for (int i = rx_held.size() - 1; i >= 0; i--) begin
        if (rx_held[i].cut == r1) begin
          items.push_front(rx_held[i]);
          rx_held.delete(i);
        end
      end
      released = tl_cycle;
      foreach (items[i]) begin
        items[i].ready = released + 1;
        rx_push(items[i]);
      end
      if (mode == 2) begin
        // three cycles from placement to the ctl_tx port register
        wait_until(released + placed_delay - 3);
      end else begin
        t0 = tl_cycle;
        while (!w.cuts[0].mrd_seen && tl_cycle - t0 < 1000) @(posedge clk_tl);
        if (!w.cuts[0].mrd_seen) begin
          fail($sformatf("%s: the MRd never left after the oldest read was answered", what));
        end
        placed_delay = w.cuts[0].mrd_cycle - released;
      end
    end else begin
      tl_wait(20);
    end

    // rst_tl_n
    tl_rst_next = 1'b0;
    while (rst_tl_n) @(posedge clk_tl);
    mrds_at_reset = mrd_count;
    for (int i = fabm_expect.size() - 1; i >= 0; i--) begin
      c = fabm_expect[i];
      if (c != r1 || mode == 0) begin
        fabm_expect.delete(i);
      end
    end
    low_seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge clk_tl);
      low_seen |= !fab_tl_active;
    end
    tl_rst_next = 1'b1;
    while (!rst_tl_n) @(posedge clk_tl);
    if (!low_seen) begin
      fail($sformatf("%s: fab_tl_active stayed high through rst_tl_n", what));
    end
    wait_tl_up();
    cfg_settle();
    if (mrd_count != mrds_at_reset) begin
      fail($sformatf("%s: %0d MRds after the reset before any new read", what,
                     mrd_count - mrds_at_reset));
    end

    // whole ring for new reads, 32 going and the 33rd waiting
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0c00_0000 + offset, ACT_OK, fresh);
    x = dma_read(read_base + 64'h0c08_0000 + offset, 512);
    wait_mrds(base + 32, 400);
    tl_wait(100);
    if (mrd_count - base != 32 || x.cuts[0].mrd_seen) begin
      fail($sformatf("%s: after the reset %0d MRds went out for 33 reads of 512 bytes, expected 32 with the 33rd waiting",
                     what, mrd_count - base));
    end
    release_held();
    drain(6000, $sformatf("%s, reads after the reset", what));
    fm_log_on = 1'b0;
    if (mrd_count - base != 33 || !x.cuts[0].delivered || delivered_count(fresh) != 32) begin
      fail($sformatf("%s: %0d MRds and %0d of 33 reads ended after the reset", what, mrd_count - base,
                     delivered_count(fresh) + int'(x.cuts[0].delivered)));
    end

    // fab_m packets of reads from before the reset
    leaked = 0;
    oldest = (mode == 0) ? "not answered" : "absent";
    for (int i = 0; i < fm_log_user.size(); i++) begin
      u = fm_log_user[i];
      if (u[1:0] != KIND_READ_DATA) begin
        continue;
      end
      is_old = 1'b0;
      foreach (old_xfer[k]) begin
        is_old |= (int'(u[15:8]) == old_xfer[k]);
      end
      if (!is_old) begin
        continue;
      end
      if (mode > 0 && int'(u[15:8]) == r1.xfer && int'(u[43:32]) == r1.offset) begin
        if (fm_log_last[i]) begin
          oldest = (u[31:29] == ST_RESET) ? "closed with status 5"
                                          : $sformatf("whole with status %0d", u[31:29]);
        end
        continue;
      end
      leaked++;
      if (leaked == 1) begin
        fail($sformatf("%s: fab_m beat in cycle %0d for xfer %0d offset %0d, a read from before the reset",
                       what, fm_log_cycle[i], u[15:8], u[43:32]));
      end
    end
    check_counters($sformatf("after %s", what));
    $display("CASE %s: checked that fab_tl_active fell, that no MRd and no fab_m beat of the 33 reads from before the reset came after it (the oldest read's packet %s%s), and that 32 new reads of 512 bytes then went out while the 33rd waited, all 33 ending with their data: %s",
             what, oldest,
             (mode == 2) ? $sformatf(", rst_tl_n fell %0d cycles after the answer, against %0d cycles to the MRd on ctl_tx without the reset, and the MRd %0s",
                                     placed_delay - 3, placed_delay,
                                     w.cuts[0].mrd_seen ? "reached ctl_tx" : "never reached ctl_tx") : "",
             verdict(errors_before));
  endtask

  // rst_fab_n while the 33rd read waits in the read queue with all lines held
  // (mode 0), just after its MRd has been placed (mode 1), or so that the
  // clk_tl copy of the reset enters in the cycle in which the MRd is placed
  // (mode 2). In modes 1 and 2 the oldest read is answered alone with CA. Its
  // status takes a line slot at a clk_fab edge and its other seven lines are
  // freed one a cycle, so the MRd is placed in a cycle that closes on a
  // clk_fab edge, as the first cycle of the clk_tl copy of the reset does.
  // After the lines of a read with data the MRd is placed a cycle off that
  // phase, where the reset can never enter.
  //
  // The bench sees both cycles at the ports. The MRd's first beat is sampled
  // on ctl_tx MRD_PORT_CYCLES after its placement, and the clk_tl copy of
  // the clk_fab reset enters one clk_tl cycle before fab_tl_active falls,
  // because both are single flops behind the synchronized reset. Mode 1
  // measures the MRd's delay from the answer and the reset's delay from the
  // pin, and mode 2 lowers the pin by both and requires that the two cycles
  // coincide. Every read granted before the reset is discarded at read-out,
  // the waiting one included, and the ring must then take exactly 256 lines
  // of new reads.
  localparam int MRD_PORT_CYCLES = 3;

  longint fab_mrd_delay = 0;             // answer of the oldest read to the MRd on ctl_tx
  longint fab_reset_delay = 0;           // pin edge to the clk_tl copy of the clk_fab reset

  task automatic fab_reset_while_read_waits(int mode);
    fab_packet fill[$];
    fab_packet fresh[$];
    fab_packet w;
    fab_packet x;
    read_cut r1;
    rx_item items[$];
    logic [127:0] u;
    longint t0;
    longint released;
    longint pin_cycle;
    longint reset_fall;
    longint reset_rise;
    longint fall_seen;
    longint reset_cycle;
    longint placed_cycle;
    longint unsigned offset;
    int old_xfer[$];
    int base;
    int errors_before;
    int leaked;
    int early_beats;
    int old_delivered;
    bit low_seen;
    bit is_old;
    bit early_mrd;
    string what;
    string placed;
    string timing;
    errors_before = error_count;
    case (mode)
      1: what = "rst_fab_n while a read waits, just after its MRd is placed";
      2: what = "rst_fab_n while a read waits, entering clk_tl in the cycle its MRd is placed";
      default: what = "rst_fab_n while a read waits in the read queue";
    endcase
    offset = longint'(mode) * 64'h10_0000;
    ctl_rtt = 100;
    ctl_hold = 1'b1;
    base = mrd_count;
    if (mode == 0) begin
      fill_ring(read_base + 64'h0d00_0000 + offset, ACT_OK, fill);
    end else begin
      // oldest read of 512 bytes answered with CA, then 31 more
      fill.delete();
      fill.push_back(dma_read(read_base + 64'h0d00_0000 + offset, 512, ACT_CA));
      for (int i = 0; i < 4; i++) begin
        fill.push_back(dma_read(read_base + 64'h0d00_0200 + offset + longint'(i) * 64'h1000,
                                (i < 3) ? 4096 : 3584));
      end
    end
    wait_mrds(base + 32, 400);
    w = dma_read(read_base + 64'h0d08_0000 + offset, 512);
    wait_read_queued(w, what);
    foreach (fill[i]) begin
      old_xfer.push_back(fill[i].xfer);
    end
    old_xfer.push_back(w.xfer);
    r1 = fill[0].cuts[0];
    fm_log_clear();
    fm_log_on = 1'b1;

    // oldest read answered alone, at a clk_fab edge
    released = 0;
    if (mode > 0) begin
      @(posedge clk_fab);
      #(tl_skew / 2.0);
      items.delete();
      for (int i = rx_held.size() - 1; i >= 0; i--) begin
        if (rx_held[i].cut == r1) begin
          items.push_front(rx_held[i]);
          rx_held.delete(i);
        end
      end
      released = tl_cycle;
      foreach (items[i]) begin
        items[i].ready = released + 1;
        rx_push(items[i]);
      end
    end

    // The pin is lowered just after a clk_fab edge, ahead of the bench's own
    // drive, so that it falls in the cycle that this edge starts.
    case (mode)
      1: begin
        t0 = tl_cycle;
        while (!w.cuts[0].mrd_seen && tl_cycle - t0 < 1000) @(posedge clk_tl);
        if (!w.cuts[0].mrd_seen) begin
          fail($sformatf("%s: the MRd never left after the oldest read was answered", what));
        end
        fab_mrd_delay = w.cuts[0].mrd_cycle - released;
        @(posedge clk_fab);
        #(tl_skew / 2.0);
      end
      2: begin
        if (fab_mrd_delay <= 0 || fab_reset_delay <= 0) begin
          fail($sformatf("bench: %s needs the delays that the case just after the placement measures", what));
        end
        t0 = released + fab_mrd_delay - longint'(MRD_PORT_CYCLES) - fab_reset_delay;
        wait_until(t0 - 4);
        do begin
          @(posedge clk_fab);
          #(tl_skew / 2.0);
        end while (tl_cycle < t0);
        if (tl_cycle != t0) begin
          fail($sformatf("bench: %s: the pin can fall only in cycle %0d, not %0d, because the placement is off the clk_fab phase",
                         what, tl_cycle, t0));
        end
      end
      default: begin
        tl_wait(20);
        @(posedge clk_fab);
        #(tl_skew / 2.0);
      end
    endcase
    early_mrd = w.cuts[0].mrd_seen;
    pin_cycle = tl_cycle;
    fab_rst_next = 1'b0;

    // rst_fab_n at its minimum length, and the cycle in which fab_tl_active falls
    fall_seen = 0;
    while (fall_seen == 0 && tl_cycle - pin_cycle < 20) begin
      @(posedge clk_tl);
      #(tl_skew / 2.0);
      if (!fab_tl_active) begin
        fall_seen = tl_cycle;
      end
    end
    reset_cycle = fall_seen - 1;
    if (fall_seen == 0) begin
      fail($sformatf("%s: fab_tl_active stayed high for 20 cycles after the pin fell", what));
    end
    while (rst_fab_n) @(posedge clk_fab);
    reset_fall = tl_cycle;
    low_seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      @(posedge clk_fab);
      low_seen |= !fab_tl_active;
    end
    fab_rst_next = 1'b1;
    while (!rst_fab_n) @(posedge clk_fab);
    reset_rise = tl_cycle;
    if (!low_seen) begin
      fail($sformatf("%s: fab_tl_active stayed high through rst_fab_n", what));
    end
    if (mode == 0 && w.cuts[0].mrd_seen) begin
      fail($sformatf("%s: the waiting MRd left during rst_fab_n while all 256 ring lines were held",
                     what));
    end
    wait_tl_up();

    // held completions released, the waiting MRd goes out once lines are free
    release_held();
    t0 = tl_cycle;
    while (!w.cuts[0].mrd_seen && tl_cycle - t0 < 3000) @(posedge clk_tl);
    if (!w.cuts[0].mrd_seen) begin
      fail($sformatf("%s: the waiting MRd never reached ctl_tx after the held completions freed the ring",
                     what));
    end
    placed_cycle = w.cuts[0].mrd_cycle - MRD_PORT_CYCLES;
    if (mode == 1) begin
      fab_reset_delay = reset_cycle - pin_cycle;
      if (reset_cycle <= placed_cycle) begin
        fail($sformatf("%s: the clk_fab reset entered clk_tl in cycle %0d, not after the placement in cycle %0d",
                       what, reset_cycle, placed_cycle));
      end
    end
    if (mode == 2 && reset_cycle != placed_cycle) begin
      fail($sformatf("%s: the clk_fab reset entered clk_tl in cycle %0d (fab_tl_active fell in %0d) and the MRd was placed in cycle %0d (on ctl_tx in %0d), %0d apart",
                     what, reset_cycle, fall_seen, placed_cycle, w.cuts[0].mrd_cycle,
                     placed_cycle - reset_cycle));
    end
    drain(8000, $sformatf("%s, reads from before the reset", what));
    fm_log_on = 1'b0;

    // No fab_m beat of a read granted before the reset, except the oldest
    // read's status, which may leave before the clk_fab side enters reset.
    leaked = 0;
    early_beats = 0;
    for (int i = 0; i < fm_log_user.size(); i++) begin
      u = fm_log_user[i];
      if (u[1:0] != KIND_READ_DATA) begin
        continue;
      end
      is_old = 1'b0;
      foreach (old_xfer[k]) begin
        is_old |= (int'(u[15:8]) == old_xfer[k]);
      end
      if (!is_old) begin
        continue;
      end
      if (mode > 0 && int'(u[15:8]) == r1.xfer && int'(u[43:32]) == r1.offset
          && fm_log_cycle[i] < fall_seen) begin
        early_beats++;
        continue;
      end
      leaked++;
      if (leaked == 1) begin
        fail($sformatf("%s: fab_m beat in cycle %0d for xfer %0d offset %0d, a read granted before rst_fab_n",
                       what, fm_log_cycle[i], u[15:8], u[43:32]));
      end
    end
    old_delivered = delivered_count(fill) + int'(w.cuts[0].delivered);
    if (mode > 0 && r1.delivered && early_beats > 0) begin
      old_delivered--;
    end
    if (old_delivered != 0) begin
      fail($sformatf("%s: %0d of the 33 reads granted before rst_fab_n ended on fab_m", what,
                     old_delivered));
    end

    // whole ring for new reads, 32 going and the 33rd waiting
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0e00_0000 + offset, ACT_OK, fresh);
    x = dma_read(read_base + 64'h0e08_0000 + offset, 512);
    wait_mrds(base + 32, 400);
    tl_wait(100);
    if (mrd_count - base != 32 || x.cuts[0].mrd_seen) begin
      fail($sformatf("%s: after the reset %0d MRds went out for 33 reads of 512 bytes, expected 32 with the 33rd waiting",
                     what, mrd_count - base));
    end
    release_held();
    drain(6000, $sformatf("%s, reads after the reset", what));
    if (mrd_count - base != 33 || !x.cuts[0].delivered || delivered_count(fresh) != 32) begin
      fail($sformatf("%s: %0d MRds and %0d of 33 reads ended after the reset", what, mrd_count - base,
                     delivered_count(fresh) + int'(x.cuts[0].delivered)));
    end
    check_credits_home($sformatf("after %s", what));
    check_counters($sformatf("after %s", what));

    if (!w.cuts[0].mrd_seen) begin
      placed = "never";
    end else if (early_mrd) begin
      placed = $sformatf("before the pin fell, %0d cycles ahead", pin_cycle - w.cuts[0].mrd_cycle);
    end else begin
      placed = $sformatf("%0d cycles after the pin fell (rose at %0d)", w.cuts[0].mrd_cycle - pin_cycle,
                         reset_rise - pin_cycle);
    end
    timing = "";
    if (mode > 0) begin
      timing = $sformatf(", the clk_fab reset entering clk_tl in cycle %0d and the MRd placed in cycle %0d, both as seen at the ports",
                         reset_cycle - released, placed_cycle - released);
    end
    $display("CASE %s: checked that fab_tl_active fell, that the waiting MRd reached ctl_tx once lines were free (on ctl_tx %0s%0s), that none of the 33 reads granted before the reset put a beat on fab_m after it (%0d such beats, %0d status beats of the oldest read before the clk_fab side entered reset), and that 32 new reads of 512 bytes then went out while the 33rd waited, all 33 ending with their data: %s",
             what, placed, timing, leaked, early_beats, verdict(errors_before));
  endtask

  // COMPLETIONS FOR A WAITING READ
  // The 33rd read waits in the read queue with a tag that ctl_tx has not
  // shown, so every tag without an MRd on ctl_tx gets a completion shaped for
  // it: a CplD of its 256 bytes with every data bit inverted, or a CA
  // completion. The first count is read before the held completions are
  // released, because a taken completion for the waiting tag is made up by
  // the unexpected real one once its MRd has left.
  task automatic cpl_for_waiting_read(bit abort);
    fab_packet fill[$];
    fab_packet fresh[$];
    fab_packet w;
    fab_packet x;
    read_cut c;
    rx_item it;
    logic [31:0] dws[$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint unsigned offset;
    longint t0;
    int tags[$];
    int open_count;
    int fab_m_beats;
    int base;
    int errors_before;
    bit busy;
    bit tag_hit;
    string what;
    errors_before = error_count;
    what = abort ? "CA completion for a waiting read" : "completion for a waiting read";
    offset = abort ? 64'h10_0000 : 64'h0;
    ctl_rtt = 100;
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0d00_0000 + offset, ACT_OK, fill);
    wait_mrds(base + 32, 400);
    w = dma_read(read_base + 64'h0d08_0000 + offset, 256);
    wait_read_queued(w, what);

    // tags with no MRd on ctl_tx
    tags.delete();
    open_count = 0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      busy = (ctl_tag_read[t] != null);
      if (busy) begin
        open_count++;
      end else begin
        tags.push_back(t);
      end
    end
    if (open_count != 32) begin
      fail($sformatf("%s: %0d tags with an MRd on ctl_tx, expected the 32 of the reads on the ring",
                     what, open_count));
    end

    // one completion for each of them
    apb_read(REG_UNEXPECTED_CPL, count_before);
    fm_log_clear();
    fm_log_on = 1'b1;
    foreach (tags[i]) begin
      c = new();
      c.tag = tags[i];
      brg_ref_model::dma_cpl(c, w.addr, abort ? 0 : 256, 256, cfg_req_id, abort ? CPL_CA : CPL_SC,
                             1'b0, dws);
      for (int k = 3; k < dws.size(); k++) begin
        dws[k] = ~dws[k];
      end
      it = new();
      it.dw = dws;
      it.unexpected = 1'b1;
      it.ready = tl_cycle + 1;
      rx_push(it);
    end
    t0 = tl_cycle;
    forever begin
      busy = (rx_cur != null);
      if ((!busy && rx_q.size() == 0) || tl_cycle - t0 > 500) begin
        break;
      end
      @(posedge clk_tl);
    end
    tl_wait(60);
    apb_read(REG_UNEXPECTED_CPL, count_after);
    fab_m_beats = fm_log_user.size();
    fm_log_on = 1'b0;
    if (count_after - count_before != 32'(tags.size())) begin
      fail($sformatf("%s: UNEXPECTED_CPL rose by %0d for %0d completions", what, count_after - count_before,
                     tags.size()));
    end
    if (fab_m_beats != 0) begin
      fail($sformatf("%s: %0d fab_m beats while every read waited for its completions", what,
                     fab_m_beats));
    end
    if (w.cuts[0].mrd_seen) begin
      fail($sformatf("%s: the waiting read's MRd left while all ring lines were held", what));
    end
    check_counters($sformatf("after the %s", what));

    // the held completions, then the waiting read's own
    release_held();
    drain(8000, what);
    tag_hit = 1'b0;
    foreach (tags[i]) begin
      tag_hit |= (tags[i] == w.cuts[0].tag);
    end
    if (!tag_hit) begin
      fail($sformatf("%s: the waiting read took tag %0d, which got no completion", what,
                     w.cuts[0].tag));
    end
    if (delivered_count(fill) != 32 || !w.cuts[0].delivered || w.cuts[0].got_status != 0) begin
      fail($sformatf("%s: %0d of the 32 older reads ended, and the waiting read %0s with status %0d",
                     what, delivered_count(fill), w.cuts[0].delivered ? "ended" : "did not end",
                     w.cuts[0].got_status));
    end

    // A whole ring again, 32 reads going and the 33rd waiting. The 33rd
    // takes one line, so that a single line counted free twice lets it go.
    ctl_hold = 1'b1;
    base = mrd_count;
    fill_ring(read_base + 64'h0d20_0000 + offset, ACT_OK, fresh);
    x = dma_read(read_base + 64'h0d28_0000 + offset, 64);
    wait_mrds(base + 32, 400);
    tl_wait(100);
    if (mrd_count - base != 32 || x.cuts[0].mrd_seen) begin
      fail($sformatf("%s: next round, %0d MRds went out for 32 reads of 512 bytes and one of 64, expected 32 with the last waiting",
                     what, mrd_count - base));
    end
    release_held();
    drain(6000, $sformatf("%s, next round", what));
    if (!x.cuts[0].delivered || delivered_count(fresh) != 32) begin
      fail($sformatf("%s: next round, %0d of 33 reads ended", what,
                     delivered_count(fresh) + int'(x.cuts[0].delivered)));
    end
    check_counters($sformatf("after the %s and the next round", what));
    $display("CASE %s: checked that with 32 reads on all 256 ring lines and the 33rd (256 bytes) waiting, %0d %0s for every tag without an MRd on ctl_tx (tags %0d to %0d, the waiting read's tag %0d among them) raised UNEXPECTED_CPL by %0d and put no beat on fab_m, that the 32 older reads then ended with their own data, that the waiting read went out and ended with its data and status %0d, and that in a next round 32 reads of 512 bytes went out while a 64-byte read behind them waited until lines were freed: %s",
             what, tags.size(), abort ? "CA completions" : "CplDs of 256 bytes with inverted data",
             (tags.size() > 0) ? tags[0] : -1, (tags.size() > 0) ? tags[tags.size() - 1] : -1,
             w.cuts[0].tag, count_after - count_before, w.cuts[0].got_status, verdict(errors_before));
  endtask

  // READ BEHIND A WRITE TO THE SAME ADDRESS
  // A 256-byte DMA write to one address, then a 64-byte DMA read of it, back
  // to back on fab_s (variant 0), with two writes ahead of the read (variant
  // 1), or with the ring held (variant 2). The MRd must start in a slot after
  // the last slot of every MWr ahead of it. In variant 2 a second write to
  // the address follows once the read waits in the read queue, and it must
  // pass the read there.
  task automatic read_behind_write(int variant);
    fab_packet fill[$];
    fab_packet ahead[$];
    fab_packet r;
    fab_packet behind;
    longint unsigned a;
    longint mrd_first;
    longint mwr_last[$];
    longint released;
    longint t0;
    int writes_before;
    int mrds;
    int base;
    int errors_before;
    bit fab_s_ok;
    string what;
    string gaps;
    errors_before = error_count;
    case (variant)
      1: what = "read behind two writes to the same address";
      2: what = "read behind a write to the same address, waiting for lines";
      default: what = "read behind a write to the same address";
    endcase
    a = write_base + 64'h00e0_0000 + longint'(variant) * 64'h1000;
    ctl_rtt = 100;
    drain(4000, $sformatf("%s, idle before", what));
    tl_wait(20);
    if (variant == 2) begin
      ctl_hold = 1'b1;
      base = mrd_count;
      fill_ring(read_base + 64'h0e00_0000, ACT_OK, fill);
      wait_mrds(base + 32, 400);
      tl_wait(20);
    end
    tx_log_type.delete();
    tx_log_addr.delete();
    tx_log_first.delete();
    tx_log_last.delete();
    tx_log_on = 1'b1;

    // write, read and write on fab_s
    writes_before = writes_done;
    ahead.push_back(dma_write_req(a, 256));
    if (variant == 1) begin
      ahead.push_back(dma_write_req(a, 256));
    end
    r = dma_read(a, 64);
    if (variant == 2) begin
      wait_read_queued(r, what);
      behind = dma_write_req(a, 256);
      t0 = tl_cycle;
      while (writes_done < writes_before + 2 && !r.cuts[0].mrd_seen && tl_cycle - t0 < 1500) begin
        @(posedge clk_tl);
      end
      if (r.cuts[0].mrd_seen) begin
        fail($sformatf("%s: the MRd left while all ring lines were held", what));
      end else if (writes_done < writes_before + 2) begin
        fail($sformatf("%s: the write behind the read did not pass it in 1500 cycles", what));
      end
      released = tl_cycle;
      release_held();
    end
    drain(8000, what);
    tx_log_on = 1'b0;

    // back to back on fab_s
    fab_s_ok = (r.first_cycle == ahead[ahead.size() - 1].last_cycle + 1);
    for (int i = 1; i < ahead.size(); i++) begin
      fab_s_ok &= (ahead[i].first_cycle == ahead[i - 1].last_cycle + 1);
    end
    if (!fab_s_ok) begin
      fail($sformatf("%s not reached: the packets were not taken back to back on fab_s", what));
    end

    // slots of the MRd and the MWrs on ctl_tx
    mrds = 0;
    mrd_first = -1;
    mwr_last.delete();
    foreach (tx_log_type[i]) begin
      if (tx_log_addr[i] != a) begin
        continue;
      end
      if (tx_log_type[i] == FT_MRD4 || tx_log_type[i] == FT_MRD3) begin
        mrds++;
        mrd_first = tx_log_first[i];
      end else if (tx_log_type[i] == FT_MWR4 || tx_log_type[i] == FT_MWR3) begin
        mwr_last.push_back(tx_log_last[i]);
      end
    end
    if (mrds != 1 || mwr_last.size() != ahead.size() + int'(variant == 2)) begin
      fail($sformatf("%s: %0d MRd and %0d MWr of the address on ctl_tx", what, mrds, mwr_last.size()));
    end else begin
      gaps = "";
      foreach (mwr_last[i]) begin
        if (mrd_first <= mwr_last[i]) begin
          fail($sformatf("%s: the MRd starts in cycle %0d slot %0d, not after the end of MWr %0d in cycle %0d slot %0d",
                         what, mrd_first / 2, mrd_first % 2, i, mwr_last[i] / 2, mwr_last[i] % 2));
        end
        gaps = {gaps, $sformatf("%s%0d", (i == 0) ? "" : " and ", mrd_first - mwr_last[i])};
      end
      if (variant == 2 && mrd_first / 2 <= released) begin
        fail($sformatf("%s: the MRd left in cycle %0d, before the ring lines were freed after cycle %0d",
                       what, mrd_first / 2, released));
      end
    end
    if (!r.cuts[0].delivered || r.cuts[0].got_status != 0) begin
      fail($sformatf("%s: the read %0s with status %0d", what,
                     r.cuts[0].delivered ? "ended" : "did not end", r.cuts[0].got_status));
    end
    $display("CASE %s: checked that %0s gave the MRd's first slot on ctl_tx after the last slot of %0s (by %0s slots)%0s, and that the read ended with status %0d: %s",
             what,
             (variant == 1) ? "two 256-byte DMA writes to one address and a 64-byte DMA read of it, back to back on fab_s,"
             : ((variant == 2) ? "with the ring held, a 256-byte DMA write and a 64-byte DMA read of its address back to back on fab_s, then a second write to it while the read waited for lines,"
                               : "a 256-byte DMA write and a 64-byte DMA read of its address, back to back on fab_s,"),
             (variant == 2) ? "both MWrs, the second having passed the waiting read" :
             ((variant == 1) ? "both MWrs" : "the MWr"),
             gaps, (variant == 2) ? ", the MRd leaving only once the held completions freed lines" : "",
             r.cuts[0].got_status, verdict(errors_before));
  endtask

  task automatic run_ordering();
    fab_packet p;
    fab_packet q;
    fab_packet r;
    fab_packet w;
    host_read h1;
    host_read h2;
    longint t0;
    int done_before;

    // R4: host writes between the completions of one transfer's reads
    ctl_rtt = 200;
    fm_ready_mode = 1;
    fm_ready_pct = 70;
    for (int trial = 0; trial < 6; trial++) begin
      p = dma_read(read_base + 64'h40000 + longint'(trial * 64'h1000), 1024);
      p.cuts[1].rtt = 230 + trial * 4;
      t0 = tl_cycle;
      while (!p.cuts[0].mrd_seen && tl_cycle - t0 < 1000) @(posedge clk_tl);
      for (int i = 0; i < 6; i++) begin
        host_write_req(host_base + 64'h1000 * longint'(i) + longint'(trial * 8), 128 + 16 * i,
                       p.cuts[0].mrd_cycle + 200 + longint'(trial * 3 + i));
      end
      drain(6000, "R4 host writes between read completions");
    end
    fm_ready_mode = 0;

    // Two host writes just ahead of a short read's last completion: the read's
    // packet is ready while the first write is on fab_m, and the second write
    // must still go before it at the packet boundary.
    ctl_rtt = 100;
    for (int k = 0; k < 16; k++) begin
      p = dma_read(read_base + 64'h70000 + longint'(k * 64) + 4, 20);
      t0 = tl_cycle;
      while (!p.cuts[0].mrd_seen && tl_cycle - t0 < 1000) @(posedge clk_tl);
      host_write_req(host_base + 64'h71c4 + longint'(k * 1024), 200,
                     p.cuts[0].mrd_cycle + 100 - 8 - longint'(k));
      host_write_req(host_base64 + 64'h42b9 + longint'(k * 256), 12,
                     p.cuts[0].mrd_cycle + 100 - 1);
      drain(3000, "two host writes just ahead of a read's last completion");
    end

    // host reads of 4 KB and 2 KB, whose completions fill the write buffer,
    // between 4 KB DMA writes
    w = dma_write_req(write_base + 64'h20000, 4096);
    h1 = host_read_req(host_base64 + 64'h10000, 4096, 0, 3'd0, 3'd0, tl_cycle + 1);
    h2 = host_read_req(host_base64 + 64'h20010, 2048, 0, 3'd1, 3'd2, tl_cycle + 1);
    w = dma_write_req(write_base + 64'h21000, 4096);
    w = dma_write_req(write_base + 64'h22004, 4000);
    drain(8000, "4 KB host reads between 4 KB DMA writes");

    // R5: a fabric completion must not pass a DMA write that waits for posted credit
    h1 = host_read_req(host_base + 64'h2000, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    h1.answer_delay = 300;
    t0 = tl_cycle;
    while (!h1.sent_fab_m && tl_cycle - t0 < 2000) @(posedge clk_tl);
    withhold_posted = 1'b1;
    w = dma_write_req(write_base + 64'h1000, 512);
    w = dma_write_req(write_base + 64'h2000, 256);
    tl_wait(1500);
    if (!host_read_open(h1.tag) || h1.done_bytes > 0) begin
      fail("R5: host read completion passed a DMA write waiting for posted credit");
    end
    withhold_posted = 1'b0;
    drain(4000, "R5 completion behind a DMA write");

    // R5 mirror: a read waiting for ring lines lets a completion and a write go ahead
    ctl_rtt = 1500;
    h2 = host_read_req(host_base + 64'h3000, 128, 0, 3'd0, 3'd0, tl_cycle + 1);
    h2.answer_delay = 150;
    for (int i = 0; i < 4; i++) begin
      p = dma_read(read_base + 64'h80000 + longint'(i * 4096), 4096);
    end
    r = dma_read(read_base + 64'h90000, 512);
    tl_wait(200);
    w = dma_write_req(write_base + 64'h4000, 512);
    t0 = tl_cycle;
    while ((host_read_open(h2.tag) || !w.wr.complete_in || wr_expect.size() > 0)
           && tl_cycle - t0 < 1200) @(posedge clk_tl);
    if (r.cuts[0].mrd_seen) begin
      fail("R5: the read behind a full ring was sent before the completion and write queued after it");
    end else if (host_read_open(h2.tag) || wr_expect.size() > 0) begin
      fail("R5: a completion or write waited behind a read that waits for ring lines");
    end
    drain(8000, "R5 read waiting for ring lines");

    // the same with non-posted credit withheld
    ctl_rtt = 200;
    withhold_np = 1'b1;
    for (int i = 0; i < 6; i++) begin
      p = dma_read(read_base + 64'ha0000 + longint'(i * 512), 512);
    end
    h2 = host_read_req(host_base + 64'h4000, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    h2.answer_delay = 60;
    w = dma_write_req(write_base + 64'h6000, 256);
    tl_wait(1000);
    if (host_read_open(h2.tag) || wr_expect.size() > 0) begin
      fail("R5: a completion or write waited behind a read that waits for non-posted credit");
    end
    withhold_np = 1'b0;
    drain(4000, "reads behind withheld non-posted credit");

    // shared streams: the ring full, command credits used up, host read H1's
    // completion held behind DMA writes that wait for posted credit, and H2
    // waiting for the single fab_m credit, while read data must keep moving
    ctl_rtt = 1000;
    done_before = reads_done;
    for (int i = 0; i < 10; i++) begin
      p = dma_read(read_base + 64'hc0000 + longint'(i * 4096), 4096);
    end
    tl_wait(100);
    withhold_posted = 1'b1;
    for (int i = 0; i < 2; i++) begin
      w = dma_write_req(write_base + 64'h10000 + longint'(i * 4096), 1024);
    end
    h1 = host_read_req(host_base + 64'h5000, 256, 0, 3'd0, 3'd0, tl_cycle + 100);
    h1.answer_delay = 20;
    h2 = host_read_req(host_base + 64'h6000, 256, 0, 3'd0, 3'd0, tl_cycle + 110);
    h2.answer_delay = 20;
    tl_wait(2500);
    if (reads_done < done_before + 8) begin
      fail("read data stopped behind a host read waiting for fab_m credit");
    end
    withhold_posted = 1'b0;
    drain(20000, "host reads against DMA reads on shared streams");
    ctl_rtt = 200;
  endtask

  task automatic run_errors();
    fab_packet p;
    fab_packet w;
    host_read h;
    int tag;
    int n;
    ctl_rtt = 40;

    p = dma_read(read_base + 64'h1000, 512, ACT_UR);
    drain(2000, "UR completion");
    follow_tag(p.cuts[0].tag, "after UR");
    p = dma_read(read_base + 64'h2000, 512, ACT_CA);
    drain(2000, "CA completion");
    follow_tag(p.cuts[0].tag, "after CA");
    p = dma_read(read_base + 64'h3000, 512, ACT_POISON);
    drain(2000, "poisoned completion");
    follow_tag(p.cuts[0].tag, "after poisoned");
    p = dma_read(read_base + 64'h3400, 0, ACT_UR);
    drain(2000, "UR on a zero-length read");

    // a completion for a tag with nothing outstanding
    send_unexpected(5, read_base + 64'h4000, 64, tl_cycle + 2);
    send_unexpected(NUM_TAGS + 3, read_base + 64'h4040, 16, tl_cycle + 2);
    drain(1000, "unexpected completion");
    tl_wait(100);
    p = dma_read(read_base + 64'h4000, 64);
    drain(2000, "read after unexpected completion");

    // time-out, then the late completion is dropped
    set_timeout(2);
    p = dma_read(read_base + 64'h5000, 64, ACT_LATE);
    drain(4000, "time-out");
    tl_wait(200);
    follow_tag(p.cuts[0].tag, "after time-out");
    p = dma_read(read_base + 64'h5400, 512, ACT_HALF);
    drain(4000, "time-out with part of the data");
    follow_tag(p.cuts[0].tag, "after partial time-out");
    // CPL_TIMEOUT at 0 keeps a read open, and it times out once a time-out
    // is set again
    set_timeout(0);
    n = reads_done;
    p = dma_read(read_base + 64'h5800, 64, ACT_DROP);
    tl_wait(1500);
    if (reads_done != n) begin
      fail("a read ended with CPL_TIMEOUT at 0");
    end
    set_timeout(1);
    drain(3000, "time-out after CPL_TIMEOUT is set again");
    set_timeout(16'h0f42);

    // zero-length and one-byte reads
    p = dma_read(read_base + 64'h6000, 0);
    drain(2000, "zero-length read");
    follow_tag(p.cuts[0].tag, "after zero-length read");
    for (int off = 0; off < 5; off++) begin
      p = dma_read(read_base + 64'h7000 + longint'((off == 4) ? 63 : off), 1);
    end
    drain(2000, "one-byte reads");
    follow_tag(p.cuts[0].tag, "after one-byte read");
    p = dma_read(read_base + 64'h7ffe, 4);
    drain(2000, "read across a 4 KB boundary");

    // dropped TLP types and packets
    host_message(tl_cycle + 1);
    drain(1000, "message TLP");
    p = fab_reserved(2);
    drain(1000, "reserved fab_s operation");

    // Two counted events in each beat of a run, all of them counted
    event_burst(1'b0, 8);
    event_burst(1'b1, 8);
    event_burst(1'b0, 12);
    event_burst(1'b1, 12);
    check_counters("after runs of beats with two counted events");
    double_event_runs();

    // host reads that the fabric answers with UR, CA, another code or a short
    // packet, a one-byte and a zero-length one
    void'(host_read_req(host_base + 64'h100, 64, 1, 3'd0, 3'd0, tl_cycle + 1));
    void'(host_read_req(host_base + 64'h200, 64, 4, 3'd0, 3'd0, tl_cycle + 1));
    void'(host_read_req(host_base + 64'h280, 64, 2, 3'd0, 3'd0, tl_cycle + 1));
    h = host_read_req(host_base + 64'h2c0, 200, 0, 3'd0, 3'd0, tl_cycle + 1);
    h.answer_short = 1'b1;
    h.exp_status = 4;
    void'(host_read_req(host_base + 64'h301, 1, 0, 3'd2, 3'd1, tl_cycle + 1));
    void'(host_read_req(host_base + 64'h340, 0, 0, 3'd0, 3'd0, tl_cycle + 1));
    drain(3000, "host reads with error status");

    // a poisoned host write, and a zero-length one
    host_write_poisoned(host_base + 64'h3c0, 64, tl_cycle + 1);
    host_write_req(host_base + 64'h3e0, 0, tl_cycle + 1);
    drain(1000, "poisoned and zero-length host writes");

    // fab_s packets that the bridge does not take as they are
    p = fab_long_read(5000);
    p = fab_bad_write(0, 1);
    p = fab_bad_write(256, 2);
    drain(2000, "malformed fab_s packets");
    p = dma_read(read_base + 64'h8000, 128);
    w = dma_write_req(write_base + 64'h8000, 128);
    drain(2000, "traffic after malformed fab_s packets");

    // Writes cut short by an early tlast before their first piece is whole,
    // more of them than the write buffer has lines, so that a line kept back
    // by any of them stops fab_s. A 4 KB write follows them.
    for (int i = 0; i < 72; i++) begin
      p = fab_bad_write(4096, 2 + i % 2);
    end
    drain(4000, "writes cut short by an early tlast");
    w = dma_write_req(write_base + 64'h9000, 4096);
    drain(3000, "4 KB write after the short writes");
    check_counters("after the error cases");
    writes_cut_after_pieces();
    writes_cut_on_first_beat();
    requests_below_4gb();

    // a second completion for a handle that is free again
    h = host_read_req(host_base + 64'h380, 32, 0, 3'd0, 3'd0, tl_cycle + 1);
    drain(3000, "host read before a second completion");
    p = fab_stray_cpl(h.handle);
    drain(1000, "second completion for a free handle");
    h = host_read_req(host_base + 64'h3a0, 32, 0, 3'd0, 3'd0, tl_cycle + 1);
    drain(3000, "host read after a second completion");
    second_answers();
    cpl_behind_last_cases();

    // last, because on a fault it leaves fab_s stopped
    cpl_beats_past_data();
  endtask

  // Writes whose tlast comes early, each followed by a whole 4 KB write. The
  // model expects exactly the pieces whose bytes have all arrived, so a lost,
  // extra or partial piece shows as a missing or mismatched MWr.
  task automatic writes_cut_after_pieces();
    fab_packet p;
    fab_packet w;
    longint unsigned addr[16] = '{64'h00ff_1000, 64'h00ff_1000, 64'h00ff_1000, 64'h00ff_1000,
                                64'h00ff_1000, 64'h00ff_1000, 64'h00ff_2040, 64'h00ff_2040,
                                64'h00ff_2040, 64'h00ff_2040, 64'h00ff_3013, 64'h00ff_3013,
                                64'h00ff_3013, 64'h00ff_4000, 64'h00ff_4f00, 64'h00ff_4f00};
    int len[16] = '{4096, 4096, 4096, 4096, 4096, 4096, 1000, 1000, 1000, 1000, 2000, 2000, 2000,
                   300, 512, 512};
    int beats[16] = '{1, 4, 5, 8, 10, 63, 2, 3, 6, 7, 4, 7, 8, 4, 4, 7};
    int kept;
    int done;

    for (int i = 0; i < 16; i++) begin
      kept = brg_ref_model::write_kept_len(write_base + addr[i], len[i], beats[i]);
      done = writes_done;
      p = dma_write_cut(write_base + addr[i], len[i], beats[i]);
      w = dma_write_req(write_base + 64'h00fe_0000 + longint'(i) * 64'h1000, 4096);
      drain(3000, $sformatf("write of %0d bytes at %h cut after %0d beats, keeping %0d bytes",
                            len[i], addr[i], beats[i], kept));
      if (writes_done != done + ((kept > 0) ? 2 : 1)) begin
        fail($sformatf("write at %h cut after %0d beats: %0d writes finished, expected %0d",
                       addr[i], beats[i], writes_done - done, (kept > 0) ? 2 : 1));
      end
    end

    // More cut writes than the buffer has lines, each with a line to give back
    for (int i = 0; i < 66; i++) begin
      p = dma_write_cut(write_base + 64'h00fd_0000 + longint'(i % 16) * 64'h1000, 4096,
                        5 + 5 * (i % 2));
    end
    w = dma_write_req(write_base + 64'h00fc_0000, 4096);
    drain(8000, "writes cut after whole pieces, then a 4 KB write");
    tl_wait(100);
    check_counters("after writes cut after whole pieces");
  endtask

  // A run of beats that each carry two locked completions, or two
  // completions for tags beyond NUM_TAGS, all dropped and counted.
  task automatic event_burst(bit unexpected, int beats);
    logic [11:0] addr;
    logic [31:0] r;
    longint t;
    int count_start;
    string what;
    addr = unexpected ? REG_UNEXPECTED_CPL : REG_DROPPED_TLP;
    count_start = unexpected ? cnt_unexpected : cnt_dropped_tlp;
    what = $sformatf("%0d beats of two locked completions", beats);
    if (unexpected) begin
      what = $sformatf("%0d beats of two unexpected completions", beats);
    end
    t = tl_cycle + 2;
    for (int i = 0; i < 2 * beats; i++) begin
      if (unexpected) begin
        send_unexpected(NUM_TAGS + (i % 8), read_base + 64'h9000 + longint'(i * 64), 4, t);
      end else begin
        host_locked_cpl(i, t);
      end
    end
    drain(1000, what);
    tl_wait(50);
    apb_read(addr, r);
    if (r != 32'(count_start + 2 * beats)) begin
      fail($sformatf("%s: counter %h reads %0d, expected %0d (interface, Configuration registers: two events of one kind in one beat are both counted)",
                     what, addr, r, count_start + 2 * beats));
    end
    if (unexpected) begin
      cnt_unexpected = int'(r);
    end else begin
      cnt_dropped_tlp = int'(r);
    end
  endtask

  // COUNTS OF TWO EVENTS IN ONE BEAT

  // A Cpl with UR for a tag at or above NUM_TAGS, dropped as unexpected.
  function automatic void send_unexpected_ur(int tag, longint ready);
    read_cut c;
    rx_item it;
    logic [31:0] dws[$];
    c = new();
    c.tag = tag;
    c.addr = read_base;
    c.len = 4;
    it = new();
    brg_ref_model::dma_cpl(c, read_base, 0, 4, cfg_req_id, CPL_UR, 1'b0, dws);
    it.dw = dws;
    it.unexpected = 1'b1;
    it.ready = ready;
    rx_push(it);
  endfunction

  // Runs of ctl_rx beats that each carry two Cpl with UR for tags at or above
  // NUM_TAGS, or two locked completions, with idle beats between the runs.
  task automatic event_runs(bit unexpected, int runs, int beats, int idle);
    logic [11:0] addr;
    logic [31:0] r;
    longint t;
    int count_start;
    int expected;
    string what;
    string counter;
    string events;
    addr = unexpected ? REG_UNEXPECTED_CPL : REG_DROPPED_TLP;
    count_start = unexpected ? cnt_unexpected : cnt_dropped_tlp;
    counter = "DROPPED_TLP";
    events = "locked completions";
    if (unexpected) begin
      counter = "UNEXPECTED_CPL";
      events = "Cpl with UR for tags at or above NUM_TAGS";
    end
    what = $sformatf("%0d runs of %0d ctl_rx beats, each beat with two %s, %0d idle beats between runs",
                     runs, beats, events, idle);
    t = tl_cycle + 4;
    for (int k = 0; k < runs; k++) begin
      for (int i = 0; i < 2 * beats; i++) begin
        if (unexpected) begin
          send_unexpected_ur(NUM_TAGS + (i % 8), t);
        end else begin
          host_locked_cpl(i, t);
        end
      end
      t += longint'(beats + idle);
    end
    drain(2000, what);
    tl_wait(50);
    apb_read(addr, r);
    expected = count_start + 2 * runs * beats;
    if (r != 32'(expected)) begin
      fail($sformatf("%s counts %0d of %0d after %s (interface, Configuration registers: two events of one kind in one beat are both counted)",
                     counter, int'(r) - count_start, expected - count_start, what));
    end
    if (unexpected) begin
      cnt_unexpected = int'(r);
    end else begin
      cnt_dropped_tlp = int'(r);
    end
  endtask

  task automatic double_event_runs();
    fab_packet p;
    logic [11:0] addr[3] = '{REG_UR_CPL, REG_CA_CPL, REG_POISONED_CPL};
    int action[3] = '{ACT_UR, ACT_CA, ACT_POISON};
    string name[3] = '{"UR_CPL", "CA_CPL", "POISONED_CPL"};
    logic [31:0] r;
    int expected;
    int base;
    int errors_before;
    errors_before = error_count;
    for (int u = 0; u < 2; u++) begin
      event_runs(u == 1, 8, 4, 1);
      event_runs(u == 1, 8, 4, 2);
      event_runs(u == 1, 8, 8, 1);
      event_runs(u == 1, 8, 8, 2);
      event_runs(u == 1, 8, 8, 4);
    end

    // 32 reads answered two a beat with UR, CA or poisoned data
    ctl_rtt = 60;
    for (int k = 0; k < 3; k++) begin
      ctl_hold = 1'b1;
      base = mrd_count;
      for (int i = 0; i < 32; i++) begin
        p = dma_read(read_base + 64'h0c00_0000 + longint'(k * 4096 + i * 64), 4, action[k]);
      end
      wait_mrds(base + 32, 400);
      release_held();
      drain(3000, $sformatf("32 reads answered two a beat for %s", name[k]));
      tl_wait(50);
      expected = (k == 0) ? cnt_ur : ((k == 1) ? cnt_ca : cnt_poisoned);
      apb_read(addr[k], r);
      if (r != 32'(expected)) begin
        fail($sformatf("%s counts %0d, expected %0d, after 32 reads whose completions came two in each of 16 ctl_rx beats in a row (interface, Configuration registers: two events of one kind in one beat are both counted)",
                       name[k], r, expected));
        case (k)
          0: cnt_ur = int'(r);
          1: cnt_ca = int'(r);
          default: cnt_poisoned = int'(r);
        endcase
      end
    end
    check_counters("after runs of double events");
    $display("CASE two counted events in every beat: runs of 4 and 8 beats of two unexpected UR completions or two locked completions with 1 to 4 idle beats between runs, and 16 beats in a row of two UR, CA or poisoned completions of outstanding reads, each count checked exactly: %s",
             verdict(errors_before));
  endtask

  // REQUESTS BELOW 4 GB
  // MRd and MWr below 4 GB take the 32-bit format, at and above it the
  // 64-bit format.
  task automatic requests_below_4gb();
    fab_packet p;
    int errors_before;
    int mrds_before;
    int writes_before;
    errors_before = error_count;
    mrds_before = mrd_count;
    writes_before = writes_done;
    ctl_rtt = 100;
    p = dma_read(64'h0000_0000_8000_0000, 256);
    p = dma_write_req(64'h0000_0000_8000_1000, 256);
    p = dma_read(64'h0000_0000_ffff_fe00, 512);
    p = dma_write_req(64'h0000_0000_ffff_ff00, 256);
    p = dma_read(64'h0000_0000_7fff_e0c4, 1500);
    p = dma_write_req(64'h0000_0000_7fff_d0a3, 700);
    p = dma_read(64'h0000_0000_0000_1010, 100);
    p = dma_read(64'h0000_0001_0000_0000, 64);
    p = dma_write_req(64'h0000_0001_0000_0040, 100);
    drain(4000, "DMA reads and writes below and at 4 GB");
    $display("CASE requests below 4 GB: %0d MRd and %0d DMA writes at 0x8000_0000, up to 4 GB and at 4 GB, each header checked for the 32-bit format below 4 GB and the 64-bit format at 4 GB: %s",
             mrd_count - mrds_before, writes_done - writes_before, verdict(errors_before));
  endtask

  // WRITES ENDING ON THEIR FIRST BEAT
  // tlast on the first beat of a longer write, whose first piece ends inside
  // that beat: the piece is sent, the rest dropped.
  task automatic writes_cut_on_first_beat();
    longint unsigned offset[3] = '{64'hc0, 64'he3, 64'hfc};
    int len[4] = '{100, 65, 300, 1000};
    fab_packet p;
    longint unsigned a;
    longint t0;
    int kept;
    int cases;
    int errors_before;
    errors_before = error_count;
    cases = 0;
    for (int o = 0; o < 3; o++) begin
      for (int l = 0; l < 4; l++) begin
        a = write_base + 64'h00fb_0000 + longint'(cases) * 64'h1000 + offset[o];
        kept = brg_ref_model::write_kept_len(a, len[l], 1);
        p = dma_write_cut(a, len[l], 1);
        t0 = tl_cycle;
        while (p.wr.next_byte < p.wr.len && tl_cycle - t0 < 1500) @(posedge clk_tl);
        if (p.wr.next_byte < p.wr.len) begin
          fail($sformatf("DMA write of %0d bytes at %h with tlast on its first beat: its first piece of %0d bytes had all arrived, and no MWr carried it within 1500 cycles (interface, fab_s: a write whose tlast comes early sends the 256-byte pieces whose bytes have all arrived)",
                         len[l], a, kept));
          foreach (wr_expect[i]) begin
            if (wr_expect[i] == p.wr) begin
              wr_expect.delete(i);
              break;
            end
          end
        end
        drain(2000, $sformatf("write of %0d bytes at %h ending on its first beat", len[l], a));
        cases++;
      end
    end
    $display("CASE writes ending on their first beat: %0d DMA writes of 65 to 1000 bytes at offsets 0xC0, 0xE3 and 0xFC with tlast on beat 1, each checked for one MWr with its first piece of 64, 29 or 4 bytes: %s",
             cases, verdict(errors_before));
  endtask

  // SECOND ANSWERS FOR ONE HANDLE
  // The fabric answers a short host read, then offers a second answer for
  // its handle (UR, tkeep zero) 1 to 8 clk_fab cycles after the first. The
  // second is dropped and counted, and the host gets one completion.
  task automatic second_answers();
    host_read h;
    int stray_before;
    int errors_before;
    errors_before = error_count;
    for (int gap = 1; gap <= 8; gap++) begin
      stray_before = stray_cpls;
      h = host_read_req(host_base + 64'h0600 + longint'(gap * 64), 1 + (gap * 9) % 64, 0, 3'd0, 3'd0,
                        tl_cycle + 1);
      h.second_gap = gap;
      note($sformatf("host read tag %0d answered twice, %0d clk_fab cycles apart", h.tag, gap));
      drain(3000, $sformatf("host read answered twice, %0d clk_fab cycles apart", gap));
      tl_wait(100);
      if (stray_cpls != stray_before) begin
        fail($sformatf("a second fabric answer for the handle of host read tag %0d, offered %0d clk_fab cycles after its first answer, reached ctl_tx as a completion (interface, Where requests meet: a completion for a handle that has no host read waiting for its answer is dropped and counted in DROPPED_FAB)",
                       h.tag, gap));
      end
    end
    check_counters("after second answers for one handle");
    $display("CASE second answers for one handle: 8 host reads of 1 to 64 bytes, each answered with SC and then a second time with UR 1 to 8 clk_fab cycles later, checked for one completion to the host and DROPPED_FAB: %s",
             verdict(errors_before));
  endtask

  // COMPLETIONS WITH BEATS PAST THEIR DATA
  // A fabric answer with beats after beat ceiling(length / 64), up to its
  // tlast. First with a write holding lines for want of posted credit, so
  // that the data fills the buffer and a beat past it written into a line
  // in use would corrupt the write, then alone at 4033 to 4096 bytes.
  task automatic cpl_beats_past_data();
    host_read h;
    fab_packet w;
    longint t0;
    int len[5] = '{4033, 4095, 4096, 4096, 4096};
    int extra[5] = '{3, 1, 1, 2, 3};
    int errors_before;
    errors_before = error_count;
    ctl_rtt = 100;
    drain(3000, "traffic before the completions with beats past their data");
    withhold_posted = 1'b1;
    pulse_tl_reset(32);
    wait_tl_up();
    cfg_settle();
    w = dma_write_req(write_base + 64'h00fa_0000, 1024);
    h = host_read_req(host_base + 64'h5800_9000, 3072, 0, 3'd0, 3'd0, tl_cycle + 1);
    h.answer_extra = 2;
    t0 = tl_cycle;
    while (!h.cpl_taken && tl_cycle - t0 < 3000) @(posedge clk_tl);
    tl_wait(200);
    withhold_posted = 1'b0;
    drain(8000, "a 3072-byte answer with two beats past its data, behind a 1024-byte write");
    for (int i = 0; i < 5; i++) begin
      h = host_read_req(64'h0000_0000_5800_3000 + longint'(i) * 64'h1000, len[i], 0, 3'd0, 3'd0,
                        tl_cycle + 1);
      h.answer_extra = extra[i];
      t0 = tl_cycle;
      while (!h.cpl_taken && tl_cycle - t0 < 3000) @(posedge clk_tl);
      if (!h.cpl_taken) begin
        fail($sformatf("fab_s_tready stayed low for 3000 cycles after %0d beats of the fabric's %0d-byte answer to host read tag %0d, whose %0d beats past its data were never taken (interface, fab_s: beats of a write or completion after beat ceiling(length / 64) are ignored up to tlast)",
                       (fs_cur != null) ? fs_cur.beats_taken : 0, len[i], h.tag, extra[i]));
        return;
      end
      drain(6000, $sformatf("a %0d-byte answer with %0d beats past its data", len[i], extra[i]));
    end
    $display("CASE completions with beats past their data: answers of 3072 bytes with 2 extra beats behind a waiting write, and of 4033, 4095 and 4096 bytes with 1 to 3 extra beats, each checked for its CplDs and data: %s",
             verdict(errors_before));
  endtask

  // FAB_S_TREADY AT PACKET BOUNDARIES
  // With no posted credit the posted queue fills, and fab_s must then stop
  // at the start of a packet. Inside a packet it may stop only while no
  // write buffer line is free.
  task automatic tready_at_packet_start();
    int len[4] = '{256, 700, 65, 300};
    longint unsigned offset[4] = '{64'h0, 64'h40, 64'h3f, 64'he3};
    fab_packet w;
    longint last;
    int idle;
    int whole;
    int lines;
    int errors_before;
    errors_before = error_count;
    for (int s = 0; s < 4; s++) begin
      drain(4000, "traffic before twelve writes with no posted credit");
      withhold_posted = 1'b1;
      pulse_tl_reset(32);
      wait_tl_up();
      cfg_settle();
      for (int i = 0; i < 12; i++) begin
        w = dma_write_req(write_base + 64'h00f0_0000 + longint'(s * 16 + i) * 64'h1000 + offset[s], len[s]);
      end
      last = fs_beats_taken;
      idle = 0;
      while (idle < 200) begin
        @(posedge clk_fab);
        idle = (fs_beats_taken == last) ? idle + 1 : 0;
        last = fs_beats_taken;
      end
      whole = 12 - fs_q.size() - ((fs_cur != null) ? 1 : 0);
      lines = buffer_lines_bound();
      if (fs_cur != null && fs_cur.beats_taken > 0 && lines < 64) begin
        fail($sformatf("fab_s_tready held low inside a DMA write of %0d bytes at %h after %0d of its %0d beats, %0d whole writes ahead of it waiting for posted credit, with at most %0d of the 64 write buffer lines in use (interface, fab_s: fab_s_tready is low at the start of a packet while the posted queue has no free entry, and inside a packet only while the write buffer has no free line)",
                       fs_cur.len, fs_cur.addr, fs_cur.beats_taken, fs_cur.data.size(), whole, lines));
      end
      note($sformatf("twelve %0d-byte writes with no posted credit: fab_s stopped after %0d whole writes and %0d beats of the next, %0d lines at most in use",
                     len[s], whole, (fs_cur != null) ? fs_cur.beats_taken : 0, lines));
      withhold_posted = 1'b0;
      drain(8000, "writes after posted credit returns");
    end
    $display("CASE fab_s_tready at packet starts: twelve DMA writes of 256, 700, 65 and 300 bytes back to back with no posted credit, checked that fab_s stops at a packet's start while lines are free: %s",
             verdict(errors_before));
  endtask

  // WRITE START BEHIND A HELD BEAT
  // With no posted credit, one or two one-beat writes wait in the posted
  // queue. Back to back behind them come a two-beat write that ends short
  // but keeps its 128-byte first piece, two beats that are not a write's
  // first beat, and a one-beat write. The block stops for a cycle at the
  // short write's end, so the port takes the second of the two beats while
  // the first still waits in its register. When the last write is offered,
  // three writes are in the queue or the port and one entry is free.
  task automatic tready_behind_held_beat();
    string shape[3] = '{"a two-beat write", "a one-beat write and a read command",
                        "a read command and a completion for a free handle"};
    longint unsigned base;
    fab_packet w;
    fab_packet short_write;
    fab_packet first;
    fab_packet second;
    fab_packet next;
    longint t0;
    int stall[3];
    int errors_before;
    errors_before = error_count;
    for (int v = 0; v < 3; v++) begin
      drain(4000, "traffic before a write start behind a held beat");
      withhold_posted = 1'b1;
      pulse_tl_reset(32);
      wait_tl_up();
      cfg_settle();
      base = write_base + 64'h00fb_0000 + longint'(v) * 64'h1_0000;
      for (int i = 0; i < ((v == 2) ? 2 : 1); i++) begin
        w = dma_write_req(base + longint'(i) * 64'h100, 64);
      end
      fab_wait(20);

      // one stream, offered back to back
      short_write = dma_write_cut(base + 64'h1080, 384, 2);
      case (v)
        0: begin
          first = dma_write_req(base + 64'h2000, 128);
          second = first;
        end
        1: begin
          first = dma_write_req(base + 64'h2000, 64);
          second = dma_read(read_base + 64'h00fb_0000 + longint'(v) * 64'h1000, 64);
        end
        default: begin
          first = dma_read(read_base + 64'h00fb_0000 + longint'(v) * 64'h1000, 64);
          second = fab_stray_cpl(6);
        end
      endcase
      next = dma_write_req(base + 64'h3000, 64);
      t0 = fab_cycle;
      while (next.beats_taken == 0 && fab_cycle - t0 < 200) @(posedge clk_fab);

      // Both port registers are full for one cycle after the short write's
      // end, and the splitter's room reaches the port one clk_fab edge late,
      // so the write start may wait two cycles and no more.
      stall[v] = int'(next.first_cycle - second.last_cycle) - 1;
      if (short_write.last_cycle != short_write.first_cycle + 1 || first.first_cycle != short_write.last_cycle + 1
          || second.last_cycle != short_write.last_cycle + 2) begin
        fail($sformatf("bench: the stream behind the short write was not taken back to back (%s): short write at clk_fab cycles %0d to %0d, then %0d and %0d",
                       shape[v], short_write.first_cycle, short_write.last_cycle, first.first_cycle,
                       second.last_cycle));
      end else if (next.beats_taken == 0 || stall[v] > 2) begin
        fail($sformatf("fab_s_tready held low for %0s clk_fab cycles at the start of a one-beat DMA write offered behind a short write and %s, with three writes taken and waiting for posted credit, so one of the 4 posted entries free (interface, fab_s: fab_s_tready is low at the start of a packet only while CTRL.enable is 0, a queue has no free entry or the write buffer no free line, counting the packets in the port's registers as held)",
                       (next.beats_taken == 0) ? "over 200" : $sformatf("%0d", stall[v]), shape[v]));
      end
      withhold_posted = 1'b0;
      drain(8000, $sformatf("writes behind %s after posted credit returns", shape[v]));
    end
    check_counters("after write starts behind a held beat");
    $display("CASE write start behind a held beat: with no posted credit, a short two-beat write followed by %s, by %s and by %s, each then a one-beat write for the last free posted entry, which waited %0d, %0d and %0d clk_fab cycles; checked for at most 2: %s",
             shape[0], shape[1], shape[2], stall[0], stall[1], stall[2], verdict(errors_before));
  endtask

  // DMA writes taken whole on fab_s and not yet wholly on ctl_tx
  function automatic string complete_writes_unsent();
    string list;
    list = "";
    foreach (wr_expect[i]) begin
      if (wr_expect[i].complete_in && wr_expect[i].next_byte < wr_expect[i].len) begin
        if (list.len() > 0) begin
          list = {list, ", "};
        end
        list = {list, $sformatf("%0d-byte write at %h with %0d bytes sent", wr_expect[i].len,
                                wr_expect[i].addr, wr_expect[i].next_byte)};
      end
    end
    return list;
  endfunction

  // Waits for the DMA writes taken whole to go out after rst_fab_n, and
  // fails for any that does not.
  task automatic complete_writes_sent(string what);
    longint t0;
    t0 = tl_cycle;
    while (complete_writes_unsent().len() > 0 && tl_cycle - t0 < 3000) @(posedge clk_tl);
    if (complete_writes_unsent().len() > 0) begin
      fail($sformatf("DMA writes taken whole on fab_s %s not sent after rst_fab_n: %s (specification, Resets: at rst_fab_n complete packets stay queued and are sent)",
                     what, complete_writes_unsent()));
      for (int i = wr_expect.size() - 1; i >= 0; i--) begin
        if (wr_expect[i].complete_in) begin
          wr_expect.delete(i);
        end
      end
    end
  endtask

  // FULL WRITE BUFFER
  // A write waits for posted credit on 63 of the 64 lines. Behind it a
  // complete one-beat write across a 256-byte boundary can take the last
  // line, and the one-beat answer to a host read follows with no line free.
  // rst_fab_n then falls, and the complete packets taken must be sent. Then
  // a write waits on 62 lines, and a four-beat write behind it must stop
  // inside itself once its second beat has taken the last line. rst_fab_n
  // cuts it, and the piece whose bytes had all arrived is sent.
  task automatic full_write_buffer();
    fab_packet full;
    fab_packet whole;
    fab_packet part;
    host_read h;
    longint t0;
    int errors_before;
    bit whole_taken;
    bit answer_taken;
    int part_beats;
    errors_before = error_count;
    ctl_rtt = 100;
    for (int phase = 0; phase < 2; phase++) begin
      drain(4000, "traffic before the full write buffer");
      withhold_posted = 1'b1;
      pulse_tl_reset(32);
      wait_tl_up();
      cfg_settle();
      full = dma_write_req(write_base + 64'h00f8_0000 + longint'(phase) * 64'h1_0000, 4096 - 64 * (phase + 1));
      t0 = tl_cycle;
      while (!full.wr.complete_in && tl_cycle - t0 < 2000) @(posedge clk_tl);
      if (!full.wr.complete_in) begin
        fail("bench: the write that fills the write buffer was not taken whole");
      end
      if (phase == 0) begin
        whole = dma_write_req(write_base + 64'h00f8_10df, 44);
        t0 = tl_cycle;
        while (!whole.wr.complete_in && tl_cycle - t0 < 200) @(posedge clk_tl);
        h = host_read_req(host_base + 64'h0900, 44, 0, 3'd0, 3'd0, tl_cycle + 1);
        h.answer_delay = 4;
        t0 = tl_cycle;
        while ((!h.sent_fab_m || fcpl_sched.size() > 0) && tl_cycle - t0 < 2000) @(posedge clk_tl);
        fab_wait(300);
        answer_taken = h.cpl_taken;
        whole_taken = whole.wr.complete_in;
      end else begin
        part = dma_write_req(write_base + 64'h00f9_8080, 250);
        fab_wait(300);
        part_beats = part.beats_taken;
        if (part_beats > 2) begin
          fail($sformatf("fab_s took %0d beats of a four-beat DMA write behind a write waiting for posted credit on 62 of the 64 write buffer lines, beyond the 2 that had lines (interface, fab_s: inside a packet fab_s_tready is low while the write buffer has no free line)",
                         part_beats));
        end
      end
      pulse_fab_reset(16);
      wait_tl_up();
      withhold_posted = 1'b0;
      complete_writes_sent("with the write buffer full");
      drain(6000, "packets taken at a full write buffer, after rst_fab_n");
      if (phase == 0 && answer_taken && (h.wrong_answer || h.done_bytes < h.len)) begin
        fail($sformatf("host read tag %0d, whose one-beat answer was taken whole on fab_s with the write buffer full, did not get its data after rst_fab_n (interface, Where requests meet: a completion whose last beat was taken before the reset is sent)",
                       h.tag));
      end
      check_counters("after rst_fab_n at a full write buffer");
    end
    $display("CASE full write buffer: a write waiting for posted credit on 63 lines, then a one-beat 44-byte write across a 256-byte boundary (%0s) and a one-beat answer to a host read (%0s), then rst_fab_n; a write on 62 lines, then a four-beat write (%0d beats taken), then rst_fab_n; checked that fab_s stops inside a write with no line free and that the complete packets and whole pieces taken are sent: %s",
             whole_taken ? "taken" : "not taken", answer_taken ? "taken" : "not taken", part_beats,
             verdict(errors_before));
  endtask

  // Four one-beat writes wait for posted credit in the posted queue. Behind
  // them the fabric offers a two-beat write, a read command and a one-beat
  // write, and rst_fab_n falls once fab_s has stopped. Whatever fab_s took
  // whole must be sent.
  task automatic fab_reset_queued_packets();
    fab_packet w[4];
    fab_packet two;
    fab_packet command;
    fab_packet one;
    longint last;
    int idle;
    int errors_before;
    errors_before = error_count;
    ctl_rtt = 100;
    drain(4000, "traffic before the writes queued at rst_fab_n");
    withhold_posted = 1'b1;
    pulse_tl_reset(32);
    wait_tl_up();
    cfg_settle();
    for (int i = 0; i < 4; i++) begin
      w[i] = dma_write_req(write_base + 64'h00f9_0000 + longint'(i) * 64'h100, 64 - 4 * i);
    end
    two = dma_write_req(write_base + 64'h00f9_1000, 93);
    command = dma_read(read_base + 64'h00f9_0000, 256);
    one = dma_write_req(write_base + 64'h00f9_20df, 44);
    last = fs_beats_taken;
    idle = 0;
    while (idle < 100) begin
      @(posedge clk_fab);
      idle = (fs_beats_taken == last) ? idle + 1 : 0;
      last = fs_beats_taken;
    end
    pulse_fab_reset(16);
    wait_tl_up();
    withhold_posted = 1'b0;
    complete_writes_sent("behind four writes waiting for posted credit");
    drain(6000, "writes queued at rst_fab_n");
    check_counters("after rst_fab_n with writes queued");
    $display("CASE packets in the fab_s registers at rst_fab_n: four one-beat writes waiting for posted credit, then a two-beat write (%0d beats taken), a read command (%0d) and a one-beat write (%0d), then rst_fab_n; checked that the complete packets taken are sent: %s",
             two.beats_taken, command.beats_taken, one.beats_taken, verdict(errors_before));
  endtask

  // CTRL.enable falls while a 57-beat write arrives, with a second one
  // offered straight behind it. No beat of the second may be taken while
  // enable is 0, allowing 30 ns after the write access for the copy into
  // clk_tl.
  task automatic enable_between_packets();
    fab_packet first;
    fab_packet next;
    real written_ns;
    longint t0;
    int errors_before;
    bit early;
    errors_before = error_count;
    drain(3000, "traffic before CTRL.enable falls between packets");
    first = dma_write_req(write_base + 64'h00f6_0000, 57 * 64);
    next = dma_write_req(write_base + 64'h00f6_1000, 57 * 64);
    t0 = tl_cycle;
    while (first.first_cycle < 0 && tl_cycle - t0 < 500) @(posedge clk_tl);
    apb_write(REG_CTRL, 32'h0);
    written_ns = $realtime;
    cfg_settle();
    tl_wait(600);
    if (first.last_ns < 0.0 || first.last_ns < written_ns + 30.0) begin
      fail($sformatf("bench: CTRL.enable case not reached, the first write ended at %0.1f ns, the register write at %0.1f ns",
                     first.last_ns, written_ns));
    end
    early = (next.first_ns >= 0.0 && next.first_ns > written_ns + 30.0);
    if (early) begin
      fail($sformatf("fab_s took %0d beats of a new packet, the first at %0.1f ns, %0.1f ns after a privileged write set CTRL.enable to 0 (interface, CTRL: at 0 the block takes no new fab_s packet)",
                     next.beats_taken, next.first_ns, next.first_ns - written_ns));
    end
    apb_write(REG_CTRL, 32'h1);
    drain(4000, "writes after CTRL.enable returns to 1");
    $display("CASE CTRL.enable between packets: a privileged write set CTRL.enable to 0 while a 57-beat DMA write arrived, with a second offered behind it; checked that no beat of the second was taken until enable returned to 1 (first beat %0s): %s",
             early ? "taken early" : "held", verdict(errors_before));
  endtask

  // COUNTER READS MET BY RST_TL_N
  // rst_tl_n falls in each clk_tl cycle from the setup phase of a counter
  // read to past its end. The read returns the count of three, or ends with
  // PSLVERR and data 0. A snapshot cleared under its acknowledge shows as a
  // read that ends OKAY with 0.
  task automatic snapshot_reset_sweep();
    logic [31:0] r;
    bit err;
    bit done;
    int count;
    int errored;
    int counted;
    int errors_before;
    errors_before = error_count;
    errored = 0;
    counted = 0;
    for (int k = 0; k < 64; k++) begin
      for (int i = 0; i < 3; i++) begin
        send_unexpected(NUM_TAGS + 1 + i, read_base + 64'h0d00_0000 + longint'(i * 64), 4, tl_cycle + 2);
      end
      drain(1000, "unexpected completions before a counter read");
      tl_wait(20);
      count = cnt_unexpected;
      fork
        apb_access(1'b0, REG_UNEXPECTED_CPL, 32'h0, 4'h0, r, err, done);
        begin
          wait (apb_psel);
          tl_wait(k);
          tl_rst_next = 1'b0;
        end
      join
      if (!done) begin
        fail($sformatf("counter read met by rst_tl_n %0d clk_tl cycles after its start never ended", k));
      end else if (!err && r != 32'(count)) begin
        fail($sformatf("counter read of UNEXPECTED_CPL met by rst_tl_n %0d clk_tl cycles after its start ended OKAY with %0d, not the count %0d (interface, Where requests meet: a counter read during which the APB side sees a clk_tl reset ends with apb_pslverr and data 0, and otherwise returns the count)",
                       k, r, count));
      end
      errored += int'(err);
      counted += int'(!err);
      while (rst_tl_n) @(posedge clk_tl);
      tl_wait(32);
      tl_rst_next = 1'b1;
      while (!rst_tl_n) @(posedge clk_tl);
      wait_tl_up();
      cfg_settle();
    end
    if (errored == 0 || counted == 0) begin
      fail($sformatf("bench: counter reads met by rst_tl_n gave %0d errors and %0d counts, not both", errored,
                     counted));
    end
    check_counters("after counter reads met by rst_tl_n");
    $display("CASE counter reads met by rst_tl_n: 64 reads of UNEXPECTED_CPL at 3 with the reset falling 0 to 63 clk_tl cycles after the setup phase, %0d ended with PSLVERR and %0d with the count: %s",
             errored, counted, verdict(errors_before));
  endtask

  // rst_tl_n swept over the cycles of a fab_m packet and a fab_s packet
  task automatic run_reset_tl();
    fab_packet r;
    fab_packet w;
    longint t0;
    int n;
    int m;
    int c;
    ctl_rtt = 100;
    fm_ready_mode = 1;
    fm_ready_pct = 60;
    grant_start_delay = SYNC_CYCLES;
    for (int i = 0; i < 10; i++) begin
      r = dma_read(read_base + longint'(i) * 64'h10000, 2048);
      t0 = tl_cycle;
      while (!read_packet_open(r.xfer) && tl_cycle - t0 < 3000) @(posedge clk_tl);
      w = dma_write_req(write_base + longint'(i) * 64'h10000, 1024);
      host_write_req(host_base + longint'(i * 256), 64, tl_cycle + 1);
      t0 = tl_cycle;
      while (w.wr.bytes_in < 384 && tl_cycle - t0 < 3000) @(posedge clk_tl);
      tl_wait(i);
      tl_rst_next = 1'b0;
      while (rst_tl_n) @(posedge clk_tl);
      tl_wait(20);
      rx_beat_in_reset = 1'b1;
      tl_wait(12);
      tl_rst_next = 1'b1;
      while (!rst_tl_n) @(posedge clk_tl);
      host_write_req(host_base + 64'h8000 + longint'(i * 64), 32, tl_cycle + SYNC_CYCLES);
      r = dma_read(read_base + 64'h0100_0000 + longint'(i * 4096), 512);
      wait_tl_up();
      cfg_settle();
      w = dma_write_req(write_base + 64'h0100_0000 + longint'(i * 4096), 300);
      void'(host_read_req(host_base + 64'h9000, 100, 0, 3'd0, 3'd0, tl_cycle + 1));
      drain(6000, $sformatf("traffic after rst_tl_n at step %0d", i));
      check_counters($sformatf("after rst_tl_n at step %0d", i));
    end
    fm_ready_mode = 0;
    note($sformatf("%0d fab_m packets closed by rst_tl_n, %0d fab_s packets dropped to their tlast",
                   closes_seen, tails_dropped));
    if (closes_seen == 0 || tails_dropped == 0) begin
      fail("the rst_tl_n sweep met no open fab_m packet or no fab_s packet under way");
    end
    stale_packets();

    // Data credits count DW as PCIe does: a 16-byte write at byte 1 is five
    // DW and needs two credits, so it waits while the bridge holds one.
    init_pd = 1;
    pulse_tl_reset(32);
    wait_tl_up();
    cfg_settle();
    n = writes_done;
    w = dma_write_req(write_base + 64'h0300_0001, 16);
    tl_wait(300);
    if (writes_done != n) begin
      fail("a 16-byte write at byte 1 went out on one data credit");
    end
    p_pd += 1;
    drain(2000, "write on its second data credit");
    init_pd = 16;

    // a host write and the first credit grants in the first cycle that the
    // ports take, after a host write and grants that are lost
    grant_start_delay = TAKE_EDGE - 2;
    tl_rst_next = 1'b0;
    while (rst_tl_n) @(posedge clk_tl);
    tl_wait(32);
    tl_early_offer = 1'b1;
    tl_rst_next = 1'b1;
    while (!rst_tl_n) @(posedge clk_tl);
    host_write_req(host_base + 64'hc000, 16, tl_reset_edge + longint'(TAKE_EDGE - 1));
    wait_tl_up();
    cfg_settle();
    if (tl_early_offer) begin
      fail("bench: the lost host write and grants after rst_tl_n were never offered");
    end

    // The bridge holds one credit of each kind. Grants are withheld, so that
    // a counted lost grant shows as a second TLP of its kind and an overrun.
    // Reads go first and writes alone after them, because a read or a
    // completion may wait behind a write that is held by posted credit.
    withhold_np = 1'b1;
    withhold_cpl = 1'b1;
    m = mrd_count;
    c = host_reads_done;
    for (int k = 0; k < 2; k++) begin
      r = dma_read(read_base + 64'h0200_0000 + longint'(k * 4096), 64);
      void'(host_read_req(host_base + 64'hd000 + longint'(k * 64), 16, 0, 3'd0, 3'd0, tl_cycle + 1));
    end
    tl_wait(600);
    if (mrd_count - m != 1 || host_reads_done - c != 1) begin
      fail($sformatf("one NPH and one CPLH after rst_tl_n: %0d MRd and %0d host read completions out",
                     mrd_count - m, host_reads_done - c));
    end
    withhold_np = 1'b0;
    withhold_cpl = 1'b0;
    drain(6000, "reads after rst_tl_n on one credit");
    withhold_posted = 1'b1;
    n = writes_done;
    for (int k = 0; k < 2; k++) begin
      w = dma_write_req(write_base + 64'h0200_0000 + longint'(k * 4096), 64);
    end
    tl_wait(600);
    if (writes_done - n != 1) begin
      fail($sformatf("one PH after rst_tl_n: %0d DMA writes out", writes_done - n));
    end
    withhold_posted = 1'b0;
    drain(6000, "accesses in the first cycle after rst_tl_n");
    grant_start_delay = SYNC_CYCLES;

    // One-beat read packets wait for fab_m_tready and then leave back to
    // back, so that a packet starts at every clk_fab edge around the one
    // that sees the reset. The reset falls in a different clk_tl cycle of
    // the stream at each step, with fab_m_tready high and then high in
    // every other cycle.
    for (int k = 0; k < 8; k++) begin
      fm_ready_mode = 3;
      for (int j = 0; j < 12; j++) begin
        r = dma_read(read_base + 64'h0600_0000 + longint'(k * 65536 + j * 4096), 64);
      end
      tl_wait(600);
      fm_ready_mode = (k < 4) ? 0 : 5;
      tl_wait(4 + k % 4);
      pulse_tl_reset(32);
      fm_ready_mode = 0;
      wait_tl_up();
      cfg_settle();
      drain(6000, $sformatf("one-beat reads cut by rst_tl_n at step %0d", k));
      check_counters($sformatf("after one-beat reads cut by rst_tl_n at step %0d", k));
    end
  endtask

  // S4: a read command, a write and a completion each wait at their first
  // beat when rst_tl_n asserts, and a write is first offered while the reset
  // is held. Each is dropped to its tlast after the reset, and the packets
  // behind it are taken from the first cycle. With CTRL.enable at 0 the
  // packet's first beat is held at the pins.
  task automatic stale_packets();
    fab_packet p;
    fab_packet w;
    host_read h;
    longint t0;
    int dropped_start;
    bit offered;
    string taken;
    dropped_start = stale_dropped;
    ctl_rtt = 100;
    for (int op = 0; op < 4; op++) begin
      p = null;
      h = null;
      if (op == 2) begin
        h = host_read_req(host_base + 64'he000, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
        h.answer_delay = 200;
        t0 = tl_cycle;
        while (!h.sent_fab_m && tl_cycle - t0 < 2000) @(posedge clk_tl);
      end
      if (op < 3) begin
        apb_write(REG_CTRL, 32'h0);
        cfg_settle();
      end
      case (op)
        0: p = dma_read(read_base + 64'h0500_0080, 256);
        1: p = dma_write_req(write_base + 64'h0500_0000, 200);
        default: ;
      endcase
      if (op < 3) begin
        offered = 1'b0;
        t0 = tl_cycle;
        while (!offered && tl_cycle - t0 < 2000) begin
          @(posedge clk_tl);
          if (fs_cur != null) begin
            if (fs_beat == 0 && fs_valid_now && !fab_s_tready) begin
              offered = (op == 2) ? (fs_cur.hr == h) : (fs_cur == p);
            end
          end
        end
        if (!offered) begin
          taken = "";
          if (p != null) begin
            if (p.beats_taken > 0) begin
              taken = ", it was taken";
            end
          end
          fail($sformatf("S4 case %0d: the packet's first beat was never held at the pins with CTRL.enable at 0%s (interface, CTRL: at 0 the block takes no new fab_s packet)",
                         op, taken));
        end
        tl_wait(10);
      end
      tl_rst_next = 1'b0;
      while (rst_tl_n) @(posedge clk_tl);
      while (fab_tl_active) @(posedge clk_fab);
      fab_wait(2);
      if (op == 3) begin
        fs_eager = 1'b1;
        p = dma_write_req(write_base + 64'h0500_1000, 300);
        fab_wait(4);
        fs_eager = 1'b0;
      end
      // copied into clk_tl once the reset ends
      apb_write(REG_CTRL, 32'h1);
      tl_wait(32);
      tl_rst_next = 1'b1;
      w = dma_write_req(write_base + 64'h0500_2000 + longint'(op * 256), 100);
      p = dma_read(read_base + 64'h0500_2000 + longint'(op * 4096), 128);
      while (!rst_tl_n) @(posedge clk_tl);
      wait_tl_up();
      cfg_settle();
      drain(6000, $sformatf("packets behind a stale fab_s packet, case %0d", op));
      check_counters($sformatf("after a stale fab_s packet, case %0d", op));
    end
    note($sformatf("%0d fab_s packets offered while fab_tl_active was low dropped to their tlast",
                   stale_dropped - dropped_start));
    if (stale_dropped - dropped_start != 4) begin
      fail($sformatf("S4: %0d of 4 packets offered while fab_tl_active was low were dropped",
                     stale_dropped - dropped_start));
    end
  endtask

  // rst_fab_n swept over the cycles of a fab_m packet and a fab_s packet
  task automatic run_reset_fab();
    fab_packet r;
    fab_packet w;
    host_read h;
    host_read held_reads [8];
    longint t0;
    int base;
    ctl_rtt = 100;
    fm_ready_mode = 1;
    fm_ready_pct = 60;
    // grants start late after each reset, so that a host read queued at the
    // reset would go out early on a credit pulse that the reset should void
    fab_grant_start = 60;
    for (int i = 0; i < 10; i++) begin
      h = host_read_req(host_base + longint'(i * 512), 128, 0, 3'd0, 3'd0, tl_cycle + 1);
      h.answer_delay = 600;
      r = dma_read(read_base + longint'(i) * 64'h10000, 2048);
      t0 = tl_cycle;
      while (!read_packet_open(r.xfer) && tl_cycle - t0 < 3000) @(posedge clk_tl);
      w = dma_write_req(write_base + longint'(i) * 64'h10000, 1024);
      for (int k = 0; k < 3; k++) begin
        host_write_req(host_base + 64'h4000 + longint'(i * 1024 + k * 256), 200, tl_cycle + 1);
      end
      t0 = tl_cycle;
      while (w.wr.bytes_in < 384 && tl_cycle - t0 < 3000) @(posedge clk_tl);
      tl_wait(i);
      fm_credit_in_reset = 3;
      pulse_fab_reset(16);
      h = host_read_req(host_base + 64'ha000 + longint'(i * 64), 64, 0, 3'd0, 3'd0, tl_cycle + 1);
      wait_tl_up();
      r = dma_read(read_base + 64'h0100_0000 + longint'(i * 4096), 700);
      w = dma_write_req(write_base + 64'h0100_0000 + longint'(i * 4096), 300);
      drain(8000, $sformatf("traffic after rst_fab_n at step %0d", i));
      check_counters($sformatf("after rst_fab_n at step %0d", i));
    end
    fm_ready_mode = 0;
    note($sformatf("%0d host reads answered with CA after rst_fab_n", aborts_seen));
    if (aborts_seen < 10) begin
      fail("the rst_fab_n sweep did not see a CA completion for each host read it cut off");
    end

    // A DMA write offered from the pin's rise, a credit pulse that is lost,
    // and the one host read credit granted in the first cycle that the ports
    // take. Two host reads wait, so a counted lost pulse sends the second one
    // without credit while the first is still unanswered.
    fab_grant_start = TAKE_EDGE - 2;
    fab_rst_next = 1'b0;
    while (rst_fab_n) @(posedge clk_fab);
    fab_wait(16);
    w = dma_write_req(write_base + 64'h0200_0000, 200);
    fs_eager = 1'b1;
    fab_early_offer = 1'b1;
    fab_rst_next = 1'b1;
    while (!rst_fab_n) @(posedge clk_fab);
    h = host_read_req(host_base + 64'hb000, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    h.answer_delay = 400;
    h = host_read_req(host_base + 64'hb400, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    wait_tl_up();
    fs_eager = 1'b0;
    if (fab_early_offer) begin
      fail("bench: the lost fab_m_np_credit pulse after rst_fab_n was never offered");
    end
    drain(6000, "host reads against a credit granted in the first cycle after rst_fab_n");
    fab_grant_start = SYNC_CYCLES;

    // Every tag outstanding when rst_fab_n asserts: the data of all of them
    // is discarded, and every tag then serves a new read.
    ctl_rtt = 60;
    ctl_hold = 1'b1;
    base = mrd_count;
    for (int i = 0; i < NUM_TAGS; i++) begin
      r = dma_read(read_base + 64'h0400_0000 + longint'(i * 64), 64);
    end
    wait_mrds(base + NUM_TAGS, 400);
    pulse_fab_reset(16);
    release_held();
    wait_tl_up();
    drain(6000, "reads of every tag cut by rst_fab_n");
    tag_burst("tags after rst_fab_n with every tag outstanding");

    // A host read cut off by rst_fab_n on an otherwise idle block is answered
    // with CA without further input, well within one tick period, whatever
    // the phase of the tick.
    for (int k = 0; k < 5; k++) begin
      h = host_read_req(host_base + 64'hc000 + longint'(k * 64), 64, 0, 3'd0, 3'd0, tl_cycle + 1);
      h.answer_delay = 3000;
      t0 = tl_cycle;
      while (!h.sent_fab_m && tl_cycle - t0 < 2000) @(posedge clk_tl);
      tl_wait(100 + 51 * k);
      pulse_fab_reset(16);
      t0 = tl_cycle;
      while (host_read_open(h.tag) && tl_cycle - t0 < 200) @(posedge clk_tl);
      if (host_read_open(h.tag)) begin
        fail($sformatf("host read cut off by rst_fab_n not answered within 200 cycles on an idle block (case %0d)",
                       k));
      end
      wait_tl_up();
      drain(4000, "host read answered with CA on an idle block");
    end

    // All eight host reads sent to the fabric and unanswered at rst_fab_n:
    // each is answered with CA.
    hr_credit_init = 8;
    pulse_fab_reset(16);
    wait_tl_up();
    base = aborts_seen;
    for (int k = 0; k < 8; k++) begin
      held_reads[k] = host_read_req(host_base + 64'hd000 + longint'(k * 64), 64, 0, 3'd0, 3'd0,
                                    tl_cycle + 1);
      held_reads[k].answer_delay = 3000;
    end
    t0 = tl_cycle;
    for (int k = 0; k < 8; k++) begin
      while (!held_reads[k].sent_fab_m && tl_cycle - t0 < 2000) @(posedge clk_tl);
      if (!held_reads[k].sent_fab_m) begin
        fail($sformatf("bench: host read %0d of eight did not reach fab_m before rst_fab_n", k));
      end
    end
    pulse_fab_reset(16);
    t0 = tl_cycle;
    for (int k = 0; k < 8; k++) begin
      while (host_read_open(held_reads[k].tag) && tl_cycle - t0 < 400) @(posedge clk_tl);
      if (host_read_open(held_reads[k].tag)) begin
        fail($sformatf("host read %0d of eight cut off by rst_fab_n not answered within 400 cycles", k));
      end
    end
    if (aborts_seen - base != 8) begin
      fail($sformatf("%0d CA completions for the eight host reads cut off by rst_fab_n", aborts_seen - base));
    end
    hr_credit_init = 4;
    wait_tl_up();
    drain(4000, "eight host reads answered with CA");
    writes_cut_by_fab_reset();
    tready_at_packet_start();
    tready_behind_held_beat();
    full_write_buffer();
    fab_reset_queued_packets();
  endtask

  // DMA writes cut by rst_fab_n after each beat count short of their last,
  // aligned and unaligned, with posted credit withheld through the reset or
  // granted. The model keeps exactly the pieces that arrived whole, so a lost,
  // extra or partial piece shows as a missing or mismatched MWr, and the next
  // write shows that the lines after the kept pieces came back.
  task automatic writes_cut_by_fab_reset();
    fab_packet w;
    fab_packet next;
    longint unsigned addr[3] = '{64'h0300_0000, 64'h0310_00c0, 64'h0320_0013};
    int len[3] = '{1024, 1000, 700};
    longint t0;
    int errors_before;
    int cuts_before;
    int pieces_before;
    int dropped_before;
    int cases;
    errors_before = error_count;
    cuts_before = fab_cut_writes;
    pieces_before = fab_cut_pieces;
    dropped_before = fab_cut_dropped;
    cases = 0;
    fm_ready_mode = 0;
    drain(4000, "traffic before the writes cut by rst_fab_n");
    for (int shape = 0; shape < 3; shape++) begin
      for (int beats = 1; beats < (len[shape] + 63) / 64; beats++) begin
        withhold_posted = (beats % 2 == 0);
        w = dma_write_req(write_base + addr[shape] + longint'(cases) * 64'h2000, len[shape]);
        t0 = tl_cycle;
        while (w.wr.bytes_in < 64 * beats && tl_cycle - t0 < 2000) @(posedge clk_tl);
        if (w.wr.complete_in || w.wr.bytes_in < 64 * beats) begin
          fail($sformatf("bench: write of %0d bytes at %h not cut after %0d beats (%0d bytes taken)",
                         len[shape], w.addr, beats, w.wr.bytes_in));
        end
        pulse_fab_reset(16);
        withhold_posted = 1'b0;
        wait_tl_up();
        next = dma_write_req(write_base + addr[shape] + longint'(cases) * 64'h2000 + 64'h1000, 256);
        drain(4000, $sformatf("write of %0d bytes at %h cut by rst_fab_n after %0d beats", len[shape],
                              w.addr, beats));
        cases++;
      end
    end
    check_counters("after the writes cut by rst_fab_n");
    $display("CASE DMA writes cut by rst_fab_n: %0d writes of 1024, 1000 and 700 bytes at offsets 0x000, 0x0c0 and 0x013, cut after 1 beat up to one short of their last, each checked for exactly the %0d pieces that had arrived whole (%0d writes dropped whole, %0d cuts in all in the run) and followed by a write that must go whole: %s",
             cases, fab_cut_pieces - pieces_before, fab_cut_dropped - dropped_before, fab_cut_writes,
             verdict(errors_before));
  endtask

  // A burst of NUM_TAGS reads, all outstanding at once: every tag and line
  // must have come back.
  task automatic tag_burst(string what);
    fab_packet p;
    int base;
    base = mrd_count;
    ctl_hold = 1'b1;
    for (int i = 0; i < NUM_TAGS; i++) begin
      p = dma_read(read_base + 64'h0300_0000 + longint'(i * 64), 64);
    end
    wait_mrds(base + NUM_TAGS, 400);
    if (mrd_count - base != NUM_TAGS) begin
      fail($sformatf("%s: only %0d of %0d reads issued at once", what, mrd_count - base, NUM_TAGS));
    end
    release_held();
    drain(6000, what);
  endtask

  task automatic wait_until(longint cycle);
    while (tl_cycle < cycle) @(posedge clk_tl);
  endtask

  // Counterexamples of the reassembly pipeline model, as ctl_rx sequences.
  task automatic run_model();
    fab_packet p;
    fab_packet q;
    fab_packet r;
    fab_packet probes[$];
    longint quarantine_end;
    rx_item c1;
    rx_item c2;
    longint t0;
    longint m0;
    longint x;
    int l_ok;
    int d0;
    int center;
    ctl_rtt = 60;

    // two 1-DW completions of one tag: in one beat, in slot 1 of two beats,
    // and in slot 1 then slot 0
    for (int v = 0; v < 3; v++) begin
      ctl_hold = 1'b1;
      p = dma_read(read_base + 64'h3c + longint'(v * 64'h1000), 8, ACT_OK, SPLIT_RCB);
      t0 = tl_cycle;
      while (!p.cuts[0].mrd_seen && tl_cycle - t0 < 500) @(posedge clk_tl);
      tl_wait(20);
      if (rx_held.size() < 2) begin
        fail($sformatf("two completions of one tag, case %0d: the read's request never came", v));
        release_held();
        drain(2000, "read with no request");
        continue;
      end
      c1 = rx_held.pop_front();
      c2 = rx_held.pop_front();
      ctl_hold = 1'b0;
      x = tl_cycle + 2;
      if (v > 0) begin
        host_write_req(host_base + 64'h100 + longint'(v * 64), 4, x);
      end
      c1.ready = x;
      rx_push(c1);
      if (v == 1) begin
        host_write_req(host_base + 64'h120 + longint'(v * 64), 4, x);
      end
      c2.ready = x;
      rx_push(c2);
      drain(2000, $sformatf("two completions of one tag, case %0d", v));
    end

    // back-to-back 12-byte and 4-byte reads on one macro's words
    for (int i = 0; i < 32; i++) begin
      p = dma_read(read_base + 64'h10000 + longint'(i * 64), 12, ACT_OK, SPLIT_RCB);
      p = dma_read(read_base + 64'h18000 + longint'(i * 64), 4, ACT_OK, SPLIT_RCB);
    end
    drain(6000, "12-byte and 4-byte reads on one macro");
    check_counters("after short reads on one macro");

    // data and CA for one tag in one beat, then reads that reuse the lines
    p = dma_read(read_base + 64'h20000, 128, ACT_DATA_CA);
    drain(2000, "data beside a CA completion");
    for (int i = 0; i < 8; i++) begin
      p = dma_read(read_base + 64'h20000, 128);
    end
    drain(2000, "reads after data beside CA");
    check_counters("after data beside CA");

    // The time-out against a completion in the tag check. Each case starts
    // from an idle block with every tag free, at the same phase of the tick,
    // so that the read gets the tag and the time-out cycle of the measured one.
    set_timeout(1);
    p = dma_read(read_base + 64'h30000, 0);
    drain(2000, "zero-length read");
    l_ok = int'(p.cuts[0].fabm_start - p.cuts[0].last_cpl_end);
    tl_wait(1000);
    t0 = tl_cycle;
    q = dma_read(read_base + 64'h30040, 0, ACT_DROP);
    drain(2000, "zero-length read timing out");
    m0 = q.cuts[0].mrd_cycle - t0;
    d0 = int'(q.cuts[0].fabm_start - q.cuts[0].mrd_cycle);
    center = d0 - l_ok;
    note($sformatf("time-out on fab_m %0d cycles after the MRd, completion to fab_m %0d cycles",
                   d0, l_ok));
    race_timeouts = 0;
    for (int k = -24; k < 0; k += 2) begin
      tl_wait(700);
      wait_until(t0 + 256 * ((tl_cycle - t0) / 256 + 1));
      p = dma_read(read_base + 64'h30080 + longint'((k + 24) * 64), 0, ACT_RACE, -1, center + k);
      drain(2000, $sformatf("completion %0d cycles from the time-out", k));
      if (p.cuts[0].tag != q.cuts[0].tag) begin
        note($sformatf("race case %0d got tag %0d, not the measured %0d", k, p.cuts[0].tag,
                       q.cuts[0].tag));
      end
    end
    note($sformatf("%0d of 12 completions came after the time-out", race_timeouts));
    check_counters("after the time-out races");

    // A timed-out read whose read-out waits behind an older read until the
    // end of its quarantine. First the quarantine end is found from outside:
    // the same pair of reads with fab_m free, then reads with a 60-cycle round
    // trip every 8 cycles until one gets the timed-out tag again.
    tl_wait(700);
    wait_until(t0 + 256 * ((tl_cycle - t0) / 256 + 1));
    p = dma_read(read_base + 64'h40000, 512);
    q = dma_read(read_base + 64'h48000, 0, ACT_DROP);
    drain(3000, "timed-out read behind an older read");
    quarantine_end = -1;
    probes.delete();
    for (int i = 0; i < 100 && quarantine_end < 0; i++) begin
      r = dma_read(read_base + 64'h4c000 + longint'(i * 64), 64, ACT_OK, -1, 60);
      probes.push_back(r);
      tl_wait(8);
      foreach (probes[j]) begin
        if (probes[j].cuts[0].mrd_seen && probes[j].cuts[0].tag == q.cuts[0].tag && quarantine_end < 0) begin
          quarantine_end = probes[j].cuts[0].mrd_cycle - q.cuts[0].mrd_cycle;
        end
      end
    end
    drain(3000, "reads that look for the end of a quarantine");
    note($sformatf("tag %0d given out again %0d cycles after its timed-out read's MRd",
                   q.cuts[0].tag, quarantine_end));
    if (quarantine_end < 0) begin
      fail("a timed-out tag was not given out again within 800 cycles");
      quarantine_end = 2 * 256 + 100;
    end

    // Then the older read's lines fill the gearbox while fab_m_tready is held
    // low, and fab_m_tready comes back in each of 20 cycles around the time
    // that puts the timed-out read's read-out at its quarantine end.
    for (int k = -10; k < 10; k++) begin
      tl_wait(700);
      wait_until(t0 + 256 * ((tl_cycle - t0) / 256 + 1));
      fm_ready_mode = 3;
      p = dma_read(read_base + 64'h40000 + longint'((k + 10) * 512), 512);
      q = dma_read(read_base + 64'h48000 + longint'((k + 10) * 64), 0, ACT_DROP);
      x = tl_cycle;
      while (!q.cuts[0].mrd_seen && tl_cycle - x < 1000) @(posedge clk_tl);
      x = q.cuts[0].mrd_cycle + quarantine_end - 16 + longint'(k);
      wait_until(x);
      fm_ready_mode = 0;
      drain(3000, $sformatf("read-out %0d cycles from a quarantine end", k));
    end
    check_counters("after read-outs across the quarantine end");
    tag_burst("tags after read-outs at the end of a quarantine");

    // a read timed out and read out before its quarantine ends
    p = dma_read(read_base + 64'h50000, 64, ACT_DROP);
    drain(2000, "time-out before the quarantine test");
    tl_wait(600);
    tag_burst("tags two time-out periods after a time-out");
    set_timeout(16'h0f42);
    per_line_readout();
  endtask

  // Takes the held completions, in request order, once count of them are held.
  task automatic take_held(int count, ref rx_item items[$]);
    longint t0;
    items.delete();
    t0 = tl_cycle;
    while (rx_held.size() < count && tl_cycle - t0 < 500) @(posedge clk_tl);
    while (rx_held.size() > 0) begin
      items.push_back(rx_held.pop_front());
    end
    ctl_hold = 1'b0;
  endtask

  // Counterexamples of the pipeline model with the per-line read-out, each
  // after the ring has wrapped, so that a line read too early shows old bytes.
  task automatic per_line_readout();
    fab_packet p;
    rx_item items[$];
    longint x;
    ctl_rtt = 60;

    // A 12-byte read answered by one CplD whose header is in DW 4 to 6 of a
    // beat, with data DW 0 in DW 7 and the other two in the next beat: alone,
    // after a 1-DW completion of another read in slot 0, at 0x3C across two
    // lines, and with idle cycles between its two beats.
    for (int v = 0; v < 4; v++) begin
      ctl_hold = 1'b1;
      if (v == 1) begin
        p = dma_read(read_base + 64'h58000, 4);
      end
      p = dma_read(read_base + 64'h60000 + longint'(v * 4096) + ((v == 2) ? 64'h3c : 64'h0), 12,
                   ACT_OK, SPLIT_MAX);
      take_held((v == 1) ? 2 : 1, items);
      x = tl_cycle + 2;
      foreach (items[i]) begin
        items[i].ready = x;
      end
      items[0].in_slot1 = (v != 1);
      rx_gap_pct = (v == 3) ? 60 : 0;
      foreach (items[i]) begin
        rx_push(items[i]);
      end
      drain(2000, $sformatf("12-byte read answered from slot 1, case %0d", v));
      rx_gap_pct = 0;
    end

    // Two and four 4-byte reads on one macro, answered two a beat in reverse
    // order, so that the oldest read's word waits behind the others' words.
    // Each macro has its own queue, so every macro is taken in turn.
    for (int m = 0; m < 4; m++) begin
      for (int n = 2; n <= 4; n += 2) begin
        for (int round = 0; round < ((n == 2) ? 4 : 16); round++) begin
          // A round and its filler take n + 1 lines and queue n + 1 words on
          // the macro, so eight rounds of four put the oldest read's word in
          // each of the eight queue entries. Two reads on another macro after
          // the first eight move the lines by two against the entries, so
          // that every entry is searched with bit 1 of the line both set and
          // clear.
          if (round == 8) begin
            for (int i = 0; i < 2; i++) begin
              p = dma_read(read_base + 64'h6e000 + longint'(m * 128 + i * 64 + ((m + 2) % 4) * 16), 4);
            end
            drain(2000, "reads that move the lines against the queue entries");
          end
          ctl_hold = 1'b1;
          for (int i = 0; i < n; i++) begin
            p = dma_read(read_base + 64'h68000 + longint'(round * 4096 + i * 64 + m * 16), 4);
          end
          take_held(n, items);
          x = tl_cycle + 2;
          for (int i = n - 1; i >= 0; i--) begin
            items[i].ready = x;
            rx_push(items[i]);
          end
          drain(2000, $sformatf("%0d reads on macro %0d answered in reverse order, round %0d",
                                n, m, round));
          p = dma_read(read_base + 64'h6c000 + longint'((m * 16 + round) * 64), 64);
          drain(2000, "filler read");
        end
      end
    end
    tag_burst("tags after the per-line read-out cases");
  endtask

  task automatic random_phase(int cycles);
    gen_on = 1'b1;
    tl_wait(cycles);
    gen_on = 1'b0;
  endtask

  // Waits until every read command has gone out as requests.
  task automatic reads_issued();
    longint t0;
    gen_on = 1'b0;
    t0 = tl_cycle;
    while ((mrd_expect.size() > 0 || count_op(0) > 0 || read_command_under_way())
           && tl_cycle - t0 < 5000) @(posedge clk_tl);
  endtask

  task automatic run_resets();
    logic [31:0] r;
    bit err;
    bit done;
    ctl_rtt = 200;
    gen_kind = 2;
    gen_host_pct = 15;
    gen_error_pct = 5;
    fm_ready_mode = 1;
    fm_ready_pct = 80;
    apb_write(REG_SCRATCH, 32'h1234_5678);
    set_requester_id(16'h1234);
    set_timeout(16'h0100);

    // rst_noc_n alone
    random_phase(1500);
    pulse_noc_reset(8);
    random_phase(500);
    drain(10000, "traffic around rst_noc_n");

    // rst_apb_n alone, in the middle of a counter read, then an access in its first cycle
    gen_error_pct = 0;
    random_phase(800);
    fork
      begin
        apb_access(1'b0, REG_UR_CPL, 32'h0, 4'h0, r, err, done);
        if (!done || err || r != 32'(cnt_ur)) begin
          fail($sformatf("counter read held over rst_apb_n: done %0d PSLVERR %0d data %h, expected %h",
                         done, err, r, cnt_ur));
        end
      end
      begin
        repeat (1) @(posedge clk_apb);
        pulse_apb_reset(8);
      end
    join
    apb_first_access = 1'b1;
    apb_expect(REG_SCRATCH, 32'h0);
    random_phase(600);
    drain(10000, "traffic around rst_apb_n");
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_REQUESTER_ID, 32'h0);
    apb_expect(REG_CPL_TIMEOUT, 32'h0f42);
    check_counters("after rst_apb_n");
    gen_error_pct = 5;

    // rst_fab_n alone
    random_phase(1500);
    reads_issued();
    pulse_fab_reset(16);
    random_phase(600);
    drain(12000, "traffic after rst_fab_n");
    check_counters("after rst_fab_n");

    // rst_tl_n alone
    random_phase(1500);
    gen_on = 1'b1;
    pulse_tl_reset(32);
    gen_on = 1'b0;
    wait_tl_up();
    cfg_settle();
    random_phase(600);
    drain(12000, "traffic after rst_tl_n");
    check_counters("after rst_tl_n");

    // all four together, each at its minimum length
    random_phase(1500);
    reads_issued();
    fork
      pulse_tl_reset(32);
      pulse_fab_reset(16);
      pulse_noc_reset(8);
      pulse_apb_reset(8);
    join
    wait_tl_up();
    cfg_settle();
    random_phase(800);
    drain(12000, "traffic after all resets");
    apb_expect(REG_SCRATCH, 32'h0);
    check_counters("after all resets");

    // T4 and host reads at rst_fab_n
    reset_overlap("(a) rst_tl_n 0 to 100, rst_fab_n 20 to 40, offered at 30", 0, 100, 20, 40, 30, 1'b1);
    reset_overlap("(b) rst_fab_n 0 to 100, rst_tl_n 30 to 50, offered at 60", 30, 50, 0, 100, 60, 1'b1);
    reset_overlap("(c) rst_fab_n 0 to 40 alone, offered at 20", -1, -1, 0, 40, 20, 1'b0);
    reset_host_reads();
  endtask

  // T4: rst_tl_n and rst_fab_n pins low over the given clk_fab cycles,
  // counted from the start (-1 for a reset that is not used), and a DMA
  // write first offered on fab_s at cycle `offer`, while fab_tl_active is
  // low. A second write is queued behind it and must be taken and executed.
  int overlap_next = 0;

  task automatic reset_overlap(string name, int tl_fall, int tl_rise, int fab_fall, int fab_rise,
                               int offer, bit drop);
    fab_packet p;
    fab_packet q;
    logic [31:0] r;
    int last;
    int errors_before;
    int writes_before;
    int stale_before;
    bit low_at_offer;
    bit pending;
    longint t0;
    string outcome;
    string verdict;
    errors_before = error_count;
    fm_ready_mode = 0;
    drain(8000, {name, ": traffic before the resets"});
    writes_before = writes_done;
    stale_before = stale_dropped;
    p = dma_write_req(write_base + 64'h0700_0000 + longint'(overlap_next) * 64'h2000, 200);
    void'(fs_q.pop_back());
    last = (tl_rise > fab_rise) ? tl_rise : fab_rise;
    low_at_offer = 1'b0;
    @(posedge clk_fab);
    fs_force_drop = drop;
    fs_force_cycle = fab_cycle + longint'(offer);
    fs_force_pkt = p;
    for (int k = 0; k <= last; k++) begin
      if (k == tl_fall) begin
        tl_rst_next = 1'b0;
      end
      if (k == tl_rise) begin
        tl_rst_next = 1'b1;
      end
      if (k == fab_fall) begin
        fab_rst_next = 1'b0;
      end
      if (k == fab_rise) begin
        fab_rst_next = 1'b1;
      end
      if (k == offer) begin
        low_at_offer = !fab_tl_active;
        q = dma_write_req(write_base + 64'h0700_1000 + longint'(overlap_next) * 64'h2000, 100);
      end
      @(posedge clk_fab);
    end
    overlap_next++;
    wait_tl_up();
    if (tl_fall >= 0) begin
      cfg_settle();
    end
    t0 = tl_cycle;
    pending = 1'b1;
    while (pending && tl_cycle - t0 < 1000) begin
      @(posedge clk_tl);
      pending = (fs_force_pkt != null);
      pending = pending || fs_force_on;
    end
    drain(8000, name);
    if (!fs_force_in_reset) begin
      fail($sformatf("T4 %s: the packet was not first offered inside rst_fab_n", name));
    end
    if (!low_at_offer) begin
      fail($sformatf("T4 %s: fab_tl_active was high when the packet was first offered", name));
    end
    if (pending) begin
      fail($sformatf("T4 %s: the bridge never took the packet offered during the resets", name));
    end
    if (drop && (stale_dropped - stale_before != 1 || writes_done - writes_before != 1)) begin
      fail($sformatf("T4 %s: %0d DMA writes executed, expected the second alone", name,
                     writes_done - writes_before));
    end
    if (!drop && writes_done - writes_before != 2) begin
      fail($sformatf("T4 %s: %0d of the two DMA writes executed", name, writes_done - writes_before));
    end
    check_counters(name);

    // A miss is reported once: the next case starts from the bridge's count.
    apb_read(REG_DROPPED_FAB, r);
    cnt_dropped_fab = int'(r[15:0]);
    outcome = drop ? "expected dropped" : "expected taken";
    verdict = (error_count == errors_before) ? "PASS" : "FAIL";
    $display("CASE T4 %s: packet %s, DROPPED_FAB %0d, next packet executed: %s", name, outcome,
             r[15:0], verdict);
  endtask

  // Host reads at rst_fab_n: the pin falls `offset` clk_fab cycles after a host read is
  // placed on ctl_rx, so that the sweep moves the reset across its passage
  // to fab_m. Each host read must get exactly one answer.
  task automatic host_read_fab_reset(int offset, int reads, ref int fabric, ref int ca_sent,
                                     ref int ca_unsent);
    host_read h[2];
    int done_before;
    longint t0;
    done_before = host_reads_done;
    for (int i = 0; i < reads; i++) begin
      h[i] = host_read_req(host_base + 64'hf000 + longint'(offset * 256 + i * 64), 64, 0, 3'd0, 3'd0,
                           tl_cycle + 1);
    end
    t0 = tl_cycle;
    while (h[0].rxseq < 0 && tl_cycle - t0 < 200) @(posedge clk_tl);
    @(posedge clk_fab);
    fab_wait(offset);
    fab_rst_next = 1'b0;
    while (rst_fab_n) @(posedge clk_fab);
    fab_wait(16);
    fab_rst_next = 1'b1;
    while (!rst_fab_n) @(posedge clk_fab);
    wait_tl_up();
    drain(4000, $sformatf("host read, rst_fab_n at offset %0d", offset));
    if (host_reads_done - done_before != reads) begin
      fail($sformatf("host reads: %0d answers for %0d host reads with rst_fab_n at offset %0d",
                     host_reads_done - done_before, reads, offset));
    end
    for (int i = 0; i < reads; i++) begin
      if (h[i].lost_ca) begin
        ca_unsent++;
      end else if (h[i].aborted) begin
        ca_sent++;
      end else if (h[i].sent_fab_m && h[i].done_bytes == h[i].len) begin
        fabric++;
      end
    end
  endtask

  task automatic reset_host_reads();
    host_read h;
    int errors_before;
    int span;
    int last;
    int fabric;
    int ca_sent;
    int ca_unsent;
    longint t0;
    errors_before = error_count;
    fm_ready_mode = 0;

    // clk_fab cycles from the ctl_rx beat to fab_m, with no reset
    h = host_read_req(host_base + 64'hef00, 64, 0, 3'd0, 3'd0, tl_cycle + 1);
    t0 = tl_cycle;
    while (h.rxseq < 0 && tl_cycle - t0 < 200) @(posedge clk_tl);
    span = 0;
    while (!h.sent_fab_m && span < 200) begin
      @(posedge clk_fab);
      span++;
    end
    drain(2000, "host read without a reset");
    last = (span + 4 > 12) ? span + 4 : 12;

    fabric = 0;
    ca_sent = 0;
    ca_unsent = 0;
    for (int reads = 1; reads <= 2; reads++) begin
      for (int offset = 0; offset <= last; offset++) begin
        host_read_fab_reset(offset, reads, fabric, ca_sent, ca_unsent);
      end
    end
    if (fabric == 0 || ca_sent == 0) begin
      fail("host reads: the rst_fab_n sweep did not straddle the host read's passage to fab_m");
    end
    check_counters("after the host reads at rst_fab_n sweep");
    $display("CASE host reads, rst_fab_n at clk_fab offsets 0 to %0d from a host read on ctl_rx (%0d cycles to fab_m): %0d answered by the fabric, %0d CA after fab_m, %0d CA before fab_m: %s",
             last, span, fabric, ca_sent, ca_unsent, (error_count == errors_before) ? "PASS" : "FAIL");
  endtask

  // Counts the clk_fab edges from each edge of a rst_fab_n pulse, the first
  // edge that samples the pin being edge 1, to the edge after which
  // fab_tl_active has followed.
  task automatic fab_reset_edges(output int fall, output int rise);
    fab_wait(20);
    fab_rst_next = 1'b0;
    while (rst_fab_n) @(posedge clk_fab);
    fall = 1;
    #(0.5);
    while (fab_tl_active && fall < 20) begin
      @(posedge clk_fab);
      #(0.5);
      fall++;
    end
    fab_wait(16);
    fab_rst_next = 1'b1;
    while (!rst_fab_n) @(posedge clk_fab);
    rise = 1;
    #(0.5);
    while (!fab_tl_active && rise < 40) begin
      @(posedge clk_fab);
      #(0.5);
      rise++;
    end
  endtask

  task automatic run_apb();
    logic [31:0] r;
    fab_packet p;
    bit err;
    bit done;
    bit owed;
    int n;
    int up_reads;
    int func_fall;
    int func_rise;
    int scan_fall;
    int scan_rise;

    // reset values
    apb_expect(REG_ID, brg_apb_model::ID_VALUE);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_REQUESTER_ID, 32'h0);
    apb_expect(REG_CPL_TIMEOUT, 32'h0f42);
    apb_expect(REG_STATUS, 32'h3, 32'h7);
    apb_expect(REG_SCRATCH, 32'h0);
    check_counters("at reset");

    // read-write registers
    apb_write(REG_SCRATCH, 32'hffff_ffff);
    apb_expect(REG_SCRATCH, 32'hffff_ffff);
    apb_write(REG_SCRATCH, 32'ha5a5_a5a5);
    apb_expect(REG_SCRATCH, 32'ha5a5_a5a5);
    apb_write(REG_SCRATCH, 32'h5a5a_5a5a);
    apb_expect(REG_SCRATCH, 32'h5a5a_5a5a);
    for (int b = 0; b < 32; b += 3) begin
      apb_write(REG_SCRATCH, 32'h1 << b);
      apb_expect(REG_SCRATCH, 32'h1 << b);
    end
    apb_write(REG_SCRATCH, 32'h0);
    apb_expect(REG_SCRATCH, 32'h0);
    apb_write(REG_SCRATCH, 32'h1122_3344, 1'b0, 4'b0001);
    apb_expect(REG_SCRATCH, 32'h0000_0044);
    apb_write(REG_SCRATCH, 32'h5566_7788, 1'b0, 4'b1010);
    apb_expect(REG_SCRATCH, 32'h5500_7744);
    apb_write(REG_SCRATCH, 32'h99aa_bbcc, 1'b0, 4'b0000);
    apb_expect(REG_SCRATCH, 32'h5500_7744);
    apb_write(REG_SCRATCH, 32'h0);
    apb_write(REG_REQUESTER_ID, 32'hffff_ffff);
    apb_expect(REG_REQUESTER_ID, 32'h0000_ffff);
    apb_write(REG_REQUESTER_ID, 32'h0000_1200, 1'b0, 4'b0010);
    apb_expect(REG_REQUESTER_ID, 32'h0000_12ff);
    apb_write(REG_CTRL, 32'hffff_fffe);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h0000_0001, 1'b0, 4'b1110);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'hffff_ffff);
    apb_expect(REG_CTRL, 32'h1);
    apb_write(REG_CPL_TIMEOUT, 32'hffff_0f42);
    apb_expect(REG_CPL_TIMEOUT, 32'h0000_0f42);
    apb_write(REG_REQUESTER_ID, 32'h0000_ffff);
    apb_expect(REG_REQUESTER_ID, 32'h0000_ffff, 32'h0000_ffff);
    apb_write(REG_REQUESTER_ID, 32'h0000_0000);
    apb_expect(REG_REQUESTER_ID, 32'h0, 32'h0000_ffff);
    apb_write(REG_CPL_TIMEOUT, 32'h0000_5aa5);
    apb_expect(REG_CPL_TIMEOUT, 32'h0000_5aa5, 32'h0000_ffff);
    apb_write(REG_CPL_TIMEOUT, 32'h0000_0f42);
    apb_expect(REG_CPL_TIMEOUT, 32'h0000_0f42, 32'h0000_ffff);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'h1);
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h7, 32'h7);
    apb_expect(REG_CTRL, 32'h1, 32'h1);
    cfg_settle();

    // read-only and unmapped
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, brg_apb_model::ID_VALUE);
    apb_write(REG_STATUS, 32'h0, 1'b1);
    apb_write(REG_UNEXPECTED_CPL, 32'h5, 1'b1);
    apb_write(REG_TIMEOUTS, 32'h5, 1'b1);
    apb_write(REG_UR_CPL, 32'h5, 1'b1);
    apb_write(REG_CA_CPL, 32'h5, 1'b1);
    apb_write(REG_POISONED_CPL, 32'h5, 1'b1);
    apb_write(REG_DROPPED_TLP, 32'h5, 1'b1);
    apb_write(REG_DROPPED_FAB, 32'h5, 1'b1);
    check_counters("after writes to read-only counters");
    apb_read(12'h005, r, 1'b1);
    apb_write(12'h03e, 32'h1, 1'b1);
    apb_read(12'h014, r, 1'b1);
    apb_read(12'h01c, r, 1'b1);
    apb_read(12'h040, r, 1'b1);
    apb_read(12'h800, r, 1'b1);
    apb_read(12'hffc, r, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_write(12'h044, 32'h1, 1'b1);
    apb_write(12'hffc, 32'h1, 1'b1);
    apb_expect(REG_SCRATCH, 32'h0);

    // REQUESTER_ID in requests and completions
    set_requester_id(16'hbeef);
    ctl_rtt = 80;
    p = dma_read(read_base + 64'h100, 200);
    p = dma_write_req(write_base + 64'h100, 300);
    void'(host_read_req(host_base + 64'h100, 100, 0, 3'd0, 3'd0, tl_cycle + 1));
    drain(3000, "traffic with REQUESTER_ID set");
    set_requester_id(16'h0000);

    // CTRL enable stops new commands
    apb_write(REG_CTRL, 32'h0);
    cfg_settle();
    n = mrd_count;
    p = dma_read(read_base + 64'h200, 64);
    tl_wait(1500);
    if (mrd_count != n) begin
      fail("a DMA read went out with CTRL.enable at 0");
    end
    apb_write(REG_CTRL, 32'h1);
    drain(3000, "read after CTRL.enable returns to 1");
    enable_between_packets();

    // counters track events and read back
    p = dma_read(read_base + 64'h300, 64, ACT_UR);
    p = dma_read(read_base + 64'h400, 64, ACT_CA);
    p = dma_read(read_base + 64'h500, 128, ACT_POISON);
    host_message(tl_cycle + 1);
    send_unexpected(9, read_base, 8, tl_cycle + 400);
    p = fab_reserved(1);
    drain(3000, "counter events");
    check_counters("after counted events");

    // rst_apb_n alone: registers back to reset values, counters kept, and an
    // access in the first cycle after it
    apb_write(REG_SCRATCH, 32'hcafe_f00d);
    set_requester_id(16'h4321);
    set_timeout(16'h0123);
    pulse_apb_reset(8);
    apb_first_access = 1'b1;
    apb_expect(REG_SCRATCH, 32'h0);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_REQUESTER_ID, 32'h0);
    apb_expect(REG_CPL_TIMEOUT, 32'h0f42);
    check_counters("after rst_apb_n");
    cfg_settle();
    p = dma_read(read_base + 64'h600, 100);
    p = dma_write_req(write_base + 64'h600, 100);
    drain(3000, "traffic after rst_apb_n");

    // a counter read under way when rst_tl_n asserts
    fork
      begin
        apb_access(1'b0, REG_TIMEOUTS, 32'h0, 4'h0, r, err, done);
        if (!done || (err && r != 32'h0)) begin
          fail($sformatf("counter read cut by rst_tl_n: done %0d PSLVERR %0d data %h", done, err, r));
        end
      end
      begin
        @(posedge clk_apb);
        @(posedge clk_apb);
        tl_rst_next = 1'b0;
      end
    join
    tl_wait(40);
    tl_rst_next = 1'b1;
    wait_tl_up();
    cfg_settle();
    check_counters("after a counter read cut by rst_tl_n");
    snapshot_reset_sweep();

    // counter reads while the clk_tl side is in reset
    tl_rst_next = 1'b0;
    while (rst_tl_n) @(posedge clk_tl);
    tl_wait(40);
    apb_access(1'b0, REG_TIMEOUTS, 32'h0, 4'h0, r, err, done);
    if (!done || !err || r != 32'h0) begin
      fail($sformatf("counter read with clk_tl in reset: done %0d PSLVERR %0d data %h", done, err, r));
    end
    apb_expect(REG_SCRATCH, 32'h0);
    apb_expect(REG_STATUS, 32'h2, 32'h3);

    // The copy that follows the end of rst_tl_n is owed from the read that
    // first shows STATUS[0] or the one after it. Reads follow each other
    // every three clk_apb cycles, and the copy takes at least that long.
    tl_rst_next = 1'b1;
    up_reads = 0;
    owed = 1'b0;
    for (int i = 0; i < 200 && up_reads < 2; i++) begin
      apb_read(REG_STATUS, r);
      if (r[0]) begin
        up_reads++;
        owed = owed | r[2];
      end
    end
    if (!owed) begin
      fail("STATUS[2] never showed the configuration copy owed after rst_tl_n ended");
    end
    wait_tl_up();
    cfg_settle();
    apb_expect(REG_STATUS, 32'h3, 32'h7);
    check_counters("after rst_tl_n");

    // Grants in every cycle beyond what PCIe can advertise, as from a
    // controller that passes on infinite credit. Once they stop, the credit
    // held carries all the TLPs below.
    grant_fill = 1'b1;
    tl_wait(300);
    grant_fill = 1'b0;
    withhold_posted = 1'b1;
    withhold_np = 1'b1;
    withhold_cpl = 1'b1;
    ctl_rtt = 80;
    for (int i = 0; i < 100; i++) begin
      p = dma_read(read_base + 64'h0400_0000 + longint'(i * 64), 64);
    end
    for (int i = 0; i < 40; i++) begin
      p = dma_write_req(write_base + 64'h0400_0000 + longint'(i * 256), 256);
    end
    for (int i = 0; i < 20; i++) begin
      void'(host_read_req(host_base + 64'h7000 + longint'(i * 64), 64, 0, 3'd0, 3'd0,
                          tl_cycle + 1));
    end
    drain(20000, "traffic on credit granted beyond the PCIe limits");
    withhold_posted = 1'b0;
    withhold_np = 1'b0;
    withhold_cpl = 1'b0;

    // In scan mode rst_noc_n clears both stages at the first clk_noc edge
    // after it falls, and they take flits from the first edge after it rises.
    scan_mode = 1'b1;
    noc_reset_lag = 0;
    noc_release_lag = 1;
    repeat (20) @(posedge clk_noc);
    pulse_noc_reset(3);
    repeat (20) @(posedge clk_noc);
    noc_reset_lag = SYNC_CYCLES;
    noc_release_lag = SYNC_CYCLES + 2;
    scan_mode = 1'b0;

    // In scan mode rst_fab_n is the clk_fab reset itself and skips the two
    // synchronizer flops, so fab_tl_active falls and rises two edges earlier.
    fab_reset_edges(func_fall, func_rise);
    scan_mode = 1'b1;
    fab_reset_edges(scan_fall, scan_rise);
    scan_mode = 1'b0;
    note($sformatf("fab_tl_active after rst_fab_n: falls at edge %0d, rises at edge %0d; in scan mode %0d and %0d",
                   func_fall, func_rise, scan_fall, scan_rise));
    if (scan_fall != func_fall - 2 || scan_rise != func_rise - 2) begin
      fail("rst_fab_n in scan mode does not drive the clk_fab reset directly");
    end
    wait_tl_up();
    fab_wait(20);

    // NoC patterns
    noc_mode = 2;
    repeat (600) @(posedge clk_noc);
    noc_mode = 0;
    repeat (20) @(posedge clk_noc);
    noc_mode = 1;
    repeat (600) @(posedge clk_noc);
    run_privilege();
  endtask

  //==========================================================================
  // PRIVILEGED CONFIGURATION WRITES
  //==========================================================================

  string privilege_case = "all";         // +case=NAME runs one case of the privilege run
  longint unsigned privilege_base = 64'h0000_0012_0800_0000;
  int privilege_traffic = 0;

  function automatic bit privilege_selected(string name);
    if (privilege_case == "all" || privilege_case == name) begin
      note($sformatf("privilege case %s", name));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic prot_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                             logic [2:0] prot, bit at_once, output logic [31:0] rdata,
                             output bit err);
    bit done;
    apb_req_prot = prot;
    apb_req_prot_set = 1'b1;
    apb_first_access = at_once;
    apb_access(write, addr, wdata, strb, rdata, err, done);
    apb_req_prot_set = 1'b0;
  endtask

  task automatic prot_write(logic [11:0] addr, logic [31:0] data, logic [2:0] prot, bit expect_err,
                            logic [3:0] strb = 4'hf, bit at_once = 1'b0);
    logic [31:0] r;
    bit err;
    prot_access(1'b1, addr, data, strb, prot, at_once, r, err);
    if (err != expect_err) begin
      fail($sformatf("write to %h with PPROT %b, PSTRB %b: PSLVERR %0d, expected %0d", addr, prot, strb,
                     err, expect_err));
    end
  endtask

  task automatic prot_expect(logic [11:0] addr, logic [2:0] prot, logic [31:0] value, bit expect_err,
                             logic [31:0] mask = 32'hffff_ffff, bit at_once = 1'b0);
    logic [31:0] r;
    bit err;
    prot_access(1'b0, addr, 32'h0, 4'h0, prot, at_once, r, err);
    if (err != expect_err || (r & mask) != (value & mask)) begin
      fail($sformatf("read of %h with PPROT %b: %h PSLVERR %0d, expected %h PSLVERR %0d (mask %h)", addr,
                     prot, r, err, value, expect_err, mask));
    end
  endtask

  // STATUS[3:0] against value where mask is set
  task automatic status_expect(logic [3:0] value, logic [3:0] mask = 4'hf, bit at_once = 1'b0,
                               logic [2:0] prot = 3'b000);
    prot_expect(REG_STATUS, prot, {28'h0, value}, 1'b0, {28'hfff_ffff, mask}, at_once);
  endtask

  // A privileged REQUESTER_ID write, with the bench's copy of the value that
  // the TLPs must carry
  task automatic privileged_requester_id(logic [15:0] id, logic [2:0] prot);
    cfg_req_id_old = cfg_req_id;
    cfg_req_id = id;
    cfg_req_id_settle = 64'h7fff_ffff_ffff;
    prot_write(REG_REQUESTER_ID, {16'h0, id}, prot, 1'b0);
    cfg_settle();
    cfg_req_id_settle = tl_cycle + 50;
  endtask

  // A DMA read, a DMA write and a host read, each checked for REQUESTER_ID
  // in its MRd, MWr or CplD. The read also needs CTRL.enable at 1 in clk_tl.
  task automatic id_traffic(string what);
    fab_packet p;
    longint unsigned offset;
    offset = longint'(privilege_traffic) * 64'h1000;
    privilege_traffic++;
    ctl_rtt = 80;
    p = dma_read(privilege_base + offset, 200);
    p = dma_write_req(write_base + 64'h0800_0000 + offset, 300);
    void'(host_read_req(host_base + 64'h0800_0000 + offset, 100, 0, 3'd0, 3'd0, tl_cycle + 1));
    drain(3000, what);
  endtask

  task automatic run_privilege();
    logic [3:0] strobes[4];
    logic [3:0] ctrl_strobes[4];
    logic [2:0] refused_prot[4];
    logic [11:0] counter_addr[7];
    int counter_value[7];
    logic [15:0] id;
    logic [15:0] id_now;
    logic [15:0] timeout_now;
    logic [2:0] prot;
    fab_packet p;
    int n;
    strobes = '{4'hf, 4'b0001, 4'b0010, 4'b0000};
    ctrl_strobes = '{4'hf, 4'b0001, 4'b1110, 4'b0000};
    refused_prot = '{3'b000, 3'b010, 3'b100, 3'b110};
    void'($value$plusargs("case=%s", privilege_case));
    ctl_rtt = 80;
    cfg_settle();
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_CPL_TIMEOUT, 32'h0f42);

    // Refused writes to CTRL, with and without strobes: PSLVERR, the register
    // and the clk_tl copy unchanged, no copy owed, STATUS[3] set
    if (privilege_selected("refuse_ctrl")) begin
      for (int i = 0; i < 4; i++) begin
        prot_write(REG_CTRL, 32'h0, refused_prot[i], 1'b1, ctrl_strobes[i]);
        status_expect(4'b1011);
        prot_expect(REG_CTRL, refused_prot[i], 32'h1, 1'b0);
      end
      n = mrd_count;
      p = dma_read(privilege_base + 64'h0010_0000, 64);
      drain(3000, "read after refused writes of CTRL.enable = 0");
      if (mrd_count == n) begin
        fail("no MRd after refused writes of CTRL.enable = 0");
      end
    end

    // Refused writes to REQUESTER_ID: the next TLPs keep the programmed ID
    if (privilege_selected("refuse_requester_id")) begin
      privileged_requester_id(16'h1234, 3'b001);
      for (int i = 0; i < 4; i++) begin
        prot_write(REG_REQUESTER_ID, 32'hfedc_beef, refused_prot[i], 1'b1, strobes[i]);
        status_expect(4'b1011);
        prot_expect(REG_REQUESTER_ID, refused_prot[i], 32'h1234, 1'b0);
      end
      id_traffic("TLPs after refused writes to REQUESTER_ID");
    end

    // Refused writes to CPL_TIMEOUT: a read whose completion comes 1.5 us
    // late must not time out, as it would after 1 tick
    if (privilege_selected("refuse_cpl_timeout")) begin
      for (int i = 0; i < 4; i++) begin
        prot_write(REG_CPL_TIMEOUT, 32'h0000_0001, refused_prot[i], 1'b1, strobes[i]);
        status_expect(4'b1011);
        prot_expect(REG_CPL_TIMEOUT, refused_prot[i], 32'h0f42, 1'b0);
      end
      p = dma_read(privilege_base + 64'h0020_0000, 64, ACT_OK, -1, 1500);
      drain(4000, "read with a late completion after refused writes to CPL_TIMEOUT");
    end

    // Every apb_pprot value: a write is taken with bit 0 set, whatever bits
    // 2 and 1 are, and refused with it clear
    if (privilege_selected("privileged")) begin
      id_now = cfg_req_id;
      timeout_now = 16'h0f42;
      for (int v = 0; v < 8; v++) begin
        prot = 3'(v);
        id = 16'h5a00 | 16'(v);
        if (prot[0]) begin
          privileged_requester_id(id, prot);
          id_now = id;
          prot_write(REG_CPL_TIMEOUT, 32'h0000_0f40 | 32'(v), prot, 1'b0);
          timeout_now = 16'h0f40 | 16'(v);
          timeout_value = 32'(timeout_now);
          status_expect(4'b0111, 4'b1111, 1'b1);
        end else begin
          prot_write(REG_REQUESTER_ID, {16'h0, id}, prot, 1'b1);
          prot_write(REG_CPL_TIMEOUT, 32'h0000_0f40 | 32'(v), prot, 1'b1);
          status_expect(4'b1011, 4'b1111, 1'b1);
        end
        prot_write(REG_CTRL, 32'h1, prot, !prot[0]);
        prot_expect(REG_REQUESTER_ID, 3'(v + 3), {16'h0, id_now}, 1'b0);
        prot_expect(REG_CPL_TIMEOUT, 3'(v + 5), {16'h0, timeout_now}, 1'b0);
        cfg_settle();
        if (v == 1 || v == 6) begin
          id_traffic($sformatf("TLPs after writes with PPROT %b", prot));
        end
      end
      prot_write(REG_CPL_TIMEOUT, 32'h0000_0f42, 3'b111, 1'b0);
      timeout_value = 16'h0f42;

      // CTRL.enable off with PPROT 001, back on with PPROT 011
      prot_write(REG_CTRL, 32'h0, 3'b001, 1'b0);
      cfg_settle();
      n = mrd_count;
      p = dma_read(privilege_base + 64'h0030_0000, 64);
      tl_wait(1500);
      if (mrd_count != n) begin
        fail("a DMA read went out after a privileged write of CTRL.enable = 0");
      end
      prot_write(REG_CTRL, 32'h1, 3'b011, 1'b0);
      drain(3000, "read after a privileged write of CTRL.enable = 1");

      // CPL_TIMEOUT of 2 ticks with PPROT 101: a lost completion times out
      prot_write(REG_CPL_TIMEOUT, 32'h0000_0002, 3'b101, 1'b0);
      cfg_settle();
      timeout_value = 2;
      tl_wait(50);
      p = dma_read(privilege_base + 64'h0040_0000, 64, ACT_DROP);
      drain(3000, "lost completion after a privileged write of CPL_TIMEOUT = 2");
      prot_write(REG_CPL_TIMEOUT, 32'h0000_0f42, 3'b111, 1'b0);
      cfg_settle();
      timeout_value = 16'h0f42;
    end

    // STATUS[3]: set by a refused write and seen by a STATUS read at once,
    // held across other accesses and time, cleared by the read that returns it
    if (privilege_selected("flag")) begin
      cfg_settle();
      status_expect(4'b0011);
      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1);
      status_expect(4'b1011, 4'b1111, 1'b1);
      status_expect(4'b0011);
      prot_write(REG_REQUESTER_ID, 32'h0, 3'b110, 1'b1, 4'b0011);
      tl_wait(300);
      prot_write(REG_SCRATCH, 32'h1357_9bdf, 3'b000, 1'b0);
      prot_expect(REG_SCRATCH, 3'b000, 32'h1357_9bdf, 1'b0);
      prot_expect(REG_ID, 3'b000, brg_apb_model::ID_VALUE, 1'b0);
      prot_expect(REG_TIMEOUTS, 3'b000, 32'(cnt_timeouts), 1'b0);
      prot_expect(REG_CTRL, 3'b010, 32'h1, 1'b0);
      prot_write(REG_STATUS, 32'h0, 3'b001, 1'b1);
      prot_write(REG_STATUS, 32'hffff_ffff, 3'b000, 1'b1);
      prot_expect(REG_STATUS + 12'h1, 3'b000, 32'h0, 1'b1);
      prot_expect(REG_STATUS + 12'h2, 3'b001, 32'h0, 1'b1);
      prot_expect(REG_STATUS + 12'h3, 3'b000, 32'h0, 1'b1);
      prot_write(REG_ID, 32'h0, 3'b000, 1'b1);
      prot_write(REG_DROPPED_FAB, 32'h0, 3'b000, 1'b1);
      prot_write(12'h044, 32'h0, 3'b000, 1'b1);
      prot_write(REG_REQUESTER_ID, {16'h0, cfg_req_id}, 3'b001, 1'b0);
      status_expect(4'b1011, 4'b1011);
      status_expect(4'b0011, 4'b1011);

      // a second refusal before the read, and STATUS reads with either PPROT[0]
      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1);
      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b100, 1'b1, 4'hf, 1'b1);
      status_expect(4'b1011, 4'b1111, 1'b1, 3'b000);
      status_expect(4'b0011, 4'b1111, 1'b1, 3'b111);
      prot_write(REG_REQUESTER_ID, 32'h0, 3'b010, 1'b1);
      status_expect(4'b1011, 4'b1111, 1'b0, 3'b111);
      status_expect(4'b0011, 4'b1111, 1'b0, 3'b000);
      prot_write(REG_SCRATCH, 32'h0, 3'b000, 1'b0);
    end

    // STATUS[3] through each reset alone, and a refused write as the first
    // access after rst_apb_n
    if (privilege_selected("flag_resets")) begin
      prot_write(REG_REQUESTER_ID, 32'h0, 3'b000, 1'b1);
      pulse_tl_reset(32);
      wait_tl_up();
      status_expect(4'b1000, 4'b1000);
      cfg_settle();
      prot_write(REG_CTRL, 32'h0, 3'b010, 1'b1);
      pulse_fab_reset(16);
      wait_tl_up();
      status_expect(4'b1000, 4'b1000);
      cfg_settle();
      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b100, 1'b1);
      pulse_apb_reset(8);
      status_expect(4'b0000, 4'b1000, 1'b1);
      cfg_settle();
      pulse_apb_reset(8);
      prot_write(REG_REQUESTER_ID, 32'h9999, 3'b000, 1'b1, 4'hf, 1'b1);
      status_expect(4'b1000, 4'b1000);
      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h0, 1'b0);
      cfg_settle();
      id_traffic("TLPs after a refused write in the first cycle after rst_apb_n");
    end

    // SCRATCH, ID and counters under every apb_pprot value, which sets no
    // flag, then a refused write between them that leaves them alone
    if (privilege_selected("other_offsets")) begin
      counter_addr = '{REG_UNEXPECTED_CPL, REG_TIMEOUTS, REG_UR_CPL, REG_CA_CPL, REG_POISONED_CPL,
                       REG_DROPPED_TLP, REG_DROPPED_FAB};
      counter_value = '{cnt_unexpected, cnt_timeouts, cnt_ur, cnt_ca, cnt_poisoned, cnt_dropped_tlp,
                        cnt_dropped_fab};
      cfg_settle();
      for (int v = 0; v < 8; v++) begin
        prot = 3'(v);
        prot_write(REG_SCRATCH, 32'h0101_0101 * 32'(v + 1), prot, 1'b0);
        prot_expect(REG_SCRATCH, prot ^ 3'b001, 32'h0101_0101 * 32'(v + 1), 1'b0);
        prot_write(REG_SCRATCH, 32'hffff_ffff, prot, 1'b0, 4'b0100);
        prot_expect(REG_SCRATCH, prot, (32'h0101_0101 * 32'(v + 1)) | 32'h00ff_0000, 1'b0);
        prot_expect(REG_ID, prot, brg_apb_model::ID_VALUE, 1'b0);
        prot_expect(counter_addr[v % 7], prot, 32'(counter_value[v % 7]), 1'b0);
        prot_write(counter_addr[(v + 3) % 7], 32'h5, prot, 1'b1);
        prot_write(12'h005, 32'h0, prot, 1'b1);
        prot_write(12'h00a, 32'h0, prot, 1'b1, 4'b0011);
        prot_write(12'h040, 32'h0, prot, 1'b1);
      end
      status_expect(4'b0011);
      prot_write(REG_SCRATCH, 32'h2468_ace0, 3'b000, 1'b0);
      prot_write(REG_REQUESTER_ID, 32'h0000_ffff, 3'b000, 1'b1);
      prot_expect(REG_SCRATCH, 3'b000, 32'h2468_ace0, 1'b0);
      for (int i = 0; i < 7; i++) begin
        prot_expect(counter_addr[i], 3'(i), 32'(counter_value[i]), 1'b0);
      end
      status_expect(4'b1011);
      prot_write(REG_SCRATCH, 32'h0, 3'b001, 1'b0);
    end

    // The revision in ID under every apb_pprot value. A write to ID ends
    // with PSLVERR like any write to a read-only register, and sets no flag.
    if (privilege_selected("id")) begin
      for (int v = 0; v < 8; v++) begin
        prot_expect(REG_ID, 3'(v), brg_apb_model::ID_VALUE, 1'b0);
      end
      prot_write(REG_ID, 32'h4252_4701, 3'b000, 1'b1);
      prot_write(REG_ID, 32'h4252_4701, 3'b001, 1'b1);
      prot_expect(REG_ID, 3'b000, brg_apb_model::ID_VALUE, 1'b0);
      status_expect(4'b0011);
    end

    // A refused write while the copy of a privileged one is in flight, and
    // one while the clk_tl side is in reset
    if (privilege_selected("in_flight")) begin
      cfg_req_id_old = cfg_req_id;
      cfg_req_id = 16'h2222;
      cfg_req_id_settle = 64'h7fff_ffff_ffff;
      prot_write(REG_REQUESTER_ID, 32'h2222, 3'b001, 1'b0);
      prot_write(REG_REQUESTER_ID, 32'h3333, 3'b000, 1'b1, 4'hf, 1'b1);
      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1, 4'hf, 1'b1);
      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b010, 1'b1, 4'hf, 1'b1);
      status_expect(4'b1011, 4'b1011, 1'b1);
      cfg_settle();
      cfg_req_id_settle = tl_cycle + 50;
      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h2222, 1'b0);
      prot_expect(REG_CTRL, 3'b000, 32'h1, 1'b0);
      prot_expect(REG_CPL_TIMEOUT, 3'b000, 32'h0f42, 1'b0);
      id_traffic("TLPs after refused writes during a copy in flight");

      tl_rst_next = 1'b0;
      while (rst_tl_n) @(posedge clk_tl);
      tl_wait(30);
      prot_write(REG_REQUESTER_ID, 32'h4444, 3'b110, 1'b1);
      prot_write(REG_CTRL, 32'h0, 3'b100, 1'b1, 4'hf, 1'b1);
      status_expect(4'b1000, 4'b1001, 1'b1);
      tl_wait(10);
      tl_rst_next = 1'b1;
      wait_tl_up();
      cfg_settle();
      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h2222, 1'b0);
      id_traffic("TLPs after refused writes during rst_tl_n");
    end

    // A refused write followed at once by a privileged one, to the same
    // register and to another
    if (privilege_selected("refuse_then_privileged")) begin
      cfg_req_id_old = cfg_req_id;
      cfg_req_id = 16'h6666;
      cfg_req_id_settle = 64'h7fff_ffff_ffff;
      prot_write(REG_REQUESTER_ID, 32'h5555, 3'b010, 1'b1);
      prot_write(REG_REQUESTER_ID, 32'h6666, 3'b011, 1'b0, 4'hf, 1'b1);
      status_expect(4'b1111, 4'b1111, 1'b1);
      cfg_settle();
      cfg_req_id_settle = tl_cycle + 50;
      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h6666, 1'b0);
      id_traffic("TLPs after a refused and a privileged REQUESTER_ID write");
      prot_write(REG_CTRL, 32'h0, 3'b100, 1'b1);
      prot_write(REG_CPL_TIMEOUT, 32'h0f42, 3'b101, 1'b0, 4'hf, 1'b1);
      status_expect(4'b1111, 4'b1111, 1'b1);
      cfg_settle();
      prot_expect(REG_CTRL, 3'b000, 32'h1, 1'b0);
      id_traffic("TLPs after a refused CTRL write and a privileged CPL_TIMEOUT write");
      privileged_requester_id(16'h0000, 3'b111);
    end
  endtask

  task automatic run_random(int unsigned s);
    ctl_rtt = 300;
    gen_kind = 2;
    gen_host_pct = 20;
    gen_error_pct = 4;
    gen_rtt_min = 60;
    gen_rtt_max = 600;
    ctl_split_random = 1'b1;
    ctl_interleave = 1'b1;
    tx_ready_pct = 85;
    fm_ready_pct = 75;
    fs_idle_pct = 15;
    hr_answer_random = 1'b1;
    rx_gap_pct = 10;
    for (int style = 0; style < 2; style++) begin
      tx_ready_mode = ((s + style) % 2 == 0) ? 2 : 1;
      fm_ready_mode = tx_ready_mode;
      random_phase(14000);
      drain(20000, "random traffic");
    end
  endtask

  // COMPLETIONS BEHIND A READ'S LAST ONE
  // A completion that the bridge drops must not hold back the read-out of a
  // read whose data is all in. Two cases follow the last completion of a read
  // in the next ctl_rx slots: a second copy of that completion (tag, byte
  // count and lower address of the read, so it points at the read's own
  // lines), and a beat whose slot 0 holds a dropped message and whose slot 1
  // starts a completion for a tag beyond NUM_TAGS. Each read must reach fab_m
  // within the same bound as a read with nothing behind it. Both round trips
  // of each case are run, so that the last completion ends on either phase
  // of clk_fab.
  task automatic cpl_behind_last_read(int shape, int rtt);
    fab_packet p;
    read_cut c;
    longint unsigned a;
    longint ready;
    int latency;
    string what;
    ctl_rtt = rtt;
    a = read_base + 64'h0b00_0000 + longint'(shape * 4096 + rtt * 64);
    p = dma_read(a, (shape == 2) ? 32 : 64);
    c = p.cuts[0];
    while (!c.mrd_seen) @(posedge clk_tl);
    ready = c.mrd_cycle + longint'(rtt);
    case (shape)
      1: begin
        send_unexpected(c.tag, c.addr, 64, ready);
        what = "a second copy of its completion";
      end
      2: begin
        host_message(ready);
        host_message(ready);
        send_unexpected(NUM_TAGS + 5, c.addr, 16, ready);
        what = "a message and a completion starting in slot 1";
      end
      default: what = "nothing";
    endcase
    drain(2000, $sformatf("read with %s behind its last completion", what));
    latency = int'(c.fabm_start - c.last_cpl_end);
    note($sformatf("read with %s behind its last completion (round trip %0d): on fab_m %0d cycles after it",
                   what, rtt, latency));
    if (!c.delivered || latency > CPL_TO_FAB_M) begin
      fail($sformatf("read with %s behind its last completion reached fab_m %0d cycles after it, more than %0d",
                     what, latency, CPL_TO_FAB_M));
    end
  endtask

  task automatic cpl_behind_last_cases();
    for (int shape = 0; shape < 3; shape++) begin
      for (int rtt = 60; rtt < 62; rtt++) begin
        cpl_behind_last_read(shape, rtt);
      end
    end
    check_counters("after completions behind a read's last one");
  endtask

  //==========================================================================
  // MAIN
  //==========================================================================

  bit test_go = 1'b0;
  bit test_done = 1'b0;

  task automatic bring_up();
    // every reset held well past its minimum from time zero
    tl_wait(4);
    tl_on = 1'b1;
    fab_on = 1'b1;
    repeat (12) @(posedge clk_apb);
    apb_rst_next = 1'b1;
    noc_rst_next = 1'b1;
    fab_rst_next = 1'b1;
    tl_rst_next = 1'b1;
    repeat (10) @(posedge clk_noc);
    noc_on = 1'b1;
    repeat (6) @(posedge clk_apb);
    wait_tl_up();
    cfg_settle();
  endtask

  task automatic finish_run();
    gen_on = 1'b0;
    drain(30000, "final drain");
    check_credits_home("end of run");
    check_counters("at the end");
    if (noc_checked == 0) begin
      fail("no NoC transfer was checked");
    end
    note($sformatf("%0d DMA reads, %0d DMA writes, %0d host writes, %0d host reads finished",
                   reads_done, writes_done, host_writes_done, host_reads_done));
    if (fab_cut_writes > 0) begin
      note($sformatf("%0d DMA writes cut by rst_fab_n, each checked for exactly its whole pieces: %0d pieces kept, %0d writes dropped whole",
                     fab_cut_writes, fab_cut_pieces, fab_cut_dropped));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : main
    real p;
    int unsigned s;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", p)) begin
      period_ns = p;
    end
    if ($value$plusargs("seed=%d", s)) begin
      seed_value = s;
      void'($urandom(s));
    end
    tl_half = period_ns / 2.0;
    tl_skew = period_ns / 10.0;
    for (int t = 0; t < 256; t++) begin
      ctl_tag_read[t] = null;
      hr_by_tag[t] = null;
      tag_timeout_cycle[t] = 0;
      tag_seen[t] = 1'b0;
    end
    for (int h = 0; h < 8; h++) begin
      hr_by_handle[h] = null;
    end
    case (test_name)
      "ordering": begin
        init_ph = 2;
        init_pd = 32;
        init_nph = 4;
        hr_credit_init = 1;
      end
      "reset_tl": begin
        init_ph = 1;
        init_pd = 16;
        init_nph = 1;
        init_ch = 1;
        init_cd = 16;
      end
      "reset_fab": begin
        hr_credit_init = 1;
      end
      "model": begin
        watchdog_ns = 90000.0;
      end
      "apb", "privilege": begin
        watchdog_ns = 120000.0;
      end
      "review", "unaligned": begin
        watchdog_ns = 80000.0;
      end
      "errors": begin
        watchdog_ns = 90000.0;
      end
      default: ;
    endcase

    fork
      begin
        // clk_fab rises with every other clk_tl edge
        #(tl_half);
        forever begin
          clk_tl = 1'b1;
          clk_fab = ~clk_fab;
          #(tl_half);
          clk_tl = 1'b0;
          #(tl_half);
        end
      end
      begin
        #(0.37);
        forever begin
          clk_noc = ~clk_noc;
          #(noc_half);
        end
      end
      begin
        #(1.3);
        forever begin
          clk_apb = ~clk_apb;
          #(apb_half);
        end
      end
      tl_loop();
      fab_loop();
      noc_loop();
      apb_loop();
      traffic_gen();
      host_stream();
      apb_server();
      drain_watch();
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns, %s", $realtime, pending_summary());
        $finish;
      end
    join_none

    bring_up();
    note($sformatf("test %s, clk_tl period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload", "unaligned", "host_writes", "review", "ordering", "errors", "reset_tl",
      "reset_fab", "resets", "apb", "privilege", "random", "model": begin
        test_go = 1'b1;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Each test runs as a process of its own.
  initial begin
    wait (test_go);
    if (test_name == "workload" || test_name == "unaligned") begin
      run_workload(test_name == "unaligned");
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "host_writes") begin
      run_host_writes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "review") begin
      run_review();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ordering") begin
      run_ordering();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      run_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_tl") begin
      run_reset_tl();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_fab") begin
      run_reset_fab();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      run_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "apb") begin
      run_apb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "privilege") begin
      run_privilege();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "model") begin
      run_model();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      run_random(seed_value);
      test_done = 1'b1;
    end
  end
endmodule
