// ============================================================================
// psa_pkg.sv : sizes, formats and register map of the locator
// ============================================================================

package psa_pkg;

  // Sizing
  localparam int LANES            = 32;

  // Event format
  localparam int EVENT_BEATS      = 154;
  localparam int ENERGY_BEATS     = 5;
  localparam int TRACE_BEAT0      = 6;
  localparam int SEGMENTS         = 36;
  localparam int TRACES           = 37;
  localparam int CORE_TRACE       = 36;
  localparam int TRACE_LENGTH     = 32;
  localparam int RAW_WIDTH        = 14;
  localparam int ENERGY_WIDTH     = 16;
  localparam int QUEUE_WORDS      = 2048;

  // Search format
  localparam int SEARCH_BEATS     = 25;
  localparam int SEARCH_SAMPLES   = 192;
  localparam int SEARCH_TRACES    = 6;
  localparam int NORM_WIDTH       = 12;
  localparam int REFERENCE_SAMPLE = 8;
  localparam int RECIP_WIDTH      = 24;

  // Scoring arithmetic
  localparam int BASIS_WIDTH      = 10;
  localparam int RESIDUAL_WIDTH   = 12;
  localparam int SQUARE_WIDTH     = 24;
  localparam int WEIGHT_WIDTH     = 4;
  localparam int WEIGHTED_WIDTH   = 28;
  localparam int SCORE_WIDTH      = 36;
  localparam int COORD_WIDTH      = 6;

  // Basis banks and fills
  localparam int BANK_MACROS      = 8;
  localparam int BANK_ROWS        = 256;
  localparam int ROW_SAMPLES      = 96;
  localparam int WORD_SAMPLES     = 12;
  localparam int BEATS_PER_POINT  = 4;
  localparam int COARSE_MAX_POINTS = 128;
  localparam int FINE_POINTS      = 125;
  localparam int FILL_WIDTH       = 512;
  localparam int FILL_QUIET_CYCLES = 4096;

  // Trace queue
  localparam int QUEUE_ENTRIES    = 10;
  localparam int ROWS_PER_SEARCH  = 6;

  // Scan chains per level
  localparam int ENGINE_CHAINS    = 4;
  localparam int FRONTEND_CHAINS  = 2;
  localparam int TOP_CLK_CHAINS   = 2;
  localparam int TOP_REG_CHAINS   = 1;
  localparam int TOP_CHAINS       = 4 * ENGINE_CHAINS + FRONTEND_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

  // Basis request fields
  localparam int REQ_ENGINE_LSB   = 30;
  localparam int REQ_BANK         = 29;
  localparam int REQ_SEQ_LSB      = 27;
  localparam int REQ_TYPE_LSB     = 25;
  localparam int REQ_SEGMENT_LSB  = 19;
  localparam int REQ_PHASE        = 18;
  localparam int REQ_X_LSB        = 12;
  localparam int REQ_Y_LSB        = 6;
  localparam int REQ_Z_LSB        = 0;

  localparam logic PHASE_COARSE   = 1'b0;
  localparam logic PHASE_FINE     = 1'b1;

  // Fill beat tag, in the spare byte of each beat's first word
  localparam int FILL_TAG_LSB     = 120;
  localparam int FILL_X_LSB       = 248;
  localparam int FILL_Y_LSB       = 376;
  localparam int FILL_Z_LSB       = 504;
  localparam int FILL_VALID_BIT   = 248;

  // Search header fields (first beat on trace_* and search_*)
  localparam int HDR_TAG_LSB      = 112;
  localparam int HDR_CRYSTAL_LSB  = 105;
  localparam int HDR_TYPE_LSB     = 103;
  localparam int HDR_SEGMENT_LSB  = 97;
  localparam int HDR_ENERGY_LSB   = 81;
  localparam int HDR_FLAGS_LSB    = 77;

  // Result fields
  localparam int RES_TAG_LSB      = 112;
  localparam int RES_CRYSTAL_LSB  = 105;
  localparam int RES_TYPE_LSB     = 103;
  localparam int RES_SEGMENT_LSB  = 97;
  localparam int RES_X_LSB        = 91;
  localparam int RES_Y_LSB        = 85;
  localparam int RES_Z_LSB        = 79;
  localparam int RES_ENERGY_LSB   = 63;
  localparam int RES_SCORE_LSB    = 27;
  localparam int RES_STATUS_LSB   = 23;
  localparam int RES_ENGINE_LSB   = 21;
  localparam int RES_FLAGS_LSB    = 17;

  // Result status
  localparam logic [3:0] STATUS_OK         = 4'd0;
  localparam logic [3:0] STATUS_FILL_ERROR = 4'd1;
  localparam logic [3:0] STATUS_NO_POINT   = 4'd2;

  // Search flags from the front end
  localparam int FLAG_NO_T0       = 0;

  // Register map: reg_addr[15:8] selects the partition
  localparam logic [7:0] PART_TOP       = 8'h00;
  localparam logic [7:0] PART_FRONTEND  = 8'h01;
  localparam logic [7:0] PART_ENGINE0   = 8'h02;
  localparam logic [7:0] PART_BROADCAST = 8'h06;

  localparam logic [7:0] TOP_ID         = 8'h00;
  localparam logic [7:0] TOP_SCRATCH    = 8'h01;
  localparam logic [7:0] TOP_RESULTS    = 8'h02;
  localparam logic [7:0] TOP_CREDITS    = 8'h03;
  localparam logic [7:0] TOP_REQUESTS   = 8'h04;
  localparam logic [31:0] LOCATOR_ID    = 32'h5053_4101;

  localparam logic [7:0] FE_THRESHOLD   = 8'h00;
  localparam logic [7:0] FE_T0_FRACTION = 8'h01;
  localparam logic [7:0] FE_EVENTS      = 8'h02;
  localparam logic [7:0] FE_DROPPED     = 8'h03;
  localparam logic [7:0] FE_SEARCHES    = 8'h04;
  localparam logic [7:0] FE_LEVEL       = 8'h05;
  localparam logic [15:0] THRESHOLD_RESET   = 16'd20;
  localparam logic [7:0]  T0_FRACTION_RESET = 8'd64;

  localparam logic [7:0] ENG_WEIGHT0    = 8'h00;
  localparam logic [7:0] ENG_DONE       = 8'h20;
  localparam logic [7:0] ENG_FILL_ERRORS = 8'h21;
  localparam logic [7:0] ENG_DROPPED    = 8'h22;
  localparam logic [7:0] ENG_STATUS     = 8'h23;
  localparam logic [31:0] WEIGHT_RESET  = 32'h1111_1111;

  // Engine
  localparam int TRACE_ROW_SAMPLES  = 32;
  localparam int BEAT_SAMPLES       = 8;
  localparam int CONTAINER_WIDTH    = 16;
  localparam int HEADER_WIDTH       = 128 - HDR_FLAGS_LSB;

  // Top
  localparam int ENGINES          = 4;

  // Top configuration bus, one select per partition
  localparam int CFG_SELECTS      = 6;
  localparam int SELECT_TOP       = 0;
  localparam int SELECT_FRONTEND  = 1;
  localparam int SELECT_ENGINE0   = 2;

  // Front end
  localparam int FRONTEND_LANES    = 8;
  localparam int QUEUE_MACROS      = 8;
  localparam int QUEUE_ADDR_WIDTH  = 11;
  localparam int TRACE_WORDS       = 4;
  localparam int SEARCH_FIFO_DEPTH = 4;

endpackage
