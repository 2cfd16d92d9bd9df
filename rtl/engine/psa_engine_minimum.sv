// ============================================================================
// psa_engine_minimum.sv : running minimum and request fields of a slot
// ============================================================================

module psa_engine_minimum
  import psa_pkg::*;
#(
  parameter bit SLOT = 1'b0
)
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_mode,

  // Phase of this slot on the datapath
  input  logic                          active,
  input  logic                          start,
  input  logic [1:0]                    start_type,
  input  logic [5:0]                    start_segment,

  // Scored point
  input  logic                          point_done,
  input  logic                          point_slot,
  input  logic                          point_valid,
  input  logic [SCORE_WIDTH-1:0]        point_score,
  input  logic [3*COORD_WIDTH-1:0]      point_coords,

  // Minimum and fine-request fields
  output logic                          found,
  output logic [SCORE_WIDTH-1:0]        score,
  output logic [3*COORD_WIDTH-1:0]      coords,
  output logic [1:0]                    crystal_type,
  output logic [5:0]                    segment
);

  logic                          gated_clk;
  logic                          found_q;
  logic [SCORE_WIDTH-1:0]        score_q;
  logic [3*COORD_WIDTH-1:0]      coords_q;
  logic [1:0]                    type_q;
  logic [5:0]                    segment_q;
  logic                          better;

  psa_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset || active),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  assign better = point_done
               && point_slot == SLOT
               && point_valid
               && (!found_q || point_score < score_q);

  always_ff @(posedge gated_clk) begin
    if (reset)
      found_q <= 1'b0;
    else if (start)
      found_q <= 1'b0;
    else if (better)
      found_q <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (better) begin
      score_q  <= point_score;
      coords_q <= point_coords;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      type_q    <= start_type;
      segment_q <= start_segment;
    end
  end

  assign found        = found_q;
  assign score        = score_q;
  assign coords       = coords_q;
  assign crystal_type = type_q;
  assign segment      = segment_q;

endmodule
