// ============================================================================
// psa_frontend_lanes.sv : eight preparation lanes and their controls
// ============================================================================

module psa_frontend_lanes
  import psa_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     test_mode,

  // Window register
  input  logic                                     window_valid,
  input  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] first_samples,
  input  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] second_samples,
  input  logic [3:0]                               window_fraction,
  input  logic [RECIP_WIDTH-1:0]                   window_reciprocal,
  input  logic                                     window_end,
  input  logic                                     window_release,

  // Sample beats
  output logic                                     beat_valid,
  output logic [127:0]                             beat_data,
  output logic                                     beat_end,
  output logic                                     beat_release,
  output logic                                     busy
);

  localparam int STAGES = 8;

  logic [STAGES-1:0]      valid_q;
  logic [STAGES-1:0]      end_q;
  logic [STAGES-1:0]      release_q;
  logic [RECIP_WIDTH-1:0] reciprocal_1_q;
  logic [RECIP_WIDTH-1:0] reciprocal_2_q;

  logic [FRONTEND_LANES-1:0][NORM_WIDTH-1:0] normalized;

  // --------------------------------------------------------------------------
  // Beat controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES-2:0], window_valid};
  end

  // The lanes and their side pipelines are clocked only while a beat is in
  // the window or in flight. Nothing they hold is read otherwise.
  logic lanes_clk;

  psa_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    end_q          <= {end_q[STAGES-2:0], window_end};
    release_q      <= {release_q[STAGES-2:0], window_release};
    reciprocal_1_q <= window_reciprocal;
    reciprocal_2_q <= reciprocal_1_q;
  end

  assign busy = window_valid || valid_q != '0;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < FRONTEND_LANES; k++) begin : lane
    psa_frontend_lane u_lane (
      .clk           (lanes_clk),
      .first_sample  (first_samples[k]),
      .second_sample (second_samples[k]),
      .fraction      (window_fraction),
      .reciprocal    (reciprocal_2_q),
      .normalized    (normalized[k])
    );

    assign beat_data[16*k +: 16] = {{(16-NORM_WIDTH){normalized[k][NORM_WIDTH-1]}}, normalized[k]};
  end

  assign beat_valid   = valid_q[STAGES-1];
  assign beat_end     = end_q[STAGES-1];
  assign beat_release = release_q[STAGES-1];

endmodule
