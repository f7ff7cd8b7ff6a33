diff -ruN a/tb/brg_tb_pkg.sv b/tb/brg_tb_pkg.sv
--- a/tb/brg_tb_pkg.sv
+++ b/tb/brg_tb_pkg.sv
@@ -216,12 +216,14 @@
     bit answer_short;                    // the fabric ends its completion early
     bit aborted;                         // lost by rst_fab_n, answered with CA
     bit either;                          // unsent at rst_fab_n: CA, or sent after the reset
+    bit held;                            // on fab_m, not taken, when rst_fab_n reached clk_fab
     bit lost_ca;                         // answered with CA without reaching fab_m
 
     function new();
       answer_short = 0;
       aborted = 0;
       either = 0;
+      held = 0;
       lost_ca = 0;
       handle = -1;
       rxseq = -1;
@@ -487,5 +489,111 @@
     endfunction
 
   endclass
+
+  // CONFIGURATION REGISTER MODEL
+  // Register map and outcome of each APB access, revision B. STATUS[2:0]
+  // follow the resets and the copy handshake, and the counters follow the
+  // bench's own mirrors, so a read returns the bits that the model decides
+  // in its mask.
+
+  class brg_apb_model;
+
+    static const logic [31:0] ID_VALUE = 32'h4252_4702;
+
+    static logic        enable = 1'b1;
+    static logic [15:0] req_id = 16'h0000;
+    static logic [15:0] timeout = 16'h0f42;
+    static logic [31:0] scratch = 32'h0;
+    static bit          refused = 1'b0;  // STATUS[3]
+
+    static function void reset();
+      enable = 1'b1;
+      req_id = 16'h0000;
+      timeout = 16'h0f42;
+      scratch = 32'h0;
+      refused = 1'b0;
+    endfunction
+
+    // CTRL, REQUESTER_ID and CPL_TIMEOUT take only privileged writes.
+    static function bit config_offset(logic [11:0] addr);
+      return (addr == 12'h004) || (addr == 12'h008) || (addr == 12'h00c);
+    endfunction
+
+    static function bit counter_offset(logic [11:0] addr);
+      return (addr[1:0] == 2'b00) && (addr >= 12'h020) && (addr <= 12'h038);
+    endfunction
+
+    // Returns PSLVERR. copy is set when a configuration copy into clk_tl
+    // follows the write.
+    static function bit write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
+                              logic [2:0] prot, output bit copy);
+      copy = 1'b0;
+      if (config_offset(addr) && !prot[0]) begin
+        refused = 1'b1;
+        return 1'b1;
+      end
+      case (addr)
+        12'h004: begin
+          if (strb[0]) begin
+            enable = data[0];
+          end
+          copy = 1'b1;
+          return 1'b0;
+        end
+        12'h008: begin
+          for (int b = 0; b < 2; b++) begin
+            if (strb[b]) begin
+              req_id[8*b +: 8] = data[8*b +: 8];
+            end
+          end
+          copy = 1'b1;
+          return 1'b0;
+        end
+        12'h00c: begin
+          for (int b = 0; b < 2; b++) begin
+            if (strb[b]) begin
+              timeout[8*b +: 8] = data[8*b +: 8];
+            end
+          end
+          copy = 1'b1;
+          return 1'b0;
+        end
+        12'h03c: begin
+          for (int b = 0; b < 4; b++) begin
+            if (strb[b]) begin
+              scratch[8*b +: 8] = data[8*b +: 8];
+            end
+          end
+          return 1'b0;
+        end
+        default: return 1'b1;
+      endcase
+    endfunction
+
+    // Returns PSLVERR, which for a counter also depends on the clk_tl reset.
+    static function bit read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
+      value = 32'h0;
+      mask = 32'hffff_ffff;
+      if (counter_offset(addr)) begin
+        mask = 32'hffff_0000;
+        return 1'b0;
+      end
+      case (addr)
+        12'h000: value = ID_VALUE;
+        12'h004: value = {31'h0, enable};
+        12'h008: value = {16'h0, req_id};
+        12'h00c: value = {16'h0, timeout};
+        12'h010: begin
+          value = {28'h0, refused, 3'b000};
+          mask = 32'hffff_fff8;
+          refused = 1'b0;
+        end
+        12'h03c: value = scratch;
+        default: return 1'b1;
+      endcase
+      return 1'b0;
+    endfunction
+
+  endclass
 
 endpackage
diff -ruN a/tb/marias_brg_tb.sv b/tb/marias_brg_tb.sv
--- a/tb/marias_brg_tb.sv
+++ b/tb/marias_brg_tb.sv
@@ -110,6 +110,11 @@
   localparam int LOST_EDGE = 2;
   localparam int TAKE_EDGE = 4;
 
+  // The clk_fab side sees a clk_tl reset one clk_fab edge after the clk_tl
+  // side does, two or three clk_fab edges after the pin moves.
+  localparam int TL_FAB_EDGES_MIN = 2;
+  localparam int TL_FAB_EDGES_MAX = 3;
+
   // Cycles from the last beat of a read's last completion on ctl_rx to its
   // first beat taken on fab_m (bench cycles, fab_m always ready): port
   // register, parser, lookup and update, one cycle each, at most four to the
@@ -131,6 +136,7 @@
   longint tl_reset_edge = 0;             // clk_tl cycle of the last rst_tl_n edge
   longint fab_reset_edge = 0;            // clk_fab cycle of the last rst_fab_n edge
   longint tl_assert_fab_cycle = 0;       // clk_fab cycle in which rst_tl_n was last asserted
+  longint tl_release_fab_cycle = 0;      // clk_fab cycle in which rst_tl_n was last released
   bit fab_active_seen = 1'b0;
 
   // COUNTER MIRRORS
@@ -273,6 +279,9 @@
   dma_write wr_expect[$];
   host_write hw_expect[$];
   host_read hr_expect[$];
+  host_read hr_held[$];                  // owed one CA and never to go out on fab_m
+  bit hr_stage_open = 1'b0;              // the read in the gearbox stage at rst_fab_n may still get CA
+  longint hr_stage_rxseq = 0;            // last ctl_rx TLP before that rst_fab_n
   host_read hr_by_tag[256];
   host_read hr_by_handle[8];
   int host_tag_next = 0;
