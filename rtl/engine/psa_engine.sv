// ============================================================================
// psa_engine.sv : engine partition, coarse and fine grid search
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

  // Fill channel, north edge
  input  logic                       fill_valid,
  input  logic [FILL_WIDTH-1:0]      fill_data,
  input  logic                       fill_last,

  // Search bus and credit
  input  logic                       search_valid,
  input  logic [127:0]               search_data,
  output logic                       search_credit,

  // Basis requests
  output logic                       basis_req_valid,
  output logic [31:0]                basis_req_data,

  // Results
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [127:0]               result_data,

  // Configuration bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

endmodule
