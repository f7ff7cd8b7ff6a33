// Four-state check that no control output of the bridge is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;

  logic clk_tl = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_tl_n;
  logic rst_fab_n;
  logic rst_noc_n;
  logic rst_apb_n;

  // CLOCKS
  always #0.5 clk_tl = ~clk_tl;
  always #1.0 clk_fab = ~clk_fab;
  always #0.485 clk_noc = ~clk_noc;
  always #5.0 clk_apb = ~clk_apb;

  // CONTROLLER
  logic         ctl_rx_valid = 1'b0;
  logic [255:0] ctl_rx_data = '0;
  logic [1:0]   ctl_rx_sop = '0;
  logic [1:0]   ctl_rx_eop = '0;
  logic [3:0]   ctl_rx_eop_dw = '0;
  logic         ctl_rx_cr_ph;
  logic [4:0]   ctl_rx_cr_pd;
  logic         ctl_rx_cr_nph;
  logic         ctl_tx_valid;
  logic [255:0] ctl_tx_data;
  logic [1:0]   ctl_tx_sop;
  logic [1:0]   ctl_tx_eop;
  logic [3:0]   ctl_tx_eop_dw;
  logic         ctl_tx_ready = 1'b1;
  logic         ctl_tx_cr_ph = 1'b0;
  logic         ctl_tx_cr_nph = 1'b0;
  logic         ctl_tx_cr_ch = 1'b0;
  logic [5:0]   ctl_tx_cr_pd = '0;
  logic [5:0]   ctl_tx_cr_cd = '0;

  // FABRIC
  logic         fab_s_tvalid = 1'b0;
  logic         fab_s_tlast = 1'b0;
  logic [511:0] fab_s_tdata = '0;
  logic [63:0]  fab_s_tkeep = '0;
  logic [127:0] fab_s_tuser = '0;
  logic         fab_s_tready;
  logic         fab_s_np_credit;
  logic         fab_m_tvalid;
  logic         fab_m_tlast;
  logic [511:0] fab_m_tdata;
  logic [63:0]  fab_m_tkeep;
  logic [127:0] fab_m_tuser;
  logic         fab_m_tready = 1'b1;
  logic         fab_m_np_credit = 1'b0;
  logic         fab_tl_active;

  // NOC
  logic [287:0] noc_w_in = '0;
  logic [287:0] noc_e_in = '0;
  logic [287:0] noc_e_out;
  logic [287:0] noc_w_out;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // TEST
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  marias_brg dut (.*);

  // RESET LENGTHS
  localparam realtime RESET_TL_NS = 32.0;   // 32 clk_tl cycles
  localparam realtime RESET_FAB_NS = 32.0;  // 16 clk_fab cycles
  localparam realtime RESET_NOC_NS = 8.0;   // 8 clk_noc cycles at 1 GHz
  localparam realtime RESET_APB_NS = 80.0;  // 8 clk_apb cycles

  // CONTROL OUTPUTS
  // Data buses may stay unknown until written; every valid, ready, framing,
  // credit and status output must be known once reset has acted.
  function automatic int unknown_controls();
    int count;
    count = 0;
    count += $isunknown(ctl_rx_cr_ph);
    count += $isunknown(ctl_rx_cr_pd);
    count += $isunknown(ctl_rx_cr_nph);
    count += $isunknown(ctl_tx_valid);
    count += $isunknown(ctl_tx_sop);
    count += $isunknown(ctl_tx_eop);
    count += $isunknown(fab_s_tready);
    count += $isunknown(fab_s_np_credit);
    count += $isunknown(fab_m_tvalid);
    count += $isunknown(fab_m_tlast);
    count += $isunknown(fab_tl_active);
    count += $isunknown(noc_e_out);
    count += $isunknown(noc_w_out);
    count += $isunknown(apb_pready);
    count += $isunknown(apb_pslverr);
    count += $isunknown(scan_out);
    return count;
  endfunction

  initial begin
    int failures;
    int cycle;
    failures = 0;
    $timeformat(-9, 1, " ns", 0);
    rst_tl_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_noc_n = 1'b0;
    rst_apb_n = 1'b0;

    // The bad-input variant never asserts the resets, so every register
    // stays unknown and the check must fail.
    if ($test$plusargs("no_reset")) begin
      rst_tl_n = 1'b1;
      rst_fab_n = 1'b1;
      rst_noc_n = 1'b1;
      rst_apb_n = 1'b1;
    end

    // RESET AT THE MINIMUM LENGTHS
    // All four pins are low from the start with every clock running, and
    // each rises after its own minimum. No release meets a rising edge of
    // its own clock, so each synchronized reset lasts as many cycles as the
    // pin covers.
    fork
      #(RESET_TL_NS) rst_tl_n = 1'b1;
      #(RESET_FAB_NS) rst_fab_n = 1'b1;
      #(RESET_NOC_NS) rst_noc_n = 1'b1;
      #(RESET_APB_NS) rst_apb_n = 1'b1;
    join

    // SETTLE, THEN SAMPLE EVERY CLK_TL CYCLE
    #200;
    for (cycle = 0; cycle < 500; cycle++) begin
      @(negedge clk_tl);
      if (unknown_controls() != 0) begin
        failures++;
        if (failures <= 5) begin
          $display("XCHECK unknown control output at %0t", $realtime);
        end
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d cycles with unknown control outputs", failures);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
