// Shared sizes and field positions of bandoneon-disp
package disp_pkg;

  // Block and routing
  localparam int EXPERTS = 32;
  localparam int TOKENS_PER_BLOCK = 128;
  localparam int BEATS_PER_LANE = 64;
  localparam int EXPERT_BITS = 5;
  localparam int TOKEN_BITS = 7;
  localparam int GATE_BITS = 16;
  localparam int LANE_ENTRIES = 4;

  // Banks and memories
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int DATA_BITS = 256;
  localparam int QUEUE_DEPTH = 5;

  // Write bus word
  localparam int BUSES = 4;
  localparam int BUS_BITS = 290;
  localparam int BUS_VALID = 0;
  localparam int BUS_BANK_LSB = 1;
  localparam int BUS_ROW_LSB = 4;
  localparam int BUS_TOKEN_LSB = 10;
  localparam int BUS_KRANK = 17;
  localparam int BUS_GATE_LSB = 18;
  localparam int BUS_DATA_LSB = 34;

  // Scan chains: two a bank, then the top's own (14 on clk, the last on reg_clk)
  localparam int TOP_SCAN_CHAINS = 15;
  localparam int SCAN_PORTS = 2 * BANKS + TOP_SCAN_CHAINS;

  // SEC-DED codes
  localparam int DATA_WORDS = 4;
  localparam int WORD_BITS = 64;
  localparam int WORD_CHECK_BITS = 8;
  localparam int DATA_CHECK_BITS = DATA_WORDS * WORD_CHECK_BITS;
  localparam int CODEWORD_BITS = DATA_BITS + DATA_CHECK_BITS;
  localparam int INJECT_BITS = 9;

  // Map word in the two-port memory
  localparam int MAP_WORD_BITS = 64;
  localparam int MAP_PROTECTED_BITS = 57;
  localparam int MAP_CHECK_BITS = 7;
  localparam int MAP_ADDRESS_BITS = 7;
  localparam int MAP_TOKEN_LSB = 0;
  localparam int MAP_KRANK = 7;
  localparam int MAP_GATE_LSB = 8;
  localparam int MAP_VALID = 24;
  localparam int MAP_DATA_CHECK_LSB = 25;
  localparam int MAP_CHECK_LSB = 57;

  // Read-port map entry
  localparam int MAP_BITS = 25;

  // Read-port operations
  localparam logic [1:0] OP_ROW = 2'd0;
  localparam logic [1:0] OP_TABLE = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Half states
  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILL = 2'd1;
  localparam logic [1:0] HALF_LAND = 2'd2;
  localparam logic [1:0] HALF_READ = 2'd3;

endpackage
