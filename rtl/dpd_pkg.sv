// Luganville-DPD constants shared by the units
package dpd_pkg;

  // sizing
  localparam int TERMS = 2;
  localparam int TABLES = 2 * TERMS;
  localparam int NCOEF = 6 * TERMS;
  localparam int FWD_LATENCY = 16;
  localparam int GAP_LIMIT = 15;

  // widths
  localparam int SW = 16;
  localparam int TW = 14;
  localparam int AW = 24;
  localparam int CW = 18;

  // rotation unit
  localparam int NI = 20;
  localparam int GIVENS_LATENCY = NI + 4;
  localparam logic [CW-1:0] K_INV = 18'd79594;
  localparam logic [CW-1:0] SCALE_ONE = 18'd131072;

  // rotation unit operations
  localparam logic [1:0] ROT_CV = 2'd0;
  localparam logic [1:0] ROT_CR = 2'd1;
  localparam logic [1:0] ROT_LR = 2'd2;
  localparam logic [1:0] ROT_LV = 2'd3;

  // packet opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_TX_ON = 4'd3;
  localparam logic [3:0] OP_CAPTURE = 4'd4;
  localparam logic [3:0] OP_ADAPT = 4'd5;
  localparam logic [3:0] OP_SOLVE = 4'd6;
  localparam logic [3:0] OP_FILL = 4'd7;
  localparam logic [3:0] OP_CLEAR = 4'd8;

  // status results
  localparam logic [3:0] RES_DONE = 4'd0;
  localparam logic [3:0] RES_REFUSED = 4'd1;
  localparam logic [3:0] RES_BAD = 4'd2;
  localparam logic [3:0] RES_BUSY = 4'd3;

  // adapter commands
  localparam logic [1:0] ADP_CLEAR = 2'd0;
  localparam logic [1:0] ADP_ADAPT = 2'd1;
  localparam logic [1:0] ADP_SOLVE = 2'd2;
  localparam logic [1:0] ADP_FILL = 2'd3;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0001;
  localparam logic [15:0] ADDR_STATE = 16'h0002;
  localparam logic [15:0] ADDR_STICKY = 16'h0003;
  localparam logic [15:0] ADDR_BP_GS = 16'h0010;
  localparam logic [15:0] ADDR_BP_IDX = 16'h0020;
  localparam logic [15:0] ADDR_CAP_LEN = 16'h0030;
  localparam logic [15:0] ADDR_CAP_DELAY = 16'h0031;
  localparam logic [15:0] ADDR_CAP_OFFSET = 16'h0032;
  localparam logic [15:0] ADDR_OBS_GAIN = 16'h0033;
  localparam logic [15:0] ADDR_RLS_SCALE = 16'h0034;
  localparam logic [15:0] ADDR_RLS_DELTA = 16'h0035;
  localparam logic [15:0] ADDR_MU_SHIFT = 16'h0036;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_COEF = 16'h2000;
  localparam logic [15:0] ID_VALUE = 16'h4450;

  localparam int STATUS_DEPTH = 16;

endpackage
