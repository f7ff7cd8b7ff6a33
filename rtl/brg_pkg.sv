// Widths and sizes shared by the bridge's units.
package brg_pkg;

  // SIZING
`ifdef BRG_NUM_TAGS
  localparam int NUM_TAGS = `BRG_NUM_TAGS;
`else
  localparam int NUM_TAGS = 38;          // tag count, 32 to 96; 38 keeps unaligned 4 KB reads off the tag limit
`endif
  localparam int TAG_W = 7;

  // RING AND BUFFERS
  localparam int RING_LINES = 256;
  localparam int LINE_W = 8;
  localparam int GB_LINES = 4;           // gearbox line slots (ring read-out credits)
  localparam int NP_CMD_DEPTH = 8;       // fab_s read commands outstanding
  localparam int HOST_READS = 8;         // host read table entries

  // CONTROLLER RECEIVE CREDITS
  localparam int RX_CR_PH = 4;
  localparam int RX_CR_PD = 32;          // 16-byte units
  localparam int RX_CR_NPH = 8;

  // FIELD WIDTHS
  localparam int XFER_W = 8;
  localparam int LEN_W = 13;             // bytes, 0 to 4096
  localparam int OFFSET_W = 12;

  // FAB_M STATUS CODES
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_UR = 3'd1;
  localparam logic [2:0] ST_CA = 3'd2;
  localparam logic [2:0] ST_TIMEOUT = 3'd3;
  localparam logic [2:0] ST_POISONED = 3'd4;
  localparam logic [2:0] ST_RESET = 3'd5;

  // FAB_S OPERATIONS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CPL = 2'd2;

  // FAB_M KINDS
  localparam logic [1:0] KIND_READ_DATA = 2'd0;
  localparam logic [1:0] KIND_HOST_WRITE = 2'd1;
  localparam logic [1:0] KIND_HOST_READ = 2'd2;

  // PCIE COMPLETION STATUS
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CA = 3'b100;

endpackage
