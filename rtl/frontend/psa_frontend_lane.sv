// ============================================================================
// psa_frontend_lane.sv : interpolation and normalization of one sample
// ============================================================================

module psa_frontend_lane
  import psa_pkg::*;
(
  input  logic                   clk,

  // From the window register
  input  logic [RAW_WIDTH-1:0]   first_sample,
  input  logic [RAW_WIDTH-1:0]   second_sample,
  input  logic [3:0]             fraction,

  // Reciprocal of the beat, two stages behind the window register
  input  logic [RECIP_WIDTH-1:0] reciprocal,

  output logic [NORM_WIDTH-1:0]  normalized
);

  localparam int CHUNK_WIDTH   = 3;
  localparam int CHUNKS        = RECIP_WIDTH / CHUNK_WIDTH;
  localparam int PAIRS         = CHUNKS / 2;
  localparam int STEP_WIDTH    = RAW_WIDTH + 6;
  localparam int PRODUCT_WIDTH = RAW_WIDTH + CHUNK_WIDTH + 1;
  localparam int PAIR_WIDTH    = PRODUCT_WIDTH + CHUNK_WIDTH;
  localparam int HALF_WIDTH    = PAIR_WIDTH + 2 * CHUNK_WIDTH;
  localparam int TOTAL_WIDTH   = HALF_WIDTH + 4 * CHUNK_WIDTH;
  localparam int SCALED_WIDTH  = TOTAL_WIDTH - 16;

  localparam logic signed [SCALED_WIDTH-1:0] UPPER = SCALED_WIDTH'(2047);
  localparam logic signed [SCALED_WIDTH-1:0] LOWER = -SCALED_WIDTH'(2048);

  logic signed [RAW_WIDTH:0]       difference_q;
  logic signed [RAW_WIDTH-1:0]     base_1_q;
  logic        [3:0]               fraction_q;
  logic signed [STEP_WIDTH-1:0]    step_low_q;
  logic signed [STEP_WIDTH-1:0]    step_high_q;
  logic signed [STEP_WIDTH-1:0]    step;
  logic signed [RAW_WIDTH-1:0]     base_2_q;
  logic signed [RAW_WIDTH-1:0]     aligned_q;
  logic        [RECIP_WIDTH-1:0]   reciprocal_q;
  logic signed [PRODUCT_WIDTH-1:0] product_q [CHUNKS];
  logic signed [PAIR_WIDTH-1:0]    pair_q    [PAIRS];
  logic signed [HALF_WIDTH-1:0]    low_q;
  logic signed [HALF_WIDTH-1:0]    high_q;
  logic signed [TOTAL_WIDTH-1:0]   total;
  logic signed [SCALED_WIDTH-1:0]  scaled_q;
  logic signed [NORM_WIDTH-1:0]    normalized_q;

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  // Every lane keeps its own copy of the fraction and the reciprocal, so
  // the recoding of the multipliers is not shared across eight lanes.
  always_ff @(posedge clk) begin
    difference_q <= $signed({second_sample[RAW_WIDTH-1], second_sample})
                  - $signed({first_sample[RAW_WIDTH-1], first_sample});
    base_1_q     <= $signed(first_sample);
    fraction_q   <= fraction;
  end

  // The product with the fraction is split by fraction bit pairs, and the
  // two halves are added in the next stage together with the base.
  always_ff @(posedge clk) begin
    step_low_q  <= difference_q * $signed({1'b0, fraction_q[1:0]});
    step_high_q <= (difference_q * $signed({1'b0, fraction_q[3:2]})) <<< 2;
    base_2_q    <= base_1_q;
  end

  // The base goes into the sum scaled by 16, so one three-input add gives
  // (step >>> 4) + base.
  assign step = step_low_q + step_high_q + (STEP_WIDTH'(base_2_q) <<< 4);

  // The sum lies between a and b, so it needs no more than 14 bits.
  always_ff @(posedge clk) begin
    aligned_q    <= RAW_WIDTH'(step >>> 4);
    reciprocal_q <= reciprocal;
  end

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++)
      product_q[c] <= aligned_q * $signed({1'b0, reciprocal_q[CHUNK_WIDTH*c +: CHUNK_WIDTH]});
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++)
      pair_q[p] <= PAIR_WIDTH'(product_q[2*p]) + (PAIR_WIDTH'(product_q[2*p+1]) <<< CHUNK_WIDTH);
  end

  always_ff @(posedge clk) begin
    low_q  <= HALF_WIDTH'(pair_q[0]) + (HALF_WIDTH'(pair_q[1]) <<< (2 * CHUNK_WIDTH));
    high_q <= HALF_WIDTH'(pair_q[2]) + (HALF_WIDTH'(pair_q[3]) <<< (2 * CHUNK_WIDTH));
  end

  assign total = TOTAL_WIDTH'(low_q) + (TOTAL_WIDTH'(high_q) <<< (4 * CHUNK_WIDTH));

  always_ff @(posedge clk) begin
    scaled_q <= SCALED_WIDTH'(total >>> 16);
  end

  always_ff @(posedge clk) begin
    if (scaled_q > UPPER)
      normalized_q <= NORM_WIDTH'(UPPER);
    else if (scaled_q < LOWER)
      normalized_q <= NORM_WIDTH'(LOWER);
    else
      normalized_q <= scaled_q[NORM_WIDTH-1:0];
  end

  assign normalized = normalized_q;

endmodule
