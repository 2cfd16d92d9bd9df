// ============================================================================
// psa_fourstate_tb.sv : unknown outputs in and after a minimum reset
// ============================================================================

module psa_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psa_pkg::*;

  localparam real CLK_PERIOD     = 0.714;
  localparam real REG_PERIOD     = 10.0;
  localparam real REG_PHASE      = 3.1;
  localparam int  CORE_RESET_MIN = 128;
  localparam int  REG_RESET_MIN  = 8;
  localparam int  WATCH_CYCLES   = FILL_QUIET_CYCLES + 1000;

  // Edges from an unknown start
  localparam int  CORE_DEFINED_EDGE  = 5;
  localparam int  ACK_DEFINED_EDGE   = 3;
  localparam int  RDATA_DEFINED_EDGE = 4;

  // Edges after each reset input rises at which the internal reset is removed
  localparam int  CORE_RELEASE_EDGE  = 9;
  localparam int  REG_RELEASE_EDGE   = 5;

  // ==========================================================================
  // Design, idle inputs
  // ==========================================================================

  // Both resets are low from the start. A declaration value makes no
  // falling edge at time 0, so the asynchronous stages are first cleared by
  // a clock edge, as the counts above assume.
  logic                  clk;
  logic                  rst_n     = 1'b0;
  logic                  reg_clk;
  logic                  reg_rst_n = 1'b0;

  logic                  event_ready;
  logic                  basis_req_valid;
  logic [31:0]           basis_req_data;
  logic                  result_valid;
  logic [127:0]          result_data;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;

  psa_locator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .event_valid     (1'b0),
    .event_ready     (event_ready),
    .event_data      ('0),
    .event_last      (1'b0),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (1'b1),
    .basis_req_data  (basis_req_data),
    .fill0_valid     (1'b0),
    .fill0_data      ('0),
    .fill0_last      (1'b0),
    .fill1_valid     (1'b0),
    .fill1_data      ('0),
    .fill1_last      (1'b0),
    .fill2_valid     (1'b0),
    .fill2_data      ('0),
    .fill2_last      (1'b0),
    .fill3_valid     (1'b0),
    .fill3_data      ('0),
    .fill3_last      (1'b0),
    .result_valid    (result_valid),
    .result_ready    (1'b1),
    .result_data     (result_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (16'h0),
    .reg_wdata       (32'h0),
    .reg_rdata       (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  bit core_released;
  bit register_released;

  initial begin
    core_released = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    register_released = 1'b0;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n         = 1'b1;
    register_released = 1'b1;
  end

  // ==========================================================================
  // Outputs in reset from an unknown start
  // ==========================================================================

  // Each value is sampled at the falling edge after the rising edge that
  // produced it, from the given edge until the internal reset is removed.
  int clk_edges;
  int clk_rise_edges;
  int reg_edges;
  int reg_rise_edges;
  int core_reset_samples;
  int core_reset_faults;
  int ack_reset_samples;
  int ack_reset_faults;
  int rdata_reset_samples;
  int rdata_reset_faults;

  initial begin
    clk_edges           = 0;
    clk_rise_edges      = 0;
    reg_edges           = 0;
    reg_rise_edges      = 0;
    core_reset_samples  = 0;
    core_reset_faults   = 0;
    ack_reset_samples   = 0;
    ack_reset_faults    = 0;
    rdata_reset_samples = 0;
    rdata_reset_faults  = 0;
  end

  always @(posedge clk) begin
    clk_edges++;
    if (core_released)
      clk_rise_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (register_released)
      reg_rise_edges++;
  end

  always @(negedge clk) begin
    if (clk_edges >= CORE_DEFINED_EDGE && clk_rise_edges <= CORE_RELEASE_EDGE) begin
      core_reset_samples++;
      if (event_ready !== 1'b0 || basis_req_valid !== 1'b0 || result_valid !== 1'b0) begin
        if (core_reset_faults == 0)
          $display("ERROR %0t: after clk edge %0d in reset, event_ready %b, basis_req_valid %b, result_valid %b",
                   $realtime, clk_edges, event_ready, basis_req_valid, result_valid);
        core_reset_faults++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= ACK_DEFINED_EDGE && reg_rise_edges <= REG_RELEASE_EDGE) begin
      ack_reset_samples++;
      if (reg_ack !== 1'b0) begin
        if (ack_reset_faults == 0)
          $display("ERROR %0t: after reg_clk edge %0d in reset, reg_ack %b", $realtime, reg_edges, reg_ack);
        ack_reset_faults++;
      end
    end
    if (reg_edges >= RDATA_DEFINED_EDGE && reg_rise_edges <= REG_RELEASE_EDGE) begin
      rdata_reset_samples++;
      if (reg_rdata !== 32'h0) begin
        if (rdata_reset_faults == 0)
          $display("ERROR %0t: after reg_clk edge %0d in reset, reg_rdata %h", $realtime, reg_edges, reg_rdata);
        rdata_reset_faults++;
      end
    end
  end

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  // Every output of the top, then the handshakes that cross each partition
  // boundary, which are ports of their own levels.
  localparam int TOP_OUTPUTS     = 8;
  localparam int ENGINE_SIGNALS  = 6;
  localparam int WATCHED         = TOP_OUTPUTS + ENGINES * ENGINE_SIGNALS + 3;

  logic [127:0] watched [WATCHED];
  string        names   [WATCHED];
  string        kinds   [WATCHED];

  assign watched[0] = event_ready;
  assign watched[1] = basis_req_valid;
  assign watched[2] = result_valid;
  assign watched[3] = reg_ack;
  assign watched[4] = basis_req_data;
  assign watched[5] = result_data;
  assign watched[6] = reg_rdata;
  assign watched[7] = scan_out;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int BASE = TOP_OUTPUTS + ENGINE_SIGNALS * e;

    assign watched[BASE + 0] = dut.engine_search_valid[e];
    assign watched[BASE + 1] = dut.engine_search_credit[e];
    assign watched[BASE + 2] = dut.engine_req_valid[e];
    assign watched[BASE + 3] = dut.engine_result_valid[e];
    assign watched[BASE + 4] = dut.engine_result_ready[e];
    assign watched[BASE + 5] = dut.engine_cfg_valid[e];
  end

  assign watched[WATCHED - 3] = dut.trace_valid;
  assign watched[WATCHED - 2] = dut.trace_ready;
  assign watched[WATCHED - 1] = dut.frontend_cfg_valid;

  string top_ports    [TOP_OUTPUTS]    = '{"event_ready", "basis_req_valid", "result_valid",
                                           "reg_ack", "basis_req_data", "result_data",
                                           "reg_rdata", "scan_out"};
  string engine_ports [ENGINE_SIGNALS] = '{"search_valid", "search_credit", "basis_req_valid",
                                           "result_valid", "result_ready", "cfg_valid"};

  initial begin
    for (int k = 0; k < TOP_OUTPUTS; k++) begin
      names[k] = top_ports[k];
      kinds[k] = k < 4 ? "control" : "data";
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < ENGINE_SIGNALS; k++) begin
        names[TOP_OUTPUTS + ENGINE_SIGNALS * e + k] = $sformatf("u_engine%0d.%s", e, engine_ports[k]);
        kinds[TOP_OUTPUTS + ENGINE_SIGNALS * e + k] = "boundary";
      end
    end
    names[WATCHED - 3] = "u_frontend.trace_valid";
    names[WATCHED - 2] = "u_frontend.trace_ready";
    names[WATCHED - 1] = "u_frontend.cfg_valid";
    for (int k = WATCHED - 3; k < WATCHED; k++)
      kinds[k] = "boundary";
  end

  // ==========================================================================
  // Watch
  // ==========================================================================

  int  samples       [WATCHED];
  int  unknown       [WATCHED];
  real first_unknown [WATCHED];
  bit  watching;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic sample_outputs(string edge_name);
    for (int k = 0; k < WATCHED; k++) begin
      samples[k]++;
      if ($isunknown(watched[k])) begin
        if (unknown[k] == 0) begin
          first_unknown[k] = $realtime;
          $display("ERROR %0t: %s is unknown at the %s", $realtime, names[k], edge_name);
        end
        unknown[k]++;
      end
    end
  endtask

  // Outputs are sampled at the falling edge of each clock, half a cycle
  // after the registers behind them have moved.
  always @(negedge clk)
    if (watching)
      sample_outputs("falling edge of clk");

  always @(negedge reg_clk)
    if (watching)
      sample_outputs("falling edge of reg_clk");

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    cycles;
    int    failed;
    bit    start_unknown;

    $timeformat(-9, 3, " ns", 0);
    watching = 1'b0;
    failed   = 0;
    for (int k = 0; k < WATCHED; k++) begin
      samples[k]       = 0;
      unknown[k]       = 0;
      first_unknown[k] = 0.0;
    end
    // The watch runs past the end of the engines' quiet period after reset,
    // so the counters that end it are seen to settle as well.
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = WATCH_CYCLES;

    // A register that starts at 0 or 1 would hide a missing reset, so the
    // run is refused unless the design starts unknown.
    #(CLK_PERIOD / 4.0);
    start_unknown = $isunknown(dut.u_requests.pending_q) && $isunknown(dut.u_register_port.reg_ack_q);
    $display("start state unknown: %s", start_unknown ? "yes" : "no");

    wait (core_released && register_released);
    $display("resets released at %0t (rst_n %0d clk cycles, reg_rst_n %0d reg_clk cycles)",
             $realtime, CORE_RESET_MIN, REG_RESET_MIN);
    watching = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    $display("%s %s %8s %8s  %s", pad("signal", 28), pad("kind", 9), "samples", "unknown",
             "first unknown");
    for (int k = 0; k < WATCHED; k++) begin
      if (unknown[k] == 0)
        $display("%s %s %8d %8d  -", pad(names[k], 28), pad(kinds[k], 9), samples[k], unknown[k]);
      else
        $display("%s %s %8d %8d  %0t", pad(names[k], 28), pad(kinds[k], 9), samples[k], unknown[k],
                 first_unknown[k]);
      if (unknown[k] != 0 || samples[k] == 0)
        failed++;
    end
    $display("watched %0d clk cycles from the release of both resets", cycles);

    $display("core outputs low in reset from clk edge %0d to edge %0d after the release: %0d samples, %0d faults",
             CORE_DEFINED_EDGE, CORE_RELEASE_EDGE, core_reset_samples, core_reset_faults);
    $display("reg_ack low in reset from reg_clk edge %0d to edge %0d after the release: %0d samples, %0d faults",
             ACK_DEFINED_EDGE, REG_RELEASE_EDGE, ack_reset_samples, ack_reset_faults);
    $display("reg_rdata 0 in reset from reg_clk edge %0d to edge %0d after the release: %0d samples, %0d faults",
             RDATA_DEFINED_EDGE, REG_RELEASE_EDGE, rdata_reset_samples, rdata_reset_faults);

    if (!start_unknown)
      $error("FOURSTATE FAIL: the design did not start unknown");
    else if (core_reset_samples != CORE_RESET_MIN - CORE_DEFINED_EDGE + 1 + CORE_RELEASE_EDGE
             || ack_reset_samples != REG_RESET_MIN - ACK_DEFINED_EDGE + 1 + REG_RELEASE_EDGE
             || rdata_reset_samples != REG_RESET_MIN - RDATA_DEFINED_EDGE + 1 + REG_RELEASE_EDGE)
      $error("FOURSTATE FAIL: the reset windows were not sampled in full");
    else if (core_reset_faults != 0 || ack_reset_faults != 0 || rdata_reset_faults != 0)
      $error("FOURSTATE FAIL: %0d core, %0d reg_ack and %0d reg_rdata samples in reset off their reset values",
             core_reset_faults, ack_reset_faults, rdata_reset_faults);
    else if (cycles <= 0 || failed != 0)
      $error("FOURSTATE FAIL: %0d signals unknown or never sampled", failed);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
