// ============================================================================
// stand_in_frontend.sv : port-level stand-in for psa_frontend
// ============================================================================

module psa_frontend
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [FRONTEND_CHAINS-1:0] scan_in,
  output logic [FRONTEND_CHAINS-1:0] scan_out,

  input  logic                       event_valid,
  output logic                       event_ready,
  input  logic [127:0]               event_data,
  input  logic                       event_last,

  output logic                       trace_valid,
  input  logic                       trace_ready,
  output logic [127:0]               trace_data,

  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

  assign scan_out    = scan_in;
  assign event_ready = 1'b0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The partition's own synchronizer, watched by the testbench
  logic port_reset;
  logic reset;

  psa_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_in_n (1'b1),
    .release_n    (),
    .port_reset   (port_reset),
    .reset        (reset)
  );

  // ==========================================================================
  // Searches
  // ==========================================================================

  // Set by the testbench
  int          searches_wanted = 0;
  int          gap_percent     = 0;

  int          searches_started = 0;
  int          beat_index       = 0;
  logic [15:0] tag              = 16'h0001;

  initial begin
    trace_valid = 1'b0;
    trace_data  = '0;
  end

  // Beat k of a search carries its tag in bits 127:112 and k in bits 7:0
  always @(posedge clk) begin
    logic        hold;
    int          next_beat;
    int          started;
    logic [15:0] next_tag;

    hold      = trace_valid && !trace_ready;
    next_beat = beat_index;
    started   = searches_started;
    next_tag  = tag;

    if (trace_valid && trace_ready) begin
      if (beat_index == SEARCH_BEATS - 1) begin
        next_beat = 0;
        next_tag  = tag + 16'd1;
      end else begin
        next_beat = beat_index + 1;
      end
    end

    if (!hold) begin
      if (((next_beat != 0) || (started < searches_wanted)) && ($urandom_range(99) >= gap_percent)) begin
        if (next_beat == 0)
          started++;
        trace_valid <= 1'b1;
        trace_data  <= {next_tag, 104'd0, 8'(next_beat)};
      end else begin
        trace_valid <= 1'b0;
      end
    end

    beat_index       <= next_beat;
    searches_started <= started;
    tag              <= next_tag;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [31:0] registers [256];
  int          cfg_writes = 0;
  int          cfg_reads  = 0;

  initial begin
    for (int a = 0; a < 256; a++)
      registers[a] = '0;
  end

  always @(posedge clk) begin
    if (cfg_valid) begin
      if (cfg_write) begin
        registers[cfg_addr] <= cfg_wdata;
        cfg_writes++;
      end else begin
        cfg_rdata <= registers[cfg_addr];
        cfg_reads++;
      end
    end
  end

endmodule
