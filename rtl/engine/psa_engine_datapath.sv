// ============================================================================
// psa_engine_datapath.sv : staging, lanes, adder tree and accumulator
// ============================================================================

module psa_engine_datapath
  import psa_pkg::*;
#(
  parameter int CHUNKS      = SEARCH_SAMPLES / LANES,
  parameter int CHUNK_WIDTH = $clog2(CHUNKS),
  parameter int WORD_WIDTH  = FILL_WIDTH / 4
)
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          test_mode,

  // Issued chunk
  input  logic                                          issue_valid,
  input  logic                                          issue_slot,
  input  logic                                          issue_phase,
  input  logic [CHUNK_WIDTH-1:0]                        issue_chunk,
  input  logic                                          issue_first,
  input  logic                                          issue_last,
  input  logic                                          issue_phase_last,
  input  logic                                          issue_trace_load,
  input  logic                                          issue_basis_load,

  // Memory read data
  input  logic [TRACE_ROW_SAMPLES*CONTAINER_WIDTH-1:0]  trace_data,
  input  logic [BANK_MACROS*WORD_WIDTH-1:0]             bank0_data,
  input  logic [BANK_MACROS*WORD_WIDTH-1:0]             bank1_data,

  // Weight table
  input  logic [SEARCH_SAMPLES*WEIGHT_WIDTH-1:0]        weights,

  // Last partial sum of a phase at the accumulator input register
  output logic                                          last_coarse_sum,
  output logic                                          last_fine_sum,

  // Scored point, one cycle after the accumulator
  output logic                                          point_done,
  output logic                                          point_slot,
  output logic                                          point_valid,
  output logic [SCORE_WIDTH-1:0]                        point_score,
  output logic [3*COORD_WIDTH-1:0]                      point_coords
);

  localparam int TRACE_PERIOD  = TRACE_ROW_SAMPLES / (LANES & -LANES);
  localparam int BASIS_PERIOD  = ROW_SAMPLES / LANES;
  localparam int TRACE_SELECT  = (TRACE_PERIOD > 1) ? $clog2(TRACE_PERIOD) : 1;
  localparam int BASIS_SELECT  = (BASIS_PERIOD > 1) ? $clog2(BASIS_PERIOD) : 1;
  localparam bit KEEP_PREVIOUS = (TRACE_ROW_SAMPLES % LANES) != 0;
  localparam int WINDOW        = 2 * TRACE_ROW_SAMPLES;
  localparam int LANE_STAGES   = 4;
  localparam int TREE_LEVELS   = $clog2(LANES);
  localparam int DEPTH         = LANE_STAGES + TREE_LEVELS;
  localparam int SUM_WIDTH     = WEIGHTED_WIDTH + $clog2(LANES);
  localparam int FIELDS_WIDTH  = 3 * COORD_WIDTH + 1;
  localparam int SPARE_LSB     = FILL_TAG_LSB;

  // Position in the two-row trace window of the first sample of a chunk.
  // The newest row sits in the upper half and the row before it below.
  function automatic int trace_offset(int select);
    int remainder;
    int top_row;
    remainder = (select * LANES) % TRACE_ROW_SAMPLES;
    top_row   = (remainder + LANES - 1) / TRACE_ROW_SAMPLES;
    return TRACE_ROW_SAMPLES + remainder - TRACE_ROW_SAMPLES * top_row;
  endfunction

  // --------------------------------------------------------------------------
  // Read stage, aligned with the macro outputs
  // --------------------------------------------------------------------------

  logic                      read_valid_q;
  logic                      read_slot_q;
  logic                      read_phase_q;
  logic [CHUNK_WIDTH-1:0]    read_chunk_q;
  logic                      read_first_q;
  logic                      read_last_q;
  logic                      read_phase_last_q;
  logic                      read_trace_load_q;
  logic                      read_basis_load_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q      <= 1'b0;
      read_trace_load_q <= 1'b0;
      read_basis_load_q <= 1'b0;
    end else begin
      read_valid_q      <= issue_valid;
      read_trace_load_q <= issue_valid && issue_trace_load;
      read_basis_load_q <= issue_valid && issue_basis_load;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q       <= issue_slot;
    read_phase_q      <= issue_phase;
    read_chunk_q      <= issue_chunk;
    read_first_q      <= issue_first;
    read_last_q       <= issue_last;
    read_phase_last_q <= issue_phase_last;
  end

  // --------------------------------------------------------------------------
  // Staging registers, loaded straight from the macros
  // --------------------------------------------------------------------------

  logic [NORM_WIDTH-1:0]     trace_current_q  [TRACE_ROW_SAMPLES];
  logic [NORM_WIDTH-1:0]     trace_previous_q [TRACE_ROW_SAMPLES];
  logic [BASIS_WIDTH-1:0]    basis_q          [ROW_SAMPLES];
  logic [FIELDS_WIDTH-1:0]   basis_fields_q;
  logic [BANK_MACROS*WORD_WIDTH-1:0] bank_data;

  assign bank_data = read_slot_q ? bank1_data : bank0_data;

  always_ff @(posedge clk) begin
    if (read_trace_load_q) begin
      for (int k = 0; k < TRACE_ROW_SAMPLES; k++)
        trace_current_q[k] <= trace_data[CONTAINER_WIDTH*k +: NORM_WIDTH];
    end
  end

  if (KEEP_PREVIOUS) begin : previous
    always_ff @(posedge clk) begin
      if (read_trace_load_q)
        trace_previous_q <= trace_current_q;
    end
  end else begin : no_previous
    always_comb begin
      for (int k = 0; k < TRACE_ROW_SAMPLES; k++)
        trace_previous_q[k] = '0;
    end
  end

  // Coordinates lie in the spare bytes of words 1 to 3 and the valid flag in
  // word 5. They mean something only in the first row of a point.
  logic basis_clk;

  psa_clock_gate u_basis_gate (
    .clk       (clk),
    .enable    (read_basis_load_q),
    .test_mode (test_mode),
    .gated_clk (basis_clk)
  );

  always_ff @(posedge basis_clk) begin
    if (read_basis_load_q) begin
      for (int n = 0; n < ROW_SAMPLES; n++)
        basis_q[n] <= bank_data[WORD_WIDTH*(n / WORD_SAMPLES) + BASIS_WIDTH*(n % WORD_SAMPLES) +: BASIS_WIDTH];
      basis_fields_q <= {bank_data[WORD_WIDTH*1 + SPARE_LSB +: COORD_WIDTH],
                         bank_data[WORD_WIDTH*2 + SPARE_LSB +: COORD_WIDTH],
                         bank_data[WORD_WIDTH*3 + SPARE_LSB +: COORD_WIDTH],
                         bank_data[WORD_WIDTH*5 + SPARE_LSB]};
    end
  end

  logic                      stage_valid_q;
  logic                      stage_slot_q;
  logic                      stage_phase_q;
  logic [CHUNK_WIDTH-1:0]    stage_chunk_q;
  logic [TRACE_SELECT-1:0]   stage_trace_select_q;
  logic [BASIS_SELECT-1:0]   stage_basis_select_q;
  logic                      stage_first_q;
  logic                      stage_last_q;
  logic                      stage_phase_last_q;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= read_valid_q;
  end

  always_ff @(posedge clk) begin
    stage_slot_q         <= read_slot_q;
    stage_phase_q        <= read_phase_q;
    stage_chunk_q        <= read_chunk_q;
    stage_trace_select_q <= TRACE_SELECT'(read_chunk_q % CHUNK_WIDTH'(TRACE_PERIOD));
    stage_basis_select_q <= BASIS_SELECT'(read_chunk_q % CHUNK_WIDTH'(BASIS_PERIOD));
    stage_first_q        <= read_first_q;
    stage_last_q         <= read_last_q;
    stage_phase_last_q   <= read_phase_last_q;
  end

  logic [FIELDS_WIDTH-1:0]   point_fields_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q && stage_first_q)
      point_fields_q <= basis_fields_q;
  end

  // --------------------------------------------------------------------------
  // Lane inputs
  // --------------------------------------------------------------------------

  logic [NORM_WIDTH-1:0]     window        [WINDOW];
  logic [NORM_WIDTH-1:0]     lane_trace    [LANES];
  logic [BASIS_WIDTH-1:0]    lane_basis    [LANES];
  logic [WEIGHT_WIDTH-1:0]   lane_weight   [LANES];

  always_comb begin
    for (int k = 0; k < TRACE_ROW_SAMPLES; k++) begin
      window[k]                     = trace_previous_q[k];
      window[TRACE_ROW_SAMPLES + k] = trace_current_q[k];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_trace[i]  = window[trace_offset(0) + i];
      lane_basis[i]  = basis_q[i];
      lane_weight[i] = weights[WEIGHT_WIDTH*i +: WEIGHT_WIDTH];

      for (int q = 1; q < TRACE_PERIOD; q++)
        if (stage_trace_select_q == TRACE_SELECT'(q))
          lane_trace[i] = window[trace_offset(q) + i];

      for (int q = 1; q < BASIS_PERIOD; q++)
        if (stage_basis_select_q == BASIS_SELECT'(q))
          lane_basis[i] = basis_q[LANES*q + i];

      for (int k = 1; k < CHUNKS; k++)
        if (stage_chunk_q == CHUNK_WIDTH'(k))
          lane_weight[i] = weights[WEIGHT_WIDTH*(LANES*k + i) +: WEIGHT_WIDTH];
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and adder tree
  // --------------------------------------------------------------------------

  logic [WEIGHTED_WIDTH-1:0] lane_weighted [LANES];
  logic [SUM_WIDTH-1:0]      partial_sum;

  for (genvar i = 0; i < LANES; i++) begin : lane
    psa_engine_lane u_lane (
      .clk          (clk),
      .trace_sample (lane_trace[i]),
      .basis_sample (lane_basis[i]),
      .weight       (lane_weight[i]),
      .weighted     (lane_weighted[i])
    );
  end

  psa_engine_adder_tree #(
    .INPUTS       (LANES),
    .INPUT_WIDTH  (WEIGHTED_WIDTH),
    .OUTPUT_WIDTH (SUM_WIDTH)
  ) u_tree (
    .clk     (clk),
    .operand (lane_weighted),
    .sum     (partial_sum)
  );

  // --------------------------------------------------------------------------
  // Chunk flags beside the lanes and the tree
  // --------------------------------------------------------------------------

  logic                      flag_valid_q      [DEPTH];
  logic                      flag_slot_q       [DEPTH];
  logic                      flag_phase_q      [DEPTH];
  logic                      flag_first_q      [DEPTH];
  logic                      flag_last_q       [DEPTH];
  logic                      flag_phase_last_q [DEPTH];
  logic [FIELDS_WIDTH-1:0]   flag_fields_q     [DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DEPTH; d++)
        flag_valid_q[d] <= 1'b0;
    end else begin
      flag_valid_q[0] <= stage_valid_q;
      for (int d = 1; d < DEPTH; d++)
        flag_valid_q[d] <= flag_valid_q[d-1];
    end
  end

  always_ff @(posedge clk) begin
    flag_slot_q[0]       <= stage_slot_q;
    flag_phase_q[0]      <= stage_phase_q;
    flag_first_q[0]      <= stage_first_q;
    flag_last_q[0]       <= stage_last_q;
    flag_phase_last_q[0] <= stage_phase_last_q;
    flag_fields_q[0]     <= point_fields_q;
    for (int d = 1; d < DEPTH; d++) begin
      flag_slot_q[d]       <= flag_slot_q[d-1];
      flag_phase_q[d]      <= flag_phase_q[d-1];
      flag_first_q[d]      <= flag_first_q[d-1];
      flag_last_q[d]       <= flag_last_q[d-1];
      flag_phase_last_q[d] <= flag_phase_last_q[d-1];
      flag_fields_q[d]     <= flag_fields_q[d-1];
    end
  end

  logic phase_sum_end;

  assign phase_sum_end   = flag_valid_q[DEPTH-2] && flag_phase_last_q[DEPTH-2];
  assign last_coarse_sum = phase_sum_end && flag_phase_q[DEPTH-2] == PHASE_COARSE;
  assign last_fine_sum   = phase_sum_end && flag_phase_q[DEPTH-2] == PHASE_FINE;

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [SCORE_WIDTH-1:0]    accumulator_q;
  logic                      done_q;
  logic                      slot_q;
  logic [FIELDS_WIDTH-1:0]   fields_q;

  always_ff @(posedge clk) begin
    if (flag_valid_q[DEPTH-1]) begin
      if (flag_first_q[DEPTH-1])
        accumulator_q <= SCORE_WIDTH'(partial_sum);
      else
        accumulator_q <= accumulator_q + SCORE_WIDTH'(partial_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      done_q <= 1'b0;
    else
      done_q <= flag_valid_q[DEPTH-1] && flag_last_q[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    slot_q   <= flag_slot_q[DEPTH-1];
    fields_q <= flag_fields_q[DEPTH-1];
  end

  assign point_done   = done_q;
  assign point_slot   = slot_q;
  assign point_score  = accumulator_q;
  assign point_coords = fields_q[FIELDS_WIDTH-1:1];
  assign point_valid  = fields_q[0];

endmodule
