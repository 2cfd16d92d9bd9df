// ============================================================================
// psa_latency_tb.sv : fine-request latency at every collision offset
// ============================================================================

module psa_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psa_pkg::*;
  import psa_tb_pkg::*;

  localparam real CLK_PERIOD    = 0.714;
  localparam real REG_PERIOD    = 10.0;
  localparam int  LATENCY_LIMIT = 10;
  localparam int  SEGMENT       = 8;
  localparam int  ENERGY        = 1000;
  localparam int  SPREAD        = 4;
  localparam int  TIMEOUT       = 20_000;

  // ==========================================================================
  // Design and ports
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  reg_clk;
  logic                  event_valid;
  logic                  event_ready;
  logic [127:0]          event_data;
  logic                  event_last;
  logic                  basis_req_valid;
  logic                  basis_req_ready;
  logic [31:0]           basis_req_data;
  logic                  fill_valid [0:3];
  logic [FILL_WIDTH-1:0] fill_data  [0:3];
  logic                  fill_last  [0:3];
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
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .event_last      (event_last),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (basis_req_ready),
    .basis_req_data  (basis_req_data),
    .fill0_valid     (fill_valid[0]),
    .fill0_data      (fill_data[0]),
    .fill0_last      (fill_last[0]),
    .fill1_valid     (fill_valid[1]),
    .fill1_data      (fill_data[1]),
    .fill1_last      (fill_last[1]),
    .fill2_valid     (fill_valid[2]),
    .fill2_data      (fill_data[2]),
    .fill2_last      (fill_last[2]),
    .fill3_valid     (fill_valid[3]),
    .fill3_data      (fill_data[3]),
    .fill3_last      (fill_last[3]),
    .result_valid    (result_valid),
    .result_ready    (1'b1),
    .result_data     (result_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (rst_n),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (16'h0),
    .reg_wdata       (32'h0),
    .reg_rdata       (reg_rdata)
  );

  logic [3:0] last_coarse_sum;

  assign last_coarse_sum[0] = dut.u_engine0.last_coarse_sum;
  assign last_coarse_sum[1] = dut.u_engine1.last_coarse_sum;
  assign last_coarse_sum[2] = dut.u_engine2.last_coarse_sum;
  assign last_coarse_sum[3] = dut.u_engine3.last_coarse_sum;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // One hit segment whose trace and the core's rise to the energy, so that
  // every search has the same coarse grid.
  function automatic logic [127:0] event_beat(logic [15:0] tag, int beat);
    logic [127:0] data;
    int           trace;
    int           sample;
    int           value;

    data = '0;
    if (beat == 0) begin
      data[15:0]              = tag;
      data[22:16]             = 7'd7;
      data[32 + SEGMENT]      = 1'b1;
    end else if (beat <= ENERGY_BEATS) begin
      for (int k = 0; k < 8; k++) begin
        if (8 * (beat - 1) + k == SEGMENT || 8 * (beat - 1) + k == CORE_TRACE)
          data[16 * k +: 16] = 16'(ENERGY);
      end
    end else begin
      trace = (beat - TRACE_BEAT0) / 4;
      for (int k = 0; k < 8; k++) begin
        sample = 8 * ((beat - TRACE_BEAT0) % 4) + k;
        value  = sample < 8 ? 0 : 125 * (sample - 8);
        if (value > ENERGY)
          value = ENERGY;
        if (trace == SEGMENT || trace == CORE_TRACE)
          data[16 * k +: 16] = 16'(value);
      end
    end
    return data;
  endfunction

  logic [15:0] send_tag;
  bit          sending;
  int          send_beat;

  initial begin
    event_valid = 1'b0;
    event_data  = '0;
    event_last  = 1'b0;
    sending     = 1'b0;
    send_beat   = 0;
    send_tag    = '0;
  end

  always @(posedge clk) begin
    if (sending && event_valid && event_ready) begin
      send_beat++;
      if (send_beat == EVENT_BEATS)
        sending = 1'b0;
    end
    event_valid <= sending;
    event_data  <= event_beat(send_tag, send_beat);
    event_last  <= send_beat == EVENT_BEATS - 1;
  end

  task automatic send_event(logic [15:0] tag);
    send_tag  = tag;
    send_beat = 0;
    sending   = 1'b1;
    wait (!sending);
  endtask

  // ==========================================================================
  // Port monitor and fill channels
  // ==========================================================================

  int          cycle;
  int          errors;
  int          results;
  int          coarse_seen [0:3];
  logic [31:0] coarse_request [0:3];
  bit          waiting_seen;
  int          waiting_engine;
  logic [31:0] waiting_request;
  int          sum_cycle   [0:3];
  int          fine_cycle  [0:3];
  logic [31:0] fine_request[0:3];
  bit          open_on_sum;

  logic [31:0] channel_request[0:3];
  int          channel_start  [0:3];
  int          channel_length [0:3];
  bit          channel_active [0:3];

  initial begin
    cycle           = 0;
    errors          = 0;
    results         = 0;
    waiting_seen    = 1'b0;
    waiting_engine  = 0;
    waiting_request = '0;
    open_on_sum     = 1'b0;
    basis_req_ready = 1'b1;
    for (int e = 0; e < 4; e++) begin
      coarse_seen[e]     = 0;
      coarse_request[e]  = '0;
      sum_cycle[e]       = -1;
      fine_cycle[e]      = -1;
      fine_request[e]    = '0;
      channel_request[e] = '0;
      channel_start[e]   = 0;
      channel_length[e]  = 0;
      channel_active[e]  = 1'b0;
      fill_valid[e]      = 1'b0;
      fill_data[e]       = '0;
      fill_last[e]       = 1'b0;
    end
  end

  function automatic logic [FILL_WIDTH-1:0] coarse_beat(logic [31:0] request, int beat);
    int point;
    int crystal_type;
    int segment;

    point        = beat / BEATS_PER_POINT;
    crystal_type = int'(request[REQ_TYPE_LSB +: 2]);
    segment      = int'(request[REQ_SEGMENT_LSB +: 6]);
    return fill_beat(request[REQ_BANK], request[REQ_PHASE], request[REQ_SEQ_LSB +: 2],
                     crystal_type, segment, coarse_x(point, segment), coarse_y(point, segment),
                     coarse_z(point, segment), coarse_valid(point, segment, crystal_type),
                     beat % BEATS_PER_POINT);
  endfunction

  // Samples are taken in this block, at the edge, and a cycle number c means
  // the value that the edge of cycle c sampled.
  always @(posedge clk) begin
    int engine;

    cycle++;

    if (result_valid)
      results++;

    for (int e = 0; e < 4; e++) begin
      if (last_coarse_sum[e] && sum_cycle[e] < 0) begin
        sum_cycle[e] = cycle;
        if (open_on_sum)
          basis_req_ready <= 1'b1;
      end
    end

    if (basis_req_valid) begin
      engine = int'(basis_req_data[REQ_ENGINE_LSB +: 2]);
      if (basis_req_data[REQ_PHASE] == PHASE_FINE) begin
        if (fine_cycle[engine] < 0 && basis_req_ready) begin
          fine_cycle[engine]   = cycle;
          fine_request[engine] = basis_req_data;
        end
      end else if (!basis_req_ready) begin
        if (!waiting_seen) begin
          waiting_seen    = 1'b1;
          waiting_engine  = engine;
          waiting_request = basis_req_data;
        end
      end else if (!basis_req_data[REQ_BANK]) begin
        coarse_seen[engine]++;
        coarse_request[engine] = basis_req_data;
      end
    end

    for (int e = 0; e < 4; e++) begin
      if (channel_active[e] && cycle >= channel_start[e]) begin
        fill_valid[e] <= 1'b1;
        fill_data[e]  <= coarse_beat(channel_request[e], cycle - channel_start[e]);
        fill_last[e]  <= cycle - channel_start[e] == channel_length[e] - 1;
        if (cycle - channel_start[e] == channel_length[e] - 1)
          channel_active[e] = 1'b0;
      end else begin
        fill_valid[e] <= 1'b0;
        fill_last[e]  <= 1'b0;
      end
    end
  end

  // A beat put out after the edge of cycle c is taken at the edge of c + 1.
  task automatic schedule_fill(int engine, logic [31:0] request, int length, int last_cycle);
    channel_request[engine] = request;
    channel_length[engine]  = length;
    channel_start[engine]   = last_cycle - length;
    channel_active[engine]  = 1'b1;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int  delay [0:3];
  int  offset[0:3];
  int  worst;
  int  trials;
  int  missed;

  function automatic bit all_coarse_seen();
    for (int e = 0; e < 4; e++)
      if (coarse_seen[e] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_fine_seen();
    for (int e = 0; e < 4; e++)
      if (fine_cycle[e] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // One trial: four searches, one per engine, and a fifth whose coarse
  // request waits at the port while the four coarse phases end at the given
  // offsets. The fine fills and the waiting search's coarse fill are cut
  // short, so that every search ends at once with FILL_ERROR.
  task automatic trial(int number, bit calibrate);
    int start;
    int target;
    int earliest;
    int length;
    int expected_results;

    for (int e = 0; e < 4; e++) begin
      coarse_seen[e] = 0;
      sum_cycle[e]   = -1;
      fine_cycle[e]  = -1;
    end
    waiting_seen     = 1'b0;
    expected_results = results + 5;

    for (int k = 0; k < 4; k++)
      send_event(16'(8 * number + k));
    start = cycle;
    while (!all_coarse_seen() && cycle - start < TIMEOUT)
      @(posedge clk);
    if (!all_coarse_seen()) begin
      $display("ERROR: trial %0d: the four searches did not reach four engines", number);
      errors++;
      return;
    end

    basis_req_ready <= 1'b0;
    send_event(16'(8 * number + 4));
    start = cycle;
    while (!waiting_seen && cycle - start < TIMEOUT)
      @(posedge clk);
    if (!waiting_seen) begin
      $display("ERROR: trial %0d: no coarse request from the fifth search", number);
      errors++;
      return;
    end
    repeat (100) @(posedge clk);

    length = BEATS_PER_POINT * coarse_count(int'(coarse_request[0][REQ_TYPE_LSB +: 2]), SEGMENT);
    target = cycle + length + 50;
    for (int e = 0; e < 4; e++)
      schedule_fill(e, coarse_request[e], length, target + (calibrate ? 0 : offset[e] - delay[e]));
    open_on_sum = 1'b1;

    start = cycle;
    while (!all_fine_seen() && cycle - start < TIMEOUT)
      @(posedge clk);
    open_on_sum = 1'b0;
    if (!all_fine_seen()) begin
      $display("ERROR: trial %0d: a fine request did not come", number);
      errors++;
      return;
    end

    earliest = sum_cycle[0];
    for (int e = 1; e < 4; e++)
      if (sum_cycle[e] < earliest)
        earliest = sum_cycle[e];

    if (calibrate) begin
      for (int e = 0; e < 4; e++)
        delay[e] = sum_cycle[e] - earliest;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (sum_cycle[e] - earliest != offset[e]) begin
          $display("ERROR: trial %0d: engine %0d ended its coarse phase at offset %0d, not %0d",
                   number, e, sum_cycle[e] - earliest, offset[e]);
          errors++;
          missed++;
        end
      end
    end

    for (int e = 0; e < 4; e++) begin
      if (fine_cycle[e] - sum_cycle[e] > worst)
        worst = fine_cycle[e] - sum_cycle[e];
      if (fine_cycle[e] - sum_cycle[e] > LATENCY_LIMIT) begin
        $display("ERROR: trial %0d: engine %0d fine request %0d cycles after its last coarse sum",
                 number, e, fine_cycle[e] - sum_cycle[e]);
        errors++;
      end
    end

    for (int e = 0; e < 4; e++)
      schedule_fill(e, fine_request[e], 4, cycle + 40);
    repeat (60) @(posedge clk);
    schedule_fill(waiting_engine, waiting_request, 3, cycle + 40);

    start = cycle;
    while (results < expected_results && cycle - start < TIMEOUT)
      @(posedge clk);
    if (results < expected_results) begin
      $display("ERROR: trial %0d: %0d of 5 results", number, results + 5 - expected_results);
      errors++;
    end
    repeat (100) @(posedge clk);
    trials++;
  endtask

  initial begin
    int limit;
    int patterns;
    int lowest;

    rst_n  = 1'b1;
    worst  = 0;
    trials = 0;
    missed = 0;
    if (!$value$plusargs("patterns=%d", limit))
      limit = 175;

    #(REG_PERIOD);
    rst_n = 1'b0;
    #(256 * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (FILL_QUIET_CYCLES + 100) @(posedge clk);

    trial(0, 1'b1);
    $display("coarse-phase delays after the last fill beat: %0d %0d %0d %0d", delay[0], delay[1], delay[2], delay[3]);

    // Every pattern of offsets 0 to 3 in which some engine is at offset 0
    patterns = 0;
    for (int pattern = 0; pattern < SPREAD ** 4 && patterns < limit && errors < 10; pattern++) begin
      lowest = SPREAD;
      for (int e = 0; e < 4; e++) begin
        offset[e] = (pattern >> (2 * e)) % SPREAD;
        if (offset[e] < lowest)
          lowest = offset[e];
      end
      if (lowest == 0) begin
        patterns++;
        trial(patterns, 1'b0);
      end
    end

    $display("%0d offset patterns, worst latency %0d cycles, limit %0d", trials - 1, worst, LATENCY_LIMIT);
    if (errors == 0 && trials == patterns + 1 && (patterns == limit || patterns == 175))
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("ERROR: watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
