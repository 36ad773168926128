// Aksu-LUF package

package aksu_pkg;

  // FMA lanes in each bank
  localparam int LANES = 3;

  // Pipeline depths
  localparam int FMA_LATENCY = 5;
  localparam int RECIP_LATENCY = 9;

  // Panel geometry
  localparam int ROWS = 1024;
  localparam int COLS = 16;
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int WORDS = 8;

  // Bank commands
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_SEARCH = 3'd2;
  localparam logic [2:0] OP_EXCH_SRC = 3'd3;
  localparam logic [2:0] OP_EXCH_DST = 3'd4;
  localparam logic [2:0] OP_EXCH_SELF = 3'd5;

endpackage