@@ -819,6 +828,12 @@
   endfunction
 
   function automatic void host_read_finished(host_read hr);
+    foreach (hr_held[i]) begin
+      if (hr_held[i] == hr) begin
+        hr_held.delete(i);
+        break;
+      end
+    end
     hr_by_tag[hr.tag] = null;
     if (hr.handle >= 0) begin
       if (hr_by_handle[hr.handle] == hr) begin
@@ -848,7 +863,13 @@
                      tag, txp_dw[0], txp_dw[1], txp_dw[2]));
       return;
     end
-    if (!hr.sent_fab_m && !hr.optional && !hr.either) begin
+    if (!hr.sent_fab_m && !hr.optional && !hr.either && !hr.held && hr_stage_open
+        && hr == first_unsent_read() && hr.rxseq <= hr_stage_rxseq) begin
+      note($sformatf("host read tag %0d answered with CA from the gearbox stage at rst_fab_n", tag));
+      hr.either = 1'b1;
+      hr_stage_open = 1'b0;
+    end
+    if (!hr.sent_fab_m && !hr.optional && !hr.either && !hr.held) begin
       fail($sformatf("completion for host read tag %0d before it went to the fabric", tag));
     end
     if (!req_id_ok(txp_dw[1][31:16])) begin
@@ -1265,7 +1286,6 @@
   bit fs_force_drop = 1'b0;              // the bridge must drop it to its tlast
   bit fs_force_on = 1'b0;
   bit fs_force_in_reset = 1'b0;          // it was first offered while rst_fab_n was held
-  bit hr_either_on_reset = 1'b0;         // rst_fab_n may answer an unsent host read with CA
   bit fs_reads_first = 1'b0;             // a read command with credit goes before other packets
   int fm_credit_in_reset = 0;            // fab_m_np_credit pulses to offer while rst_fab_n is held
   bit fab_early_offer = 1'b0;            // a fab_m_np_credit pulse at LOST_EDGE after rst_fab_n
@@ -1289,6 +1309,9 @@
   bit fm_open = 1'b0;
   bit fm_prev_valid = 1'b0;
   bit fm_prev_ready = 1'b0;
+  bit fm_tl_watch = 1'b0;                // fab_m packet starts judged against rst_tl_n
+  bit fm_tl_idle = 1'b0;                 // fab_m_tvalid low since the reset reached clk_fab
+  int fm_tl_left = 0;                    // beats built before the reset still to come on fab_m
   logic [511:0] fm_prev_data = '0;
   logic [63:0] fm_prev_keep = '0;
   logic [127:0] fm_prev_user = '0;
@@ -1883,12 +1906,56 @@
     host_writes_done++;
   endfunction
 
+  function automatic host_read first_unsent_read();
+    foreach (hr_expect[i]) begin
+      if (!hr_expect[i].optional) begin
+        return hr_expect[i];
+      end
+    end
+    return null;
+  endfunction
+
   function automatic void fm_host_read_packet();
     host_read hr;
+    host_read skipped;
     longint unsigned a;
     int h;
     hr = null;
     a = fm_user0[95:32];
