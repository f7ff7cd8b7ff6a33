package brg_tb_pkg;

  import brg_pkg::*;

  // CONTROLLER ACTIONS FOR A READ
  localparam int ACT_OK = 0;
  localparam int ACT_UR = 1;
  localparam int ACT_CA = 2;
  localparam int ACT_POISON = 3;
  localparam int ACT_DROP = 4;           // no completion, the read times out
  localparam int ACT_LATE = 5;           // times out, then a late completion arrives
  localparam int ACT_HALF = 6;           // only the first completion arrives, the read times out
  localparam int ACT_RACE = 7;           // the completion meets the time-out, either may win
  localparam int ACT_DATA_CA = 8;        // a 4-byte CplD and then a CA completion

  // COMPLETION SPLIT MODES
  localparam int SPLIT_MAX = 0;          // largest completions, ending on 64-byte boundaries
  localparam int SPLIT_RCB = 1;          // one completion per 64-byte block
  localparam int SPLIT_FIRST_RCB = 2;    // first to the next 64-byte boundary, then largest
  localparam int SPLIT_RANDOM = 3;

  // CTL_RX ITEM CLASSES
  localparam int CLS_POSTED = 0;
  localparam int CLS_NP = 1;
  localparam int CLS_CPL = 2;

  // TLP TYPES
  localparam logic [7:0] FT_MRD3 = 8'b000_00000;
  localparam logic [7:0] FT_MRD4 = 8'b001_00000;
  localparam logic [7:0] FT_MWR3 = 8'b010_00000;
  localparam logic [7:0] FT_MWR4 = 8'b011_00000;
  localparam logic [7:0] FT_CPL = 8'b000_01010;
  localparam logic [7:0] FT_CPLD = 8'b010_01010;
  localparam logic [7:0] FT_MSG = 8'b001_10100;
  localparam logic [7:0] FT_CPLLK = 8'b000_01011;

  // DATA PATTERNS
  function automatic logic [7:0] host_byte(longint unsigned addr);
    longint unsigned h;
    h = (addr ^ 64'h5a5a_0f0f_3c3c_a5a5) * 64'h9e37_79b9_7f4a_7c15;
    return h[63:56] ^ h[39:32];
  endfunction

  function automatic logic [7:0] dev_byte(longint unsigned addr);
    longint unsigned h;
    h = (addr ^ 64'h1234_5678_9abc_def0) * 64'hc2b2_ae3d_27d4_eb4f;
    return h[63:56] ^ h[31:24];
  endfunction

  function automatic logic [7:0] write_byte(int unsigned id, int unsigned offset);
    longint unsigned h;
    h = ({32'h0, id} << 16 ^ {32'h0, offset} ^ 64'h0bad_cafe_0000_0000) * 64'h9e37_79b9_7f4a_7c15;
    return h[63:56] ^ h[47:40];
  endfunction

  // REQUEST BYTE ENABLES
  // A zero-length request is one DW with both byte enables zero.
  function automatic void req_shape(longint unsigned addr, int len, output int ndw,
                                    output logic [3:0] fbe, output logic [3:0] lbe);
    longint unsigned last;
    if (len == 0) begin
      ndw = 1;
      fbe = 4'h0;
      lbe = 4'h0;
      return;
    end
    last = addr + longint'(len) - 1;
    ndw = int'((last >> 2) - (addr >> 2)) + 1;
    fbe = 4'hf << addr[1:0];
    if (ndw == 1) begin
      fbe = fbe & (4'hf >> (2'd3 - last[1:0]));
      lbe = 4'h0;
    end else begin
      lbe = 4'hf >> (2'd3 - last[1:0]);
    end
  endfunction

  function automatic logic [31:0] hdr_dw0(logic [7:0] fmt_type, int ndw, logic [2:0] tc,
                                          logic [2:0] attr, logic ep);
    logic [31:0] dw;
    dw = 32'h0;
    dw[31:24] = fmt_type;
    dw[22:20] = tc;
    dw[18] = attr[2];
    dw[14] = ep;
    dw[13:12] = attr[1:0];
    dw[9:0] = 10'(ndw);
    return dw;
  endfunction

  function automatic int hdr_len(logic [31:0] dw0);
    int n;
    n = int'(dw0[9:0]);
    if (n == 0) begin
      n = 1024;
    end
    return n;
  endfunction

  function automatic int hdr_dws(logic [31:0] dw0);
    return dw0[29] ? 4 : 3;
  endfunction

  function automatic int tlp_dws(logic [31:0] dw0);
    return hdr_dws(dw0) + (dw0[30] ? hdr_len(dw0) : 0);
  endfunction

  // TRANSFERS AND THEIR CUTS

  class read_cut;
    int id;
    int xfer;
    int offset;
    int len;
    longint unsigned addr;
    longint fab_seq;
    int action;
    int split_mode;
    int rtt;
    int tag;
    longint mrd_cycle;
    longint first_cpl_cycle;
    longint last_cpl_rxseq;
    longint last_cpl_end;                // cycle of the last beat of its last completion
    longint fabm_start;                  // cycle of its first beat on fab_m
    bit mrd_seen;
    bit delivered;
    bit optional;                        // a reset may lose it
    bit forbidden;                       // a reset must lose it
    bit tl_victim;                       // outstanding when rst_tl_n asserted
    int exp_status;
    int late_delay;
    int got_status;                      // status of its fab_m packet, -1 before it

    function new();
      tag = -1;
      mrd_cycle = -1;
      first_cpl_cycle = -1;
      last_cpl_rxseq = -1;
      last_cpl_end = -1;
      fabm_start = -1;
      mrd_seen = 0;
      delivered = 0;
      optional = 0;
      forbidden = 0;
      tl_victim = 0;
      split_mode = SPLIT_MAX;
      rtt = 0;
      late_delay = 0;
      got_status = -1;
    endfunction
  endclass

  class dma_write;
    int id;
    longint unsigned addr;
    int len;
    longint fab_seq;
    logic [7:0] data[];
    int bytes_in;                        // bytes the fabric handed over
    int next_byte;                       // next byte expected on ctl_tx
    bit complete_in;                     // last beat taken

    function new(int id_value, longint unsigned addr_value, int len_value);
      id = id_value;
      addr = addr_value;
      len = len_value;
      data = new[len_value];
      for (int i = 0; i < len_value; i++) begin
        data[i] = write_byte(id_value, i);
      end
      bytes_in = 0;
      next_byte = 0;
      complete_in = 0;
      fab_seq = -1;
    endfunction
  endclass

  class host_write;
    longint unsigned addr;               // first byte
    int len;
    logic [7:0] data[];
    longint rxseq;
    longint rx_cycle;                    // cycle of its first beat on ctl_rx
    bit optional;

    function new(longint unsigned addr_value, int len_value);
      addr = addr_value;
      len = len_value;
      data = new[len_value];
      for (int i = 0; i < len_value; i++) begin
        data[i] = 8'($urandom);
      end
      rxseq = -1;
      optional = 0;
    endfunction
  endclass

  class host_read;
    longint unsigned addr;
    int len;
    int tag;
    logic [15:0] req_id;
    logic [2:0] tc;
    logic [2:0] attr;
    int handle;
    longint rxseq;
    longint cpl_seq;                     // fab_s order of the fabric's completion
    int fab_status;                      // what the fabric answers with
    int exp_status;                      // PCIe status the controller expects
    int done_bytes;
    bit sent_fab_m;                      // seen on fab_m
    bit cpl_taken;                       // fabric completion fully taken on fab_s
    bit optional;
    int answer_delay;
    bit answer_short;                    // the fabric ends its completion early
    bit aborted;                         // lost by rst_fab_n, answered with CA
    bit either;                          // unsent at rst_fab_n: CA, or sent after the reset
    bit held;                            // on fab_m, not taken, when rst_fab_n reached clk_fab
    bit lost_ca;                         // answered with CA without reaching fab_m
    bit wrong_answer;                    // a completion on ctl_tx did not match the expected one
    int answer_extra;                    // beats past the data, up to tlast
    int second_gap;                      // clk_fab cycles to a second answer for the handle, 0 for none

    function new();
      answer_extra = 0;
      second_gap = 0;
      wrong_answer = 0;
      answer_short = 0;
      aborted = 0;
      either = 0;
      held = 0;
      lost_ca = 0;
      handle = -1;
      rxseq = -1;
      cpl_seq = -1;
      fab_status = 0;
      exp_status = 0;
      done_bytes = 0;
      sent_fab_m = 0;
      cpl_taken = 0;
      optional = 0;
      answer_delay = 40;
      tc = 3'd0;
      attr = 3'd0;
    endfunction
  endclass

  class rx_item;
    logic [31:0] dw[$];
    int cls;
    longint ready;
    int ph;
    int pd;
    int nph;
    read_cut cut;                        // completion of a DMA read
    bit last_of_read;
    bit first_of_read;
    host_write hw;
    host_read hr;
    bit unexpected;                      // the bridge drops it as unexpected
    bit dropped;                         // the bridge drops it for its type
    bit in_slot1;                        // starts in slot 1, slot 0 of its first beat idle

    function new();
      dropped = 0;
      in_slot1 = 0;
      cls = CLS_CPL;
      ready = 0;
      ph = 0;
      pd = 0;
      nph = 0;
      last_of_read = 0;
      first_of_read = 0;
      unexpected = 0;
    endfunction
  endclass

  class fab_packet;
    logic [127:0] user;
    logic [511:0] data[$];
    logic [63:0] keep[$];
    int op;
    read_cut cuts[$];
    dma_write wr;
    host_read hr;
    int xfer;
    longint unsigned addr;
    int len;
    bit drop_expected;                   // reserved op, dropped and counted
    longint first_cycle;                 // clk_fab cycles of its first and last beats on fab_s
    longint last_cycle;
    real first_ns;
    real last_ns;
    int beats_taken;

    function new();
      drop_expected = 0;
      first_ns = -1.0;
      last_ns = -1.0;
      beats_taken = 0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction
  endclass

  // REFERENCE MODEL
  // Cutting and TLP rules of the bridge, used by the scoreboard to build
  // every expected request, write, completion and fabric packet.

  class brg_ref_model;

    // Reads are cut at 512-byte address boundaries.
    static function void cut_read(int xfer, longint unsigned addr, int len, ref read_cut cuts[$]);
      longint unsigned a;
      longint unsigned stop;
      longint unsigned boundary;
      read_cut c;
      cuts.delete();
      if (len == 0) begin
        c = new();
        c.xfer = xfer;
        c.offset = 0;
        c.addr = addr;
        c.len = 0;
        cuts.push_back(c);
        return;
      end
      a = addr;
      stop = addr + longint'(len);
      while (a < stop) begin
        boundary = (a & ~64'h1ff) + 64'h200;
        c = new();
        c.xfer = xfer;
        c.offset = int'(a - addr);
        c.addr = a;
        c.len = int'(((boundary < stop) ? boundary : stop) - a);
        cuts.push_back(c);
        a = a + longint'(c.len);
      end
    endfunction

    // Writes are cut at 256-byte address boundaries.
    static function int write_chunk_len(longint unsigned addr, int remaining);
      longint unsigned boundary;
      boundary = (addr & ~64'hff) + 64'h100;
      if (addr + longint'(remaining) <= boundary) begin
        return remaining;
      end
      return int'(boundary - addr);
    endfunction

    // A write whose tlast comes early keeps the pieces whose bytes have all
    // arrived, and nothing if its first piece is not whole.
    static function int write_kept_len(longint unsigned addr, int len, int beats);
      int arrived;
      int first;
      arrived = 64 * beats;
      if (arrived >= len) begin
        return len;
      end
      first = write_chunk_len(addr, len);
      if (arrived < first) begin
        return 0;
      end
      return first + (arrived - first) / 256 * 256;
    endfunction

    // Requests below 4 GB use the 32-bit format, with the address in DW 2
    // of a 3-DW header, and DW 3 of the array is left zero.
    static function bit wide_address(longint unsigned addr);
      return addr >= 64'h1_0000_0000;
    endfunction

    static function void request_address(longint unsigned dw_addr, ref logic [31:0] hdr[4]);
      if (wide_address(dw_addr)) begin
        hdr[2] = dw_addr[63:32];
        hdr[3] = {dw_addr[31:2], 2'b00};
      end else begin
        hdr[2] = {dw_addr[31:2], 2'b00};
        hdr[3] = 32'h0;
      end
    endfunction

    static function void mrd_header(read_cut c, logic [15:0] req_id, logic [7:0] tag,
                                    ref logic [31:0] hdr[4]);
      int ndw;
      logic [3:0] fbe;
      logic [3:0] lbe;
      longint unsigned dw_addr;
      req_shape(c.addr, c.len, ndw, fbe, lbe);
      dw_addr = c.addr & ~64'h3;
      hdr[0] = hdr_dw0(wide_address(c.addr) ? FT_MRD4 : FT_MRD3, ndw, 3'd0, 3'd0, 1'b0);
      hdr[1] = {req_id, tag, lbe, fbe};
      request_address(dw_addr, hdr);
    endfunction

    static function void mwr_header(longint unsigned addr, int len, logic [15:0] req_id,
                                    ref logic [31:0] hdr[4]);
      int ndw;
      logic [3:0] fbe;
      logic [3:0] lbe;
      longint unsigned dw_addr;
      req_shape(addr, len, ndw, fbe, lbe);
      dw_addr = addr & ~64'h3;
      hdr[0] = hdr_dw0(wide_address(addr) ? FT_MWR4 : FT_MWR3, ndw, 3'd0, 3'd0, 1'b0);
      hdr[1] = {req_id, 8'h00, lbe, fbe};
      request_address(dw_addr, hdr);
    endfunction

    // Completer split: each completion but the last ends on a 64-byte
    // boundary and carries at most 64 DW.
    static function void split_cpl(longint unsigned addr, int len, int mode, ref int sizes[$]);
      longint unsigned a;
      longint unsigned stop;
      longint unsigned limit;
      longint unsigned e;
      int k;
      bit first;
      sizes.delete();
      a = addr;
      stop = addr + longint'(len);
      first = 1;
      while (a < stop) begin
        limit = (a & ~64'h3) + 64'd256;
        if (mode == SPLIT_RCB || (mode == SPLIT_FIRST_RCB && first)) begin
          e = (a & ~64'h3f) + 64'd64;
        end else if (mode == SPLIT_RANDOM) begin
          k = $urandom_range(4, 1);
          e = (a & ~64'h3f) + 64'd64 * longint'(k);
        end else if (stop <= limit) begin
          e = stop;
        end else begin
          e = limit & ~64'h3f;
        end
        if (stop < e) begin
          e = stop;
        end
        sizes.push_back(int'(e - a));
        a = e;
        first = 0;
      end
    endfunction

    // One completion TLP of a DMA read, with data from host memory.
    static function void dma_cpl(read_cut c, longint unsigned a, int n, int remaining,
                                 logic [15:0] req_id, logic [2:0] status, logic ep,
                                 ref logic [31:0] dws[$]);
      int ndw;
      longint unsigned dw_addr;
      logic [31:0] d;
      longint unsigned x;
      logic [11:0] count;
      dws.delete();
      count = 12'(remaining);
      if (status != CPL_SC) begin
        dws.push_back(hdr_dw0(FT_CPL, 0, 3'd0, 3'd0, 1'b0));
        dws.push_back({16'h0100, status, 1'b0, count});
        dws.push_back({req_id, 8'(c.tag), 1'b0, a[6:0]});
        return;
      end
      if (n == 0) begin
        // zero-length read: one DW, byte count 1
        dw_addr = a & ~64'h3;
        dws.push_back(hdr_dw0(FT_CPLD, 1, 3'd0, 3'd0, ep));
        dws.push_back({16'h0100, status, 1'b0, 12'd1});
        dws.push_back({req_id, 8'(c.tag), 1'b0, dw_addr[6:0]});
        dws.push_back(32'hdead_beef);
        return;
      end
      ndw = int'(((a + longint'(n) - 1) >> 2) - (a >> 2)) + 1;
      dw_addr = a & ~64'h3;
      dws.push_back(hdr_dw0(FT_CPLD, ndw, 3'd0, 3'd0, ep));
      dws.push_back({16'h0100, status, 1'b0, count});
      dws.push_back({req_id, 8'(c.tag), 1'b0, a[6:0]});
      for (int i = 0; i < ndw; i++) begin
        for (int b = 0; b < 4; b++) begin
          x = dw_addr + longint'(4 * i + b);
          if (x >= a && x < a + longint'(n)) begin
            d[8*b +: 8] = host_byte(x);
          end else begin
            d[8*b +: 8] = 8'hee;
          end
        end
        dws.push_back(d);
      end
    endfunction

    // Host read completions from the bridge are cut at 256-byte boundaries.
    static function int host_cpl_len(longint unsigned a, int remaining);
      longint unsigned boundary;
      boundary = (a & ~64'hff) + 64'h100;
      if (a + longint'(remaining) <= boundary) begin
        return remaining;
      end
      return int'(boundary - a);
    endfunction

    static function void host_request(longint unsigned addr, int len, logic [7:0] fmt_type,
                                      logic [15:0] req_id, logic [7:0] tag, logic [2:0] tc,
                                      logic [2:0] attr, ref logic [31:0] dws[$]);
      int ndw;
      logic [3:0] fbe;
      logic [3:0] lbe;
      longint unsigned dw_addr;
      req_shape(addr, len, ndw, fbe, lbe);
      dw_addr = addr & ~64'h3;
      dws.delete();
      dws.push_back(hdr_dw0(fmt_type, ndw, tc, attr, 1'b0));
      dws.push_back({req_id, tag, lbe, fbe});
      if (fmt_type[5]) begin
        dws.push_back(dw_addr[63:32]);
      end
      dws.push_back({dw_addr[31:2], 2'b00});
    endfunction

  endclass

  // CONFIGURATION REGISTER MODEL
  // Register map and outcome of each APB access. STATUS[2:0] follow the
  // resets and the copy handshake, and the counters follow the bench's own
  // mirrors, so a read returns the bits that the model decides in its mask.

  class brg_apb_model;

    static const logic [31:0] ID_VALUE = 32'h4252_4703;

    static logic        enable = 1'b1;
    static logic [15:0] req_id = 16'h0000;
    static logic [15:0] timeout = 16'h0f42;
    static logic [31:0] scratch = 32'h0;
    static bit          refused = 1'b0;  // STATUS[3]

    static function void reset();
      enable = 1'b1;
      req_id = 16'h0000;
      timeout = 16'h0f42;
      scratch = 32'h0;
      refused = 1'b0;
    endfunction

    // CTRL, REQUESTER_ID and CPL_TIMEOUT take only privileged writes.
    static function bit config_offset(logic [11:0] addr);
      return (addr == 12'h004) || (addr == 12'h008) || (addr == 12'h00c);
    endfunction

    static function bit counter_offset(logic [11:0] addr);
      return (addr[1:0] == 2'b00) && (addr >= 12'h020) && (addr <= 12'h038);
    endfunction

    // Returns PSLVERR. copy is set when a configuration copy into clk_tl
    // follows the write.
    static function bit write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                              logic [2:0] prot, output bit copy);
      copy = 1'b0;
      if (config_offset(addr) && !prot[0]) begin
        refused = 1'b1;
        return 1'b1;
      end
      case (addr)
        12'h004: begin
          if (strb[0]) begin
            enable = data[0];
          end
          copy = 1'b1;
          return 1'b0;
        end
        12'h008: begin
          for (int b = 0; b < 2; b++) begin
            if (strb[b]) begin
              req_id[8*b +: 8] = data[8*b +: 8];
            end
          end
          copy = 1'b1;
          return 1'b0;
        end
        12'h00c: begin
          for (int b = 0; b < 2; b++) begin
            if (strb[b]) begin
              timeout[8*b +: 8] = data[8*b +: 8];
            end
          end
          copy = 1'b1;
          return 1'b0;
        end
        12'h03c: begin
          for (int b = 0; b < 4; b++) begin
            if (strb[b]) begin
              scratch[8*b +: 8] = data[8*b +: 8];
            end
          end
          return 1'b0;
        end
        default: return 1'b1;
      endcase
    endfunction

    // Returns PSLVERR, which for a counter also depends on the clk_tl reset.
    static function bit read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
      value = 32'h0;
      mask = 32'hffff_ffff;
      if (counter_offset(addr)) begin
        mask = 32'hffff_0000;
        return 1'b0;
      end
      case (addr)
        12'h000: value = ID_VALUE;
        12'h004: value = {31'h0, enable};
        12'h008: value = {16'h0, req_id};
        12'h00c: value = {16'h0, timeout};
        12'h010: begin
          value = {28'h0, refused, 3'b000};
          mask = 32'hffff_fff8;
          refused = 1'b0;
        end
        12'h03c: value = scratch;
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

  endclass

endpackage
