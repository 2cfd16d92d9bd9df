// ============================================================================
// psa_frontend_window.sv : trace buffer and alignment window select
// ============================================================================

module psa_frontend_window
  import psa_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       test_mode,

  // Trace buffer
  input  logic                                       buffer_clear,
  input  logic                                       buffer_write,
  input  logic [1:0]                                 buffer_word,
  input  logic [127:0]                               buffer_data,
  input  logic [4:0]                                 scan_index,
  output logic [RAW_WIDTH-1:0]                       scan_sample,

  // Beat launch
  input  logic                                       launch,
  input  logic [2:0]                                 launch_word,
  input  logic [2:0]                                 launch_offset,
  input  logic [3:0]                                 launch_fraction,
  input  logic [RECIP_WIDTH-1:0]                     launch_reciprocal,
  input  logic                                       launch_end,
  input  logic                                       launch_release,

  // Window register
  output logic                                       window_valid,
  output logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0]   first_samples,
  output logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0]   second_samples,
  output logic [3:0]                                 window_fraction,
  output logic [RECIP_WIDTH-1:0]                     window_reciprocal,
  output logic                                       window_end,
  output logic                                       window_release
);

  localparam int WINDOW_SAMPLES = 2 * FRONTEND_LANES;

  logic [TRACE_LENGTH-1:0][RAW_WIDTH-1:0]   samples_q;

  logic [2:0]                               low_select;
  logic [2:0]                               high_select;
  logic [2:0]                               offset;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] low_word;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] high_word;
  logic [WINDOW_SAMPLES-1:0][RAW_WIDTH-1:0] window;

  logic                                     valid_q;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] first_q;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] second_q;
  logic [3:0]                               fraction_q;
  logic [RECIP_WIDTH-1:0]                   reciprocal_q;
  logic                                     end_q;
  logic                                     release_q;

  // --------------------------------------------------------------------------
  // Trace buffer
  // --------------------------------------------------------------------------

  // Samples are 14-bit values in 16-bit containers; the top two bits are
  // only their sign extension and are not kept.
  logic buffer_clk;

  psa_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_clear || buffer_write),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_clear) begin
      samples_q <= '0;
    end else if (buffer_write) begin
      for (int k = 0; k < FRONTEND_LANES; k++)
        samples_q[FRONTEND_LANES*buffer_word+k] <= buffer_data[16*k +: RAW_WIDTH];
    end
  end

  assign scan_sample = samples_q[scan_index];

  // --------------------------------------------------------------------------
  // Window select
  // --------------------------------------------------------------------------

  // The start time t0 splits into whole words t0[8:7], a sample offset
  // t0[6:4] and a fraction t0[3:0], and the launch word is the beat plus
  // t0[8:7]. Word select 0 stands for the word before the trace and 5 to 7
  // for words after it, which repeat the edge samples, so the clamping of x
  // at 0 and 496 needs no compare.
  assign low_select  = launch_word;
  assign high_select = launch_word + 3'd1;
  assign offset      = launch_offset;

  function automatic logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] trace_word(
    input logic [2:0]                             select,
    input logic [TRACE_LENGTH-1:0][RAW_WIDTH-1:0] samples
  );
    logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] word;
    for (int k = 0; k < FRONTEND_LANES; k++) begin
      case (select)
        3'd0:    word[k] = samples[0];
        3'd1:    word[k] = samples[k];
        3'd2:    word[k] = samples[FRONTEND_LANES+k];
        3'd3:    word[k] = samples[2*FRONTEND_LANES+k];
        3'd4:    word[k] = samples[3*FRONTEND_LANES+k];
        default: word[k] = samples[TRACE_LENGTH-1];
      endcase
    end
    return word;
  endfunction

  assign low_word  = trace_word(low_select, samples_q);
  assign high_word = trace_word(high_select, samples_q);
  assign window    = {high_word, low_word};

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= launch;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FRONTEND_LANES; k++) begin
      first_q[k]  <= window[int'(offset)+k];
      second_q[k] <= window[int'(offset)+k+1];
    end
    fraction_q   <= launch_fraction;
    reciprocal_q <= launch_reciprocal;
    end_q        <= launch_end;
    release_q    <= launch_release;
  end

  assign window_valid      = valid_q;
  assign first_samples     = first_q;
  assign second_samples    = second_q;
  assign window_fraction   = fraction_q;
  assign window_reciprocal = reciprocal_q;
  assign window_end        = end_q;
  assign window_release    = release_q;

endmodule
