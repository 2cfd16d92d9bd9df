// ============================================================================
// psa_spine_centre.sv : spine stage under the front end
// ============================================================================

module psa_spine_centre
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       reset,
  input  logic                       port_reset,

  // Front-end reset
  input  logic                       root_release_n,
  output logic                       frontend_rst_n,

  // Result chain, west to east
  input  logic                       through_valid,
  output logic                       through_ready,
  input  logic [127:0]               through_data,
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [127:0]               result_data,

  // Configuration bus, east to west
  input  logic                       cfg_in_valid,
  input  logic [CFG_SELECTS-1:0]     cfg_in_select,
  input  logic                       cfg_in_write,
  input  logic [7:0]                 cfg_in_addr,
  input  logic [31:0]                cfg_in_wdata,
  output logic                       cfg_pass_valid,
  output logic [CFG_SELECTS-1:0]     cfg_pass_select,
  output logic                       cfg_pass_write,
  output logic [7:0]                 cfg_pass_addr,
  output logic [31:0]                cfg_pass_wdata,

  // Read data return, west to east
  input  logic [31:0]                return_in,
  output logic [31:0]                return_out,

  // Top status held here
  input  logic [4*ENGINES-1:0]       credits,
  input  logic                       request_sent,

  // Front-end configuration port
  output logic                       frontend_cfg_valid,
  output logic                       frontend_cfg_write,
  output logic [7:0]                 frontend_cfg_addr,
  output logic [31:0]                frontend_cfg_wdata,
  input  logic [31:0]                frontend_cfg_rdata
);

  // ==========================================================================
  // Front-end reset
  // ==========================================================================

  // As at each engine, the front end's rst_n pin comes from a register, so
  // that the pin is a clocked input timed at every level.
  logic frontend_rst_q;

  always_ff @(posedge clk) begin
    frontend_rst_q <= root_release_n;
  end

  psa_test_mux u_frontend_rst_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (frontend_rst_q),
    .value      (frontend_rst_n)
  );

  // ==========================================================================
  // Result relay
  // ==========================================================================

  psa_result_queue u_relay (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .in_valid   (through_valid),
    .in_ready   (through_ready),
    .in_data    (through_data),
    .out_valid  (result_valid),
    .out_ready  (result_ready),
    .out_data   (result_data)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                   cfg_valid_q;
  logic [CFG_SELECTS-1:0] cfg_select_q;
  logic                   cfg_write_q;
  logic [7:0]             cfg_addr_q;
  logic [31:0]            cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q  <= 1'b0;
      cfg_select_q <= '0;
    end else begin
      cfg_valid_q  <= cfg_in_valid;
      cfg_select_q <= cfg_in_select;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_in_write;
    cfg_addr_q  <= cfg_in_addr;
    cfg_wdata_q <= cfg_in_wdata;
  end

  assign frontend_cfg_valid = cfg_select_q[SELECT_FRONTEND];
  assign frontend_cfg_write = cfg_write_q;
  assign frontend_cfg_addr  = cfg_addr_q;
  assign frontend_cfg_wdata = cfg_wdata_q;

  assign cfg_pass_valid  = cfg_valid_q;
  assign cfg_pass_select = cfg_select_q;
  assign cfg_pass_write  = cfg_write_q;
  assign cfg_pass_addr   = cfg_addr_q;
  assign cfg_pass_wdata  = cfg_wdata_q;

  // ==========================================================================
  // TOP_CREDITS and TOP_REQUESTS
  // ==========================================================================

  logic        read_strobe;
  logic        frontend_selected_q;
  logic [31:0] requests_q;
  logic [31:0] status_q;
  logic [31:0] local_rdata_q;
  logic [31:0] return_q;

  assign read_strobe = cfg_valid_q && !cfg_write_q;

  always_ff @(posedge clk) begin
    if (reset)
      requests_q <= '0;
    else if (request_sent)
      requests_q <= requests_q + 32'd1;
  end

  // Read data is held until the next read, as a partition holds its own
  always_ff @(posedge clk) begin
    if (reset) begin
      frontend_selected_q <= 1'b0;
      status_q            <= '0;
    end else if (read_strobe) begin
      frontend_selected_q <= cfg_select_q[SELECT_FRONTEND];
      status_q            <= '0;
      if (cfg_select_q[SELECT_TOP] && (cfg_addr_q == TOP_CREDITS))
        status_q <= 32'(credits);
      if (cfg_select_q[SELECT_TOP] && (cfg_addr_q == TOP_REQUESTS))
        status_q <= requests_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      local_rdata_q <= '0;
      return_q      <= '0;
    end else begin
      local_rdata_q <= (frontend_selected_q ? frontend_cfg_rdata : 32'd0) | status_q;
      return_q      <= return_in | local_rdata_q;
    end
  end

  assign return_out = return_q;

endmodule
