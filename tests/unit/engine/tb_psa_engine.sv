// ============================================================================
// tb_psa_engine.sv : engine unit testbench with a basis-memory model
// ============================================================================

module tb_psa_engine;

  import psa_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  localparam int HALF_PERIOD = 1;
  localparam int FILL_LATENCY = 24;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [ENGINE_CHAINS-1:0]   scan_out;
  logic                       fill_valid = 1'b0;
  logic [FILL_WIDTH-1:0]      fill_data = '0;
  logic                       fill_last = 1'b0;
  logic                       search_valid = 1'b0;
  logic [127:0]               search_data = '0;
  logic                       search_credit;
  logic                       basis_req_valid;
  logic [31:0]                basis_req_data;
  logic                       result_valid;
  logic                       result_ready = 1'b0;
  logic [127:0]               result_data;
  logic                       cfg_valid = 1'b0;
  logic                       cfg_write = 1'b0;
  logic [7:0]                 cfg_addr = '0;
  logic [31:0]                cfg_wdata = '0;
  logic [31:0]                cfg_rdata;

  always #HALF_PERIOD clk = !clk;

  psa_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .search_valid    (search_valid),
    .search_data     (search_data),
    .search_credit   (search_credit),
    .basis_req_valid (basis_req_valid),
    .basis_req_data  (basis_req_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata)
  );

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Test pulse model
  // --------------------------------------------------------------------------

  function automatic int basis_sample(int x, int y, int z, int crystal_type, int segment, int n);
    int trace;
    int j;
    int u;
    int rise;
    int ring;
    int amplitude;
    int v;
    int magnitude;
    trace = n / TRACE_LENGTH;
    j     = n % TRACE_LENGTH;
    u     = j - REFERENCE_SAMPLE;
    rise  = 2 + ((x + y + z + 2 * crystal_type) >> 2);
    ring  = segment / 6;
    if (trace == 0 || trace == 5) begin
      if (u < 0)
        return 0;
      if (u < rise)
        return (256 * u) / rise;
      return 256;
    end
    if ((trace == 3 && ring == 0) || (trace == 4 && ring == 5))
      return 0;
    amplitude = ((x * (trace + 1) + y * (trace + 3) + z * (2 * trace + 1) + segment + 5 * crystal_type) % 61) - 30;
    if (u >= 0 && u < rise)
      v = u;
    else if (u >= rise && u < 2 * rise)
      v = 2 * rise - u;
    else
      v = 0;
    magnitude = ((amplitude < 0 ? -amplitude : amplitude) * v) / rise;
    return amplitude < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int coarse_count(int crystal_type, int segment);
    return 27 + ((5 * crystal_type + segment) % 24);
  endfunction

  function automatic void coarse_point(int crystal_type, int segment, int k,
                                       output int x, output int y, output int z, output bit valid);
    x     = 3 * (1 + k % 4) + 12 * (segment % 2);
    y     = 3 * (1 + (k / 4) % 4) + 12 * ((segment / 2) % 2);
    z     = 3 * (1 + k / 16) + 4 * (segment / 6);
    valid = ((7 * k + segment + crystal_type) % 17) != 5;
  endfunction

  function automatic void fine_point(int cx, int cy, int cz, int i,
                                     output int x, output int y, output int z, output bit valid);
    x     = cx + i / 25 - 2;
    y     = cy + (i / 5) % 5 - 2;
    z     = cz + i % 5 - 2;
    valid = x >= 0 && x <= 39 && y >= 0 && y <= 39 && z >= 0 && z <= 39;
  endfunction

  // --------------------------------------------------------------------------
  // Reference scoring
  // --------------------------------------------------------------------------

  int weight_table [SEARCH_SAMPLES];

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint point_score(int trace [SEARCH_SAMPLES], int x, int y, int z,
                                         int crystal_type, int segment);
    longint total;
    int     residual;
    total = 0;
    for (int n = 0; n < SEARCH_SAMPLES; n++) begin
      residual = saturate12(trace[n] - basis_sample(x, y, z, crystal_type, segment, n));
      total   += longint'(weight_table[n]) * longint'(residual) * longint'(residual);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Search cases
  // --------------------------------------------------------------------------

  typedef struct {
    int     tag;
    int     crystal;
    int     crystal_type;
    int     segment;
    int     energy;
    int     flags;
    int     trace [SEARCH_SAMPLES];
    int     coarse_cut;
    int     fine_cut;
    int     wrong_beats;
    bit     all_invalid;
  } search_t;

  search_t       cases [int];
  logic [127:0]  expected [int];
  int            expected_center [int];
  int            key_to_tag [int];
  int            results_seen = 0;
  int            results_expected = 0;
  int            credits_seen = 0;
  int            wrong_beats_sent = 0;
  int            fill_errors_expected = 0;

  function automatic int case_key(int crystal_type, int segment);
    return crystal_type * 64 + segment;
  endfunction

  function automatic void make_trace(ref search_t search, input int true_x, input int true_y, input int true_z,
                                     input bit extremes);
    for (int n = 0; n < SEARCH_SAMPLES; n++) begin
      search.trace[n] = basis_sample(true_x, true_y, true_z, search.crystal_type, search.segment, n)
                      + ((n * 37 + search.tag) % 7) - 3;
      search.trace[n] = saturate12(search.trace[n]);
    end
    if (extremes) begin
      search.trace[40]  = 2047;
      search.trace[75]  = -2048;
      search.trace[150] = 2047;
    end
  endfunction

  // Works out the result that the engine must return for one search.
  function automatic logic [127:0] predict(ref search_t search, output int center);
    int     x;
    int     y;
    int     z;
    bit     valid;
    bit     found;
    longint best;
    longint score;
    int     best_x;
    int     best_y;
    int     best_z;
    int     status;
    logic [127:0] result;

    center = -1;
    status = STATUS_OK;
    found  = 1'b0;
    best   = 0;
    best_x = 0;
    best_y = 0;
    best_z = 0;

    if (search.coarse_cut != 0) begin
      status = STATUS_FILL_ERROR;
    end else begin
      for (int k = 0; k < coarse_count(search.crystal_type, search.segment); k++) begin
        coarse_point(search.crystal_type, search.segment, k, x, y, z, valid);
        if (search.all_invalid)
          valid = 1'b0;
        if (!valid)
          continue;
        score = point_score(search.trace, x, y, z, search.crystal_type, search.segment);
        if (!found || score < best) begin
          found  = 1'b1;
          best   = score;
          best_x = x;
          best_y = y;
          best_z = z;
        end
      end

      if (!found) begin
        status = STATUS_NO_POINT;
      end else begin
        center = best_x * 4096 + best_y * 64 + best_z;
        if (search.fine_cut != 0) begin
          status = STATUS_FILL_ERROR;
        end else begin
          int cx;
          int cy;
          int cz;
          cx    = best_x;
          cy    = best_y;
          cz    = best_z;
          found = 1'b0;
          for (int i = 0; i < FINE_POINTS; i++) begin
            fine_point(cx, cy, cz, i, x, y, z, valid);
            if (!valid)
              continue;
            score = point_score(search.trace, x, y, z, search.crystal_type, search.segment);
            if (!found || score < best) begin
              found  = 1'b1;
              best   = score;
              best_x = x;
              best_y = y;
              best_z = z;
            end
          end
          if (!found)
            status = STATUS_NO_POINT;
        end
      end
    end

    result = '0;
    result[RES_TAG_LSB +: 16]     = 16'(search.tag);
    result[RES_CRYSTAL_LSB +: 7]  = 7'(search.crystal);
    result[RES_TYPE_LSB +: 2]     = 2'(search.crystal_type);
    result[RES_SEGMENT_LSB +: 6]  = 6'(search.segment);
    result[RES_ENERGY_LSB +: 16]  = 16'(search.energy);
    result[RES_FLAGS_LSB +: 4]    = 4'(search.flags);
    result[RES_STATUS_LSB +: 4]   = 4'(status);
    if (status == STATUS_OK) begin
      result[RES_X_LSB +: 6]      = 6'(best_x);
      result[RES_Y_LSB +: 6]      = 6'(best_y);
      result[RES_Z_LSB +: 6]      = 6'(best_z);
      result[RES_SCORE_LSB +: 36] = 36'(best);
    end else begin
      result[RES_SCORE_LSB +: 36] = '1;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Search driver
  // --------------------------------------------------------------------------

  task automatic send_search(ref search_t search, input int gap);
    logic [127:0] header;
    int           center;

    cases[search.tag]                                              = search;
    key_to_tag[case_key(search.crystal_type, search.segment)]      = search.tag;
    expected[search.tag]                                           = predict(search, center);
    expected_center[search.tag]                                    = center;
    results_expected++;
    if (search.coarse_cut != 0 || (search.fine_cut != 0 && center >= 0))
      fill_errors_expected++;

    header = '0;
    header[HDR_TAG_LSB +: 16]     = 16'(search.tag);
    header[HDR_CRYSTAL_LSB +: 7]  = 7'(search.crystal);
    header[HDR_TYPE_LSB +: 2]     = 2'(search.crystal_type);
    header[HDR_SEGMENT_LSB +: 6]  = 6'(search.segment);
    header[HDR_ENERGY_LSB +: 16]  = 16'(search.energy);
    header[HDR_FLAGS_LSB +: 4]    = 4'(search.flags);

    for (int beat = 0; beat < SEARCH_BEATS; beat++) begin
      @(negedge clk);
      search_valid <= 1'b1;
      if (beat == 0) begin
        search_data <= header;
      end else begin
        logic [127:0] data;
        for (int k = 0; k < BEAT_SAMPLES; k++)
          data[16*k +: 16] = 16'(search.trace[8 * (beat - 1) + k]);
        search_data <= data;
      end
      if (gap != 0 && beat % gap == 2) begin
        @(negedge clk);
        search_valid <= 1'b0;
      end
    end
    @(negedge clk);
    search_valid <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Basis memory model
  // --------------------------------------------------------------------------

  logic [31:0] request_queue [$];
  longint      request_cycle [$];
  longint      coarse_sum_cycles [$];
  int          fine_requests = 0;
  int          coarse_requests = 0;
  longint      first_request_cycle = -1;

  function automatic logic [FILL_WIDTH-1:0] fill_beat(logic [31:0] request, int x, int y, int z, bit valid, int b);
    logic [FILL_WIDTH-1:0] beat;
    int crystal_type;
    int segment;
    int n;
    int sample;
    crystal_type = int'(request[REQ_TYPE_LSB +: 2]);
    segment      = int'(request[REQ_SEGMENT_LSB +: 6]);
    beat         = '0;
    for (int w = 0; w < 4; w++) begin
      for (int q = 0; q < WORD_SAMPLES; q++) begin
        n      = ROW_SAMPLES * (b / 2) + WORD_SAMPLES * (4 * (b % 2) + w) + q;
        sample = basis_sample(x, y, z, crystal_type, segment, n);
        beat[128 * w + 10 * q +: 10] = 10'(sample);
      end
    end
    beat[FILL_TAG_LSB + 3]     = request[REQ_BANK];
    beat[FILL_TAG_LSB + 2]     = request[REQ_PHASE];
    beat[FILL_TAG_LSB +: 2]    = request[REQ_SEQ_LSB +: 2];
    if (b == 0) begin
      beat[FILL_X_LSB +: 6] = 6'(x);
      beat[FILL_Y_LSB +: 6] = 6'(y);
      beat[FILL_Z_LSB +: 6] = 6'(z);
    end
    if (b == 1)
      beat[FILL_VALID_BIT] = valid;
    return beat;
  endfunction

  task automatic drive_beat(logic [FILL_WIDTH-1:0] beat, bit last);
    @(negedge clk);
    fill_valid <= 1'b1;
    fill_data  <= beat;
    fill_last  <= last;
  endtask

  task automatic drive_idle();
    @(negedge clk);
    fill_valid <= 1'b0;
    fill_last  <= 1'b0;
  endtask

  // A beat with the request's bank but the wrong sequence number, which the
  // engine must drop.
  task automatic drive_wrong_beat(logic [31:0] request);
    logic [FILL_WIDTH-1:0] beat;
    beat = fill_beat(request, 0, 0, 0, 1'b1, 0);
    beat[FILL_TAG_LSB +: 2] = request[REQ_SEQ_LSB +: 2] + 2'd1;
    drive_beat(beat, 1'b0);
    wrong_beats_sent++;
  endtask

  task automatic serve_request(logic [31:0] request);
    int      key;
    int      tag;
    search_t search;
    int      points;
    int      beats;
    int      x;
    int      y;
    int      z;
    bit      valid;
    int      cut;

    key    = case_key(int'(request[REQ_TYPE_LSB +: 2]), int'(request[REQ_SEGMENT_LSB +: 6]));
    tag    = key_to_tag[key];
    search = cases[tag];

    if (request[REQ_PHASE] == PHASE_COARSE) begin
      points = coarse_count(search.crystal_type, search.segment);
      cut    = search.coarse_cut;
    end else begin
      points = FINE_POINTS;
      cut    = search.fine_cut;
      if (int'(request[0 +: 18]) != expected_center[tag])
        fail($sformatf("tag %0h: fine centre %05h, expected %05h", tag, request[17:0], expected_center[tag]));
    end
    beats = BEATS_PER_POINT * points - cut;

    for (int w = 0; w < search.wrong_beats; w++)
      drive_wrong_beat(request);

    for (int beat = 0; beat < beats; beat++) begin
      int p;
      p = beat / BEATS_PER_POINT;
      if (request[REQ_PHASE] == PHASE_COARSE)
        coarse_point(search.crystal_type, search.segment, p, x, y, z, valid);
      else
        fine_point(int'(request[12 +: 6]), int'(request[6 +: 6]), int'(request[0 +: 6]), p, x, y, z, valid);
      if (search.all_invalid)
        valid = 1'b0;
      drive_beat(fill_beat(request, x, y, z, valid, beat % BEATS_PER_POINT), beat == beats - 1);
      if (beat % 37 == 11)
        drive_idle();
      if (beat == 20 && search.wrong_beats != 0)
        drive_wrong_beat(request);
    end
    drive_idle();
  endtask

  always @(posedge clk) begin
    if (basis_req_valid) begin
      request_queue.push_back(basis_req_data);
      request_cycle.push_back(cycle);
      if (first_request_cycle < 0)
        first_request_cycle = cycle;
      if (basis_req_data[REQ_ENGINE_LSB +: 2] != 2'd0)
        fail("request engine field is not 0");
      if (basis_req_data[REQ_PHASE] == PHASE_FINE) begin
        fine_requests++;
        if (coarse_sum_cycles.size() == 0 || coarse_sum_cycles[0] != cycle - 4)
          fail("fine request is not 4 cycles after last_coarse_sum");
        else
          void'(coarse_sum_cycles.pop_front());
      end else begin
        coarse_requests++;
      end
    end
  end

  // Coarse phases without a valid point send no fine request, so their
  // entries are dropped once they are too old to match.
  always @(posedge clk) begin
    if (dut.last_coarse_sum)
      coarse_sum_cycles.push_back(cycle);
    if (coarse_sum_cycles.size() != 0 && coarse_sum_cycles[0] < cycle - 4)
      void'(coarse_sum_cycles.pop_front());
  end

  initial begin
    forever begin
      while (request_queue.size() == 0)
        @(negedge clk);
      while (cycle < request_cycle[0] + FILL_LATENCY)
        @(negedge clk);
      serve_request(request_queue[0]);
      void'(request_queue.pop_front());
      void'(request_cycle.pop_front());
    end
  end

  // A stray beat for a bank with no request outstanding.
  task automatic send_stray_beat();
    logic [31:0] request;
    request = '0;
    request[REQ_BANK] = 1'b1;
    drive_beat(fill_beat(request, 1, 2, 3, 1'b1, 0), 1'b1);
    drive_idle();
    wrong_beats_sent++;
  endtask

  // --------------------------------------------------------------------------
  // Result and credit monitor
  // --------------------------------------------------------------------------

  logic [127:0] held_result;
  bit           holding = 1'b0;

  always @(posedge clk) begin
    if (search_credit)
      credits_seen++;
    if (result_valid) begin
      if (holding && result_data != held_result)
        fail("result data changed while valid");
      holding     <= !result_ready;
      held_result <= result_data;
    end else begin
      if (holding)
        fail("result valid dropped before ready");
      holding <= 1'b0;
    end
    if (result_valid && result_ready) begin
      int tag;
      tag = int'(result_data[RES_TAG_LSB +: 16]);
      results_seen++;
      if (!expected.exists(tag)) begin
        fail($sformatf("unexpected result tag %0h", tag));
      end else if (result_data !== expected[tag]) begin
        fail($sformatf("tag %0h: result %032h, expected %032h", tag, result_data, expected[tag]));
      end else begin
        $display("PASS tag %04h status %0d x %0d y %0d z %0d score %0d", tag,
                 result_data[RES_STATUS_LSB +: 4], result_data[RES_X_LSB +: 6],
                 result_data[RES_Y_LSB +: 6], result_data[RES_Z_LSB +: 6],
                 result_data[RES_SCORE_LSB +: 36]);
      end
      expected.delete(tag);
    end
  end

  int stall_cycles = 0;
  bit out_of_reset = 1'b0;

  // Handshake outputs must be known in every cycle after the reset, which a
  // four-state simulator shows.
  always @(posedge clk) begin
    if (out_of_reset && $isunknown({search_credit, basis_req_valid, result_valid, cfg_rdata, scan_out}))
      fail("an output is unknown");
  end

  always @(posedge clk) begin
    if (dut.row_write && dut.reader_busy)
      stall_cycles++;
  end

  // Back-pressure on the result port in a fixed pattern.
  always @(negedge clk) begin
    result_ready <= (cycle % 5) != 1;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr  <= address;
    cfg_wdata <= value;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic cfg_read_register(logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr  <= address;
    @(negedge clk);
    cfg_valid <= 1'b0;
    @(negedge clk);
    value = cfg_rdata;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] value, string name);
    logic [31:0] actual;
    cfg_read_register(address, actual);
    if (actual !== value)
      fail($sformatf("%s reads %08h, expected %08h", name, actual, value));
    else
      $display("PASS %s = %0d", name, actual);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic wait_results(int count, int limit);
    longint stop;
    stop = cycle + limit;
    while (results_seen < count && cycle < stop)
      @(negedge clk);
    if (results_seen < count)
      fail($sformatf("timed out with %0d of %0d results", results_seen, count));
  endtask

  initial begin
    search_t     search;
    logic [31:0] value;
    longint      release_cycle;

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;

    // The internal reset is removed at the fifth edge after rst_n rises.
    repeat (6) @(negedge clk);
    out_of_reset = 1'b1;

    // Weights
    for (int n = 0; n < SEARCH_SAMPLES; n++)
      weight_table[n] = 1;
    check_register(ENG_WEIGHT0 + 8'd5, WEIGHT_RESET, "ENG_WEIGHT5 after reset");
    for (int k = 0; k < SEARCH_SAMPLES / 8; k++) begin
      value = '0;
      for (int i = 0; i < 8; i++) begin
        weight_table[8 * k + i] = (7 * (8 * k + i) + 3) % 16;
        value[4 * i +: 4]       = 4'(weight_table[8 * k + i]);
      end
      cfg_write_register(ENG_WEIGHT0 + 8'(k), value);
    end
    check_register(ENG_WEIGHT0 + 8'd23, {4'(weight_table[191]), 4'(weight_table[190]), 4'(weight_table[189]),
                                         4'(weight_table[188]), 4'(weight_table[187]), 4'(weight_table[186]),
                                         4'(weight_table[185]), 4'(weight_table[184])}, "ENG_WEIGHT23");

    // One search, sent during the quiet period, with wrong-tag beats around
    // its fills and a stray beat before any request
    send_stray_beat();
    search              = '{default: 0};
    search.tag          = 16'h1001;
    search.crystal      = 77;
    search.crystal_type = 1;
    search.segment      = 13;
    search.energy       = 1234;
    search.flags        = 1;
    search.wrong_beats  = 2;
    make_trace(search, 8, 7, 12, 1'b1);
    send_search(search, 0);
    wait_results(1, 20000);
    if (first_request_cycle - release_cycle < FILL_QUIET_CYCLES)
      fail($sformatf("first request %0d cycles after reset release", first_request_cycle - release_cycle));

    // Three searches back to back, sharing both slots
    search              = '{default: 0};
    search.tag          = 16'h2002;
    search.crystal      = 5;
    search.crystal_type = 0;
    search.segment      = 0;
    search.energy       = 300;
    make_trace(search, 5, 4, 5, 1'b0);
    send_search(search, 3);

    search              = '{default: 0};
    search.tag          = 16'h3003;
    search.crystal      = 119;
    search.crystal_type = 2;
    search.segment      = 35;
    search.energy       = 65535;
    make_trace(search, 20, 22, 31, 1'b1);
    send_search(search, 0);

    search              = '{default: 0};
    search.tag          = 16'h4004;
    search.crystal      = 64;
    search.crystal_type = 1;
    search.segment      = 22;
    search.energy       = 999;
    search.flags        = 8;
    make_trace(search, 14, 18, 18, 1'b0);
    send_search(search, 5);
    wait_results(4, 40000);

    // Short fine fill, short coarse fill and a coarse grid with no valid point
    search              = '{default: 0};
    search.tag          = 16'h5005;
    search.crystal      = 3;
    search.crystal_type = 0;
    search.segment      = 7;
    search.fine_cut     = 4;
    make_trace(search, 17, 5, 7, 1'b0);
    send_search(search, 0);

    search              = '{default: 0};
    search.tag          = 16'h6006;
    search.crystal      = 4;
    search.crystal_type = 2;
    search.segment      = 30;
    search.coarse_cut   = 1;
    make_trace(search, 5, 5, 25, 1'b0);
    send_search(search, 0);

    search              = '{default: 0};
    search.tag          = 16'h7007;
    search.crystal      = 9;
    search.crystal_type = 1;
    search.segment      = 2;
    search.all_invalid  = 1'b1;
    make_trace(search, 5, 17, 5, 1'b0);
    send_search(search, 2);

    // Coarse fill that runs past the capacity of the bank
    search              = '{default: 0};
    search.tag          = 16'ha00a;
    search.crystal      = 10;
    search.crystal_type = 0;
    search.segment      = 23;
    search.coarse_cut   = BEATS_PER_POINT * coarse_count(0, 23) - 520;
    make_trace(search, 16, 20, 28, 1'b0);
    send_search(search, 0);
    wait_results(8, 40000);

    // A last normal search after the errors
    search              = '{default: 0};
    search.tag          = 16'h8008;
    search.crystal      = 100;
    search.crystal_type = 2;
    search.segment      = 19;
    search.energy       = 4000;
    make_trace(search, 19, 8, 14, 1'b1);
    send_search(search, 0);

    // One more, written into the queue while the datapath reads it
    while (!dut.reader_busy)
      @(negedge clk);
    search              = '{default: 0};
    search.tag          = 16'h9009;
    search.crystal      = 101;
    search.crystal_type = 0;
    search.segment      = 33;
    search.energy       = 4001;
    make_trace(search, 27, 18, 26, 1'b0);
    send_search(search, 1);
    wait_results(10, 20000);
    if (stall_cycles == 0)
      fail("no row write met a compute read");

    repeat (20) @(negedge clk);

    // Counters and status
    check_register(ENG_DONE, 32'(results_expected), "ENG_DONE");
    check_register(ENG_FILL_ERRORS, 32'(fill_errors_expected), "ENG_FILL_ERRORS");
    check_register(ENG_DROPPED, 32'(wrong_beats_sent), "ENG_DROPPED");
    check_register(ENG_STATUS, 32'd0, "ENG_STATUS");
    check_register(8'h30, 32'd0, "unmapped address");

    if (credits_seen != results_expected)
      fail($sformatf("%0d credits for %0d results", credits_seen, results_expected));
    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
    if (scan_out !== '0)
      fail("scan_out is not 0");

    $display("requests: %0d coarse, %0d fine; results %0d; wrong beats %0d; stalled reads %0d",
             coarse_requests, fine_requests, results_seen, wrong_beats_sent, stall_cycles);
    if (errors != 0)
      $fatal(1, "TEST FAILED with %0d errors", errors);
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "TEST FAILED: time-out at cycle %0d", cycle);
  end

endmodule
