// ============================================================================
// psa_spine_stage.sv : spine pipeline stage under one engine
// ============================================================================

module psa_spine_stage
  import psa_pkg::*;
#(
  parameter int ENGINE = 0
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       release_n,

  // Engine reset
  input  logic                       root_release_n,
  output logic                       engine_rst_n,

  // Search bus, from the dispatcher side
  input  logic                       search_in_valid,
  input  logic                       search_in_pass_valid,
  input  logic [127:0]               search_in_data,
  output logic                       search_pass_valid,
  output logic [127:0]               search_pass_data,

  // Credits, towards the dispatcher
  input  logic                       credit_pass_in,
  output logic                       credit_out,
  output logic                       credit_pass_out,

  // Basis request, towards the request registers
  output logic                       request_valid,
  output logic [31:0]                request_data,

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

  // Engine ports
  output logic                       engine_search_valid,
  output logic [127:0]               engine_search_data,
  input  logic                       engine_search_credit,
  input  logic                       engine_req_valid,
  input  logic [31:0]                engine_req_data,
  input  logic                       engine_result_valid,
  output logic                       engine_result_ready,
  input  logic [127:0]               engine_result_data,
  output logic                       engine_cfg_valid,
  output logic                       engine_cfg_write,
  output logic [7:0]                 engine_cfg_addr,
  output logic [31:0]                engine_cfg_wdata,
  input  logic [31:0]                engine_cfg_rdata
);

  // Engines 0 and 3 sit at the ends of their search buses
  localparam bit OUTER     = (ENGINE == 0) || (ENGINE == ENGINES - 1);
  localparam bit WEST_END  = (ENGINE == 0);
  localparam int SELECT    = SELECT_ENGINE0 + ENGINE;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // The release is taken from the core synchronizer and the plain stages
  // are repeated here, so no reset crosses the strip through logic.
  logic reset;
  logic port_reset;

  psa_reset_sync #(
    .LOCAL (1'b1)
  ) u_reset_local (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_in_n (release_n),
    .release_n    (),
    .port_reset   (port_reset),
    .reset        (reset)
  );

  // ==========================================================================
  // Engine reset
  // ==========================================================================

  // The engine's rst_n pin is driven from a register beside its south pins,
  // so that the pin is a clocked input, timed at every level, and the engine
  // takes the root release at the same edge as the top's core logic.
  logic engine_rst_q;

  always_ff @(posedge clk) begin
    engine_rst_q <= root_release_n;
  end

  psa_test_mux u_engine_rst_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (engine_rst_q),
    .value      (engine_rst_n)
  );

  // ==========================================================================
  // Search bus
  // ==========================================================================

  logic         search_valid_q;
  logic [127:0] search_data_q;

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      search_valid_q <= 1'b0;
    else
      search_valid_q <= search_in_valid;
  end

  always_ff @(posedge clk) begin
    search_data_q <= search_in_data;
  end

  assign engine_search_valid = search_valid_q;
  assign engine_search_data  = search_data_q;
  assign search_pass_data    = search_data_q;

  if (OUTER) begin : g_search_end
    assign search_pass_valid = 1'b0;
  end else begin : g_search_pass
    logic pass_valid_q;

    always_ff @(posedge clk) begin
      if (reset)
        pass_valid_q <= 1'b0;
      else
        pass_valid_q <= search_in_pass_valid;
    end

    assign search_pass_valid = pass_valid_q;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset)
      credit_q <= 1'b0;
    else
      credit_q <= engine_search_credit;
  end

  assign credit_out = credit_q;

  if (OUTER) begin : g_credit_end
    assign credit_pass_out = 1'b0;
  end else begin : g_credit_pass
    logic credit_pass_q;

    always_ff @(posedge clk) begin
      if (reset)
        credit_pass_q <= 1'b0;
      else
        credit_pass_q <= credit_pass_in;
    end

    assign credit_pass_out = credit_pass_q;
  end

  // ==========================================================================
  // Basis request
  // ==========================================================================

  logic        request_valid_q;
  logic [31:0] request_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid_q <= 1'b0;
    else
      request_valid_q <= engine_req_valid;
  end

  always_ff @(posedge clk) begin
    request_data_q <= engine_req_data;
  end

  assign request_valid = request_valid_q;
  assign request_data  = request_data_q;

  // ==========================================================================
  // Results
  // ==========================================================================

  logic         local_ready;
  logic         local_valid;
  logic         local_pop;
  logic [127:0] local_data;
  logic [127:0] stamped_data;

  // Engine number
  always_comb begin
    stamped_data = engine_result_data;
    stamped_data[RES_ENGINE_LSB +: 2] = 2'(ENGINE);
  end

  psa_result_queue u_local (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .in_valid   (engine_result_valid),
    .in_ready   (local_ready),
    .in_data    (stamped_data),
    .out_valid  (local_valid),
    .out_ready  (local_pop),
    .out_data   (local_data)
  );

  assign engine_result_ready = local_ready;

  if (WEST_END) begin : g_result_end
    assign through_ready = 1'b0;
    assign local_pop     = result_ready;
    assign result_valid  = local_valid;
    assign result_data   = local_data;
  end else begin : g_result_merge
    logic         passing_valid;
    logic         passing_pop;
    logic [127:0] passing_data;
    logic         out_valid_q;
    logic [127:0] out_data_q;
    logic         last_local_q;
    logic         load;
    logic         take_local;
    logic         take_passing;

    psa_result_queue u_through (
      .clk        (clk),
      .reset      (reset),
      .port_reset (port_reset),
      .in_valid   (through_valid),
      .in_ready   (through_ready),
      .in_data    (through_data),
      .out_valid  (passing_valid),
      .out_ready  (passing_pop),
      .out_data   (passing_data)
    );

    // Round robin when both wait
    assign load         = !out_valid_q || result_ready;
    assign take_local   = local_valid && (!passing_valid || !last_local_q);
    assign take_passing = passing_valid && !take_local;
    assign local_pop    = load && take_local;
    assign passing_pop  = load && take_passing;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid_q  <= 1'b0;
        last_local_q <= 1'b0;
      end else if (load) begin
        out_valid_q  <= take_local || take_passing;
        if (take_local || take_passing)
          last_local_q <= take_local;
      end
    end

    always_ff @(posedge clk) begin
      if (load)
        out_data_q <= take_local ? local_data : passing_data;
    end

    assign result_valid = out_valid_q;
    assign result_data  = out_data_q;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                   cfg_valid_q;
  logic [CFG_SELECTS-1:0] cfg_select_q;
  logic                   cfg_write_q;
  logic [7:0]             cfg_addr_q;
  logic [31:0]            cfg_wdata_q;
  logic                   read_selected_q;
  logic [31:0]            local_rdata_q;
  logic [31:0]            return_q;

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

  assign engine_cfg_valid = cfg_select_q[SELECT];
  assign engine_cfg_write = cfg_write_q;
  assign engine_cfg_addr  = cfg_addr_q;
  assign engine_cfg_wdata = cfg_wdata_q;

  assign cfg_pass_valid  = cfg_valid_q;
  assign cfg_pass_select = cfg_select_q;
  assign cfg_pass_write  = cfg_write_q;
  assign cfg_pass_addr   = cfg_addr_q;
  assign cfg_pass_wdata  = cfg_wdata_q;

  // The engine holds its read data until its next read, so every read on the
  // bus decides whether this stage adds the engine's data to the return.
  always_ff @(posedge clk) begin
    if (reset)
      read_selected_q <= 1'b0;
    else if (cfg_valid_q && !cfg_write_q)
      read_selected_q <= cfg_select_q[SELECT];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      local_rdata_q <= '0;
      return_q      <= '0;
    end else begin
      local_rdata_q <= read_selected_q ? engine_cfg_rdata : '0;
      return_q      <= return_in | local_rdata_q;
    end
  end

  assign return_out = return_q;

endmodule