+    foreach (hr_held[i]) begin
+      if (hr_held[i].addr == a && hr_held[i].len == int'(fm_user0[28:16])) begin
+        hr = hr_held[i];
+        break;
+      end
+    end
+    if (hr != null && (first_unsent_read() == null || first_unsent_read().addr != a
+                       || first_unsent_read().len != int'(fm_user0[28:16]))) begin
+      fail($sformatf("fab_m host read of %h length %0d (tag %0d), owed CA by rst_fab_n, went out after the reset",
+                     a, hr.len, hr.tag));
+      return;
+    end
+    hr = null;
+
+    // The first read after rst_fab_n may skip one that the reset caught in
+    // the gearbox stage, which then owes its CA.
+    if (hr_stage_open) begin
+      skipped = first_unsent_read();
+      hr_stage_open = 1'b0;
+      if (skipped != null && skipped.rxseq <= hr_stage_rxseq
+          && (skipped.addr != a || skipped.len != int'(fm_user0[28:16]))) begin
+        foreach (hr_expect[i]) begin
+          if (hr_expect[i] == skipped) begin
+            hr_expect.delete(i);
+            break;
+          end
+        end
+        skipped.either = 1'b1;
+        hr_held.push_back(skipped);
+        note($sformatf("host read tag %0d of %h caught in the gearbox stage at rst_fab_n, owes CA", skipped.tag,
+                       skipped.addr));
+      end
+    end
+
     while (hr_expect.size() > 0) begin
       if (hr_expect[0].addr == a && hr_expect[0].len == int'(fm_user0[28:16])) begin
         hr = hr_expect.pop_front();
@@ -1920,6 +1987,15 @@
     end
     check_posted_order(hr.rxseq, $sformatf("host read of %h", a));
     h = int'(fm_user0[98:96]);
+    // A read taken while fab_tl_active is low is lost with the clk_tl side,
+    // so the fabric does not answer it and grants its credit again.
+    if (!fab_tl_active) begin
+      note($sformatf("host read of %h taken with fab_tl_active low, not answered", a));
+      hr.handle = h;
+      hr.sent_fab_m = 1'b1;
+      fm_grant_pending++;
+      return;
+    end
     // A handle is free once the bridge has the fabric's completion and has
     // queued its TLPs, which can be before they show on ctl_tx.
     if (hr_by_handle[h] != null) begin
@@ -1933,6 +2009,47 @@
     fab_answer(hr);
   endfunction
 
+  // Beats are built up to the clk_fab edge that sees rst_tl_n, and after it
+  // only a closing beat. At that edge the beats built wait in the port
+  // register and the gearbox's stage register, so from then on at most the
+  // beat on the port and one behind it may come, only the one in the stage
+  // if the port is idle, and none after a cycle with fab_m_tvalid low.
+  // Judged from the latest edge that the specification allows, until beats
+  // built after the reset's end can reach the port.
+  function automatic void fm_tl_judge();
+    longint seen;
+    bit offer;
+    string which;
+    seen = tl_assert_fab_cycle + TL_FAB_EDGES_MAX;
+    if (!tl_in_reset && fab_cycle > tl_release_fab_cycle + TL_FAB_EDGES_MIN + 1) begin
+      fm_tl_watch = 1'b0;
+      return;
+    end
+    if (fab_cycle < seen) begin
+      return;
+    end
+    offer = fab_m_tvalid && fab_m_tuser[31:29] != ST_RESET;
+    if (fab_cycle == seen) begin
+      fm_tl_left = fab_m_tvalid ? 2 : 1;
+    end else begin
+      offer = offer && !(fm_prev_valid && !fm_prev_ready);
+    end
+    if (offer) begin
+      if (fm_tl_left == 0) begin
+        which = fm_open ? "later" : "first";
+        fail($sformatf("fab_m %s beat of kind %0d (xfer %0d offset %0d, address %h) built after rst_tl_n reached clk_fab, %s",
+                       which, fab_m_tuser[1:0], fab_m_tuser[15:8], fab_m_tuser[43:32], fab_m_tuser[95:32],
+                       fm_tl_idle ? "after fab_m_tvalid was low" : "behind the beats held then"));
+      end else begin
+        fm_tl_left--;
+      end
+    end
+    if (fab_cycle > seen && !fab_m_tvalid) begin
+      fm_tl_idle = 1'b1;
+      fm_tl_left = 0;
+    end
+  endfunction
+
   function automatic void fm_take_beat();
     logic [127:0] u;
     u = fab_m_tuser;
@@ -1945,12 +2062,6 @@
       fm_cut = null;
       if (u[1:0] == KIND_READ_DATA) begin
         fm_cut = match_read(int'(u[15:8]), int'(u[43:32]));
-        if (fm_cut != null) begin
-          if (fm_cut.tl_victim && tl_in_reset && fab_cycle - tl_assert_fab_cycle > SYNC_CYCLES + 2) begin
-            fail($sformatf("fab_m read xfer %0d offset %0d started after rst_tl_n took effect",
-                           fm_cut.xfer, fm_cut.offset));
-          end
-        end
       end else if (u[1:0] == 2'd3) begin
         fail("fab_m packet of kind 3");
       end
@@ -1978,6 +2089,42 @@
   endfunction
 
   // FABRIC CYCLE
+  // A host read on fab_m while rst_fab_n is low is never taken, because the
+  // fabric holds fab_m_tready low, and the reset clears it from the port
+  // register, so it owes exactly one CA.
+  function automatic void fm_held_read();
+    host_read hr;
+    // The power-up reset starts from a random port register.
+    if (fab_reset_edge == 0) begin
+      return;
+    end
+    if (!fab_m_tvalid || fab_m_tuser[1:0] != KIND_HOST_READ) begin
+      return;
+    end
+    foreach (hr_held[i]) begin
+      if (hr_held[i].addr == fab_m_tuser[95:32] && hr_held[i].len == int'(fab_m_tuser[28:16])) begin
+        return;
+      end
+    end
+    hr = first_unsent_read();
+    if (hr == null || hr.addr != fab_m_tuser[95:32] || hr.len != int'(fab_m_tuser[28:16])) begin
+      fail($sformatf("fab_m shows host read of %h length %0d at rst_fab_n, expected the oldest unsent one",
+                     fab_m_tuser[95:32], fab_m_tuser[28:16]));
+      return;
+    end
+    foreach (hr_expect[i]) begin
+      if (hr_expect[i] == hr) begin
+        hr_expect.delete(i);
+        break;
+      end
+    end
+    hr.held = 1'b1;
+    hr.exp_status = 4;
+    hr.aborted = 1'b1;
+    hr_held.push_back(hr);
+    note($sformatf("host read tag %0d of %h held on fab_m at rst_fab_n, owes CA", hr.tag, hr.addr));
+  endfunction
+
   function automatic void fab_sample();
     bit ready_next;
     bit gap;
@@ -1995,6 +2142,7 @@
           fail("fab_s_tready while rst_fab_n is asserted");
         end
       end
+      fm_held_read();
       fab_idle_inputs();
       // credit pulses while the gearbox is held in reset must not count
       if (fm_credit_in_reset > 0 && fab_cycle - fab_reset_edge > 2) begin
@@ -2053,6 +2201,9 @@
         fail("fab_m beat changed or withdrawn before it was taken");
       end
     end
+    if (fm_tl_watch) begin
+      fm_tl_judge();
+    end
     if (win_on && tl_cycle >= win_start && tl_cycle < win_end) begin
       win_fm_cycles++;
       if (fm_ready_now) begin
@@ -2291,7 +2442,7 @@
   bit apb_rst_next = 1'b0;
   bit apb_in_reset = 1'b1;
   longint apb_reset_edge = 0;
-  bit apb_first_access = 1'b0;           // start an access with the first cycle after rst_apb_n
+  bit apb_first_access = 1'b0;           // start an access with the first cycle after rst_apb_n, or at once after the last
 
   // One process carries out every APB transfer, so that the bench's many
   // register accesses share a single copy of the protocol.
@@ -2300,10 +2451,45 @@
   logic [11:0] apb_req_addr = 12'h0;
   logic [31:0] apb_req_wdata = 32'h0;
   logic [3:0] apb_req_strb = 4'h0;
+  bit apb_req_prot_set = 1'b0;           // apb_req_prot as given, else random with a privileged configuration write
+  logic [2:0] apb_req_prot = 3'h0;
   logic [31:0] apb_rsp_data = 32'h0;
   bit apb_rsp_err = 1'b0;
   bit apb_rsp_done = 1'b0;
 
+  // Every access that ends is held to the register model.
+  function automatic void apb_model_check(bit write, logic [11:0] addr, logic [31:0] wdata,
+                                          logic [3:0] strb, logic [2:0] prot, logic [31:0] rdata,
+                                          bit err);
+    bit expect_err;
+    bit copy;
+    logic [31:0] value;
+    logic [31:0] mask;
+    if (write) begin
+      expect_err = brg_apb_model::write(addr, wdata, strb, prot, copy);
+      if (err != expect_err) begin
+        fail($sformatf("APB write to %h, PPROT %b, PSTRB %b: PSLVERR %0d, the register model gives %0d",
+                       addr, prot, strb, err, expect_err));
+      end
+      return;
+    end
+    expect_err = brg_apb_model::read(addr, value, mask);
+    if (brg_apb_model::counter_offset(addr) && err) begin
+      if (rdata != 32'h0) begin
+        fail($sformatf("counter read of %h ends with PSLVERR and data %h", addr, rdata));
+      end
+      return;
+    end
+    if (err != expect_err) begin
+      fail($sformatf("APB read of %h, PPROT %b: PSLVERR %0d, the register model gives %0d", addr, prot,
+                     err, expect_err));
+    end
+    if ((rdata & mask) != (value & mask)) begin
+      fail($sformatf("APB read of %h, PPROT %b: %h, the register model gives %h (mask %h)", addr, prot,
+                     rdata, value, mask));
+    end
+  endfunction
+
   task automatic apb_server();
     int waits;
     forever begin
@@ -2323,6 +2509,11 @@
       apb_pwdata = apb_req_write ? apb_req_wdata : $urandom;
       apb_pstrb = apb_req_write ? apb_req_strb : 4'h0;
       apb_pprot = 3'($urandom);
+      if (apb_req_prot_set) begin
+        apb_pprot = apb_req_prot;
+      end else if (apb_req_write && brg_apb_model::config_offset(apb_req_addr)) begin
+        apb_pprot[0] = 1'b1;
+      end
       @(posedge clk_apb);
       #(apb_skew);
       apb_penable = 1'b1;
@@ -2333,6 +2524,8 @@
           apb_rsp_data = apb_prdata;
           apb_rsp_err = apb_pslverr;
           apb_rsp_done = 1'b1;
+          apb_model_check(apb_req_write, apb_req_addr, apb_pwdata, apb_pstrb, apb_pprot, apb_prdata,
+                          apb_pslverr);
           break;
         end
         waits++;
@@ -2493,6 +2686,8 @@
     foreach (hr_expect[i]) begin
       hr_expect[i].optional = 1'b1;
     end
+    hr_held.delete();
+    hr_stage_open = 1'b0;
     cnt_unexpected = 0;
     cnt_timeouts = 0;
     cnt_ur = 0;
@@ -2597,11 +2792,8 @@
       end
       hr_by_handle[h] = null;
     end
-    if (hr_either_on_reset) begin
-      foreach (hr_expect[i]) begin
-        hr_expect[i].either = 1'b1;
-      end
-    end
+    hr_stage_open = 1'b1;
+    hr_stage_rxseq = rx_seq;
     for (int i = wr_expect.size() - 1; i >= 0; i--) begin
       if (!wr_expect[i].complete_in) begin
         write_cut_by_reset(wr_expect[i]);
@@ -2641,9 +2833,13 @@
       if (!tl_rst_next) begin
         tl_in_reset = 1'b1;
         tl_assert_fab_cycle = fab_cycle;
+        fm_tl_watch = 1'b1;
+        fm_tl_idle = 1'b0;
+        fm_tl_left = 0;
         tl_reset_actions();
       end else begin
         tl_in_reset = 1'b0;
+        tl_release_fab_cycle = fab_cycle;
         tl_release_actions();
       end
     end
@@ -2712,6 +2908,9 @@
         rst_apb_n = apb_rst_next;
         apb_in_reset = !apb_rst_next;
         apb_reset_edge = apb_cycle;
+        if (!apb_rst_next) begin
+          brg_apb_model::reset();
+        end
         if (!apb_rst_next && apb_cycle > 20) begin
           // the clk_tl copy of the configuration returns to its reset values
           cfg_req_id_old = cfg_req_id;
@@ -3004,6 +3203,9 @@
         return 1'b0;
       end
     end
+    if (hr_held.size() > 0) begin
+      return 1'b0;
+    end
     for (int t = 0; t < 256; t++) begin
       if (hr_by_tag[t] != null) begin
         return 1'b0;
@@ -3018,6 +3220,9 @@
                   rx_q.size() + rx_held.size(), fs_q.size(), (fs_cur != null) ? " and one under way" : "",
                   mrd_expect.size(), fabm_expect.size(), wr_expect.size(), hw_expect.size(),
                   hr_expect.size());
+    if (hr_held.size() > 0) begin
+      s = {s, $sformatf("; host read tag %0d owed CA by rst_fab_n", hr_held[0].tag)};
+    end
     if (mrd_expect.size() > 0) begin
       s = {s, $sformatf("; next MRd xfer %0d offset %0d", mrd_expect[0].xfer, mrd_expect[0].offset)};
     end
@@ -5107,6 +5312,27 @@
     withhold_posted = 1'b0;
     drain(6000, "accesses in the first cycle after rst_tl_n");
     grant_start_delay = SYNC_CYCLES;
+
+    // One-beat read packets wait for fab_m_tready and then leave back to
+    // back, so that a packet starts at every clk_fab edge around the one
+    // that sees the reset. The reset falls in a different clk_tl cycle of
+    // the stream at each step, with fab_m_tready high and then high in
+    // every other cycle.
+    for (int k = 0; k < 8; k++) begin
+      fm_ready_mode = 3;
+      for (int j = 0; j < 12; j++) begin
+        r = dma_read(read_base + 64'h0600_0000 + longint'(k * 65536 + j * 4096), 64);
+      end
+      tl_wait(600);
+      fm_ready_mode = (k < 4) ? 0 : 5;
+      tl_wait(4 + k % 4);
+      pulse_tl_reset(32);
+      fm_ready_mode = 0;
+      wait_tl_up();
+      cfg_settle();
+      drain(6000, $sformatf("one-beat reads cut by rst_tl_n at step %0d", k));
+      check_counters($sformatf("after one-beat reads cut by rst_tl_n at step %0d", k));
+    end
   endtask
 
   // S4: a read command, a write and a completion each wait at their first
@@ -5595,21 +5821,37 @@
 
     // Two and four 4-byte reads on one macro, answered two a beat in reverse
     // order, so that the oldest read's word waits behind the others' words.
-    for (int n = 2; n <= 4; n += 2) begin
-      for (int round = 0; round < 4; round++) begin
-        ctl_hold = 1'b1;
-        for (int i = 0; i < n; i++) begin
-          p = dma_read(read_base + 64'h68000 + longint'(round * 4096 + i * 64), 4);
-        end
-        take_held(n, items);
-        x = tl_cycle + 2;
-        for (int i = n - 1; i >= 0; i--) begin
-          items[i].ready = x;
-          rx_push(items[i]);
+    // Each macro has its own queue, so every macro is taken in turn.
+    for (int m = 0; m < 4; m++) begin
+      for (int n = 2; n <= 4; n += 2) begin
+        for (int round = 0; round < ((n == 2) ? 4 : 16); round++) begin
+          // A round and its filler take n + 1 lines and queue n + 1 words on
+          // the macro, so eight rounds of four put the oldest read's word in
+          // each of the eight queue entries. Two reads on another macro after
+          // the first eight move the lines by two against the entries, so
+          // that every entry is searched with bit 1 of the line both set and
+          // clear.
+          if (round == 8) begin
+            for (int i = 0; i < 2; i++) begin
+              p = dma_read(read_base + 64'h6e000 + longint'(m * 128 + i * 64 + ((m + 2) % 4) * 16), 4);
+            end
+            drain(2000, "reads that move the lines against the queue entries");
+          end
+          ctl_hold = 1'b1;
+          for (int i = 0; i < n; i++) begin
+            p = dma_read(read_base + 64'h68000 + longint'(round * 4096 + i * 64 + m * 16), 4);
+          end
+          take_held(n, items);
+          x = tl_cycle + 2;
+          for (int i = n - 1; i >= 0; i--) begin
+            items[i].ready = x;
+            rx_push(items[i]);
+          end
+          drain(2000, $sformatf("%0d reads on macro %0d answered in reverse order, round %0d",
+                                n, m, round));
+          p = dma_read(read_base + 64'h6c000 + longint'((m * 16 + round) * 64), 64);
+          drain(2000, "filler read");
         end
-        drain(2000, $sformatf("%0d reads answered in reverse order, round %0d", n, round));
-        p = dma_read(read_base + 64'h6c000 + longint'(round * 64), 64);
-        drain(2000, "filler read");
       end
     end
     tag_burst("tags after the per-line read-out cases");
@@ -5827,10 +6069,8 @@
     while (h[0].rxseq < 0 && tl_cycle - t0 < 200) @(posedge clk_tl);
     @(posedge clk_fab);
     fab_wait(offset);
-    hr_either_on_reset = 1'b1;
     fab_rst_next = 1'b0;
     while (rst_fab_n) @(posedge clk_fab);
-    hr_either_on_reset = 1'b0;
     fab_wait(16);
     fab_rst_next = 1'b1;
     while (!rst_fab_n) @(posedge clk_fab);
@@ -5931,7 +6171,7 @@
     int scan_rise;
 
     // reset values
-    apb_expect(REG_ID, 32'h4252_4701);
+    apb_expect(REG_ID, brg_apb_model::ID_VALUE);
     apb_expect(REG_CTRL, 32'h1);
     apb_expect(REG_REQUESTER_ID, 32'h0);
     apb_expect(REG_CPL_TIMEOUT, 32'h0f42);
@@ -5988,7 +6228,7 @@
 
     // read-only and unmapped
     apb_write(REG_ID, 32'h0, 1'b1);
-    apb_expect(REG_ID, 32'h4252_4701);
+    apb_expect(REG_ID, brg_apb_model::ID_VALUE);
     apb_write(REG_STATUS, 32'h0, 1'b1);
     apb_write(REG_UNEXPECTED_CPL, 32'h5, 1'b1);
     apb_write(REG_TIMEOUTS, 32'h5, 1'b1);
@@ -6168,6 +6408,364 @@
     repeat (20) @(posedge clk_noc);
     noc_mode = 1;
     repeat (600) @(posedge clk_noc);
+    run_privilege();
+  endtask
+
+  //==========================================================================
+  // PRIVILEGED CONFIGURATION WRITES
+  //==========================================================================
+
+  string privilege_case = "all";         // +case=NAME runs one case of the privilege run
+  longint unsigned privilege_base = 64'h0000_0012_0800_0000;
+  int privilege_traffic = 0;
+
+  function automatic bit privilege_selected(string name);
+    if (privilege_case == "all" || privilege_case == name) begin
+      note($sformatf("privilege case %s", name));
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic prot_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
+                             logic [2:0] prot, bit at_once, output logic [31:0] rdata,
+                             output bit err);
+    bit done;
+    apb_req_prot = prot;
+    apb_req_prot_set = 1'b1;
+    apb_first_access = at_once;
+    apb_access(write, addr, wdata, strb, rdata, err, done);
+    apb_req_prot_set = 1'b0;
+  endtask
+
+  task automatic prot_write(logic [11:0] addr, logic [31:0] data, logic [2:0] prot, bit expect_err,
+                            logic [3:0] strb = 4'hf, bit at_once = 1'b0);
+    logic [31:0] r;
+    bit err;
+    prot_access(1'b1, addr, data, strb, prot, at_once, r, err);
+    if (err != expect_err) begin
+      fail($sformatf("write to %h with PPROT %b, PSTRB %b: PSLVERR %0d, expected %0d", addr, prot, strb,
+                     err, expect_err));
+    end
+  endtask
+
+  task automatic prot_expect(logic [11:0] addr, logic [2:0] prot, logic [31:0] value, bit expect_err,
+                             logic [31:0] mask = 32'hffff_ffff, bit at_once = 1'b0);
+    logic [31:0] r;
+    bit err;
+    prot_access(1'b0, addr, 32'h0, 4'h0, prot, at_once, r, err);
+    if (err != expect_err || (r & mask) != (value & mask)) begin
+      fail($sformatf("read of %h with PPROT %b: %h PSLVERR %0d, expected %h PSLVERR %0d (mask %h)", addr,
+                     prot, r, err, value, expect_err, mask));
+    end
+  endtask
+
+  // STATUS[3:0] against value where mask is set
+  task automatic status_expect(logic [3:0] value, logic [3:0] mask = 4'hf, bit at_once = 1'b0,
+                               logic [2:0] prot = 3'b000);
+    prot_expect(REG_STATUS, prot, {28'h0, value}, 1'b0, {28'hfff_ffff, mask}, at_once);
+  endtask
+
+  // A privileged REQUESTER_ID write, with the bench's copy of the value that
+  // the TLPs must carry
+  task automatic privileged_requester_id(logic [15:0] id, logic [2:0] prot);
+    cfg_req_id_old = cfg_req_id;
+    cfg_req_id = id;
+    cfg_req_id_settle = 64'h7fff_ffff_ffff;
+    prot_write(REG_REQUESTER_ID, {16'h0, id}, prot, 1'b0);
+    cfg_settle();
+    cfg_req_id_settle = tl_cycle + 50;
+  endtask
+
+  // A DMA read, a DMA write and a host read, each checked for REQUESTER_ID
+  // in its MRd, MWr or CplD. The read also needs CTRL.enable at 1 in clk_tl.
+  task automatic id_traffic(string what);
+    fab_packet p;
+    longint unsigned offset;
+    offset = longint'(privilege_traffic) * 64'h1000;
+    privilege_traffic++;
+    ctl_rtt = 80;
+    p = dma_read(privilege_base + offset, 200);
+    p = dma_write_req(write_base + 64'h0800_0000 + offset, 300);
+    void'(host_read_req(host_base + 64'h0800_0000 + offset, 100, 0, 3'd0, 3'd0, tl_cycle + 1));
+    drain(3000, what);
+  endtask
+
+  task automatic run_privilege();
+    logic [3:0] strobes[4];
+    logic [3:0] ctrl_strobes[4];
+    logic [2:0] refused_prot[4];
+    logic [11:0] counter_addr[7];
+    int counter_value[7];
+    logic [15:0] id;
+    logic [15:0] id_now;
+    logic [15:0] timeout_now;
+    logic [2:0] prot;
+    fab_packet p;
+    int n;
+    strobes = '{4'hf, 4'b0001, 4'b0010, 4'b0000};
+    ctrl_strobes = '{4'hf, 4'b0001, 4'b1110, 4'b0000};
+    refused_prot = '{3'b000, 3'b010, 3'b100, 3'b110};
+    void'($value$plusargs("case=%s", privilege_case));
+    ctl_rtt = 80;
+    cfg_settle();
+    apb_expect(REG_CTRL, 32'h1);
+    apb_expect(REG_CPL_TIMEOUT, 32'h0f42);
+
+    // Refused writes to CTRL, with and without strobes: PSLVERR, the register
+    // and the clk_tl copy unchanged, no copy owed, STATUS[3] set
+    if (privilege_selected("refuse_ctrl")) begin
+      for (int i = 0; i < 4; i++) begin
+        prot_write(REG_CTRL, 32'h0, refused_prot[i], 1'b1, ctrl_strobes[i]);
+        status_expect(4'b1011);
+        prot_expect(REG_CTRL, refused_prot[i], 32'h1, 1'b0);
+      end
+      n = mrd_count;
+      p = dma_read(privilege_base + 64'h0010_0000, 64);
+      drain(3000, "read after refused writes of CTRL.enable = 0");
+      if (mrd_count == n) begin
+        fail("no MRd after refused writes of CTRL.enable = 0");
+      end
+    end
+
+    // Refused writes to REQUESTER_ID: the next TLPs keep the programmed ID
+    if (privilege_selected("refuse_requester_id")) begin
+      privileged_requester_id(16'h1234, 3'b001);
+      for (int i = 0; i < 4; i++) begin
+        prot_write(REG_REQUESTER_ID, 32'hfedc_beef, refused_prot[i], 1'b1, strobes[i]);
+        status_expect(4'b1011);
+        prot_expect(REG_REQUESTER_ID, refused_prot[i], 32'h1234, 1'b0);
+      end
+      id_traffic("TLPs after refused writes to REQUESTER_ID");
+    end
+
+    // Refused writes to CPL_TIMEOUT: a read whose completion comes 1.5 us
+    // late must not time out, as it would after 1 tick
+    if (privilege_selected("refuse_cpl_timeout")) begin
+      for (int i = 0; i < 4; i++) begin
+        prot_write(REG_CPL_TIMEOUT, 32'h0000_0001, refused_prot[i], 1'b1, strobes[i]);
+        status_expect(4'b1011);
+        prot_expect(REG_CPL_TIMEOUT, refused_prot[i], 32'h0f42, 1'b0);
+      end
+      p = dma_read(privilege_base + 64'h0020_0000, 64, ACT_OK, -1, 1500);
+      drain(4000, "read with a late completion after refused writes to CPL_TIMEOUT");
+    end
+
+    // Every apb_pprot value: a write is taken with bit 0 set, whatever bits
+    // 2 and 1 are, and refused with it clear
+    if (privilege_selected("privileged")) begin
+      id_now = cfg_req_id;
+      timeout_now = 16'h0f42;
+      for (int v = 0; v < 8; v++) begin
+        prot = 3'(v);
+        id = 16'h5a00 | 16'(v);
+        if (prot[0]) begin
+          privileged_requester_id(id, prot);
+          id_now = id;
+          prot_write(REG_CPL_TIMEOUT, 32'h0000_0f40 | 32'(v), prot, 1'b0);
+          timeout_now = 16'h0f40 | 16'(v);
+          timeout_value = 32'(timeout_now);
+          status_expect(4'b0111, 4'b1111, 1'b1);
+        end else begin
+          prot_write(REG_REQUESTER_ID, {16'h0, id}, prot, 1'b1);
+          prot_write(REG_CPL_TIMEOUT, 32'h0000_0f40 | 32'(v), prot, 1'b1);
+          status_expect(4'b1011, 4'b1111, 1'b1);
+        end
+        prot_write(REG_CTRL, 32'h1, prot, !prot[0]);
+        prot_expect(REG_REQUESTER_ID, 3'(v + 3), {16'h0, id_now}, 1'b0);
+        prot_expect(REG_CPL_TIMEOUT, 3'(v + 5), {16'h0, timeout_now}, 1'b0);
+        cfg_settle();
+        if (v == 1 || v == 6) begin
+          id_traffic($sformatf("TLPs after writes with PPROT %b", prot));
+        end
+      end
+      prot_write(REG_CPL_TIMEOUT, 32'h0000_0f42, 3'b111, 1'b0);
+      timeout_value = 16'h0f42;
+
+      // CTRL.enable off with PPROT 001, back on with PPROT 011
+      prot_write(REG_CTRL, 32'h0, 3'b001, 1'b0);
+      cfg_settle();
+      n = mrd_count;
+      p = dma_read(privilege_base + 64'h0030_0000, 64);
+      tl_wait(1500);
+      if (mrd_count != n) begin
+        fail("a DMA read went out after a privileged write of CTRL.enable = 0");
+      end
+      prot_write(REG_CTRL, 32'h1, 3'b011, 1'b0);
+      drain(3000, "read after a privileged write of CTRL.enable = 1");
+
+      // CPL_TIMEOUT of 2 ticks with PPROT 101: a lost completion times out
+      prot_write(REG_CPL_TIMEOUT, 32'h0000_0002, 3'b101, 1'b0);
+      cfg_settle();
+      timeout_value = 2;
+      tl_wait(50);
+      p = dma_read(privilege_base + 64'h0040_0000, 64, ACT_DROP);
+      drain(3000, "lost completion after a privileged write of CPL_TIMEOUT = 2");
+      prot_write(REG_CPL_TIMEOUT, 32'h0000_0f42, 3'b111, 1'b0);
+      cfg_settle();
+      timeout_value = 16'h0f42;
+    end
+
+    // STATUS[3]: set by a refused write and seen by a STATUS read at once,
+    // held across other accesses and time, cleared by the read that returns it
+    if (privilege_selected("flag")) begin
+      cfg_settle();
+      status_expect(4'b0011);
+      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1);
+      status_expect(4'b1011, 4'b1111, 1'b1);
+      status_expect(4'b0011);
+      prot_write(REG_REQUESTER_ID, 32'h0, 3'b110, 1'b1, 4'b0011);
+      tl_wait(300);
+      prot_write(REG_SCRATCH, 32'h1357_9bdf, 3'b000, 1'b0);
+      prot_expect(REG_SCRATCH, 3'b000, 32'h1357_9bdf, 1'b0);
+      prot_expect(REG_ID, 3'b000, brg_apb_model::ID_VALUE, 1'b0);
+      prot_expect(REG_TIMEOUTS, 3'b000, 32'(cnt_timeouts), 1'b0);
+      prot_expect(REG_CTRL, 3'b010, 32'h1, 1'b0);
+      prot_write(REG_STATUS, 32'h0, 3'b001, 1'b1);
+      prot_write(REG_STATUS, 32'hffff_ffff, 3'b000, 1'b1);
+      prot_expect(REG_STATUS + 12'h1, 3'b000, 32'h0, 1'b1);
+      prot_expect(REG_STATUS + 12'h2, 3'b001, 32'h0, 1'b1);
+      prot_expect(REG_STATUS + 12'h3, 3'b000, 32'h0, 1'b1);
+      prot_write(REG_ID, 32'h0, 3'b000, 1'b1);
+      prot_write(REG_DROPPED_FAB, 32'h0, 3'b000, 1'b1);
+      prot_write(12'h044, 32'h0, 3'b000, 1'b1);
+      prot_write(REG_REQUESTER_ID, {16'h0, cfg_req_id}, 3'b001, 1'b0);
+      status_expect(4'b1011, 4'b1011);
+      status_expect(4'b0011, 4'b1011);
+
+      // a second refusal before the read, and STATUS reads with either PPROT[0]
+      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1);
+      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b100, 1'b1, 4'hf, 1'b1);
+      status_expect(4'b1011, 4'b1111, 1'b1, 3'b000);
+      status_expect(4'b0011, 4'b1111, 1'b1, 3'b111);
+      prot_write(REG_REQUESTER_ID, 32'h0, 3'b010, 1'b1);
+      status_expect(4'b1011, 4'b1111, 1'b0, 3'b111);
+      status_expect(4'b0011, 4'b1111, 1'b0, 3'b000);
+      prot_write(REG_SCRATCH, 32'h0, 3'b000, 1'b0);
+    end
+
+    // STATUS[3] through each reset alone, and a refused write as the first
+    // access after rst_apb_n
+    if (privilege_selected("flag_resets")) begin
+      prot_write(REG_REQUESTER_ID, 32'h0, 3'b000, 1'b1);
+      pulse_tl_reset(32);
+      wait_tl_up();
+      status_expect(4'b1000, 4'b1000);
+      cfg_settle();
+      prot_write(REG_CTRL, 32'h0, 3'b010, 1'b1);
+      pulse_fab_reset(16);
+      wait_tl_up();
+      status_expect(4'b1000, 4'b1000);
+      cfg_settle();
+      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b100, 1'b1);
+      pulse_apb_reset(8);
+      status_expect(4'b0000, 4'b1000, 1'b1);
+      cfg_settle();
+      pulse_apb_reset(8);
+      prot_write(REG_REQUESTER_ID, 32'h9999, 3'b000, 1'b1, 4'hf, 1'b1);
+      status_expect(4'b1000, 4'b1000);
+      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h0, 1'b0);
+      cfg_settle();
+      id_traffic("TLPs after a refused write in the first cycle after rst_apb_n");
+    end
+
+    // SCRATCH, ID and counters under every apb_pprot value, which sets no
+    // flag, then a refused write between them that leaves them alone
+    if (privilege_selected("other_offsets")) begin
+      counter_addr = '{REG_UNEXPECTED_CPL, REG_TIMEOUTS, REG_UR_CPL, REG_CA_CPL, REG_POISONED_CPL,
+                       REG_DROPPED_TLP, REG_DROPPED_FAB};
+      counter_value = '{cnt_unexpected, cnt_timeouts, cnt_ur, cnt_ca, cnt_poisoned, cnt_dropped_tlp,
+                        cnt_dropped_fab};
+      cfg_settle();
+      for (int v = 0; v < 8; v++) begin
+        prot = 3'(v);
+        prot_write(REG_SCRATCH, 32'h0101_0101 * 32'(v + 1), prot, 1'b0);
+        prot_expect(REG_SCRATCH, prot ^ 3'b001, 32'h0101_0101 * 32'(v + 1), 1'b0);
+        prot_write(REG_SCRATCH, 32'hffff_ffff, prot, 1'b0, 4'b0100);
+        prot_expect(REG_SCRATCH, prot, (32'h0101_0101 * 32'(v + 1)) | 32'h00ff_0000, 1'b0);
+        prot_expect(REG_ID, prot, brg_apb_model::ID_VALUE, 1'b0);
+        prot_expect(counter_addr[v % 7], prot, 32'(counter_value[v % 7]), 1'b0);
+        prot_write(counter_addr[(v + 3) % 7], 32'h5, prot, 1'b1);
+        prot_write(12'h005, 32'h0, prot, 1'b1);
+        prot_write(12'h00a, 32'h0, prot, 1'b1, 4'b0011);
+        prot_write(12'h040, 32'h0, prot, 1'b1);
+      end
+      status_expect(4'b0011);
+      prot_write(REG_SCRATCH, 32'h2468_ace0, 3'b000, 1'b0);
+      prot_write(REG_REQUESTER_ID, 32'h0000_ffff, 3'b000, 1'b1);
+      prot_expect(REG_SCRATCH, 3'b000, 32'h2468_ace0, 1'b0);
+      for (int i = 0; i < 7; i++) begin
+        prot_expect(counter_addr[i], 3'(i), 32'(counter_value[i]), 1'b0);
+      end
+      status_expect(4'b1011);
+      prot_write(REG_SCRATCH, 32'h0, 3'b001, 1'b0);
+    end
+
+    // The revision in ID under every apb_pprot value. A write to ID ends
+    // with PSLVERR like any write to a read-only register, and sets no flag.
+    if (privilege_selected("id")) begin
+      for (int v = 0; v < 8; v++) begin
+        prot_expect(REG_ID, 3'(v), 32'h4252_4702, 1'b0);
+      end
+      prot_write(REG_ID, 32'h4252_4701, 3'b000, 1'b1);
+      prot_write(REG_ID, 32'h4252_4701, 3'b001, 1'b1);
+      prot_expect(REG_ID, 3'b000, 32'h4252_4702, 1'b0);
+      status_expect(4'b0011);
+    end
+
+    // A refused write while the copy of a privileged one is in flight, and
+    // one while the clk_tl side is in reset
+    if (privilege_selected("in_flight")) begin
+      cfg_req_id_old = cfg_req_id;
+      cfg_req_id = 16'h2222;
+      cfg_req_id_settle = 64'h7fff_ffff_ffff;
+      prot_write(REG_REQUESTER_ID, 32'h2222, 3'b001, 1'b0);
+      prot_write(REG_REQUESTER_ID, 32'h3333, 3'b000, 1'b1, 4'hf, 1'b1);
+      prot_write(REG_CTRL, 32'h0, 3'b000, 1'b1, 4'hf, 1'b1);
+      prot_write(REG_CPL_TIMEOUT, 32'h1, 3'b010, 1'b1, 4'hf, 1'b1);
+      status_expect(4'b1011, 4'b1011, 1'b1);
+      cfg_settle();
+      cfg_req_id_settle = tl_cycle + 50;
+      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h2222, 1'b0);
+      prot_expect(REG_CTRL, 3'b000, 32'h1, 1'b0);
+      prot_expect(REG_CPL_TIMEOUT, 3'b000, 32'h0f42, 1'b0);
+      id_traffic("TLPs after refused writes during a copy in flight");
+
+      tl_rst_next = 1'b0;
+      while (rst_tl_n) @(posedge clk_tl);
+      tl_wait(30);
+      prot_write(REG_REQUESTER_ID, 32'h4444, 3'b110, 1'b1);
+      prot_write(REG_CTRL, 32'h0, 3'b100, 1'b1, 4'hf, 1'b1);
+      status_expect(4'b1000, 4'b1001, 1'b1);
+      tl_wait(10);
+      tl_rst_next = 1'b1;
+      wait_tl_up();
+      cfg_settle();
+      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h2222, 1'b0);
+      id_traffic("TLPs after refused writes during rst_tl_n");
+    end
+
+    // A refused write followed at once by a privileged one, to the same
+    // register and to another
+    if (privilege_selected("refuse_then_privileged")) begin
+      cfg_req_id_old = cfg_req_id;
+      cfg_req_id = 16'h6666;
+      cfg_req_id_settle = 64'h7fff_ffff_ffff;
+      prot_write(REG_REQUESTER_ID, 32'h5555, 3'b010, 1'b1);
+      prot_write(REG_REQUESTER_ID, 32'h6666, 3'b011, 1'b0, 4'hf, 1'b1);
+      status_expect(4'b1111, 4'b1111, 1'b1);
+      cfg_settle();
+      cfg_req_id_settle = tl_cycle + 50;
+      prot_expect(REG_REQUESTER_ID, 3'b000, 32'h6666, 1'b0);
+      id_traffic("TLPs after a refused and a privileged REQUESTER_ID write");
+      prot_write(REG_CTRL, 32'h0, 3'b100, 1'b1);
+      prot_write(REG_CPL_TIMEOUT, 32'h0f42, 3'b101, 1'b0, 4'hf, 1'b1);
+      status_expect(4'b1111, 4'b1111, 1'b1);
+      cfg_settle();
+      prot_expect(REG_CTRL, 3'b000, 32'h1, 1'b0);
+      id_traffic("TLPs after a refused CTRL write and a privileged CPL_TIMEOUT write");
+      privileged_requester_id(16'h0000, 3'b111);
+    end
   endtask
 
   task automatic run_random(int unsigned s);
@@ -6336,6 +6934,9 @@
       "model": begin
         watchdog_ns = 90000.0;
       end
+      "apb", "privilege": begin
+        watchdog_ns = 120000.0;
+      end
       "review": begin
         watchdog_ns = 80000.0;
       end
@@ -6387,7 +6988,7 @@
     note($sformatf("test %s, clk_tl period %0.3f ns", test_name, period_ns));
     case (test_name)
       "workload", "unaligned", "host_writes", "review", "ordering", "errors", "reset_tl",
-      "reset_fab", "resets", "apb", "random", "model": begin
+      "reset_fab", "resets", "apb", "privilege", "random", "model": begin
         test_go = 1'b1;
         wait (test_done);
       end
@@ -6468,6 +7069,14 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "privilege") begin
+      run_privilege();
+      test_done = 1'b1;
+    end
+  end
 
   initial begin
     wait (test_go);
