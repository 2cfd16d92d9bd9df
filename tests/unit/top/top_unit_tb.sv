// ============================================================================
// top_unit_tb.sv : unit test of psa_locator with stand-in partitions
// ============================================================================

module top_unit_tb;
  import psa_pkg::*;

  localparam int  CLK_HALF      = 357;
  localparam int  REG_CLK_HALF  = 5000;
  localparam int  LATENCY_LIMIT = 10;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic                  clk       = 1'b0;
  logic                  reg_clk   = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  reg_rst_n = 1'b0;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in   = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  logic                  event_ready;
  logic                  basis_req_valid;
  logic                  basis_req_ready = 1'b1;
  logic [31:0]           basis_req_data;
  logic                  result_valid;
  logic                  result_ready    = 1'b1;
  logic [127:0]          result_data;
  logic                  reg_req         = 1'b0;
  logic                  reg_ack;
  logic                  reg_write       = 1'b0;
  logic [15:0]           reg_addr        = '0;
  logic [31:0]           reg_wdata       = '0;
  logic [31:0]           reg_rdata;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  psa_locator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .event_valid     (1'b0),
    .event_ready     (event_ready),
    .event_data      ('0),
    .event_last      (1'b0),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (basis_req_ready),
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
    .result_ready    (result_ready),
    .result_data     (result_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  longint cycle        = 0;
  int     passed       = 0;
  int     failed       = 0;
  int     group_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      group_errors++;
      if (group_errors <= 12)
        $display("  error at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_group(input string name);
    if (group_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, group_errors);
    end
    group_errors = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Stand-in controls
  task automatic engine_credit(input int n, input logic value);
    case (n)
      0: dut.u_engine0.credit_fire = value;
      1: dut.u_engine1.credit_fire = value;
      2: dut.u_engine2.credit_fire = value;
      default: dut.u_engine3.credit_fire = value;
    endcase
  endtask

  task automatic engine_last_sum(input int n, input logic value, input logic [31:0] request);
    case (n)
      0: begin
        dut.u_engine0.last_coarse_sum = value;
        dut.u_engine0.fine_request = request;
      end
      1: begin
        dut.u_engine1.last_coarse_sum = value;
        dut.u_engine1.fine_request = request;
      end
      2: begin
        dut.u_engine2.last_coarse_sum = value;
        dut.u_engine2.fine_request = request;
      end
      default: begin
        dut.u_engine3.last_coarse_sum = value;
        dut.u_engine3.fine_request = request;
      end
    endcase
  endtask

  task automatic engine_coarse(input int n, input logic value, input logic [31:0] request);
    case (n)
      0: begin
        dut.u_engine0.coarse_fire = value;
        dut.u_engine0.coarse_request = request;
      end
      1: begin
        dut.u_engine1.coarse_fire = value;
        dut.u_engine1.coarse_request = request;
      end
      2: begin
        dut.u_engine2.coarse_fire = value;
        dut.u_engine2.coarse_request = request;
      end
      default: begin
        dut.u_engine3.coarse_fire = value;
        dut.u_engine3.coarse_request = request;
      end
    endcase
  endtask

  task automatic engine_result(input int n, input logic value, input logic [127:0] result);
    case (n)
      0: begin
        dut.u_engine0.result_fire = value;
        dut.u_engine0.result_value = result;
      end
      1: begin
        dut.u_engine1.result_fire = value;
        dut.u_engine1.result_value = result;
      end
      2: begin
        dut.u_engine2.result_fire = value;
        dut.u_engine2.result_value = result;
      end
      default: begin
        dut.u_engine3.result_fire = value;
        dut.u_engine3.result_value = result;
      end
    endcase
  endtask

  function automatic int engine_searches(input int n);
    case (n)
      0: return dut.u_engine0.searches_seen;
      1: return dut.u_engine1.searches_seen;
      2: return dut.u_engine2.searches_seen;
      default: return dut.u_engine3.searches_seen;
    endcase
  endfunction

  function automatic logic [31:0] engine_register(input int n, input int address);
    case (n)
      0: return dut.u_engine0.registers[address];
      1: return dut.u_engine1.registers[address];
      2: return dut.u_engine2.registers[address];
      default: return dut.u_engine3.registers[address];
    endcase
  endfunction

  // ==========================================================================
  // Register port master, reg_clk domain
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;

    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && (waited < 100));
    check(reg_ack, $sformatf("no acknowledge for address %h", address));
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && (waited < 100));
    check(!reg_ack, $sformatf("acknowledge stuck for address %h", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, address, wdata, ignored);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    check(value == expected, $sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Basis requests at the port, with the cycle of the transfer
  logic [31:0] request_log       [$];
  longint      request_log_cycle [$];
  int          requests_total    = 0;

  always @(posedge clk) begin
    if (basis_req_valid && basis_req_ready) begin
      requests_total++;
      request_log.push_back(basis_req_data);
      request_log_cycle.push_back(cycle);
    end
  end

  // Results at the port
  logic [127:0] result_log [$];

  always @(posedge clk) begin
    if (result_valid && result_ready)
      result_log.push_back(result_data);
  end

  // Credit model of the dispatcher: a credit pulse at the port of engine 1
  // or 2 is counted two cycles later, of engine 0 or 3 three cycles later.
  int          model_credit [ENGINES];
  longint      credit_due   [ENGINES][$];
  logic [15:0] expected_tags [ENGINES][$];
  int          trace_beat     = 0;
  int          choice_errors  = 0;
  int          headers_seen   = 0;

  function automatic int model_choice();
    int best;
    best = 0;
    for (int n = 1; n < ENGINES; n++)
      if (model_credit[n] > model_credit[best])
        best = n;
    return best;
  endfunction

  always @(posedge clk) begin
    int dispatched;
    dispatched = -1;

    if (!rst_n) begin
      for (int n = 0; n < ENGINES; n++) begin
        model_credit[n] = QUEUE_ENTRIES;
        credit_due[n].delete();
      end
      trace_beat = 0;
    end else begin
      if (dut.trace_valid && dut.trace_ready) begin
        if (trace_beat == 0) begin
          dispatched = model_choice();
          expected_tags[dispatched].push_back(dut.trace_data[127:112]);
          headers_seen++;
          if (model_credit[dispatched] == 0)
            choice_errors++;
        end
        trace_beat = (trace_beat == SEARCH_BEATS - 1) ? 0 : trace_beat + 1;
      end

      for (int n = 0; n < ENGINES; n++) begin
        if (dut.engine_search_credit[n])
          credit_due[n].push_back(cycle + ((n == 0 || n == 3) ? 3 : 2));
        if (n == dispatched)
          model_credit[n]--;
        while ((credit_due[n].size() != 0) && (credit_due[n][0] == cycle + 1)) begin
          void'(credit_due[n].pop_front());
          model_credit[n]++;
        end
      end
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic apply_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(150);
    reg_rst_n = 1'b1;
    rst_n     = 1'b1;
    wait_cycles(10);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    // Top registers after reset
    reg_expect({PART_TOP, TOP_ID}, LOCATOR_ID);
    reg_expect({PART_TOP, TOP_SCRATCH}, 32'd0);
    reg_expect({PART_TOP, TOP_RESULTS}, 32'd0);
    reg_expect({PART_TOP, TOP_CREDITS}, 32'h0000_AAAA);
    reg_expect({PART_TOP, TOP_REQUESTS}, 32'd0);
    reg_expect({PART_TOP, 8'h3F}, 32'd0);

    reg_write_word({PART_TOP, TOP_SCRATCH}, 32'hDEAD_BEEF);
    reg_expect({PART_TOP, TOP_SCRATCH}, 32'hDEAD_BEEF);
    reg_write_word({PART_TOP, TOP_ID}, 32'h1234_5678);
    reg_expect({PART_TOP, TOP_ID}, LOCATOR_ID);

    // Each partition on its own
    for (int n = 0; n < ENGINES; n++)
      reg_write_word({PART_ENGINE0 + 8'(n), 8'h10}, 32'hE000_0000 + 32'(n));
    reg_write_word({PART_FRONTEND, 8'h05}, 32'hFE00_0005);

    reg_expect({PART_ENGINE0 + 8'd0, 8'h10}, 32'hE000_0000);
    reg_expect({PART_ENGINE0 + 8'd3, 8'h10}, 32'hE000_0003);
    reg_expect({PART_FRONTEND, 8'h05}, 32'hFE00_0005);
    reg_expect({PART_ENGINE0 + 8'd1, 8'h10}, 32'hE000_0001);
    reg_expect({PART_ENGINE0 + 8'd2, 8'h10}, 32'hE000_0002);
    reg_expect({PART_TOP, TOP_SCRATCH}, 32'hDEAD_BEEF);
    reg_expect({PART_ENGINE0 + 8'd0, 8'h10}, 32'hE000_0000);
    reg_expect({PART_FRONTEND, 8'h06}, 32'd0);

    // Broadcast write, then a broadcast read
    reg_write_word({PART_BROADCAST, 8'h20}, 32'hB0AD_CA57);
    for (int n = 0; n < ENGINES; n++)
      reg_expect({PART_ENGINE0 + 8'(n), 8'h20}, 32'hB0AD_CA57);
    check(dut.u_frontend.registers[8'h20] == 32'd0, "broadcast write reached the front end");
    reg_expect({PART_BROADCAST, 8'h20}, 32'd0);

    // Unmapped partitions
    reg_write_word(16'h0710, 32'h0BAD_0BAD);
    reg_write_word(16'hFF10, 32'h0BAD_0BAD);
    reg_expect(16'h0710, 32'd0);
    for (int n = 0; n < ENGINES; n++)
      check(engine_register(n, 8'h10) == 32'hE000_0000 + 32'(n), "unmapped write reached an engine");

    finish_group("register port: top registers, partitions, broadcast, unmapped");
  endtask

  // Engine chains pass one stage at the top on the way in and one on the
  // way out; the stand-in engines loop scan_in to scan_out.
  task automatic test_scan();
    for (int pattern = 0; pattern < 4; pattern++) begin
      scan_in = (pattern == 0) ? 21'h1F_FFFF : (pattern == 1) ? 21'h0A_5A5A : 21'(32'h1357_9BDF >> pattern);
      #10;
      check(scan_out[17:16] == scan_in[17:16], "front-end chains are not looped through");
      check(scan_out[20:18] == 3'b000, "top chains are not tied low");
      check(dut.u_frontend.scan_in == scan_in[17:16], "front-end chains");
      wait_cycles(1);
      #1;
      check(dut.u_engine0.scan_in == scan_in[3:0], "engine 0 chains");
      check(dut.u_engine1.scan_in == scan_in[7:4], "engine 1 chains");
      check(dut.u_engine2.scan_in == scan_in[11:8], "engine 2 chains");
      check(dut.u_engine3.scan_in == scan_in[15:12], "engine 3 chains");
      wait_cycles(1);
      #1;
      check(scan_out[15:0] == scan_in[15:0], "engine chains are not looped through their stages");
    end
    scan_in = '0;
    finish_group("scan chain mapping");
  endtask

  task automatic return_credit(input int n);
    @(negedge clk);
    engine_credit(n, 1'b1);
    @(negedge clk);
    engine_credit(n, 1'b0);
  endtask

  task automatic test_dispatch();
    int          credited [ENGINES];
    int          total;
    logic [15:0] seen;

    for (int n = 0; n < ENGINES; n++)
      credited[n] = 0;

    // Forty searches use every credit, the next header must wait
    dut.u_frontend.gap_percent     = 0;
    dut.u_frontend.searches_wanted = 41;
    wait_cycles(41 * 30);
    for (int n = 0; n < ENGINES; n++)
      check(engine_searches(n) == QUEUE_ENTRIES, $sformatf("engine %0d took %0d searches", n, engine_searches(n)));
    check(dut.trace_valid && !dut.trace_ready, "header accepted with no credit left");
    reg_expect({PART_TOP, TOP_CREDITS}, 32'h0000_0000);

    // Uneven credits
    return_credit(2);
    return_credit(2);
    return_credit(2);
    return_credit(0);
    credited[2] = 3;
    credited[0] = 1;
    dut.u_frontend.searches_wanted = 45;
    wait_cycles(200);
    check(engine_searches(2) == 13, "engine 2 after three credits");
    check(engine_searches(0) == 11, "engine 0 after one credit");
    check(dut.trace_valid && !dut.trace_ready, "header accepted with no credit left");

    // Random credits, gaps and meeting credits and headers
    dut.u_frontend.gap_percent     = 20;
    dut.u_frontend.searches_wanted = 300;
    for (int guard = 0; (guard < 40000) && (headers_seen < 300); guard++) begin
      @(negedge clk);
      for (int n = 0; n < ENGINES; n++) begin
        if ((engine_searches(n) > credited[n]) && ($urandom_range(99) < 12)) begin
          engine_credit(n, 1'b1);
          credited[n]++;
        end else begin
          engine_credit(n, 1'b0);
        end
      end
    end
    wait_cycles(40);

    // Hand back every credit
    for (int n = 0; n < ENGINES; n++) begin
      engine_credit(n, 1'b0);
      while (credited[n] < engine_searches(n)) begin
        return_credit(n);
        credited[n]++;
      end
    end
    wait_cycles(20);

    total = 0;
    for (int n = 0; n < ENGINES; n++) begin
      total += engine_searches(n);
      check(model_credit[n] == QUEUE_ENTRIES, $sformatf("model credit of engine %0d is %0d", n, model_credit[n]));
    end
    check(total == 300, $sformatf("%0d searches reached the engines", total));
    check(choice_errors == 0, "a search went to an engine with no credit");

    // The engine that took each search is the one the model picked
    for (int n = 0; n < ENGINES; n++) begin
      int count;
      count = 0;
      case (n)
        0: count = dut.u_engine0.tags_seen.size();
        1: count = dut.u_engine1.tags_seen.size();
        2: count = dut.u_engine2.tags_seen.size();
        default: count = dut.u_engine3.tags_seen.size();
      endcase
      check(count == expected_tags[n].size(), $sformatf("engine %0d took %0d searches, model %0d", n, count, expected_tags[n].size()));
      for (int k = 0; k < count && k < expected_tags[n].size(); k++) begin
        case (n)
          0: seen = dut.u_engine0.tags_seen[k];
          1: seen = dut.u_engine1.tags_seen[k];
          2: seen = dut.u_engine2.tags_seen[k];
          default: seen = dut.u_engine3.tags_seen[k];
        endcase
        check(seen == expected_tags[n][k], $sformatf("engine %0d search %0d has tag %h, model %h", n, k, seen, expected_tags[n][k]));
      end
    end
    check(dut.u_engine0.beat_errors + dut.u_engine1.beat_errors + dut.u_engine2.beat_errors + dut.u_engine3.beat_errors == 0,
          "search beats arrived out of order");

    reg_expect({PART_TOP, TOP_CREDITS}, 32'h0000_AAAA);
    finish_group("dispatch: choice, credits, search buses");
  endtask

  // All four fine requests meet at every offset of 0 to 3 cycles, while
  // coarse requests wait or arrive in the same cycles.
  task automatic test_latency();
    int     worst;
    int     offset [ENGINES];
    longint sum_cycle [ENGINES];
    int     found;
    logic [31:0] fine [ENGINES];

    worst = 0;
    basis_req_ready = 1'b1;

    for (int mode = 0; mode < 2; mode++) begin
      for (int pattern = 0; pattern < 256; pattern++) begin
        int waiting;
        waiting = pattern % ENGINES;
        for (int n = 0; n < ENGINES; n++) begin
          offset[n] = (pattern >> (2 * n)) & 3;
          fine[n]   = {2'b00, 1'b0, 2'(pattern), 2'(mode + 1), 6'(n + 1), PHASE_FINE,
                       6'(pattern), 6'(pattern >> 6), 6'(n)};
        end
        request_log.delete();
        request_log_cycle.delete();

        for (int step = 0; step < 12; step++) begin
          @(negedge clk);
          for (int n = 0; n < ENGINES; n++) begin
            logic [31:0] coarse;
            coarse = {2'b00, 1'b1, 2'(step), 2'd0, 6'(n), PHASE_COARSE, 18'd0};
            engine_last_sum(n, step == offset[n] + 2, fine[n]);
            if (mode == 0)
              engine_coarse(n, (n == waiting) && (step == 3), coarse);
            else
              engine_coarse(n, step == offset[n] + 4, coarse);
            if (step == offset[n] + 2)
              sum_cycle[n] = cycle;
          end
        end
        for (int n = 0; n < ENGINES; n++) begin
          engine_last_sum(n, 1'b0, fine[n]);
          engine_coarse(n, 1'b0, 32'd0);
        end
        wait_cycles(25);

        for (int n = 0; n < ENGINES; n++) begin
          found = 0;
          for (int k = 0; k < request_log.size(); k++) begin
            if (request_log[k] == {2'(n), fine[n][29:0]}) begin
              found++;
              if (int'(request_log_cycle[k] - sum_cycle[n]) > worst)
                worst = int'(request_log_cycle[k] - sum_cycle[n]);
              check(request_log_cycle[k] - sum_cycle[n] <= LATENCY_LIMIT,
                    $sformatf("mode %0d offsets %0d %0d %0d %0d: engine %0d fine request after %0d cycles",
                              mode, offset[0], offset[1], offset[2], offset[3], n,
                              request_log_cycle[k] - sum_cycle[n]));
            end
          end
          check(found == 1, $sformatf("engine %0d fine request seen %0d times", n, found));
        end
        check(request_log.size() == ((mode == 0) ? 5 : 8),
              $sformatf("mode %0d pattern %0d: %0d requests at the port", mode, pattern, request_log.size()));
      end
    end

    $display("  worst fine-request latency %0d cycles (limit %0d)", worst, LATENCY_LIMIT);
    check(worst == LATENCY_LIMIT, "full collision did not reach the counted worst case");
    finish_group("request latency at every collision offset");
  endtask

  task automatic test_arbiter();
    logic [31:0] sent [$];
    int          index;
    logic        coarse_seen;
    logic [7:0]  slots;

    // Eight coarse requests held back, then drained
    for (int round = 0; round < 3; round++) begin
      basis_req_ready = 1'b0;
      request_log.delete();
      for (int bank = 0; bank < 2; bank++) begin
        @(negedge clk);
        for (int n = 0; n < ENGINES; n++)
          engine_coarse(n, 1'b1, {2'b00, 1'(bank), 2'(round), 2'd2, 6'(8 * round + 2 * n + bank), PHASE_COARSE, 18'd0});
        @(negedge clk);
        for (int n = 0; n < ENGINES; n++)
          engine_coarse(n, 1'b0, 32'd0);
      end
      wait_cycles(10);
      basis_req_ready = 1'b1;
      wait_cycles(20);
      check(request_log.size() == 8, $sformatf("round %0d: %0d coarse requests", round, request_log.size()));
      slots = '0;
      for (int k = 0; k < request_log.size(); k++) begin
        index = 2 * int'(request_log[k][31:30]) + int'(request_log[k][REQ_BANK]);
        check(!slots[index], "one register served twice in a round");
        slots[index] = 1'b1;
        check(request_log[k][REQ_SEGMENT_LSB +: 6] == 6'(8 * round + index), "request fields changed on the way");
      end
    end

    // One request drained at a time while the served register refills at
    // once: round robin serves every register before any twice
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] held [2 * ENGINES];
      int          order [$];
      basis_req_ready = 1'b0;
      request_log.delete();
      for (int bank = 0; bank < 2; bank++) begin
        @(negedge clk);
        for (int n = 0; n < ENGINES; n++) begin
          held[2 * n + bank] = {2'b00, 1'(bank), 2'd1, 2'd0, 6'(2 * n + bank), 1'(phase), 18'd0};
          engine_coarse(n, 1'b1, held[2 * n + bank]);
        end
        @(negedge clk);
        for (int n = 0; n < ENGINES; n++)
          engine_coarse(n, 1'b0, 32'd0);
      end
      wait_cycles(10);
      for (int pulse = 0; pulse < 24; pulse++) begin
        @(negedge clk);
        basis_req_ready = 1'b1;
        @(negedge clk);
        basis_req_ready = 1'b0;
        if (request_log.size() != 0) begin
          index = 2 * int'(request_log[0][31:30]) + int'(request_log[0][REQ_BANK]);
          order.push_back(index);
          request_log.delete();
          engine_coarse(index / 2, 1'b1, held[index]);
          @(negedge clk);
          engine_coarse(index / 2, 1'b0, 32'd0);
        end
        wait_cycles(8);
      end
      check(order.size() == 24, $sformatf("%0d single drains", order.size()));
      for (int k = 0; k + 8 <= order.size(); k++) begin
        slots = '0;
        for (int j = k; j < k + 8; j++)
          slots[order[j]] = 1'b1;
        check(slots == 8'hFF, $sformatf("phase %0d: registers served out of turn from drain %0d", phase, k));
      end
      basis_req_ready = 1'b1;
      wait_cycles(20);
    end

    // Fine requests overtake the coarse ones that wait
    basis_req_ready = 1'b0;
    request_log.delete();
    @(negedge clk);
    for (int n = 0; n < ENGINES; n++)
      engine_coarse(n, 1'b1, {2'b00, 1'b1, 2'd3, 2'd1, 6'(n), PHASE_COARSE, 18'd0});
    @(negedge clk);
    for (int n = 0; n < ENGINES; n++)
      engine_coarse(n, 1'b0, 32'd0);
    wait_cycles(2);
    for (int n = 0; n < ENGINES; n++)
      engine_last_sum(n, 1'b1, {2'b00, 1'b0, 2'd3, 2'd1, 6'(n), PHASE_FINE, 6'd7, 6'd8, 6'(n)});
    @(negedge clk);
    for (int n = 0; n < ENGINES; n++)
      engine_last_sum(n, 1'b0, 32'd0);
    wait_cycles(12);
    basis_req_ready = 1'b1;
    wait_cycles(20);
    check(request_log.size() == 8, $sformatf("%0d requests after the fine ones", request_log.size()));
    coarse_seen = 1'b0;
    for (int k = 1; k < request_log.size(); k++) begin
      if (request_log[k][REQ_PHASE] == PHASE_COARSE)
        coarse_seen = 1'b1;
      else
        check(!coarse_seen, "a fine request waited behind a coarse one");
    end

    // Random traffic with back-pressure, at most one request per bank
    begin
      logic [31:0] expected [$];
      logic        busy [ENGINES][2];
      int          issued;
      for (int n = 0; n < ENGINES; n++) begin
        busy[n][0] = 1'b0;
        busy[n][1] = 1'b0;
      end
      request_log.delete();
      issued = 0;
      repeat (3000) begin
        @(negedge clk);
        basis_req_ready = ($urandom_range(99) < 60);
        for (int n = 0; n < ENGINES; n++) begin
          int bank;
          bank = $urandom_range(1);
          if (!busy[n][bank] && ($urandom_range(99) < 10)) begin
            logic [31:0] request;
            request = {2'b00, 1'(bank), 2'(issued), 2'(issued >> 2), 6'(issued >> 4), 1'($urandom_range(1)),
                       6'(issued >> 10), 6'(n), 6'(issued)};
            engine_coarse(n, 1'b1, request);
            expected.push_back({2'(n), request[29:0]});
            busy[n][bank] = 1'b1;
            issued++;
          end else begin
            engine_coarse(n, 1'b0, 32'd0);
          end
        end
        // A bank is free again once its request has left the top
        for (int k = 0; k < request_log.size(); k++)
          busy[request_log[k][31:30]][request_log[k][REQ_BANK]] = 1'b0;
        sent = request_log;
        request_log.delete();
        foreach (sent[k]) begin
          int position;
          position = -1;
          foreach (expected[j])
            if ((position < 0) && (expected[j] == sent[k]))
              position = j;
          check(position >= 0, $sformatf("unexpected request %h", sent[k]));
          if (position >= 0)
            expected.delete(position);
        end
      end
      for (int n = 0; n < ENGINES; n++)
        engine_coarse(n, 1'b0, 32'd0);
      basis_req_ready = 1'b1;
      wait_cycles(30);
      foreach (request_log[k]) begin
        int position;
        position = -1;
        foreach (expected[j])
          if ((position < 0) && (expected[j] == request_log[k]))
            position = j;
        check(position >= 0, $sformatf("unexpected request %h", request_log[k]));
        if (position >= 0)
          expected.delete(position);
      end
      check(expected.size() == 0, $sformatf("%0d of %0d random requests lost", expected.size(), issued));
      $display("  %0d random requests", issued);
    end

    finish_group("request arbiter: round robin, fine first, random back-pressure");
  endtask

  task automatic test_results();
    logic [127:0] expected [ENGINES][$];
    int           fired [ENGINES];
    int           first_out [ENGINES];
    int           engine;
    logic [127:0] value;

    result_log.delete();
    for (int n = 0; n < ENGINES; n++)
      fired[n] = 0;

    // Random completions against random result_ready
    repeat (4000) begin
      @(negedge clk);
      result_ready = ($urandom_range(99) < 70);
      for (int n = 0; n < ENGINES; n++) begin
        if ((fired[n] < 60) && ($urandom_range(99) < 15)) begin
          value = {$urandom(), $urandom(), $urandom(), $urandom()};
          value[RES_ENGINE_LSB +: 2] = 2'b00;
          engine_result(n, 1'b1, value);
          value[RES_ENGINE_LSB +: 2] = 2'(n);
          expected[n].push_back(value);
          fired[n]++;
        end else begin
          engine_result(n, 1'b0, '0);
        end
      end
    end
    for (int n = 0; n < ENGINES; n++)
      engine_result(n, 1'b0, '0);
    result_ready = 1'b1;
    wait_cycles(100);

    check(result_log.size() == 4 * 60, $sformatf("%0d of 240 results out", result_log.size()));
    foreach (result_log[k]) begin
      engine = int'(result_log[k][RES_ENGINE_LSB +: 2]);
      if (expected[engine].size() == 0) begin
        check(1'b0, $sformatf("extra result from engine %0d", engine));
      end else begin
        check(result_log[k] == expected[engine][0], $sformatf("result %0d from engine %0d differs", k, engine));
        void'(expected[engine].pop_front());
      end
    end

    // Every engine full at once: no engine is starved
    result_log.delete();
    for (int burst = 0; burst < 30; burst++) begin
      @(negedge clk);
      for (int n = 0; n < ENGINES; n++) begin
        value = '0;
        value[127:112] = 16'(256 * n + burst);
        engine_result(n, 1'b1, value);
      end
    end
    @(negedge clk);
    for (int n = 0; n < ENGINES; n++)
      engine_result(n, 1'b0, '0);
    wait_cycles(200);
    check(result_log.size() == 4 * 30, $sformatf("%0d of 120 burst results out", result_log.size()));
    for (int n = 0; n < ENGINES; n++)
      first_out[n] = -1;
    foreach (result_log[k]) begin
      engine = int'(result_log[k][RES_ENGINE_LSB +: 2]);
      check(result_log[k][127:112] / 256 == 16'(engine), "engine field does not match the engine");
      if (first_out[engine] < 0)
        first_out[engine] = k;
    end
    for (int n = 0; n < ENGINES; n++)
      check((first_out[n] >= 0) && (first_out[n] < 24), $sformatf("engine %0d first seen at result %0d", n, first_out[n]));

    // Turns at every stage give engine 3 half of the output while all wait
    begin
      int share [ENGINES];
      for (int n = 0; n < ENGINES; n++)
        share[n] = 0;
      for (int k = 0; k < 40 && k < result_log.size(); k++)
        share[int'(result_log[k][RES_ENGINE_LSB +: 2])]++;
      $display("  first 40 burst results by engine: %0d %0d %0d %0d", share[0], share[1], share[2], share[3]);
      check((share[3] >= 16) && (share[3] <= 24), "engine 3 did not take turns with the through traffic");
      check((share[2] >= 7) && (share[2] <= 13), "engine 2 did not take turns with the through traffic");
    end

    reg_expect({PART_TOP, TOP_RESULTS}, 32'(4 * 60 + 4 * 30));
    finish_group("result merge and engine field");
  endtask

  task automatic test_counters(input int requests);
    reg_expect({PART_TOP, TOP_REQUESTS}, 32'(requests));
    reg_expect({PART_TOP, TOP_CREDITS}, 32'h0000_AAAA);
    finish_group("TOP_REQUESTS and TOP_CREDITS counters");
  endtask

  // Handshake outputs are low from the third edge after rst_n falls and rise
  // no earlier than the tenth edge after it rises. An access waits for the
  // core.
  task automatic test_reset();
    logic [31:0] value;
    bit          active;

    result_ready    = 1'b0;
    basis_req_ready = 1'b0;
    @(negedge clk);
    engine_result(3, 1'b1, 128'h1);
    engine_coarse(1, 1'b1, {2'b00, 1'b0, 29'd5});
    @(negedge clk);
    engine_result(3, 1'b0, '0);
    engine_coarse(1, 1'b0, 32'd0);
    wait_cycles(20);
    check(result_valid && basis_req_valid && dut.trace_ready, "handshakes not active before the reset");

    // Searches in flight on the spine as the reset asserts
    dut.u_frontend.gap_percent     = 0;
    dut.u_frontend.searches_wanted = dut.u_frontend.searches_wanted + 4;
    wait_cycles(30);
    active = 1'b0;
    for (int k = 0; k < 4; k++) begin
      @(posedge clk);
      #1;
      for (int n = 0; n < ENGINES; n++)
        active = active || dut.engine_search_valid[n];
    end
    check(active, "no search on the spine before the reset");

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    for (int k = 0; k < 140; k++) begin
      active = result_valid || basis_req_valid || dut.trace_ready;
      for (int n = 0; n < ENGINES; n++)
        active = active || dut.engine_search_valid[n] || dut.engine_result_ready[n];
      check(!active, $sformatf("handshake output high %0d cycles into the reset", k + 3));
      @(posedge clk);
      #1;
    end

    fork
      reg_access(1'b0, {PART_TOP, TOP_SCRATCH}, 32'd0, value);
      begin
        repeat (300) begin
          @(posedge clk);
          #1;
          check(!reg_ack, "access acknowledged while the core is in reset");
          check(!(result_valid || basis_req_valid || dut.trace_ready), "handshake output high in reset");
        end
        @(negedge clk);
        rst_n = 1'b1;
        for (int k = 1; k <= 9; k++) begin
          @(posedge clk);
          #1;
          check(!dut.trace_ready, $sformatf("trace_ready high at edge %0d after release", k));
        end
      end
    join
    check(value == 32'd0, $sformatf("scratch read %h after core reset", value));

    // Register domain reset alone leaves the core running. It clears an
    // acknowledge from the second reg_clk edge on.
    reg_write_word({PART_TOP, TOP_SCRATCH}, 32'h5A5A_0001);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = {PART_TOP, TOP_SCRATCH};
    while (!reg_ack) @(posedge reg_clk);
    #1;
    check(reg_rdata == 32'h5A5A_0001, "scratch read before the register reset");
    reg_req   = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #1;
    check(!reg_ack, "reg_ack high after the register reset asserted");
    reg_rst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    check(!reg_ack && (reg_rdata == 32'd0), "register reset did not clear reg_ack and reg_rdata");
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    reg_expect({PART_TOP, TOP_SCRATCH}, 32'h5A5A_0001);

    result_ready    = 1'b1;
    basis_req_ready = 1'b1;
    finish_group("resets: outputs low, access waits for the core");
  endtask

  // ==========================================================================
  // Reset order
  // ==========================================================================

  // Unit inputs: top core, engines 0 to 3, front end
  function automatic logic [5:0] unit_inputs();
    return {dut.u_frontend.rst_n, dut.u_engine3.rst_n, dut.u_engine2.rst_n,
            dut.u_engine1.rst_n, dut.u_engine0.rst_n, dut.u_core_reset.rst_n};
  endfunction

  // Synchronizer outputs: top core, spine stages 0 to 3, engines 0 to 3,
  // front end
  function automatic logic [9:0] unit_port_resets();
    return {dut.u_frontend.port_reset,
            dut.u_engine3.port_reset, dut.u_engine2.port_reset,
            dut.u_engine1.port_reset, dut.u_engine0.port_reset,
            dut.u_spine3.port_reset, dut.u_spine2.port_reset,
            dut.u_spine1.port_reset, dut.u_spine0.port_reset,
            dut.port_reset};
  endfunction

  function automatic logic [9:0] unit_resets();
    return {dut.u_frontend.reset,
            dut.u_engine3.reset, dut.u_engine2.reset,
            dut.u_engine1.reset, dut.u_engine0.reset,
            dut.u_spine3.reset, dut.u_spine2.reset,
            dut.u_spine1.reset, dut.u_spine0.reset,
            dut.reset};
  endfunction

  task automatic check_units(input string when, input logic root, input logic inputs,
                             input logic port_side, input logic internal);
    check(dut.root_release_n === root,
          $sformatf("%s: root release %b, expected %b", when, dut.root_release_n, root));
    check(unit_inputs() === {6{inputs}},
          $sformatf("%s: unit reset inputs %b, expected all %b", when, unit_inputs(), inputs));
    check(unit_port_resets() === {10{port_side}},
          $sformatf("%s: port-side resets %b, expected all %b", when, unit_port_resets(), port_side));
    check(unit_resets() === {10{internal}},
          $sformatf("%s: internal resets %b, expected all %b", when, unit_resets(), internal));
  endtask

  // Every unit takes the root release through its own register and its own
  // synchronizer: port-side reset at the second edge after rst_n falls and
  // internal reset at the third, removed at the eighth and ninth edges after
  // it rises. trace_ready stands in for event_ready, which the stand-in
  // front end holds low.
  task automatic test_reset_order();
    wait_cycles(20);
    check_units("before the reset", 1'b1, 1'b1, 1'b0, 1'b0);

    // Assertion, rst_n falls between edges
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(dut.root_sync_n === 3'b000, $sformatf("root stages %b before the first edge", dut.root_sync_n));
    check_units("rst_n low, no edge yet", 1'b0, 1'b1, 1'b0, 1'b0);
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #1;
      check_units($sformatf("edge %0d after rst_n fell", edge_count),
                  1'b0, 1'b0, edge_count >= 2, edge_count >= 3);
      check(dut.trace_ready == (edge_count < 3),
            $sformatf("trace_ready %b at edge %0d after rst_n fell", dut.trace_ready, edge_count));
    end

    wait_cycles(140);

    // Release
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    check_units("rst_n high, no edge yet", 1'b0, 1'b0, 1'b1, 1'b1);
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge clk);
      #1;
      check_units($sformatf("edge %0d after rst_n rose", edge_count),
                  edge_count >= 3, edge_count >= 4, edge_count < 8, edge_count < 9);
      check(dut.trace_ready == (edge_count >= 10),
            $sformatf("trace_ready %b at edge %0d after rst_n rose", dut.trace_ready, edge_count));
    end

    // A pulse shorter than a cycle still resets every unit
    @(negedge clk);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge clk);
      #1;
      check_units($sformatf("edge %0d after a short pulse", edge_count),
                  edge_count >= 3, edge_count >= 4, (edge_count >= 2) && (edge_count < 8),
                  (edge_count >= 3) && (edge_count < 9));
    end

    wait_cycles(10);
    reg_expect({PART_TOP, TOP_ID}, LOCATOR_ID);
    finish_group("reset order: one root, a register per unit, equal edges");
  endtask

  // In test mode every unit's reset input and every synchronizer output
  // follow rst_n with no clock edge.
  task automatic test_reset_bypass();
    @(negedge clk);
    test_mode = 1'b1;
    #1;
    check_units("test mode, rst_n high", 1'b1, 1'b1, 1'b0, 1'b0);

    @(posedge clk);
    #100;
    rst_n = 1'b0;
    #1;
    check_units("test mode, rst_n low", 1'b0, 1'b0, 1'b1, 1'b1);
    #100;
    rst_n = 1'b1;
    #1;
    check(unit_inputs() === 6'h3F, $sformatf("test mode, rst_n high again: unit reset inputs %b", unit_inputs()));
    check(unit_port_resets() === 10'h000, $sformatf("test mode, rst_n high again: port-side resets %b", unit_port_resets()));
    check(unit_resets() === 10'h000, $sformatf("test mode, rst_n high again: internal resets %b", unit_resets()));

    // Leaving test mode under a functional reset
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = 1'b0;
    apply_reset();
    check_units("after test mode", 1'b1, 1'b1, 1'b0, 1'b0);
    reg_expect({PART_TOP, TOP_ID}, LOCATOR_ID);
    finish_group("reset bypass in test mode");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    apply_reset();
    test_scan();
    test_registers();
    test_dispatch();
    test_latency();
    test_arbiter();
    test_results();
    test_counters(requests_total);
    test_reset();
    test_reset_order();
    test_reset_bypass();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top unit test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("watchdog: no finish after 400 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top unit test timed out");
  end

endmodule
