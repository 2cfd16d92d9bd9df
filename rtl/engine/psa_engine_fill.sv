// ============================================================================
// psa_engine_fill.sv : fill port, tag check and bank writes
// ============================================================================

module psa_engine_fill
  import psa_pkg::*;
#(
  parameter int POINT_WIDTH  = $clog2(COARSE_MAX_POINTS),
  parameter int BANK_ADDRESS = $clog2(BANK_ROWS)
)
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_mode,

  // Fill channel
  input  logic                              fill_valid,
  input  logic [FILL_WIDTH-1:0]             fill_data,
  input  logic                              fill_last,

  // Request sent this cycle
  input  logic                              issue_valid,
  input  logic                              issue_bank,
  input  logic                              issue_phase,
  input  logic [1:0]                        issue_sequence,

  // Fill outcome
  output logic [1:0]                        fill_end,
  output logic                              fill_error,
  output logic [POINT_WIDTH-1:0]            fill_last_point,
  output logic                              drop_event,

  // Bank writes
  output logic [1:0]                        bank_active,
  output logic [1:0][1:0]                   bank_write,
  output logic [1:0][BANK_ADDRESS-1:0]      bank_address,
  output logic [FILL_WIDTH-1:0]             bank_data
);

  localparam int COUNT_WIDTH = $clog2(BANK_ROWS * 2) + 1;

  logic                     valid_q;
  logic                     last_q;
  logic [FILL_WIDTH-1:0]    data_q;

  logic [1:0]               outstanding_q;
  logic [1:0]               expected_phase_q;
  logic [1:0][1:0]          expected_sequence_q;

  logic                     tag_bank;
  logic                     tag_phase;
  logic [1:0]               tag_sequence;
  logic                     match;
  logic [1:0]               accept;
  logic [1:0][COUNT_WIDTH-1:0] count;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= fill_valid;
  end

  // The beat register is clocked only when a beat arrives. Its contents are
  // read only with valid_q.
  logic data_clk;

  psa_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk) begin
    last_q <= fill_last;
  end

  always_ff @(posedge data_clk) begin
    data_q <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Tag check
  // --------------------------------------------------------------------------

  assign tag_bank     = data_q[FILL_TAG_LSB + 3];
  assign tag_phase    = data_q[FILL_TAG_LSB + 2];
  assign tag_sequence = data_q[FILL_TAG_LSB +: 2];

  assign match = valid_q
              && outstanding_q[tag_bank]
              && expected_phase_q[tag_bank] == tag_phase
              && expected_sequence_q[tag_bank] == tag_sequence;

  assign accept[0]  = match && !tag_bank;
  assign accept[1]  = match && tag_bank;
  assign drop_event = valid_q && !match;

  // --------------------------------------------------------------------------
  // Outstanding requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q       <= '0;
      expected_phase_q    <= '0;
      expected_sequence_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept[b] && last_q)
          outstanding_q[b] <= 1'b0;
        if (issue_valid && issue_bank == 1'(b)) begin
          outstanding_q[b]       <= 1'b1;
          expected_phase_q[b]    <= issue_phase;
          expected_sequence_q[b] <= issue_sequence;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat counters, clocked only while a fill is outstanding
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : bank
    logic                    gated_clk;
    logic [COUNT_WIDTH-1:0]  count_q;

    psa_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || outstanding_q[b]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    // The count stops at the bank's capacity. A fill that runs past it is
    // too long in either phase, and its extra beats are not written.
    always_ff @(posedge gated_clk) begin
      if (reset)
        count_q <= '0;
      else if (accept[b] && last_q)
        count_q <= '0;
      else if (accept[b] && !count_q[COUNT_WIDTH-1])
        count_q <= count_q + 1'b1;
    end

    assign count[b] = count_q;

    assign bank_active[b]   = outstanding_q[b];
    assign bank_write[b][0] = accept[b] && !count_q[COUNT_WIDTH-1] && !count_q[0];
    assign bank_write[b][1] = accept[b] && !count_q[COUNT_WIDTH-1] && count_q[0];
    assign bank_address[b]  = count_q[1 +: BANK_ADDRESS];
    assign fill_end[b]      = accept[b] && last_q;
  end

  assign bank_data = data_q;

  // --------------------------------------------------------------------------
  // Fill length
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] final_count;

  assign final_count = count[tag_bank];

  always_comb begin
    if (tag_phase == PHASE_FINE)
      fill_error = final_count != COUNT_WIDTH'(FINE_POINTS * BEATS_PER_POINT - 1);
    else
      fill_error = final_count[COUNT_WIDTH-1] || final_count[1:0] != 2'b11;
  end

  assign fill_last_point = final_count[2 +: POINT_WIDTH];

endmodule
