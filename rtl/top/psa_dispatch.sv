// ============================================================================
// psa_dispatch.sv : search dispatcher and engine credit counters
// ============================================================================

module psa_dispatch
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_reset,

  // Searches from the front end
  input  logic                       trace_valid,
  output logic                       trace_ready,
  input  logic [127:0]               trace_data,

  // Search buses, west for engines 0 and 1, east for engines 2 and 3
  output logic [ENGINES-1:0]         search_valid,
  output logic [127:0]               west_data,
  output logic [127:0]               east_data,

  // Credit pulses, one per engine
  input  logic [ENGINES-1:0]         credit,

  // Counters for TOP_CREDITS, engine N in bits 4N+3:4N
  output logic [4*ENGINES-1:0]       credits
);

  // Beats 0 to 24 of a search
  localparam int BEAT_BITS = 5;

  logic [3:0]           count_q [ENGINES];
  logic [3:0]           count_next [ENGINES];
  logic [BEAT_BITS-1:0] beat_q;
  logic [BEAT_BITS-1:0] beat_next;
  logic [1:0]           target_q;
  logic                 ready_q;
  logic [ENGINES-1:0]   valid_q;

  logic                 header;
  logic                 transfer;
  logic [1:0]           choice;
  logic [1:0]           engine;
  logic                 credit_left;

  assign header   = (beat_q == '0);
  assign transfer = trace_valid && trace_ready;

  // ==========================================================================
  // Engine choice
  // ==========================================================================

  logic       low_pick;
  logic       high_pick;
  logic [3:0] low_most;
  logic [3:0] high_most;

  // Most credits, lowest engine on a tie
  assign low_pick  = count_q[1] > count_q[0];
  assign low_most  = low_pick ? count_q[1] : count_q[0];
  assign high_pick = count_q[3] > count_q[2];
  assign high_most = high_pick ? count_q[3] : count_q[2];
  assign choice    = (high_most > low_most) ? {1'b1, high_pick} : {1'b0, low_pick};

  assign engine = header ? choice : target_q;

  // ==========================================================================
  // Credits and beats
  // ==========================================================================

  always_comb begin
    credit_left = 1'b0;
    for (int n = 0; n < ENGINES; n++) begin
      count_next[n] = count_q[n];
      if (transfer && header && (choice == 2'(n)))
        count_next[n] = count_next[n] - 4'd1;
      if (credit[n])
        count_next[n] = count_next[n] + 4'd1;
      if (count_next[n] != 4'd0)
        credit_left = 1'b1;
    end
  end

  always_comb begin
    beat_next = beat_q;
    if (transfer)
      beat_next = (beat_q == BEAT_BITS'(SEARCH_BEATS - 1)) ? '0 : beat_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < ENGINES; n++)
        count_q[n] <= 4'(QUEUE_ENTRIES);
      beat_q   <= '0;
      target_q <= '0;
    end else begin
      for (int n = 0; n < ENGINES; n++)
        count_q[n] <= count_next[n];
      beat_q  <= beat_next;
      if (transfer && header)
        target_q <= choice;
    end
  end

  // Cleared from the port reset as well, so it is low whenever the
  // internal reset is and drives the port with no gate after it.
  always_ff @(posedge clk) begin
    if (reset || port_reset)
      ready_q <= 1'b0;
    else
      ready_q <= (beat_next != '0) || credit_left;
  end

  assign trace_ready = ready_q;

  // ==========================================================================
  // Search bus registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      for (int n = 0; n < ENGINES; n++)
        valid_q[n] <= transfer && (engine == 2'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !engine[1])
      west_data <= trace_data;
    if (transfer && engine[1])
      east_data <= trace_data;
  end

  assign search_valid = valid_q;

  for (genvar n = 0; n < ENGINES; n++) begin : g_credits
    assign credits[4*n +: 4] = count_q[n];
  end

endmodule
