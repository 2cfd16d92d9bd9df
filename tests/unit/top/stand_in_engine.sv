// ============================================================================
// stand_in_engine.sv : port-level stand-in for psa_engine
// ============================================================================

module psa_engine
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ENGINE_CHAINS-1:0]   scan_in,
  output logic [ENGINE_CHAINS-1:0]   scan_out,

  input  logic                       fill_valid,
  input  logic [FILL_WIDTH-1:0]      fill_data,
  input  logic                       fill_last,

  input  logic                       search_valid,
  input  logic [127:0]               search_data,
  output logic                       search_credit,

  output logic                       basis_req_valid,
  output logic [31:0]                basis_req_data,

  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [127:0]               result_data,

  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

  // The testbench drives the fields marked "set by the testbench" at the
  // falling edge of clk, through hierarchical references.

  assign scan_out = scan_in;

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

  int           beat_index       = 0;
  int           searches_seen    = 0;
  int           beat_errors      = 0;
  logic [15:0]  current_tag      = '0;
  logic [15:0]  tags_seen [$];

  // Beat k of a search carries its tag in bits 127:112 and k in bits 7:0
  always @(posedge clk) begin
    if (search_valid) begin
      if (beat_index == 0) begin
        current_tag = search_data[127:112];
        tags_seen.push_back(search_data[127:112]);
        searches_seen++;
      end else if ((search_data[127:112] != current_tag) || (search_data[7:0] != 8'(beat_index))) begin
        beat_errors++;
      end
      beat_index = (beat_index == SEARCH_BEATS - 1) ? 0 : beat_index + 1;
    end
  end

  // Credit pulse, set by the testbench
  logic credit_fire = 1'b0;

  always @(posedge clk) begin
    search_credit <= credit_fire;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Set by the testbench
  logic        last_coarse_sum = 1'b0;
  logic [31:0] fine_request    = '0;
  logic        coarse_fire     = 1'b0;
  logic [31:0] coarse_request  = '0;

  // Accumulator input, accumulator and minimum register, then the port
  logic [3:1]  fine_stage      = '0;
  logic        coarse_pending  = 1'b0;
  logic [31:0] coarse_held     = '0;

  always @(posedge clk) begin
    fine_stage <= {fine_stage[2:1], last_coarse_sum};

    if (fine_stage[3]) begin
      basis_req_valid <= 1'b1;
      basis_req_data  <= fine_request;
    end else if (coarse_pending) begin
      basis_req_valid <= 1'b1;
      basis_req_data  <= coarse_held;
    end else begin
      basis_req_valid <= 1'b0;
      basis_req_data  <= '0;
    end

    if (coarse_fire) begin
      coarse_pending <= 1'b1;
      coarse_held    <= coarse_request;
    end else if (!fine_stage[3]) begin
      coarse_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Set by the testbench
  logic         result_fire  = 1'b0;
  logic [127:0] result_value = '0;

  logic [127:0] result_store [64];
  int           result_head  = 0;
  int           result_tail  = 0;
  int           results_sent = 0;

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      result_head  <= result_head + 1;
      results_sent <= results_sent + 1;
    end
    if (result_fire) begin
      result_store[result_tail % 64] <= result_value;
      result_tail <= result_tail + 1;
    end
  end

  assign result_valid = (result_head != result_tail);
  assign result_data  = result_store[result_head % 64];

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
