// Scan shift through every chain of the gate-level netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT = 4096;         // shifts before a chain that stays unknown counts as missing
  localparam int MARGIN = 64;          // bits compared beyond the longest chain
  localparam int REPORTED = 5;         // misses printed a chain

  logic clk_tl = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_apb = 1'b0;

  // Shift mode holds the resets released, and scan mode hands the pins
  // straight to the domains.
  logic rst_tl_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_noc_n = 1'b1;
  logic rst_apb_n = 1'b1;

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
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  marias_brg dut (.*);

  // ONE SHIFT
  // Each domain's clock rises on its own, so a chain that strays into a
  // later domain loses a stage and shows in the flop count. Inputs change
  // and outputs are sampled while every clock is low.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] observed);
    scan_in = bits;
    #1 clk_tl = 1'b1;
    #1 clk_fab = 1'b1;
    #1 clk_noc = 1'b1;
    #1 clk_apb = 1'b1;
    #2;
    clk_tl = 1'b0;
    clk_fab = 1'b0;
    clk_noc = 1'b0;
    clk_apb = 1'b0;
    #3 observed = scan_out;
    #1;
  endtask

  // PATTERN
  // A 31-bit LFSR per chain, each from its own seed, so that crossed chains
  // cannot match.
  logic [30:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = lfsr[chain][30];
      lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    end
    return bits;
  endfunction

  logic [CHAINS-1:0] sent [2 * LIMIT + MARGIN];
  int length [CHAINS];
  int compared [CHAINS];
  int misses [CHAINS];
  int unknowns [CHAINS];

  initial begin
    logic [CHAINS-1:0] observed;
    logic expected;
    int netlist_flops;
    int chained_flops;
    int stop;
    int shifts;
    int failed;

    if (!$value$plusargs("netlist_flops=%d", netlist_flops)) begin
      netlist_flops = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0193_1c5b) | 31'd1;
      length[chain] = 0;
      compared[chain] = 0;
      misses[chain] = 0;
      unknowns[chain] = 0;
    end

    // SHIFT AND COMPARE
    // Every flop starts unknown, so a chain's output turns known exactly
    // when the first pattern bit arrives, which gives its length. From then
    // on each output bit is the bit sent that many shifts before, inverted
    // once per flop.
    stop = LIMIT;
    shifts = 0;
    while (shifts < stop) begin
      sent[shifts] = next_bits();
      shift(sent[shifts], observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(observed[chain])) begin
          length[chain] = shifts + 1;
        end
        if (length[chain] > 0) begin
          expected = sent[shifts - length[chain] + 1][chain] ^ length[chain][0];
          compared[chain]++;
          if (observed[chain] !== expected) begin
            misses[chain]++;
            if ($isunknown(observed[chain])) begin
              unknowns[chain]++;
            end
            if (misses[chain] <= REPORTED) begin
              $display("SCAN chain %0d: shift %0d gave %b, expected %b", chain, shifts, observed[chain], expected);
            end
          end
        end
      end
      shifts++;

      // Once every chain is known, the pattern runs on until each chain has
      // compared more bits than the longest one holds.
      if (stop == LIMIT) begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] == 0) begin
            longest = -1;
            break;
          end
          if (length[chain] > longest) begin
            longest = length[chain];
          end
        end
        if (longest > 0) begin
          stop = shifts + longest + MARGIN;
        end
      end
    end

    // RESULTS
    failed = 0;
    chained_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic pass;
      pass = length[chain] > 0 && misses[chain] == 0 && compared[chain] > length[chain];
      chained_flops += length[chain];
      if (length[chain] == 0) begin
        $display("SCAN chain %0d: output still unknown after %0d shifts", chain, LIMIT);
      end else if (unknowns[chain] > 0) begin
        $display("SCAN chain %0d: %0d unknown output bits", chain, unknowns[chain]);
      end
      $display("SCAN chain %0d: %0d flops, shifted %0d bits, %s", chain, length[chain], compared[chain], pass ? "pass" : "fail");
      if (!pass) begin
        failed++;
      end
    end

    // A flop left out of every chain, or one that loops on itself, keeps the
    // chains shifting but leaves the count short.
    if (netlist_flops < 0) begin
      $display("SCAN flops on chains: %0d, the netlist's count was not given, fail", chained_flops);
      failed++;
    end else if (chained_flops == netlist_flops) begin
      $display("SCAN flops on chains: %0d of %0d in the netlist, pass", chained_flops, netlist_flops);
    end else begin
      $display("SCAN flops on chains: %0d of %0d in the netlist, fail", chained_flops, netlist_flops);
      failed++;
    end

    if (failed == 0) begin
      $display("SCAN RESULT pass");
    end else begin
      $display("SCAN RESULT fail");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
