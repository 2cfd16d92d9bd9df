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

  logic signed [DIFFERENCE_WIDTH-1:0] trace_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] basis_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [RESIDUAL_WIDTH-1:0]   residual;
  logic signed [RESIDUAL_WIDTH-1:0]   residual_q;
  logic        [WEIGHT_WIDTH-1:0]     residual_weight_q;
  logic signed [SQUARE_WIDTH-1:0]     square;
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
  // Square
  // --------------------------------------------------------------------------

  assign square = residual_q * residual_q;

  always_ff @(posedge clk) begin
    square_q        <= square;
    square_weight_q <= residual_weight_q;
  end

  // --------------------------------------------------------------------------
  // Weight
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    weighted_q <= square_q * square_weight_q;
  end

  assign weighted = weighted_q;

endmodule
