// ============================================================================
// psa_engine_lane.sv : one residual lane, weighted square
// ============================================================================

module psa_engine_lane
  import psa_pkg::*;
(
  input  logic                        clk,
  input  logic [NORM_WIDTH-1:0]       trace_sample,
  input  logic [BASIS_WIDTH-1:0]      basis_sample,
  input  logic [WEIGHT_WIDTH-1:0]     weight,
  output logic [WEIGHTED_WIDTH-1:0]   weighted
);

  localparam int DIFFERENCE_WIDTH = NORM_WIDTH + 1;
  localparam int HALF_WIDTH       = RESIDUAL_WIDTH / 2;

  logic signed [DIFFERENCE_WIDTH-1:0] trace_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] basis_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [RESIDUAL_WIDTH-1:0]   residual;
  logic signed [RESIDUAL_WIDTH-1:0]   residual_q;
  logic        [WEIGHT_WIDTH-1:0]     residual_weight_q;
  logic signed [HALF_WIDTH-1:0]       residual_high;
  logic        [HALF_WIDTH-1:0]       residual_low;
  logic        [2*HALF_WIDTH-1:0]     high_square_q;
  logic signed [2*HALF_WIDTH:0]       cross_q;
  logic        [2*HALF_WIDTH-1:0]     low_square_q;
  logic        [WEIGHT_WIDTH-1:0]     product_weight_q;
  logic        [SQUARE_WIDTH-1:0]     square;
  logic        [SQUARE_WIDTH-1:0]     square_q;
  logic        [WEIGHT_WIDTH-1:0]     square_weight_q;
  logic        [WEIGHTED_WIDTH-1:0]   weighted_q;

  // --------------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------------

  assign trace_wide = {trace_sample[NORM_WIDTH-1], trace_sample};
  assign basis_wide = {{(DIFFERENCE_WIDTH-BASIS_WIDTH){basis_sample[BASIS_WIDTH-1]}}, basis_sample};
  assign difference = trace_wide - basis_wide;

  always_comb begin
    if (difference[DIFFERENCE_WIDTH-1] == difference[DIFFERENCE_WIDTH-2])
      residual = difference[RESIDUAL_WIDTH-1:0];
    else if (difference[DIFFERENCE_WIDTH-1])
      residual = {1'b1, {(RESIDUAL_WIDTH-1){1'b0}}};
    else
      residual = {1'b0, {(RESIDUAL_WIDTH-1){1'b1}}};
  end

  always_ff @(posedge clk) begin
    residual_q        <= residual;
    residual_weight_q <= weight;
  end

  // --------------------------------------------------------------------------
  // Square, partial products
  // --------------------------------------------------------------------------

  // With r = 64 h + l, h signed and l unsigned, r * r = 4096 h*h + 128 h*l + l*l.
  assign residual_high = residual_q[RESIDUAL_WIDTH-1:HALF_WIDTH];
  assign residual_low  = residual_q[HALF_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_square_q    <= (2*HALF_WIDTH)'(residual_high * residual_high);
    cross_q          <= residual_high * $signed({1'b0, residual_low});
    low_square_q     <= residual_low * residual_low;
    product_weight_q <= residual_weight_q;
  end

  // --------------------------------------------------------------------------
  // Square, sum
  // --------------------------------------------------------------------------

  assign square = SQUARE_WIDTH'($signed({1'b0, high_square_q, {(2*HALF_WIDTH){1'b0}}})
                              + ((SQUARE_WIDTH+1)'(cross_q) <<< (HALF_WIDTH + 1))
                              + $signed((SQUARE_WIDTH+1)'(low_square_q)));

  always_ff @(posedge clk) begin
    square_q        <= square;
    square_weight_q <= product_weight_q;
  end

  // --------------------------------------------------------------------------
  // Weight
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    weighted_q <= square_q * square_weight_q;
  end

  assign weighted = weighted_q;

endmodule
