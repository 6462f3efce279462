// ============================================================================
// gldpc_pkg.sv
// Decoder-wide sizes, latencies and register addresses
// ============================================================================

package gldpc_pkg;

  // Code and lanes
  localparam int LANES          = 4;
  localparam int CIRCULANT      = 64;
  localparam int LAYERS         = 9;
  localparam int GROUPS         = CIRCULANT / LANES;
  localparam int BLOCK_COLUMNS  = 144;
  localparam int CODE_BITS      = BLOCK_COLUMNS * CIRCULANT;

  // Number formats
  localparam int LLR_BITS       = 5;
  localparam int POST_BITS      = 8;
  localparam int CHECK_BITS     = 5;

  // Memories
  localparam int BANK_WORD_BITS = 128;
  localparam int BANK_ADDR_BITS = 8;
  localparam int POST_PER_WORD  = BANK_WORD_BITS / POST_BITS;
  localparam int RAW_BASE       = 144;
  localparam int RAW_WORDS      = 216;
  localparam int TABLE_BITS     = 40;
  localparam int TABLE_WORD     = 46;

  // Fixed latencies, in cycles without stalls
  localparam int LANE_OUT_DELAY = 74;
  localparam int LANE_SUM_DELAY = 2;
  localparam int RESUME_GAP     = 88;
  localparam int BANK_READ_DELAY = 3;

  // Stream frames
  localparam int READ_BEATS     = 288;
  localparam int FRAME_BEATS    = 3 * READ_BEATS;

  // Register addresses
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_LIMIT           = 8'h01;
  localparam logic [7:0] REG_STATUS          = 8'h02;
  localparam logic [7:0] REG_DECODED         = 8'h03;
  localparam logic [7:0] REG_FAILED          = 8'h04;
  localparam logic [7:0] REG_TABLE_LOW       = 8'h08;
  localparam logic [7:0] REG_TABLE_COMMIT    = 8'h09;
  localparam logic [7:0] REG_TABLE_INDEX     = 8'h0A;
  localparam logic [7:0] REG_TABLE_READ_LOW  = 8'h0C;
  localparam logic [7:0] REG_TABLE_READ_HIGH = 8'h0D;

  localparam logic [31:0] ID_VALUE     = {16'h4C44, 8'h01, 8'(LANES)};
  localparam logic [5:0]  LIMIT_RESET  = 6'd20;

endpackage
