// ============================================================================
// psa_frontend_output.sv : search beat queue in front of trace port
// ============================================================================

module psa_frontend_output
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         port_reset,

  // Beats in, header or samples
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_end,
  input  logic         push_release,

  // Search port
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [127:0] trace_data,

  // Accepted beats
  output logic         beat_taken,
  output logic         search_sent,
  output logic         event_released
);

  localparam int COUNT_WIDTH = $clog2(SEARCH_FIFO_DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   occupied_q;
  logic [127:0]           data_q    [SEARCH_FIFO_DEPTH];
  logic                   end_q     [SEARCH_FIFO_DEPTH];
  logic                   release_q [SEARCH_FIFO_DEPTH];
  logic                   pop;
  logic                   search_sent_q;
  logic                   released_q;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry 0 is always the head, so the port is driven straight from flops.
  // The producer holds a credit for every beat, so a push never finds the
  // queue full. The occupancy flag is cleared from the port reset as well,
  // so it is low whenever the internal reset is.
  assign trace_valid = occupied_q;
  assign pop         = occupied_q && trace_ready;

  always_comb begin
    count_next = count_q;
    if (push_valid && !pop)
      count_next = count_q + 1'b1;
    else if (pop && !push_valid)
      count_next = count_q - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count_q <= '0;
    else
      count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      occupied_q <= 1'b0;
    else
      occupied_q <= count_next != '0;
  end

  logic entries_clk;

  psa_clock_gate u_entries_gate (
    .clk       (clk),
    .enable    (push_valid || pop),
    .test_mode (test_mode),
    .gated_clk (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    for (int i = 0; i < SEARCH_FIFO_DEPTH; i++) begin
      if (push_valid && COUNT_WIDTH'(i) == count_q - COUNT_WIDTH'(pop)) begin
        data_q[i]    <= push_data;
        end_q[i]     <= push_end;
        release_q[i] <= push_release;
      end else if (pop && i < SEARCH_FIFO_DEPTH - 1) begin
        data_q[i]    <= data_q[i+1];
        end_q[i]     <= end_q[i+1];
        release_q[i] <= release_q[i+1];
      end
    end
  end

  assign trace_data = data_q[0];

  // --------------------------------------------------------------------------
  // Accepted beats
  // --------------------------------------------------------------------------

  // Counting and release follow a cycle after the beat is taken, to keep
  // trace_ready off the counter and the occupancy logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      search_sent_q <= 1'b0;
      released_q    <= 1'b0;
    end else begin
      search_sent_q <= pop && end_q[0];
      released_q    <= pop && end_q[0] && release_q[0];
    end
  end

  assign beat_taken     = pop;
  assign search_sent    = search_sent_q;
  assign event_released = released_q;

endmodule
