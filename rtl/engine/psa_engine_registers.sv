// ============================================================================
// psa_engine_registers.sv : weight table, counters and status
// ============================================================================

module psa_engine_registers
  import psa_pkg::*;
#(
  parameter int ENTRY_WIDTH = $clog2(QUEUE_ENTRIES)
)
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_mode,

  // Configuration bus
  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [7:0]                             cfg_addr,
  input  logic [31:0]                            cfg_wdata,
  output logic [31:0]                            cfg_rdata,

  // Weight table
  output logic [SEARCH_SAMPLES*WEIGHT_WIDTH-1:0] weights,

  // Events and status
  input  logic                                   done_event,
  input  logic                                   fill_error_event,
  input  logic                                   drop_event,
  input  logic [ENTRY_WIDTH-1:0]                 held_count,
  input  logic [1:0]                             slot_busy
);

  localparam int WEIGHT_REGISTERS = SEARCH_SAMPLES * WEIGHT_WIDTH / 32;

  logic [31:0] weight_q [WEIGHT_REGISTERS];
  logic [31:0] done_q;
  logic [31:0] fill_errors_q;
  logic [31:0] dropped_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  // The table is written only by the configuration bus, so it is clocked
  // only in reset and in a write cycle.
  logic weight_clk;

  psa_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (reset || (cfg_valid && cfg_write)),
    .test_mode (test_mode),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (reset) begin
      for (int k = 0; k < WEIGHT_REGISTERS; k++)
        weight_q[k] <= WEIGHT_RESET;
    end else if (cfg_valid && cfg_write) begin
      for (int k = 0; k < WEIGHT_REGISTERS; k++)
        if (cfg_addr == ENG_WEIGHT0 + 8'(k))
          weight_q[k] <= cfg_wdata;
    end
  end

  for (genvar k = 0; k < WEIGHT_REGISTERS; k++) begin : weight
    assign weights[32*k +: 32] = weight_q[k];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q        <= '0;
      fill_errors_q <= '0;
      dropped_q     <= '0;
    end else begin
      if (done_event)
        done_q <= done_q + 1'b1;
      if (fill_error_event)
        fill_errors_q <= fill_errors_q + 1'b1;
      if (drop_event)
        dropped_q <= dropped_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    for (int k = 0; k < WEIGHT_REGISTERS; k++)
      if (cfg_addr == ENG_WEIGHT0 + 8'(k))
        read_value = weight_q[k];

    case (cfg_addr)
      ENG_DONE:        read_value = done_q;
      ENG_FILL_ERRORS: read_value = fill_errors_q;
      ENG_DROPPED:     read_value = dropped_q;
      ENG_STATUS:      read_value = 32'({slot_busy, held_count});
      default:         ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      rdata_q <= '0;
    else if (cfg_valid && !cfg_write)
      rdata_q <= read_value;
  end

  assign cfg_rdata = rdata_q;

endmodule
