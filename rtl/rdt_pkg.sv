// Field widths and positions shared by the spine and the slices.
package rdt_pkg;

  // HEADER DESCRIPTOR
  localparam int HDR_W = 96;
  localparam int KEY_W = 32;
  localparam int PSN_W = 24;
  localparam int HANDLE_W = 16;
  localparam int DIST_W = 7;
  localparam int HDR_KEY_LSB = 0;
  localparam int HDR_PSN_LSB = 32;
  localparam int HDR_HANDLE_LSB = 56;
  localparam int HDR_KIND_LSB = 72;
  localparam int HDR_DIST_LSB = 74;

  localparam logic [1:0] KIND_PACKET = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // CONTEXTS
  localparam int SLICES = 4;
  localparam int WAYS = 4;
  localparam int SET_W = 8;
  localparam int SETS = 256;
  localparam int WINDOW = 128;
  localparam int PAGE_W = PSN_W - $clog2(WINDOW);   // psn above its window offset
  localparam int TAG_W = 64;
  localparam int AGE_W = 7;

  // REQUEST WORD
  localparam int REQ_W = 88;
  localparam int REQ_KEY_LSB = 0;
  localparam int REQ_PSN_LSB = 32;
  localparam int REQ_HANDLE_LSB = 56;
  localparam int REQ_SET_LSB = 72;
  localparam int REQ_DIST_LSB = 80;
  localparam int REQ_CONFIG_BIT = 87;

  // RESULT AND VERDICT WORDS
  localparam int RES_W = 19;   // a slice judges reasons 0 to 3 only
  localparam int VRD_W = 32;
  localparam int VRD_DELIVER_BIT = 16;
  localparam int VRD_REASON_LSB = 17;
  localparam int VRD_SLICE_LSB = 20;

  localparam logic [2:0] REASON_DELIVER = 3'd0;
  localparam logic [2:0] REASON_DUPLICATE = 3'd1;
  localparam logic [2:0] REASON_STALE = 3'd2;
  localparam logic [2:0] REASON_BEYOND = 3'd3;
  localparam logic [2:0] REASON_CONFIG = 3'd4;
  localparam logic [2:0] REASON_RESERVED = 3'd5;

  // ACKNOWLEDGMENT WORD
  localparam int ACK_W = 128;
  localparam int ACK_KEY_LSB = 0;
  localparam int ACK_CUM_LSB = 32;
  localparam int ACK_SACK_LSB = 56;
  localparam int ACK_COUNT_LSB = 120;
  localparam int SACK_W = 64;
  localparam int COUNT_W = 8;

  // CONFIGURATION REGISTERS
  localparam logic [23:0] ADDR_ACK_COUNT = 24'h000000;
  localparam logic [23:0] ADDR_ACK_TIMEOUT = 24'h000001;
  localparam logic [23:0] ADDR_ACK_CONTROL = 24'h000002;
  localparam int TIMEOUT_W = 16;
  localparam logic [7:0] ACK_COUNT_RESET = 8'd8;
  localparam logic [15:0] ACK_TIMEOUT_RESET = 16'd1024;

  // FLOW CONTROL
  localparam int REQ_CREDITS = 8;
  localparam int VRD_FIFO_DEPTH = 16;
  localparam int ACK_FIFO_DEPTH = 8;

endpackage
