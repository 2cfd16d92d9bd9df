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

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Root synchronizer, shared by every unit
  logic [2:0] root_sync_n;
  logic       root_release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_sync_n <= 3'b000;
    else
      root_sync_n <= {root_sync_n[1:0], 1'b1};
  end

  assign root_release_n = root_sync_n[2];

  // The top's core logic is a unit like each partition. Its synchronizer
  // takes the root release through a register of its own, as the engines
  // and the front end do, so every unit leaves reset at the same edge.
  logic core_rst_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_q <= root_release_n;
  end

  psa_test_mux u_core_rst_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (core_rst_q),
    .value      (core_rst_n)
  );

  // Core synchronizer
  logic reset;
  logic port_reset;
  logic release_n;

  psa_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .release_in_n (1'b1),
    .release_n    (release_n),
    .port_reset   (port_reset),
    .reset        (reset)
  );

  // ==========================================================================
  // Nets between partitions and spine
  // ==========================================================================

  // Engine scan chains behind their pipeline stages
  logic [15:0]              engine_scan_in;
  logic [15:0]              engine_scan_out;

  // Partition resets
  logic                     engine_rst_n         [ENGINES];
  logic                     frontend_rst_n;

  // Engine ports
  logic                     engine_search_valid  [ENGINES];
  logic [127:0]             engine_search_data   [ENGINES];
  logic                     engine_search_credit [ENGINES];
  logic                     engine_req_valid     [ENGINES];
  logic [31:0]              engine_req_data      [ENGINES];
  logic                     engine_result_valid  [ENGINES];
  logic                     engine_result_ready  [ENGINES];
  logic [127:0]             engine_result_data   [ENGINES];
  logic                     engine_cfg_valid     [ENGINES];
  logic                     engine_cfg_write     [ENGINES];
  logic [7:0]               engine_cfg_addr      [ENGINES];
  logic [31:0]              engine_cfg_wdata     [ENGINES];
  logic [31:0]              engine_cfg_rdata     [ENGINES];

  // Front-end ports
  logic                     trace_valid;
  logic                     trace_ready;
  logic [127:0]             trace_data;
  logic                     frontend_cfg_valid;
  logic                     frontend_cfg_write;
  logic [7:0]               frontend_cfg_addr;
  logic [31:0]              frontend_cfg_wdata;
  logic [31:0]              frontend_cfg_rdata;

  // Search buses
  logic [ENGINES-1:0]       dispatch_valid;
  logic [127:0]             west_data;
  logic [127:0]             east_data;
  logic                     west_pass_valid;
  logic [127:0]             west_pass_data;
  logic                     east_pass_valid;
  logic [127:0]             east_pass_data;

  // Credits
  logic [ENGINES-1:0]       credit;
  logic                     credit_outer_west;
  logic                     credit_outer_east;
  logic [4*ENGINES-1:0]     credits;

  // Requests
  logic [ENGINES-1:0]       request_valid;
  logic [ENGINES-1:0][31:0] request_data;
  logic                     request_sent;

  // Result chain, link k leaves stage k counted from the west
  logic                     link_valid [6];
  logic                     link_ready [6];
  logic [127:0]             link_data  [6];
  logic                     result_sent;

  // Configuration chain, hop k leaves stage k counted from the east
  logic                     hop_valid  [5];
  logic [CFG_SELECTS-1:0]   hop_select [5];
  logic                     hop_write  [5];
  logic [7:0]               hop_addr   [5];
  logic [31:0]              hop_wdata  [5];

  // Read data return, link k leaves stage k counted from the west
  logic [31:0]              return_link [5];

  // ==========================================================================
  // Partitions
  // ==========================================================================

  psa_engine u_engine0 (
    .clk             (clk),
    .rst_n           (engine_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (engine_scan_in[3:0]),
    .scan_out        (engine_scan_out[3:0]),
    .fill_valid      (fill0_valid),
    .fill_data       (fill0_data),
    .fill_last       (fill0_last),
    .search_valid    (engine_search_valid[0]),
    .search_data     (engine_search_data[0]),
    .search_credit   (engine_search_credit[0]),
    .basis_req_valid (engine_req_valid[0]),
    .basis_req_data  (engine_req_data[0]),
    .result_valid    (engine_result_valid[0]),
    .result_ready    (engine_result_ready[0]),
    .result_data     (engine_result_data[0]),
    .cfg_valid       (engine_cfg_valid[0]),
    .cfg_write       (engine_cfg_write[0]),
    .cfg_addr        (engine_cfg_addr[0]),
    .cfg_wdata       (engine_cfg_wdata[0]),
    .cfg_rdata       (engine_cfg_rdata[0])
  );

  psa_engine u_engine1 (
    .clk             (clk),
    .rst_n           (engine_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (engine_scan_in[7:4]),
    .scan_out        (engine_scan_out[7:4]),
    .fill_valid      (fill1_valid),
    .fill_data       (fill1_data),
    .fill_last       (fill1_last),
    .search_valid    (engine_search_valid[1]),
    .search_data     (engine_search_data[1]),
    .search_credit   (engine_search_credit[1]),
    .basis_req_valid (engine_req_valid[1]),
    .basis_req_data  (engine_req_data[1]),
    .result_valid    (engine_result_valid[1]),
    .result_ready    (engine_result_ready[1]),
    .result_data     (engine_result_data[1]),
    .cfg_valid       (engine_cfg_valid[1]),
    .cfg_write       (engine_cfg_write[1]),
    .cfg_addr        (engine_cfg_addr[1]),
    .cfg_wdata       (engine_cfg_wdata[1]),
    .cfg_rdata       (engine_cfg_rdata[1])
  );

  psa_frontend u_frontend (
    .clk             (clk),
    .rst_n           (frontend_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[17:16]),
    .scan_out        (scan_out[17:16]),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .event_last      (event_last),
    .trace_valid     (trace_valid),
    .trace_ready     (trace_ready),
    .trace_data      (trace_data),
    .cfg_valid       (frontend_cfg_valid),
    .cfg_write       (frontend_cfg_write),
    .cfg_addr        (frontend_cfg_addr),
    .cfg_wdata       (frontend_cfg_wdata),
    .cfg_rdata       (frontend_cfg_rdata)
  );

  psa_engine u_engine2 (
    .clk             (clk),
    .rst_n           (engine_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (engine_scan_in[11:8]),
    .scan_out        (engine_scan_out[11:8]),
    .fill_valid      (fill2_valid),
    .fill_data       (fill2_data),
    .fill_last       (fill2_last),
    .search_valid    (engine_search_valid[2]),
    .search_data     (engine_search_data[2]),
    .search_credit   (engine_search_credit[2]),
    .basis_req_valid (engine_req_valid[2]),
    .basis_req_data  (engine_req_data[2]),
    .result_valid    (engine_result_valid[2]),
    .result_ready    (engine_result_ready[2]),
    .result_data     (engine_result_data[2]),
    .cfg_valid       (engine_cfg_valid[2]),
    .cfg_write       (engine_cfg_write[2]),
    .cfg_addr        (engine_cfg_addr[2]),
    .cfg_wdata       (engine_cfg_wdata[2]),
    .cfg_rdata       (engine_cfg_rdata[2])
  );

  psa_engine u_engine3 (
    .clk             (clk),
    .rst_n           (engine_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (engine_scan_in[15:12]),
    .scan_out        (engine_scan_out[15:12]),
    .fill_valid      (fill3_valid),
    .fill_data       (fill3_data),
    .fill_last       (fill3_last),
    .search_valid    (engine_search_valid[3]),
    .search_data     (engine_search_data[3]),
    .search_credit   (engine_search_credit[3]),
    .basis_req_valid (engine_req_valid[3]),
    .basis_req_data  (engine_req_data[3]),
    .result_valid    (engine_result_valid[3]),
    .result_ready    (engine_result_ready[3]),
    .result_data     (engine_result_data[3]),
    .cfg_valid       (engine_cfg_valid[3]),
    .cfg_write       (engine_cfg_write[3]),
    .cfg_addr        (engine_cfg_addr[3]),
    .cfg_wdata       (engine_cfg_wdata[3]),
    .cfg_rdata       (engine_cfg_rdata[3])
  );

  // The top's own chains are stitched by the flow after synthesis
  assign scan_out[20:18] = 3'b000;

  // The engine chains run up to half the strip from the scan pins, so each
  // passes a plain stage beside the pins on its way in and on its way out.
  psa_scan_stage #(
    .WIDTH (16)
  ) u_scan_in_stage (
    .clk      (clk),
    .scan_in  (scan_in[15:0]),
    .scan_out (engine_scan_in)
  );

  psa_scan_stage #(
    .WIDTH (16)
  ) u_scan_out_stage (
    .clk      (clk),
    .scan_in  (engine_scan_out),
    .scan_out (scan_out[15:0])
  );

  // ==========================================================================
  // Spine, west to east
  // ==========================================================================

  psa_spine_stage #(
    .ENGINE (0)
  ) u_spine0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .release_n            (release_n),
    .root_release_n       (root_release_n),
    .engine_rst_n         (engine_rst_n[0]),
    .search_in_valid      (west_pass_valid),
    .search_in_pass_valid (1'b0),
    .search_in_data       (west_pass_data),
    .search_pass_valid    (),
    .search_pass_data     (),
    .credit_pass_in       (1'b0),
    .credit_out           (credit_outer_west),
    .credit_pass_out      (),
    .request_valid        (request_valid[0]),
    .request_data         (request_data[0]),
    .through_valid        (1'b0),
    .through_ready        (),
    .through_data         ('0),
    .result_valid         (link_valid[0]),
    .result_ready         (link_ready[0]),
    .result_data          (link_data[0]),
    .cfg_in_valid         (hop_valid[4]),
    .cfg_in_select        (hop_select[4]),
    .cfg_in_write         (hop_write[4]),
    .cfg_in_addr          (hop_addr[4]),
    .cfg_in_wdata         (hop_wdata[4]),
    .cfg_pass_valid       (),
    .cfg_pass_select      (),
    .cfg_pass_write       (),
    .cfg_pass_addr        (),
    .cfg_pass_wdata       (),
    .return_in            (32'd0),
    .return_out           (return_link[0]),
    .engine_search_valid  (engine_search_valid[0]),
    .engine_search_data   (engine_search_data[0]),
    .engine_search_credit (engine_search_credit[0]),
    .engine_req_valid     (engine_req_valid[0]),
    .engine_req_data      (engine_req_data[0]),
    .engine_result_valid  (engine_result_valid[0]),
    .engine_result_ready  (engine_result_ready[0]),
    .engine_result_data   (engine_result_data[0]),
    .engine_cfg_valid     (engine_cfg_valid[0]),
    .engine_cfg_write     (engine_cfg_write[0]),
    .engine_cfg_addr      (engine_cfg_addr[0]),
    .engine_cfg_wdata     (engine_cfg_wdata[0]),
    .engine_cfg_rdata     (engine_cfg_rdata[0])
  );

  psa_spine_stage #(
    .ENGINE (1)
  ) u_spine1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .release_n            (release_n),
    .root_release_n       (root_release_n),
    .engine_rst_n         (engine_rst_n[1]),
    .search_in_valid      (dispatch_valid[1]),
    .search_in_pass_valid (dispatch_valid[0]),
    .search_in_data       (west_data),
    .search_pass_valid    (west_pass_valid),
    .search_pass_data     (west_pass_data),
    .credit_pass_in       (credit_outer_west),
    .credit_out           (credit[1]),
    .credit_pass_out      (credit[0]),
    .request_valid        (request_valid[1]),
    .request_data         (request_data[1]),
    .through_valid        (link_valid[0]),
    .through_ready        (link_ready[0]),
    .through_data         (link_data[0]),
    .result_valid         (link_valid[1]),
    .result_ready         (link_ready[1]),
    .result_data          (link_data[1]),
    .cfg_in_valid         (hop_valid[3]),
    .cfg_in_select        (hop_select[3]),
    .cfg_in_write         (hop_write[3]),
    .cfg_in_addr          (hop_addr[3]),
    .cfg_in_wdata         (hop_wdata[3]),
    .cfg_pass_valid       (hop_valid[4]),
    .cfg_pass_select      (hop_select[4]),
    .cfg_pass_write       (hop_write[4]),
    .cfg_pass_addr        (hop_addr[4]),
    .cfg_pass_wdata       (hop_wdata[4]),
    .return_in            (return_link[0]),
    .return_out           (return_link[1]),
    .engine_search_valid  (engine_search_valid[1]),
    .engine_search_data   (engine_search_data[1]),
    .engine_search_credit (engine_search_credit[1]),
    .engine_req_valid     (engine_req_valid[1]),
    .engine_req_data      (engine_req_data[1]),
    .engine_result_valid  (engine_result_valid[1]),
    .engine_result_ready  (engine_result_ready[1]),
    .engine_result_data   (engine_result_data[1]),
    .engine_cfg_valid     (engine_cfg_valid[1]),
    .engine_cfg_write     (engine_cfg_write[1]),
    .engine_cfg_addr      (engine_cfg_addr[1]),
    .engine_cfg_wdata     (engine_cfg_wdata[1]),
    .engine_cfg_rdata     (engine_cfg_rdata[1])
  );

  // Under the front end
  psa_dispatch u_dispatch (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .trace_valid  (trace_valid),
    .trace_ready  (trace_ready),
    .trace_data   (trace_data),
    .search_valid (dispatch_valid),
    .west_data    (west_data),
    .east_data    (east_data),
    .credit       (credit),
    .credits      (credits)
  );

  psa_request_arbiter u_requests (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .request_valid   (request_valid),
    .request_data    (request_data),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (basis_req_ready),
    .basis_req_data  (basis_req_data),
    .request_sent    (request_sent)
  );

  psa_spine_centre u_spine_centre (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .root_release_n     (root_release_n),
    .frontend_rst_n     (frontend_rst_n),
    .reset              (reset),
    .port_reset         (port_reset),
    .through_valid      (link_valid[1]),
    .through_ready      (link_ready[1]),
    .through_data       (link_data[1]),
    .result_valid       (link_valid[2]),
    .result_ready       (link_ready[2]),
    .result_data        (link_data[2]),
    .cfg_in_valid       (hop_valid[2]),
    .cfg_in_select      (hop_select[2]),
    .cfg_in_write       (hop_write[2]),
    .cfg_in_addr        (hop_addr[2]),
    .cfg_in_wdata       (hop_wdata[2]),
    .cfg_pass_valid     (hop_valid[3]),
    .cfg_pass_select    (hop_select[3]),
    .cfg_pass_write     (hop_write[3]),
    .cfg_pass_addr      (hop_addr[3]),
    .cfg_pass_wdata     (hop_wdata[3]),
    .return_in          (return_link[1]),
    .return_out         (return_link[2]),
    .credits            (credits),
    .request_sent       (request_sent),
    .frontend_cfg_valid (frontend_cfg_valid),
    .frontend_cfg_write (frontend_cfg_write),
    .frontend_cfg_addr  (frontend_cfg_addr),
    .frontend_cfg_wdata (frontend_cfg_wdata),
    .frontend_cfg_rdata (frontend_cfg_rdata)
  );

  psa_spine_stage #(
    .ENGINE (2)
  ) u_spine2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .release_n            (release_n),
    .root_release_n       (root_release_n),
    .engine_rst_n         (engine_rst_n[2]),
    .search_in_valid      (dispatch_valid[2]),
    .search_in_pass_valid (dispatch_valid[3]),
    .search_in_data       (east_data),
    .search_pass_valid    (east_pass_valid),
    .search_pass_data     (east_pass_data),
    .credit_pass_in       (credit_outer_east),
    .credit_out           (credit[2]),
    .credit_pass_out      (credit[3]),
    .request_valid        (request_valid[2]),
    .request_data         (request_data[2]),
    .through_valid        (link_valid[2]),
    .through_ready        (link_ready[2]),
    .through_data         (link_data[2]),
    .result_valid         (link_valid[3]),
    .result_ready         (link_ready[3]),
    .result_data          (link_data[3]),
    .cfg_in_valid         (hop_valid[1]),
    .cfg_in_select        (hop_select[1]),
    .cfg_in_write         (hop_write[1]),
    .cfg_in_addr          (hop_addr[1]),
    .cfg_in_wdata         (hop_wdata[1]),
    .cfg_pass_valid       (hop_valid[2]),
    .cfg_pass_select      (hop_select[2]),
    .cfg_pass_write       (hop_write[2]),
    .cfg_pass_addr        (hop_addr[2]),
    .cfg_pass_wdata       (hop_wdata[2]),
    .return_in            (return_link[2]),
    .return_out           (return_link[3]),
    .engine_search_valid  (engine_search_valid[2]),
    .engine_search_data   (engine_search_data[2]),
    .engine_search_credit (engine_search_credit[2]),
    .engine_req_valid     (engine_req_valid[2]),
    .engine_req_data      (engine_req_data[2]),
    .engine_result_valid  (engine_result_valid[2]),
    .engine_result_ready  (engine_result_ready[2]),
    .engine_result_data   (engine_result_data[2]),
    .engine_cfg_valid     (engine_cfg_valid[2]),
    .engine_cfg_write     (engine_cfg_write[2]),
    .engine_cfg_addr      (engine_cfg_addr[2]),
    .engine_cfg_wdata     (engine_cfg_wdata[2]),
    .engine_cfg_rdata     (engine_cfg_rdata[2])
  );

  psa_spine_stage #(
    .ENGINE (3)
  ) u_spine3 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .release_n            (release_n),
    .root_release_n       (root_release_n),
    .engine_rst_n         (engine_rst_n[3]),
    .search_in_valid      (east_pass_valid),
    .search_in_pass_valid (1'b0),
    .search_in_data       (east_pass_data),
    .search_pass_valid    (),
    .search_pass_data     (),
    .credit_pass_in       (1'b0),
    .credit_out           (credit_outer_east),
    .credit_pass_out      (),
    .request_valid        (request_valid[3]),
    .request_data         (request_data[3]),
    .through_valid        (link_valid[3]),
    .through_ready        (link_ready[3]),
    .through_data         (link_data[3]),
    .result_valid         (link_valid[4]),
    .result_ready         (link_ready[4]),
    .result_data          (link_data[4]),
    .cfg_in_valid         (hop_valid[0]),
    .cfg_in_select        (hop_select[0]),
    .cfg_in_write         (hop_write[0]),
    .cfg_in_addr          (hop_addr[0]),
    .cfg_in_wdata         (hop_wdata[0]),
    .cfg_pass_valid       (hop_valid[1]),
    .cfg_pass_select      (hop_select[1]),
    .cfg_pass_write       (hop_write[1]),
    .cfg_pass_addr        (hop_addr[1]),
    .cfg_pass_wdata       (hop_wdata[1]),
    .return_in            (return_link[3]),
    .return_out           (return_link[4]),
    .engine_search_valid  (engine_search_valid[3]),
    .engine_search_data   (engine_search_data[3]),
    .engine_search_credit (engine_search_credit[3]),
    .engine_req_valid     (engine_req_valid[3]),
    .engine_req_data      (engine_req_data[3]),
    .engine_result_valid  (engine_result_valid[3]),
    .engine_result_ready  (engine_result_ready[3]),
    .engine_result_data   (engine_result_data[3]),
    .engine_cfg_valid     (engine_cfg_valid[3]),
    .engine_cfg_write     (engine_cfg_write[3]),
    .engine_cfg_addr      (engine_cfg_addr[3]),
    .engine_cfg_wdata     (engine_cfg_wdata[3]),
    .engine_cfg_rdata     (engine_cfg_rdata[3])
  );

  // ==========================================================================
  // East column
  // ==========================================================================

  psa_result_queue u_result_output (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .in_valid   (link_valid[4]),
    .in_ready   (link_ready[4]),
    .in_data    (link_data[4]),
    .out_valid  (link_valid[5]),
    .out_ready  (result_ready),
    .out_data   (link_data[5])
  );

  assign result_valid = link_valid[5];
  assign result_data  = link_data[5];
  assign result_sent  = result_valid && result_ready;

  psa_register_port u_register_port (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cfg_valid   (hop_valid[0]),
    .cfg_select  (hop_select[0]),
    .cfg_write   (hop_write[0]),
    .cfg_addr    (hop_addr[0]),
    .cfg_wdata   (hop_wdata[0]),
    .return_in   (return_link[4]),
    .result_sent (result_sent)
  );

endmodule
