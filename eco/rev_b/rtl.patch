--- a/rtl/brg_apb_regs.sv
+++ b/rtl/brg_apb_regs.sv
@@ -13,6 +13,7 @@
   input  logic [11:0] apb_paddr,
   input  logic [31:0] apb_pwdata,
   input  logic [3:0]  apb_pstrb,
+  input  logic        apb_privileged,  // apb_pprot[0]
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
@@ -34,7 +35,7 @@
   input  logic        fab_drop         // clk_fab register, two clk_tl cycles long
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4252_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4252_4702;
   localparam logic        ENABLE_RESET = 1'b1;
   localparam logic [15:0] REQ_ID_RESET = 16'h0000;
   localparam logic [15:0] TIMEOUT_RESET = 16'h0F42;
@@ -81,6 +82,10 @@
   logic        word_counter;
   logic        word_writable;
   logic        word_mapped;
+  logic        word_config;
+  logic        refuse;
+  logic        status_read;
+  logic        refused;           // STATUS[3]
   logic [31:0] read_value;
   logic        cfg_idle;
   logic        snapshot_idle;
@@ -119,6 +124,12 @@
   assign word_counter = word_aligned && (word >= WORD_COUNTER_FIRST) && (word <= WORD_COUNTER_LAST);
   assign word_writable = word_aligned && ((word == WORD_CTRL) || (word == WORD_REQ_ID) || (word == WORD_TIMEOUT) || (word == WORD_SCRATCH));
   assign word_mapped = word_writable || word_counter || (word_aligned && ((word == WORD_ID) || (word == WORD_STATUS)));
+  assign word_config = word_aligned && ((word == WORD_CTRL) || (word == WORD_REQ_ID) || (word == WORD_TIMEOUT));
+
+  // An unprivileged write to a configuration register is refused like an
+  // unmapped one, and leaves a flag in STATUS until STATUS is read
+  assign refuse = setup & apb_pwrite & word_config & ~apb_privileged;
+  assign status_read = setup & ~apb_pwrite & word_aligned & (word == WORD_STATUS);
 
   always_comb begin
     read_value = '0;
@@ -127,7 +138,7 @@
       WORD_CTRL: read_value[0] = reg_enable;
       WORD_REQ_ID: read_value[15:0] = reg_req_id;
       WORD_TIMEOUT: read_value[15:0] = reg_timeout;
-      WORD_STATUS: read_value[2:0] = {cfg_pending | (cfg_req & ~cfg_ack_apb), ~fab_reset_apb, ~tl_reset_apb};
+      WORD_STATUS: read_value[3:0] = {refused, cfg_pending | (cfg_req & ~cfg_ack_apb), ~fab_reset_apb, ~tl_reset_apb};
       WORD_SCRATCH: read_value = reg_scratch;
       default: read_value = '0;
     endcase
@@ -155,7 +166,12 @@
       case (apb_state)
         APB_IDLE: begin
           if (setup) begin
-            if (apb_pwrite) begin
+            if (refuse) begin
+              apb_prdata <= '0;
+              apb_pslverr <= 1'b1;
+              apb_pready <= 1'b1;
+              apb_state <= APB_RESPOND;
+            end else if (apb_pwrite) begin
               apb_prdata <= '0;
               apb_pslverr <= ~word_writable;
               apb_pready <= 1'b1;
@@ -225,6 +241,17 @@
 
   assign snapshot_idle = ~snapshot_req & ~snapshot_ack_apb;
 
+  // REFUSED WRITE FLAG
+  always_ff @(posedge clk_apb) begin
+    if (rst_apb) begin
+      refused <= 1'b0;
+    end else if (refuse) begin
+      refused <= 1'b1;
+    end else if (status_read) begin
+      refused <= 1'b0;
+    end
+  end
+
   // CONFIGURATION COPY, CLK_APB SIDE
   // Four-phase handshake: the copy changes only while request and acknowledge are
   // both low, so clk_tl never loads it while it moves, whichever side was reset.
@@ -249,7 +276,7 @@
         cfg_req <= 1'b0;
       end
 
-      if (setup && apb_pwrite && word_writable && word != WORD_SCRATCH) begin
+      if (setup && apb_pwrite && word_config && apb_privileged) begin
         cfg_pending <= 1'b1;
       end else if (tl_reset_apb_prev & ~tl_reset_apb) begin
         cfg_pending <= 1'b1;
diff -ru a/rtl/marias_brg.sv b/rtl/marias_brg.sv
--- a/rtl/marias_brg.sv
+++ b/rtl/marias_brg.sv
@@ -71,7 +71,7 @@
   input  logic [11:0]  apb_paddr,
   input  logic [31:0]  apb_pwdata,
   input  logic [3:0]   apb_pstrb,
-  input  logic [2:0]   apb_pprot,      // ignored
+  input  logic [2:0]   apb_pprot,      // bit 0 only
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
   output logic         apb_pslverr
@@ -708,6 +708,7 @@
     .apb_paddr     (apb_paddr),
     .apb_pwdata    (apb_pwdata),
     .apb_pstrb     (apb_pstrb),
+    .apb_privileged (apb_pprot[0]),
     .apb_prdata    (apb_prdata),
     .apb_pready    (apb_pready),
     .apb_pslverr   (apb_pslverr),
