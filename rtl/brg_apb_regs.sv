// APB configuration and status registers with their clk_tl side.
module brg_apb_regs (
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        clk_tl,          // ungated
  input  logic        rst_tl,
  input  logic        rst_fab,         // clk_fab register, read as status only

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic        apb_privileged,  // apb_pprot[0]
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration in clk_tl
  output logic        cfg_enable,
  output logic [15:0] cfg_req_id,
  output logic [15:0] cfg_timeout,

  // Status events in clk_tl
  input  logic        fab_edge_next,
  input  logic [1:0]  ev_unexp_cpl,    // events in this cycle, 0 to 2
  input  logic        ev_timeout,
  input  logic [1:0]  ev_ur,
  input  logic [1:0]  ev_ca,
  input  logic [1:0]  ev_poison,
  input  logic [1:0]  ev_drop_tlp,
  input  logic        ev_drop_fab,     // fabric completion for a handle with no host read waiting
  input  logic        fab_drop         // clk_fab register, two clk_tl cycles long
);

  localparam logic [31:0] ID_VALUE = 32'h4252_4703;
  localparam logic        ENABLE_RESET = 1'b1;
  localparam logic [15:0] REQ_ID_RESET = 16'h0000;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0F42;
  localparam int          COUNTERS = 7;

  // Register words (byte offset / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_REQ_ID = 10'h002;
  localparam logic [9:0] WORD_TIMEOUT = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] WORD_COUNTER_LAST = 10'h00E;
  localparam logic [9:0] WORD_SCRATCH = 10'h00F;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_SNAPSHOT,
    APB_RESPOND
  } apb_state_t;

  // APB side
  apb_state_t  apb_state;
  logic        reg_enable;
  logic [15:0] reg_req_id;
  logic [15:0] reg_timeout;
  logic [31:0] reg_scratch;
  logic        cfg_pending;       // a copy into clk_tl is owed
  logic        cfg_req;           // level request, held with the copy below
  logic        hold_enable;
  logic [15:0] hold_req_id;
  logic [15:0] hold_timeout;
  logic        cfg_ack_apb;
  logic        snapshot_req;
  logic [2:0]  snapshot_index;    // kept through rst_apb, clk_tl may still load from it
  logic        snapshot_ack_apb;
  logic        tl_reset_apb;
  logic        tl_reset_apb_prev;
  logic        fab_reset_apb;

  logic        setup;
  logic [9:0]  word;
  logic        word_aligned;
  logic        word_counter;
  logic        word_writable;
  logic        word_mapped;
  logic        word_config;
  logic        refuse;
  logic        status_read;
  logic        refused;           // STATUS[3]
  logic [31:0] read_value;
  logic        cfg_idle;
  logic        snapshot_idle;

  // clk_tl side
  logic        cfg_req_tl;
  logic        cfg_ack;
  logic        snapshot_req_tl;
  logic        snapshot_ack;
  logic [15:0] snapshot_data;
  logic        apb_reset_tl;
  logic [15:0] counter [COUNTERS];
  logic [1:0]  counter_step [COUNTERS];

  // SYNCHRONIZERS
  brg_sync #(.WIDTH(4)) u_sync_apb (
    .clk (clk_apb),
    .d   ({cfg_ack, snapshot_ack, rst_tl, rst_fab}),
    .q   ({cfg_ack_apb, snapshot_ack_apb, tl_reset_apb, fab_reset_apb})
  );

  brg_sync #(.WIDTH(3)) u_sync_tl (
    .clk (clk_tl),
    .d   ({cfg_req, snapshot_req, rst_apb}),
    .q   ({cfg_req_tl, snapshot_req_tl, apb_reset_tl})
  );

  // ADDRESS DECODE
  // A transfer is decoded in its setup phase, or in its access phase if the setup
  // phase fell in the last cycles of the synchronized rst_apb; that one then takes
  // one wait state.
  assign setup = apb_psel & (apb_state == APB_IDLE);
  // An address that is not a multiple of four is unmapped
  assign word = apb_paddr[11:2];
  assign word_aligned = apb_paddr[1:0] == 2'b00;
  assign word_counter = word_aligned && (word >= WORD_COUNTER_FIRST) && (word <= WORD_COUNTER_LAST);
  assign word_writable = word_aligned && ((word == WORD_CTRL) || (word == WORD_REQ_ID) || (word == WORD_TIMEOUT) || (word == WORD_SCRATCH));
  assign word_mapped = word_writable || word_counter || (word_aligned && ((word == WORD_ID) || (word == WORD_STATUS)));
  assign word_config = word_aligned && ((word == WORD_CTRL) || (word == WORD_REQ_ID) || (word == WORD_TIMEOUT));

  // An unprivileged write to a configuration register is refused like an
  // unmapped one, and leaves a flag in STATUS until STATUS is read
  assign refuse = setup & apb_pwrite & word_config & ~apb_privileged;
  assign status_read = setup & ~apb_pwrite & word_aligned & (word == WORD_STATUS);

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value[0] = reg_enable;
      WORD_REQ_ID: read_value[15:0] = reg_req_id;
      WORD_TIMEOUT: read_value[15:0] = reg_timeout;
      WORD_STATUS: read_value[3:0] = {refused, cfg_pending | (cfg_req & ~cfg_ack_apb), ~fab_reset_apb, ~tl_reset_apb};
      WORD_SCRATCH: read_value = reg_scratch;
      default: read_value = '0;
    endcase
    if (!word_aligned) begin
      read_value = '0;
    end
  end

  // APB TRANSFERS
  // The response is registered at the end of the setup phase, so register accesses
  // take no wait state and the outputs leave flops.
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      apb_state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      reg_enable <= ENABLE_RESET;
      reg_req_id <= REQ_ID_RESET;
      reg_timeout <= TIMEOUT_RESET;
      reg_scratch <= '0;
      snapshot_req <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (setup) begin
            if (refuse) begin
              apb_prdata <= '0;
              apb_pslverr <= 1'b1;
              apb_pready <= 1'b1;
              apb_state <= APB_RESPOND;
            end else if (apb_pwrite) begin
              apb_prdata <= '0;
              apb_pslverr <= ~word_writable;
              apb_pready <= 1'b1;
              apb_state <= APB_RESPOND;
              for (int b = 0; b < 4; b++) begin
                if (apb_pstrb[b]) begin
                  if (word_writable && word == WORD_SCRATCH) begin
                    reg_scratch[8*b +: 8] <= apb_pwdata[8*b +: 8];
                  end
                  if (word_writable && word == WORD_REQ_ID && b < 2) begin
                    reg_req_id[8*b +: 8] <= apb_pwdata[8*b +: 8];
                  end
                  if (word_writable && word == WORD_TIMEOUT && b < 2) begin
                    reg_timeout[8*b +: 8] <= apb_pwdata[8*b +: 8];
                  end
                end
              end
              if (word_writable && word == WORD_CTRL && apb_pstrb[0]) begin
                reg_enable <= apb_pwdata[0];
              end
            end else if (word_counter && !tl_reset_apb) begin
              snapshot_index <= 3'(word - WORD_COUNTER_FIRST);
              apb_state <= APB_SNAPSHOT;
            end else begin
              apb_prdata <= word_counter ? '0 : read_value;
              apb_pslverr <= ~word_mapped | word_counter;
              apb_pready <= 1'b1;
              apb_state <= APB_RESPOND;
            end
          end
        end

        // Counter read: request a snapshot once the previous one has closed, and
        // answer with an error at once if the clk_tl side goes into reset.
        APB_SNAPSHOT: begin
          if (tl_reset_apb) begin
            snapshot_req <= 1'b0;
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            apb_state <= APB_RESPOND;
          end else if (snapshot_req & snapshot_ack_apb) begin
            snapshot_req <= 1'b0;
            apb_prdata <= {16'h0000, snapshot_data};
            apb_pslverr <= 1'b0;
            apb_pready <= 1'b1;
            apb_state <= APB_RESPOND;
          end else if (snapshot_idle) begin
            snapshot_req <= 1'b1;
          end
        end

        APB_RESPOND: begin
          if (apb_psel & apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_state <= APB_IDLE;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  assign snapshot_idle = ~snapshot_req & ~snapshot_ack_apb;

  // REFUSED WRITE FLAG
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (status_read) begin
      refused <= 1'b0;
    end
  end

  // CONFIGURATION COPY, CLK_APB SIDE
  // Four-phase handshake: the copy changes only while request and acknowledge are
  // both low, so clk_tl never loads it while it moves, whichever side was reset.
  assign cfg_idle = ~cfg_req & ~cfg_ack_apb;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
      hold_enable <= ENABLE_RESET;
      hold_req_id <= REQ_ID_RESET;
      hold_timeout <= TIMEOUT_RESET;
      tl_reset_apb_prev <= 1'b1;
    end else begin
      tl_reset_apb_prev <= tl_reset_apb;
      if (cfg_idle & cfg_pending) begin
        hold_enable <= reg_enable;
        hold_req_id <= reg_req_id;
        hold_timeout <= reg_timeout;
        cfg_req <= 1'b1;
      end else if (cfg_req & cfg_ack_apb) begin
        cfg_req <= 1'b0;
      end

      if (setup && apb_pwrite && word_config && apb_privileged) begin
        cfg_pending <= 1'b1;
      end else if (tl_reset_apb_prev & ~tl_reset_apb) begin
        cfg_pending <= 1'b1;
      end else if (cfg_idle) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // CONFIGURATION COPY, CLK_TL SIDE
  // The copy survives rst_tl_n, so the first TLP after that reset already carries
  // the programmed Requester ID; rst_apb_n returns it to the reset values.
  always_ff @(posedge clk_tl) begin
    if (rst_tl) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_tl;
    end
  end

  always_ff @(posedge clk_tl) begin
    if (apb_reset_tl) begin
      cfg_enable <= ENABLE_RESET;
      cfg_req_id <= REQ_ID_RESET;
      cfg_timeout <= TIMEOUT_RESET;
    end else if (cfg_req_tl & ~cfg_ack & ~rst_tl) begin
      cfg_enable <= hold_enable;
      cfg_req_id <= hold_req_id;
      cfg_timeout <= hold_timeout;
    end
  end

  // STATUS COUNTERS
  // fab_drop lasts one clk_fab cycle and is counted in its second clk_tl cycle.
  assign counter_step[0] = ev_unexp_cpl;
  assign counter_step[1] = {1'b0, ev_timeout};
  assign counter_step[2] = ev_ur;
  assign counter_step[3] = ev_ca;
  assign counter_step[4] = ev_poison;
  assign counter_step[5] = ev_drop_tlp;
  assign counter_step[6] = {1'b0, fab_drop & fab_edge_next} + {1'b0, ev_drop_fab};

  always_ff @(posedge clk_tl) begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [16:0] sum;
      sum = {1'b0, counter[i]} + {15'd0, counter_step[i]};
      if (rst_tl) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // COUNTER SNAPSHOT, CLK_TL SIDE
  // rst_tl clears only the acknowledge. The clk_apb side may take the snapshot
  // at the edge where it first sees the acknowledge, before it sees the reset,
  // and the snapshot must not change under it.
  always_ff @(posedge clk_tl) begin
    if (rst_tl) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_tl;
    end
  end

  always_ff @(posedge clk_tl) begin
    if (snapshot_req_tl & ~snapshot_ack & ~rst_tl) begin
      snapshot_data <= counter[snapshot_index];
    end
  end

  // CHECKS
  cfg_copy_held: assert property (
    @(posedge clk_apb) disable iff (rst_apb !== 1'b0)
    cfg_req |=> $stable(hold_enable) && $stable(hold_req_id) && $stable(hold_timeout));

  snapshot_index_held: assert property (
    @(posedge clk_apb) disable iff (rst_apb !== 1'b0)
    snapshot_req |=> $stable(snapshot_index));

  snapshot_held: assert property (
    @(posedge clk_apb) disable iff (rst_apb !== 1'b0)
    snapshot_ack_apb |-> $stable(snapshot_data));

  snapshot_held_tl: assert property (
    @(posedge clk_tl) disable iff (apb_reset_tl !== 1'b0)
    snapshot_ack |=> $stable(snapshot_data));

  response_one_cycle: assert property (
    @(posedge clk_apb) disable iff (rst_apb !== 1'b0)
    apb_pready && apb_psel && apb_penable |=> !apb_pready);

endmodule
