// ============================================================================
// compactor_pkg.sv : sizes and formats of the compactor
// ============================================================================

package compactor_pkg;

  // Pair and chunk sizes
  localparam int BIN_BITS      = 12;
  localparam int ID_BITS       = 20;
  localparam int PAIR_BITS     = BIN_BITS + ID_BITS;
  localparam int CHUNK_PAIRS   = 4096;
  localparam int POSITION_BITS = 12;

  // Banks
  localparam int BANK_COUNT    = 8;
  localparam int BANK_BITS     = 3;
  localparam int WORD_BITS     = 9;
  localparam int BANK_PAIRS    = 512;
  localparam int SRAM_WORDS    = 256;
  localparam int SRAM_ADDRESS_BITS = 8;
  localparam int COUNT_BITS    = 10;

  // Radix
  localparam int RADIX_BITS    = 6;
  localparam int DIGIT_COUNT   = 1 << RADIX_BITS;
  localparam int PASS_COUNT    = (BIN_BITS + RADIX_BITS - 1) / RADIX_BITS;

  // Lanes between the banks and the crossbar
  localparam int LANE_COUNT    = 2 * BANK_COUNT;
  localparam int DELIVER_LANES = 4;
  localparam int PORT_COUNT    = DELIVER_LANES * BANK_COUNT;
  localparam int QUEUE_COUNT   = 2 * BANK_COUNT;
  localparam int REQUEST_BITS  = PAIR_BITS + BANK_BITS + WORD_BITS;
  localparam int DELIVER_BITS  = PAIR_BITS + WORD_BITS;
  localparam int LANE_DEPTH    = 8;
  localparam int RECEIVE_DEPTH = 16;
  localparam int SCATTER_DEPTH = 16;

  // Histogram readout and offset load: three digits a lane a beat
  localparam int DIGITS_PER_LANE = 3;
  localparam int DIGITS_PER_BEAT = 2 * DIGITS_PER_LANE;
  localparam int TABLE_BEATS     = (DIGIT_COUNT + DIGITS_PER_BEAT - 1) / DIGITS_PER_BEAT;
  localparam int BEAT_INDEX_BITS = 4;

  // Bank control opcodes
  localparam logic [2:0] OPCODE_NONE    = 3'd0;
  localparam logic [2:0] OPCODE_FILL    = 3'd1;
  localparam logic [2:0] OPCODE_READOUT = 3'd2;
  localparam logic [2:0] OPCODE_LOAD    = 3'd3;
  localparam logic [2:0] OPCODE_PASS    = 3'd4;
  localparam int CONTROL_ARGUMENT_BITS  = 4;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 20;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + BANK_COUNT * BANK_SCAN_CHAINS;

  // Through bus
  localparam int THROUGH_HALF_BITS = 272;
  localparam int THROUGH_BITS      = 2 * THROUGH_HALF_BITS;

  // AXI4 write master and AXI4-Lite slave
  localparam int AXI_ADDRESS_BITS  = 32;
  localparam int AXI_DATA_BITS     = 128;
  localparam int AXI_STROBE_BITS   = AXI_DATA_BITS / 8;
  localparam int BURST_BEATS       = 16;
  localparam int LITE_ADDRESS_BITS = 8;
  localparam int LITE_DATA_BITS    = 32;

  // Output code
  localparam int NIBBLE_DATA_BITS  = 3;
  localparam int CODE_NIBBLES_MAX  = 7;
  localparam int SIZE_ENTRY_BITS   = 16;
  localparam int BIN_COUNT         = 1 << BIN_BITS;
  localparam int SIZE_BURSTS       = BIN_COUNT * SIZE_ENTRY_BITS / AXI_DATA_BITS / BURST_BEATS;
  localparam int SIZE_BURST_BITS   = $clog2(SIZE_BURSTS);

endpackage
