// ============================================================================
// psa_locator.sv : top level, spine, dispatch, requests and register port
// ============================================================================

module psa_locator
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out,

  // Event stream, south edge
  input  logic                       event_valid,
  output logic                       event_ready,
  input  logic [127:0]               event_data,
  input  logic                       event_last,

  // Basis requests, north edge
  output logic                       basis_req_valid,
  input  logic                       basis_req_ready,
  output logic [31:0]                basis_req_data,

  // Fill channels, north edge
  input  logic                       fill0_valid,
  input  logic [FILL_WIDTH-1:0]      fill0_data,
  input  logic                       fill0_last,
  input  logic                       fill1_valid,
  input  logic [FILL_WIDTH-1:0]      fill1_data,
  input  logic                       fill1_last,
  input  logic                       fill2_valid,
  input  logic [FILL_WIDTH-1:0]      fill2_data,
  input  logic                       fill2_last,
  input  logic                       fill3_valid,
  input  logic [FILL_WIDTH-1:0]      fill3_data,
  input  logic                       fill3_last,

  // Results, east edge
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [127:0]               result_data,

  // Register port, east edge
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  output logic                       reg_ack,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata
);

endmodule
