// ============================================================================
// psa_frontend.sv : front-end partition, event queue and trace preparation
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

  // Event stream from the link receiver
  input  logic                       event_valid,
  output logic                       event_ready,
  input  logic [127:0]               event_data,
  input  logic                       event_last,

  // Searches to the dispatcher
  output logic                       trace_valid,
  input  logic                       trace_ready,
  output logic [127:0]               trace_data,

  // Configuration bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

endmodule
