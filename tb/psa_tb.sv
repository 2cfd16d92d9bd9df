// ============================================================================
// psa_tb.sv : self-checking testbench of the locator
// ============================================================================

module psa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import psa_pkg::*;
  import psa_tb_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  test_mode;
  logic                  reg_clk;
  logic                  reg_rst_n;

  logic                  event_valid;
  logic                  event_ready;
  logic [127:0]          event_data;
  logic                  event_last;

  logic                  basis_req_valid;
  logic                  basis_req_ready;
  logic [31:0]           basis_req_data;

  logic                  fill0_valid;
  logic [FILL_WIDTH-1:0] fill0_data;
  logic                  fill0_last;
  logic                  fill1_valid;
  logic [FILL_WIDTH-1:0] fill1_data;
  logic                  fill1_last;
  logic                  fill2_valid;
  logic [FILL_WIDTH-1:0] fill2_data;
  logic                  fill2_last;
  logic                  fill3_valid;
  logic [FILL_WIDTH-1:0] fill3_data;
  logic                  fill3_last;

  logic                  result_valid;
  logic                  result_ready;
  logic [127:0]          result_data;

  logic                  reg_req;
  logic                  reg_ack;
  logic                  reg_write;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;

  logic [TOP_CHAINS-1:0] scan_out;

  logic                  core_settled;
  logic                  register_settled;
  logic                  started;

  psa_locator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .event_last      (event_last),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (basis_req_ready),
    .basis_req_data  (basis_req_data),
    .fill0_valid     (fill0_valid),
    .fill0_data      (fill0_data),
    .fill0_last      (fill0_last),
    .fill1_valid     (fill1_valid),
    .fill1_data      (fill1_data),
    .fill1_last      (fill1_last),
    .fill2_valid     (fill2_valid),
    .fill2_data      (fill2_data),
    .fill2_last      (fill2_last),
    .fill3_valid     (fill3_valid),
    .fill3_data      (fill3_data),
    .fill3_last      (fill3_last),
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
  // Models
  // ==========================================================================

  psa_tb_link u_link (
    .clk          (clk),
    .core_settled (core_settled),
    .event_ready  (event_ready),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_last   (event_last)
  );

  psa_tb_basis u_basis (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_settled    (core_settled),
    .started         (started),
    .basis_req_valid (basis_req_valid),
    .basis_req_ready (basis_req_ready),
    .basis_req_data  (basis_req_data),
    .fill0_valid     (fill0_valid),
    .fill0_data      (fill0_data),
    .fill0_last      (fill0_last),
    .fill1_valid     (fill1_valid),
    .fill1_data      (fill1_data),
    .fill1_last      (fill1_last),
    .fill2_valid     (fill2_valid),
    .fill2_data      (fill2_data),
    .fill2_last      (fill2_last),
    .fill3_valid     (fill3_valid),
    .fill3_data      (fill3_data),
    .fill3_last      (fill3_last)
  );

  psa_tb_results u_results (
    .clk          (clk),
    .core_settled (core_settled),
    .started      (started),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  psa_tb_registers u_registers (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .register_settled (register_settled),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real REG_PERIOD      = 10.0;
  localparam real REG_PHASE       = 3.1;
  localparam int  CORE_RESET_MIN  = 128;
  localparam int  REG_RESET_MIN   = 8;
  localparam int  CONFIG_LIMIT    = 1024;

  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.714;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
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
  // Verdict
  // ==========================================================================

  int bench_errors;

  initial bench_errors = 0;

  function automatic int error_total();
    return bench_errors + u_link.errors + u_basis.errors + u_results.errors + u_registers.errors;
  endfunction

  task automatic fail(string message);
    $display("ERROR %0t: %s", $realtime, message);
    bench_errors++;
  endtask

  task automatic finish_run();
    room_report();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (error_total() > 20) begin
      $display("stopping after %0d errors", error_total());
      finish_run();
    end
  end

  real watchdog_us;

  initial begin
    watchdog_us = 400.0;
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    u_results.report_missing();
    finish_run();
  end

  // ==========================================================================
  // Reset windows and port checks
  // ==========================================================================

  // The bench samples at each rising edge the value that the previous edge
  // produced, so a port that the reset clears at edge k reads low from the
  // sample at edge k+1. The first reset of each domain starts from an
  // unknown state and is judged from the later edges that the specification
  // gives for it. With test_mode high the synchronizers are bypassed, and
  // the bench takes the reset to act at the first edge in either direction,
  // so the window runs from the sample at fall+2 to rise+1.
  int  core_fall_edges;
  int  core_rise_edges;
  int  core_low_edges;
  int  core_assert_edge;
  bit  core_reset_seen;
  bit  core_bypassed;
  bit  core_window;
  bit  core_live;
  bit  core_live_high;
  int  core_resets;
  int  minimum_resets;
  int  reg_fall_edges;
  int  reg_rise_edges;
  int  reg_resets;
  int  ack_assert_edge;
  bit  reg_reset_seen;
  bit  reg_window;
  int  test_mode_edges;
  bit  judging;
  real clk_edge_time;
  real reg_edge_time;

  bit          valid_before;
  bit          first_beat_held;
  int          first_beats_taken;
  bit          result_waiting;
  logic [127:0] result_before;
  bit          request_waiting;
  logic [31:0] request_before;
  int          requests_taken;
  int          falls_in_event;
  int          falls_with_result;
  int          falls_with_request;

  initial begin
    core_fall_edges    = 0;
    core_rise_edges    = 0;
    core_low_edges     = 0;
    core_assert_edge   = CORE_START_EDGE;
    core_reset_seen    = 1'b0;
    core_bypassed      = 1'b0;
    core_window        = 1'b0;
    core_live          = 1'b0;
    core_live_high     = 1'b0;
    core_resets        = 0;
    minimum_resets     = 0;
    reg_fall_edges     = 0;
    reg_rise_edges     = 0;
    reg_resets         = 0;
    ack_assert_edge    = ACK_START_EDGE;
    reg_reset_seen     = 1'b0;
    reg_window         = 1'b0;
    test_mode_edges    = -1;
    judging            = 1'b0;
    core_settled       = 1'b0;
    register_settled   = 1'b0;
    started            = 1'b0;
    clk_edge_time      = 0.0;
    reg_edge_time      = 0.0;
    valid_before       = 1'b0;
    first_beat_held    = 1'b0;
    first_beats_taken  = 0;
    result_waiting     = 1'b0;
    result_before      = '0;
    request_waiting    = 1'b0;
    request_before     = '0;
    requests_taken     = 0;
    falls_in_event     = 0;
    falls_with_result  = 0;
    falls_with_request = 0;
  end

  always @(negedge rst_n)
    core_settled = 1'b0;

  always @(negedge reg_rst_n)
    register_settled = 1'b0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;

    // Edge counts
    if (!rst_n) begin
      if (core_fall_edges == 0) begin
        core_resets++;
        core_assert_edge = core_resets == 1 ? CORE_START_EDGE : CORE_ASSERT_EDGE;
      end
      core_fall_edges++;
      core_rise_edges = 0;
      core_reset_seen = 1'b1;
      core_bypassed   = test_mode;
      if (test_mode_edges >= 0 && test_mode === 1'b0)
        test_mode_edges++;
    end else begin
      if (core_fall_edges > 0) begin
        core_low_edges = core_fall_edges;
        if (core_low_edges == CORE_RESET_MIN && !core_bypassed)
          minimum_resets++;
        if (test_mode_edges >= 0 && test_mode_edges < CORE_RESET_MIN)
          fail($sformatf("rst_n rose %0d cycles after test_mode fell", test_mode_edges));
        test_mode_edges = -1;
      end
      core_fall_edges = 0;
      if (core_rise_edges < 1_000_000_000)
        core_rise_edges++;
    end

    if (core_bypassed)
      core_window = (!rst_n && core_fall_edges >= 2) || (rst_n && core_reset_seen && core_rise_edges <= 1);
    else
      core_window = (!rst_n && core_fall_edges > core_assert_edge)
                    || (rst_n && core_reset_seen && core_rise_edges <= CORE_RELEASE_EDGE + 1);

    // Sampled cycles in which the ports follow their own rules: from the
    // sample after event_ready may first rise to the last sample before the
    // internal reset asserts.
    if (rst_n) begin
      core_live      = core_reset_seen && core_rise_edges > CORE_RELEASE_EDGE + 1;
      core_live_high = core_live;
    end else begin
      core_live = core_live_high && core_fall_edges <= (core_bypassed ? 1 : CORE_ASSERT_EDGE);
    end

    // Ports in reset
    if (core_window) begin
      if (event_ready !== 1'b0)
        fail("event_ready not low in core reset");
      if (basis_req_valid !== 1'b0)
        fail("basis_req_valid not low in core reset");
      if (result_valid !== 1'b0)
        fail("result_valid not low in core reset");
    end

    // Offers held up to the internal reset
    if (!rst_n && core_fall_edges == 1) begin
      falls_with_result  += int'(result_waiting);
      falls_with_request += int'(request_waiting);
    end
    if (!rst_n && core_live) begin
      if (result_waiting && (result_valid !== 1'b1 || result_data !== result_before))
        fail("result_valid dropped before the internal reset asserted");
      if (request_waiting && (basis_req_valid !== 1'b1 || basis_req_data !== request_before))
        fail("basis_req_valid dropped before the internal reset asserted");
    end
    result_waiting  = core_live && result_valid === 1'b1 && result_ready !== 1'b1;
    result_before   = result_data;
    request_waiting = core_live && basis_req_valid === 1'b1 && basis_req_ready !== 1'b1;
    request_before  = basis_req_data;

    // First transfers after a functional reset
    if (rst_n && core_reset_seen && !core_bypassed) begin
      if (core_rise_edges == CORE_RELEASE_EDGE + 1)
        first_beat_held = event_valid === 1'b1 && !valid_before;
      if (core_rise_edges == CORE_RELEASE_EDGE + 2) begin
        if (event_ready !== 1'b1)
          fail($sformatf("event_ready not high after edge %0d from the rise of rst_n", CORE_RELEASE_EDGE + 1));
        else if (first_beat_held && event_valid === 1'b1)
          first_beats_taken++;
      end
      if (core_rise_edges > CORE_RELEASE_EDGE + 1 && core_rise_edges <= CORE_RELEASE_EDGE + FILL_QUIET_CYCLES
          && basis_req_valid !== 1'b0)
        fail($sformatf("basis_req_valid high %0d cycles after the core reset", core_rise_edges - CORE_RELEASE_EDGE - 1));
    end
    valid_before = event_valid === 1'b1;

    // No result leaves a reset before a basis request has been taken.
    if (core_live && rst_n && requests_taken == 0 && result_valid !== 1'b0)
      fail("result_valid high after the core reset before any basis request was taken");

    check_room();

    core_settled <= rst_n && core_reset_seen && core_rise_edges > CORE_RELEASE_EDGE;
    if (core_settled)
      started <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (!reg_rst_n) begin
      if (reg_fall_edges == 0) begin
        reg_resets++;
        ack_assert_edge = reg_resets == 1 ? ACK_START_EDGE : REG_ASSERT_EDGE;
      end
      reg_fall_edges++;
      reg_rise_edges = 0;
      reg_reset_seen = 1'b1;
    end else begin
      reg_fall_edges = 0;
      if (reg_rise_edges < 1_000_000_000)
        reg_rise_edges++;
    end

    // reg_rdata has no edge of its own in the reset table, so the count from
    // an unknown start, which holds for any start, serves every reset.
    reg_window = reg_rst_n ? reg_reset_seen && reg_rise_edges <= REG_RELEASE_EDGE + 1 : 1'b1;
    if (reg_window && (reg_rst_n || reg_fall_edges > ack_assert_edge) && reg_ack !== 1'b0)
      fail("reg_ack not low in register reset");
    if (reg_window && (reg_rst_n || reg_fall_edges > RDATA_START_EDGE) && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %08h in register reset", reg_rdata));

    register_settled <= reg_rst_n && reg_reset_seen && reg_rise_edges > REG_RELEASE_EDGE + 1;
  end

  // Outputs move only at their own clock edges, also when a reset input
  // falls between edges.
  always @(event_ready, basis_req_valid, basis_req_data, result_valid, result_data) begin
    if (judging && $realtime != clk_edge_time)
      fail("a core-domain output changed between clk edges");
  end

  always @(reg_ack, reg_rdata) begin
    if (judging && $realtime != reg_edge_time)
      fail("a register-domain output changed between reg_clk edges");
  end

  // test_mode may change only while rst_n is low, and a reset of the minimum
  // length must follow its fall.
  always @(test_mode) begin
    if (judging && rst_n !== 1'b0)
      fail("test_mode changed with rst_n high");
    if (judging && test_mode === 1'b0)
      test_mode_edges = 0;
  end

  // ==========================================================================
  // Event-queue room
  // ==========================================================================

  // event_ready is decided at every edge from the complete events still held
  // after that cycle's completion and release, and is high between events
  // while at most ROOM_EVENTS are held (interface, event-queue room). Events
  // are released in arrival order, at most one a cycle. The ports show the
  // completions but not the releases, so the bench keeps the releases done
  // between two bounds and judges every edge at which both give the same
  // answer. At an edge that they leave open, event_ready tells whether a
  // release came, and the bounds take that in.
  //
  // Lower bound: a result proves that its search and every search before it
  // have left, a TOP_CREDITS read of c credits proves all but the last of the
  // first SEARCH_CREDITS - c, an FE_LEVEL read between events gives the
  // events held, and an armed release (below) is known to its cycle. Upper
  // bound: at most SEARCH_CREDITS searches start before a credit returns,
  // every credit needs a basis request taken since the reset, an event is not
  // released in the cycle in which it completes, and an armed release does
  // not come before its cycle.
  localparam int QUEUE_EVENTS   = QUEUE_WORDS / EVENT_BEATS;
  localparam int ROOM_EVENTS    = QUEUE_EVENTS - 1;
  localparam int SEARCH_CREDITS = ENGINES * QUEUE_ENTRIES;
  localparam int EVENT_LIMIT    = 1024;

  bit          room_in_event;
  bit          room_discard;
  int          room_beat;
  logic [15:0] room_tag;
  int          room_events;
  logic [15:0] event_tag   [0:EVENT_LIMIT-1];
  int          event_first [0:EVENT_LIMIT-1];
  int          event_end   [0:EVENT_LIMIT-1];
  int          room_searches;
  int          gone_least;
  int          proof_scan;
  int          released_least;
  int          released_most;
  int          held_most;
  int          held_least;
  int          completion_edge;
  bit          full_before;
  int          arm_order;
  int          arm_edge;
  int          full_release_order;
  int          full_release_edge;

  int          room_high_checks;
  int          room_low_checks;
  int          room_open_edges;
  int          full_releases;
  int          blank_behind_checks;
  int          armed_early;
  int          armed_same;
  int          armed_late;
  int          ready_edges;
  bit          results_barred;
  logic [2:0]  outputs_at_fall;

  task automatic room_clear();
    room_in_event   = 1'b0;
    room_discard    = 1'b0;
    room_beat       = 0;
    room_tag        = '0;
    room_events     = 0;
    room_searches   = 0;
    gone_least      = 0;
    proof_scan      = 0;
    released_least  = 0;
    released_most   = 0;
    requests_taken  = 0;
    held_most       = 0;
    held_least      = 0;
    completion_edge = -1;
    full_before     = 1'b0;
    arm_order       = 0;
    arm_edge        = 0;
  endtask

  initial begin
    room_clear();
    room_high_checks    = 0;
    room_low_checks     = 0;
    room_open_edges     = 0;
    full_releases       = 0;
    full_release_order  = 0;
    full_release_edge   = 0;
    blank_behind_checks = 0;
    armed_early         = 0;
    armed_same          = 0;
    armed_late          = 0;
    ready_edges         = 0;
    results_barred      = 1'b0;
  end

  task automatic room_report();
    $display("event_ready: %0d edges judged high, %0d low, %0d left to the port, %0d releases seen at the full queue",
             room_high_checks, room_low_checks, room_open_edges, full_releases);
  endtask

  // The given release, counted from 1 after the reset, shows first at the
  // given edge after the rise of rst_n.
  task automatic room_arm(int order, int edge_index);
    arm_order = order;
    arm_edge  = edge_index;
  endtask

  function automatic bit event_blank(int index);
    return event_end[index] == event_first[index];
  endfunction

  task automatic room_held();
    while (proof_scan < room_events && event_end[proof_scan] <= gone_least) begin
      if (!event_blank(proof_scan) && released_least < proof_scan + 1)
        released_least = proof_scan + 1;
      proof_scan++;
    end
    held_most  = room_events - released_least;
    held_least = room_events - released_most;
  endtask

  // Bounds on the releases that the decision at the previous edge counted
  task automatic room_bounds(int edge_index);
    int next;

    next = released_most;
    if (next < room_events - int'(completion_edge == edge_index - 1)
        && (event_blank(next) || event_end[next] <= SEARCH_CREDITS + requests_taken))
      released_most++;

    if (arm_order > 0) begin
      if (edge_index < arm_edge && released_most > arm_order - 1)
        released_most = arm_order - 1;
      if (edge_index >= arm_edge && released_least < arm_order)
        released_least = arm_order;
    end
    room_held();
  endtask

  task automatic room_complete(logic [15:0] tag, int edge_index);
    int searches;

    if (room_events >= EVENT_LIMIT) begin
      fail("the room model holds too many events");
      return;
    end
    searches = u_results.search_count(tag);
    event_tag[room_events]   = tag;
    event_first[room_events] = room_searches;
    room_searches           += searches;
    event_end[room_events]   = room_searches;
    room_events++;
    completion_edge = edge_index;
  endtask

  task automatic room_beat_taken(int edge_index);
    if (!room_in_event) begin
      room_tag     = event_data[15:0];
      room_beat    = 0;
      room_discard = 1'b0;
    end
    room_in_event = !event_last;
    if (event_last) begin
      if (!room_discard && room_beat == EVENT_BEATS - 1)
        room_complete(room_tag, edge_index);
    end else if (room_beat == EVENT_BEATS - 1) begin
      room_discard = 1'b1;
    end else if (!room_discard) begin
      room_beat++;
    end
  endtask

  task automatic room_result(logic [127:0] data);
    logic [15:0] tag;
    int          gone;

    tag = data[RES_TAG_LSB +: 16];
    for (int e = proof_scan; e < room_events; e++) begin
      if (event_tag[e] == tag && !event_blank(e)) begin
        gone = event_first[e] + u_results.segment_rank(tag, data[RES_SEGMENT_LSB +: 6]) + 1;
        if (gone > gone_least)
          gone_least = gone;
        return;
      end
    end
  endtask

  task automatic room_credits(logic [31:0] credits);
    int sum;

    sum = 0;
    for (int e = 0; e < ENGINES; e++)
      sum += int'(credits[4 * e +: 4]);
    if (SEARCH_CREDITS - sum - 1 > gone_least)
      gone_least = SEARCH_CREDITS - sum - 1;
    room_held();
  endtask

  // A read between events with no completion while it crossed
  task automatic room_level(logic [31:0] level);
    int held;

    held = int'(level) / EVENT_BEATS;
    if (int'(level) % EVENT_BEATS == 0 && held <= room_events && released_least < room_events - held)
      released_least = room_events - held;
    room_held();
  endtask

  // Called at every clk edge after the reset windows have been worked out.
  // The sample at edge k shows the decision of edge k-1.
  task automatic check_room();
    int  edge_index;
    bit  judged;
    bit  expected;
    bit  mismatch;

    edge_index = core_rise_edges;
    if (!rst_n && core_fall_edges == 1)
      falls_in_event += int'(room_in_event && core_live);

    // An armed release holds only up to the next reset.
    if (!rst_n)
      arm_order = 0;

    if (core_live) begin
      room_bounds(edge_index);

      judged   = 1'b1;
      expected = 1'b1;
      mismatch = 1'b0;
      if (!room_in_event && held_least > ROOM_EVENTS)
        expected = 1'b0;
      else if (!room_in_event && held_most > ROOM_EVENTS)
        judged = 1'b0;

      if (!judged) begin
        room_open_edges++;
      end else if (expected) begin
        room_high_checks++;
        if (event_ready !== 1'b1) begin
          fail($sformatf("event_ready low with %0s and at most %0d events held",
                         room_in_event ? "an event in progress" : "no event in progress", held_most));
          mismatch = 1'b1;
        end
      end else begin
        room_low_checks++;
        if (event_ready !== 1'b0) begin
          fail($sformatf("event_ready high between events with at least %0d events held", held_least));
          mismatch = 1'b1;
        end
        if (held_most == held_least && released_least < room_events - 1
            && !event_blank(released_least) && event_blank(released_least + 1))
          blank_behind_checks++;
      end

      // Cases around an armed release
      if (judged && !mismatch && arm_order > 0 && completion_edge == edge_index - 1) begin
        armed_early += int'(arm_edge == edge_index + 1);
        armed_same  += int'(arm_edge == edge_index);
        armed_late  += int'(arm_edge == edge_index - 1);
      end

      // What event_ready shows of the releases
      if (!room_in_event && event_ready === 1'b1) begin
        if (full_before) begin
          full_releases++;
          full_release_order = room_events - ROOM_EVENTS;
          full_release_edge  = edge_index;
        end
        if (released_least < room_events - ROOM_EVENTS)
          released_least = room_events - ROOM_EVENTS;
      end
      if (!room_in_event && event_ready === 1'b0 && released_most > room_events - QUEUE_EVENTS)
        released_most = room_events - QUEUE_EVENTS;
      if (released_least > released_most) begin
        if (!mismatch)
          fail($sformatf("event_ready shows %0d to %0d events released", released_least, released_most));
        released_least = released_most;
      end
      full_before = !room_in_event && event_ready === 1'b0 && released_least == released_most;

      if (event_valid === 1'b1 && event_ready === 1'b1)
        room_beat_taken(edge_index);
      if (result_valid === 1'b1 && result_ready === 1'b1)
        room_result(result_data);
      if (basis_req_valid === 1'b1 && basis_req_ready === 1'b1)
        requests_taken++;
    end else begin
      room_clear();
    end

    if (event_ready === 1'b1)
      ready_edges++;

    if (results_barred && result_valid !== 1'b0)
      fail("result_valid high after the test-mode reset with no event sent");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset inputs change a quarter period after an edge, away from both edges.
  task automatic register_reset(int cycles);
    @(posedge reg_clk);
    #(REG_PERIOD / 4.0);
    reg_rst_n = 1'b0;
    #(cycles * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // Called at a clk edge, so that the reset falls within the same cycle.
  task automatic core_reset(int cycles);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    u_link.restart();
    #(cycles * clk_period);
    rst_n = 1'b1;
    u_results.restart();
    u_basis.clear_counts();
    u_link.start_after(CORE_RELEASE_EDGE);
  endtask

  // Called at a clk edge. test_mode rises an eighth of a period after rst_n
  // falls, so the bypass takes the reset at the first edge and no edge in
  // traffic sees the clock gates forced open. rst_n rises in test mode.
  task automatic bypassed_reset(int cycles);
    #(clk_period / 4.0);
    outputs_at_fall = {event_ready, basis_req_valid, result_valid};
    rst_n           = 1'b0;
    u_link.restart();
    #(clk_period / 8.0);
    test_mode = 1'b1;
    #(cycles * clk_period - clk_period / 8.0);
    rst_n          = 1'b1;
    results_barred = 1'b1;
  endtask

  // Called at a clk edge in test mode. test_mode falls inside a reset and
  // the reset goes on for the given cycles after it, because the bypass
  // cells can glitch the synchronizers' clear pins as their select changes.
  localparam int BYPASS_HOLD = 16;

  task automatic leave_test_mode(int cycles);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    u_link.restart();
    core_cycles(BYPASS_HOLD);
    #(clk_period / 4.0);
    test_mode = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
    u_results.restart();
    u_basis.clear_counts();
    u_link.start_after(CORE_RELEASE_EDGE);
  endtask

  task automatic both_resets(int core_cycles, int reg_cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    u_link.restart();
    fork
      begin
        #(core_cycles * clk_period);
        rst_n = 1'b1;
        u_results.restart();
        u_basis.clear_counts();
        u_link.start_after(CORE_RELEASE_EDGE);
      end
      begin
        #(reg_cycles * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Random inputs for a while before the first reset, so that the reset
  // starts from a scrambled state.
  task automatic scramble(int cycles);
    u_link.scramble  = 1'b1;
    u_basis.scramble = 1'b1;
    repeat (cycles) @(posedge clk);
    u_link.scramble  = 1'b0;
    u_basis.scramble = 1'b0;
    u_link.restart();
  endtask

  task automatic start_up();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(CORE_RESET_MIN * clk_period * 2.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    u_link.start_after(CORE_RELEASE_EDGE);
    u_basis.clear_counts();
    judging = 1'b1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          done;

    u_registers.access(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of %04h not completed", addr));
  endtask

  // A read that the core performed within one live stretch also informs the
  // room model.
  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    bit done;
    bit live_before;
    int resets_before;
    int events_before;
    bit between_events;

    live_before    = core_live;
    resets_before  = core_resets;
    events_before  = room_events;
    between_events = !room_in_event;
    u_registers.access(1'b0, addr, 32'h0, data, done);
    if (!done) begin
      fail($sformatf("read of %04h not completed", addr));
    end else if (live_before && core_live && core_resets == resets_before) begin
      if (addr == {PART_TOP, TOP_CREDITS})
        room_credits(data);
      if (addr == {PART_FRONTEND, FE_LEVEL} && between_events && !room_in_event && room_events == events_before)
        room_level(data);
    end
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] value, string name);
    logic [31:0] data;

    read_register(addr, data);
    if (data !== value)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, addr, data, value));
  endtask

  function automatic logic [15:0] engine_address(int engine, logic [7:0] register);
    return {8'(PART_ENGINE0 + engine), register};
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       case_directory;
  string       case_name;
  logic [47:0] config_words [0:CONFIG_LIMIT];
  int          config_count;

  task automatic load_case(string name);
    u_link.load({case_directory, "/", name, ".events.hex"});
    u_results.load({case_directory, "/", name, ".results.hex"});

    config_words[0] = '1;
    $readmemh({case_directory, "/", name, ".config.hex"}, config_words);
    if (&config_words[0]) begin
      fail($sformatf("cannot read %s.config.hex", name));
      config_count = 0;
    end else begin
      config_count = int'(config_words[0]);
      if (config_count > CONFIG_LIMIT) begin
        fail($sformatf("%s.config.hex gives %0d writes", name, config_count));
        config_count = 0;
      end
    end
    $display("case %s: %0d events, %0d results, %0d register writes", name,
             u_link.file_event_count, u_results.expected_count, config_count);
  endtask

  task automatic apply_config();
    for (int k = 0; k < config_count; k++)
      write_register(config_words[k + 1][47:32], config_words[k + 1][31:0]);
  endtask

  int events_queued;

  task automatic queue_events(int first, int count);
    for (int k = first; k < first + count && k < u_link.file_event_count; k++) begin
      u_link.append_event(k);
      u_results.arm_tag(u_link.event_tag(k));
      events_queued++;
    end
  endtask

  task automatic wait_results(int limit_cycles);
    int waited;

    waited = 0;
    while (u_results.pending_count() != 0 || !u_link.finished()) begin
      core_cycles(64);
      waited += 64;
      if (waited > limit_cycles) begin
        fail($sformatf("results still missing after %0d cycles", waited));
        u_results.report_missing();
        return;
      end
    end
    core_cycles(200);
  endtask

  // Counters and status after the traffic has drained.
  task automatic check_counters(int events, int dropped, bit per_engine);
    logic [31:0] data;
    int          searches;
    int          done_total;

    searches = u_results.accepted_since_restart;
    expect_register({PART_FRONTEND, FE_EVENTS},   32'(events),                 "FE_EVENTS");
    expect_register({PART_FRONTEND, FE_DROPPED},  32'(dropped),                "FE_DROPPED");
    expect_register({PART_FRONTEND, FE_SEARCHES}, 32'(searches),               "FE_SEARCHES");
    expect_register({PART_FRONTEND, FE_LEVEL},    32'h0,                       "FE_LEVEL");
    expect_register({PART_TOP, TOP_RESULTS},      32'(searches),               "TOP_RESULTS");
    expect_register({PART_TOP, TOP_REQUESTS},     32'(u_basis.accepted),       "TOP_REQUESTS");
    expect_register({PART_TOP, TOP_CREDITS},      32'h0000_AAAA,               "TOP_CREDITS");

    done_total = 0;
    for (int e = 0; e < 4; e++) begin
      read_register(engine_address(e, ENG_DONE), data);
      done_total += int'(data);
      if (per_engine && data != 32'(u_results.engine_count[e]))
        fail($sformatf("ENG_DONE of engine %0d is %0d, its results %0d", e, data, u_results.engine_count[e]));
      expect_register(engine_address(e, ENG_STATUS), 32'h0, "ENG_STATUS");
    end
    if (done_total != searches)
      fail($sformatf("ENG_DONE adds up to %0d for %0d results", done_total, searches));
  endtask

  task automatic check_engine_errors(int fill_errors);
    logic [31:0] data;
    int          total;

    total = 0;
    for (int e = 0; e < 4; e++) begin
      read_register(engine_address(e, ENG_FILL_ERRORS), data);
      total += int'(data);
    end
    if (total != fill_errors)
      fail($sformatf("ENG_FILL_ERRORS add up to %0d, expected %0d", total, fill_errors));
  endtask

  // Every beat sent from the first cycle after the core's release that no
  // request stands for
  task automatic check_dropped(int engine);
    logic [31:0] data;

    read_register(engine_address(engine, ENG_DROPPED), data);
    if (data !== 32'(u_basis.drop_count[engine]))
      fail($sformatf("ENG_DROPPED of engine %0d is %0d, expected %0d", engine, data, u_basis.drop_count[engine]));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Cycles allowed for a set of searches, with the quiet time after a reset
  // and ample room for the searches themselves.
  function automatic int search_budget(int searches);
    return FILL_QUIET_CYCLES + 20_000 + 4_000 * searches;
  endfunction

  task automatic run_case(string name, int link_idle, int result_ready, int ready_drop, int fill_idle);
    load_case(name);
    u_link.idle_percent        = link_idle;
    u_results.ready_percent    = result_ready;
    u_basis.ready_drop_percent = ready_drop;
    u_basis.idle_percent       = fill_idle;

    start_up();
    apply_config();
    queue_events(0, u_link.file_event_count);
    wait_results(search_budget(u_results.expected_count));

    check_counters(events_queued, 0, 1'b1);
    check_engine_errors(0);
    for (int e = 0; e < 4; e++)
      check_dropped(e);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  // The figure is the spacing of accepted results from the ninth to the
  // eighth from last, which leaves out the fill of the pipeline and its drain.
  task automatic test_workload();
    int count;
    int first;
    int last;

    run_case(case_name, 2, 95, 0, 2);

    count = u_results.accepted;
    if (count < 24) begin
      fail($sformatf("only %0d results, too few for the throughput window", count));
      return;
    end
    first = u_results.accept_cycle[8];
    last  = u_results.accept_cycle[count - 8];
    $display("throughput window: results 9 to %0d, cycles %0d to %0d", count - 7, first, last);
    $display("FIGURE search_cycles %0d", (last - first + (count - 16) / 2) / (count - 16));
  endtask

  // --------------------------------------------------------------------------
  // Queue level across a release
  // --------------------------------------------------------------------------

  localparam int OUTPUT_GAPS = 80;
  localparam int BLANK_GAPS  = 32;
  localparam int LEVEL_READS = 40;

  int copies_sent;

  // Once the link has sent its last beat, the queue holds whole events only,
  // so FE_LEVEL can only fall, in steps of one event, and must reach 0.
  task automatic drain_level(int gap, int events, output bit empty);
    logic [31:0] level;
    logic [31:0] previous;

    empty    = 1'b0;
    previous = 32'(events * EVENT_BEATS);
    for (int r = 0; r < LEVEL_READS; r++) begin
      read_register({PART_FRONTEND, FE_LEVEL}, level);
      if (level % EVENT_BEATS != 0 || level > previous) begin
        fail($sformatf("gap %0d: FE_LEVEL reads %0d after %0d", gap, level, previous));
        return;
      end
      if (level == 0) begin
        empty = 1'b1;
        return;
      end
      previous = level;
    end
    fail($sformatf("gap %0d: FE_LEVEL stays at %0d with every event sent", gap, previous));
  endtask

  // A trial sends events with searches, then blank events with the hit mask
  // cleared, back to back, and holds its last beat back by the gap. Every
  // trial starts with the queue empty, so its releases fall in the same
  // cycles each time, and the sweep moves the last completion across each
  // release that lies within the window.
  task automatic sweep_level(int searching, int blank, int gaps, output bit empty);
    logic [15:0] tag;
    int          trials;

    u_link.idle_percent = 0;
    empty  = 1'b1;
    trials = 0;
    for (int gap = 0; gap < gaps && empty; gap++) begin
      trials++;
      u_link.clear_stream();
      for (int k = 0; k < searching + blank; k++) begin
        tag = 16'h7000 + 16'(copies_sent);
        copies_sent++;
        u_link.append_copy(k % 2, tag, k < searching, k == searching + blank - 1 ? gap : 0);
        if (k < searching)
          u_results.expect_copy(u_link.event_tag(k % 2), tag);
        events_queued++;
      end

      while (!u_link.finished())
        @(posedge clk);
      drain_level(gap, searching + blank, empty);
    end
    $display("level sweep, %0d searching and %0d blank events a trial: %0d of %0d gaps run",
             searching, blank, trials, gaps);
  endtask

  // --------------------------------------------------------------------------
  // Full queue
  // --------------------------------------------------------------------------

  localparam int FULL_COPIES  = 100;
  localparam int STUCK_CYCLES = 3000;
  localparam int FULL_TRIES   = 8;

  // With the results held back, the engines, the dispatcher's credits and at
  // last the event queue fill up. The link is then held at the start of an
  // event, which leaves fewer than 154 words free, and whole events only in
  // the queue. FE_LEVEL must therefore give exactly QUEUE_EVENTS events. A
  // read counts only if event_ready stayed low throughout, so that nothing
  // moved while it crossed.
  task automatic fill_queue();
    logic [15:0] tag;
    logic [31:0] level;
    logic [31:0] credits;
    int          stuck;
    int          ready_before;
    bit          read_done;

    u_link.idle_percent     = 0;
    u_results.ready_percent = 0;
    u_link.clear_stream();
    for (int k = 0; k < FULL_COPIES; k++) begin
      tag = 16'h7000 + 16'(copies_sent);
      copies_sent++;
      u_link.append_copy(k % 2, tag, 1'b1, 0);
      u_results.expect_copy(u_link.event_tag(k % 2), tag);
      events_queued++;
    end

    read_done = 1'b0;
    for (int t = 0; t < FULL_TRIES && !read_done && !u_link.finished(); t++) begin
      stuck = 0;
      while (stuck < STUCK_CYCLES && !u_link.finished()) begin
        @(posedge clk);
        stuck = event_valid === 1'b1 && event_ready === 1'b0 ? stuck + 1 : 0;
      end
      if (stuck < STUCK_CYCLES)
        break;

      ready_before = ready_edges;
      read_register({PART_FRONTEND, FE_LEVEL}, level);
      read_register({PART_TOP, TOP_CREDITS}, credits);
      if (ready_edges == ready_before) begin
        read_done = 1'b1;
        $display("queue full after %0d of %0d copies: FE_LEVEL %0d, TOP_CREDITS %08h",
                 u_link.position / EVENT_BEATS, FULL_COPIES, level, credits);
        if (level != 32'(QUEUE_EVENTS * EVENT_BEATS))
          fail($sformatf("FE_LEVEL reads %0d with the link held off, expected %0d", level,
                         QUEUE_EVENTS * EVENT_BEATS));
      end
    end
    if (!read_done)
      fail($sformatf("the event queue never held the link off for good (%0d of %0d copies taken)",
                     u_link.position / EVENT_BEATS, FULL_COPIES));

    u_results.ready_percent = 80;
  endtask

  // --------------------------------------------------------------------------
  // Queue room with the releases settled
  // --------------------------------------------------------------------------

  localparam int ROOM_READS = 40;
  localparam int HELD_OFF   = 1000;

  // After a core reset with the basis requests held off, the front end can
  // start SEARCH_CREDITS searches and no more, so the releases stop there.
  // The link sends the events up to one search past the credits and waits
  // until TOP_CREDITS reads 0 and FE_LEVEL shows the events that are left,
  // which settles both bounds of the room model. It then sends copies until
  // the queue holds it off, and event_ready is judged at every edge against
  // the exact count. The requests are then let through and every result and
  // counter is checked.
  task automatic settled_room();
    logic [15:0] tag;
    logic [31:0] credits;
    logic [31:0] level;
    int          searches;
    int          first_events;
    int          first_held;
    int          events;
    int          hold_position;
    int          low_before;
    int          stuck;

    u_link.pause        = 1'b1;
    u_link.idle_percent = 0;
    u_results.retire();
    u_link.clear_stream();

    searches   = 0;
    events     = 0;
    first_held = 0;
    while (searches <= SEARCH_CREDITS) begin
      tag = 16'h7000 + 16'(copies_sent);
      copies_sent++;
      u_link.append_copy(events % 2, tag, 1'b1, 0);
      u_results.expect_copy(u_link.event_tag(events % 2), tag);
      searches += u_results.search_count(tag);
      if (searches > SEARCH_CREDITS)
        first_held++;
      events++;
    end
    first_events  = events;
    hold_position = u_link.stream_length;
    for (int k = 0; k < QUEUE_EVENTS + 2; k++) begin
      tag = 16'h7000 + 16'(copies_sent);
      copies_sent++;
      u_link.append_copy(k % 2, tag, 1'b1, 0);
      u_results.expect_copy(u_link.event_tag(k % 2), tag);
      events++;
    end
    u_link.hold_at = hold_position;
    u_basis.hold   = 1'b1;

    @(posedge clk);
    core_reset(CORE_RESET_MIN);
    wait (u_link.position == hold_position && !u_link.holding);

    credits = '1;
    for (int r = 0; r < ROOM_READS && credits != 0; r++)
      read_register({PART_TOP, TOP_CREDITS}, credits);
    level = '1;
    for (int r = 0; r < ROOM_READS && level != 32'(first_held * EVENT_BEATS); r++)
      read_register({PART_FRONTEND, FE_LEVEL}, level);
    $display("settled room: %0d events sent, TOP_CREDITS %08h, FE_LEVEL %0d, held %0d to %0d",
             first_events, credits, level, held_least, held_most);
    if (credits != 0 || level != 32'(first_held * EVENT_BEATS))
      fail($sformatf("the front end did not settle with %0d searches out and %0d events held",
                     SEARCH_CREDITS, first_held));
    if (held_least != first_held || held_most != first_held)
      fail($sformatf("the room model holds %0d to %0d events, expected exactly %0d", held_least, held_most,
                     first_held));

    // Copies until the queue holds the link off
    low_before     = room_low_checks;
    u_link.hold_at = -1;
    stuck          = 0;
    while (stuck < HELD_OFF && !u_link.finished()) begin
      @(posedge clk);
      stuck = event_valid === 1'b1 && event_ready === 1'b0 ? stuck + 1 : 0;
    end
    read_register({PART_FRONTEND, FE_LEVEL}, level);
    $display("settled room: link held off after %0d of %0d events, FE_LEVEL %0d, %0d edges judged full",
             room_events, events, level, room_low_checks - low_before);
    if (stuck < HELD_OFF)
      fail("the event queue never held the link off with the requests held");
    if (level != 32'(QUEUE_EVENTS * EVENT_BEATS))
      fail($sformatf("FE_LEVEL reads %0d with the link held off, expected %0d", level, QUEUE_EVENTS * EVENT_BEATS));
    if (held_least != QUEUE_EVENTS || held_most != QUEUE_EVENTS)
      fail($sformatf("the room model holds %0d to %0d events with the link held off", held_least, held_most));
    if (room_low_checks == low_before)
      fail("no edge was judged with the queue full");

    u_basis.hold = 1'b0;
    wait_results(search_budget(u_results.pending_count()));
    check_counters(events, 0, 1'b1);
    check_engine_errors(0);
    for (int e = 0; e < 4; e++)
      check_dropped(e);
  endtask

  // --------------------------------------------------------------------------
  // Release in the completion cycle
  // --------------------------------------------------------------------------

  localparam int FULL_WAIT     = 200;
  localparam int RELEASE_WAIT  = 8000;
  localparam int TRIAL_TAIL    = 400;

  int trial_hold_edge;
  int trial_release_edge;
  int trial_release_order;

  // Waits to the given edge after the rise of rst_n, and returns a quarter
  // period after it, where nothing else moves.
  task automatic to_edge(int edge_index);
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
    end while (core_rise_edges < edge_index);
  endtask

  // One trial of the stream that release_trials builds, from a core reset
  // with the basis requests held. The first trial lets the thirteenth held
  // event complete at once and finds the cycle in which the searching event
  // at the head of the queue is released, from the edge at which event_ready
  // rises. The others hold the thirteenth event's last beat until it
  // completes the given number of cycles after that release, with the
  // release armed in the room model at the cycle found.
  task automatic release_trial(int first_held, int last_position, bit calibrate, int offset);
    int offset_link;
    int stuck;
    int releases_before;

    u_basis.hold = 1'b1;
    @(posedge clk);
    core_reset(CORE_RESET_MIN);
    while (!core_live)
      @(posedge clk);
    #(clk_period / 4.0);

    if (calibrate) begin
      u_link.hold_at = -1;
      stuck = 0;
      while (stuck < FULL_WAIT && !u_link.finished()) begin
        @(posedge clk);
        stuck = event_valid === 1'b1 && event_ready === 1'b0 ? stuck + 1 : 0;
      end
      #(clk_period / 4.0);
      if (held_least != QUEUE_EVENTS || held_most != QUEUE_EVENTS)
        fail($sformatf("release trials: the room model holds %0d to %0d events with the link held off",
                       held_least, held_most));
      trial_hold_edge = core_rise_edges + 16;
    end else begin
      room_arm(trial_release_order, trial_release_edge);
      offset_link        = u_link.edge_count - core_rise_edges;
      u_link.hold_at     = last_position;
      u_link.hold_until  = trial_release_edge - 2 + offset + offset_link;
    end

    releases_before = full_releases;
    to_edge(trial_hold_edge);
    u_basis.hold = 1'b0;

    if (calibrate) begin
      while (full_releases == releases_before && core_rise_edges < trial_hold_edge + RELEASE_WAIT)
        @(posedge clk);
      #(clk_period / 4.0);
      trial_release_edge  = full_release_edge;
      trial_release_order = full_release_order;
      $display("release trials: requests let through at edge %0d, release %0d seen at edge %0d",
               trial_hold_edge, full_release_order, full_release_edge);
      if (full_releases == releases_before || full_release_order != first_held)
        fail($sformatf("release trials: the full queue showed release %0d, expected %0d", full_release_order,
                       first_held));
    end else begin
      to_edge(trial_release_edge + TRIAL_TAIL);
    end
    u_link.hold_at    = -1;
    u_link.hold_until = 32'h7FFF_FFFF;
  endtask

  // The front end can start SEARCH_CREDITS searches before a request is
  // taken. The stream sends searching events up to one search past them, so
  // the last of those is held at the head of the queue, then a blank event,
  // then searching events up to ROOM_EVENTS held and the thirteenth, and two
  // more that the full queue holds off. The trials repeat the stream from a
  // core reset, with no random idle, stall or ready drop, so the release
  // falls in the same cycle each time. The thirteenth event then completes
  // one cycle before the release, in its cycle and one cycle after it.
  task automatic release_trials();
    logic [15:0] tag;
    int          searches;
    int          events;
    int          first_held;
    int          last_position;

    u_link.pause               = 1'b1;
    u_link.idle_percent        = 0;
    u_results.ready_percent    = 100;
    u_basis.ready_drop_percent = 0;
    u_basis.idle_percent       = 0;
    u_results.retire();
    u_link.clear_stream();

    searches = 0;
    events   = 0;
    while (searches <= SEARCH_CREDITS) begin
      tag = 16'h7000 + 16'(copies_sent);
      copies_sent++;
      u_link.append_copy(events % 2, tag, 1'b1, 0);
      u_results.expect_copy(u_link.event_tag(events % 2), tag);
      searches += u_results.search_count(tag);
      events++;
    end
    first_held = events;

    // Blank event behind the head
    tag = 16'h7000 + 16'(copies_sent);
    copies_sent++;
    u_link.append_copy(0, tag, 1'b0, 0);
    events++;

    // Searching events, the thirteenth held among them
    for (int k = 0; k < QUEUE_EVENTS; k++) begin
      tag = 16'h7000 + 16'(copies_sent);
      copies_sent++;
      u_link.append_copy(k % 2, tag, 1'b1, 0);
      u_results.expect_copy(u_link.event_tag(k % 2), tag);
      events++;
      if (k == QUEUE_EVENTS - 3)
        last_position = u_link.stream_length - 1;
    end

    release_trial(first_held, last_position, 1'b1, 0);
    for (int offset = -1; offset <= 1; offset++)
      release_trial(first_held, last_position, 1'b0, offset);

    $display("release trials: %0d edges judged full with a blank event behind a searching one", blank_behind_checks);
    $display("release trials: armed release %0d, completion one cycle before it %0d, in its cycle %0d, one after it %0d",
             trial_release_order, armed_early, armed_same, armed_late);
    if (blank_behind_checks == 0 || armed_early == 0 || armed_same == 0 || armed_late == 0)
      fail("release trials: a case around the release was never judged");

    wait_results(search_budget(u_results.pending_count()));
    check_counters(events, 0, 1'b1);
    check_engine_errors(0);
    for (int e = 0; e < 4; e++)
      check_dropped(e);
  endtask

  // --------------------------------------------------------------------------
  // Malformed events
  // --------------------------------------------------------------------------

  task automatic test_malformed();
    bit empty;

    load_case(case_name);
    u_link.idle_percent        = 10;
    u_results.ready_percent    = 80;
    u_basis.ready_drop_percent = 10;
    u_basis.idle_percent       = 5;

    if (u_link.file_event_count != 2)
      fail($sformatf("the malformed case needs two events, it has %0d", u_link.file_event_count));

    start_up();
    apply_config();

    queue_events(0, 1);
    u_link.append_malformed(0, 16'hBAD0, 100);
    u_link.append_malformed(0, 16'hBAD1, EVENT_BEATS + 6);
    queue_events(1, 1);
    wait_results(search_budget(u_results.expected_count));

    check_counters(2, 2, 1'b1);

    // Last completion swept across an output release, then a blank event's
    sweep_level(1, 1, OUTPUT_GAPS, empty);
    if (empty)
      sweep_level(2, 2, BLANK_GAPS, empty);
    wait_results(search_budget(u_results.pending_count()));
    check_counters(events_queued, 2, 1'b1);

    fill_queue();
    wait_results(search_budget(u_results.pending_count()));
    check_counters(events_queued, 2, 1'b1);

    settled_room();
    release_trials();
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;

    start_up();

    expect_register({PART_TOP, TOP_ID},       LOCATOR_ID,   "TOP_ID");
    expect_register({PART_TOP, TOP_SCRATCH},  32'h0,        "TOP_SCRATCH");
    expect_register({PART_TOP, TOP_RESULTS},  32'h0,        "TOP_RESULTS");
    expect_register({PART_TOP, TOP_CREDITS},  32'h0000_AAAA, "TOP_CREDITS");
    expect_register({PART_TOP, TOP_REQUESTS}, 32'h0,        "TOP_REQUESTS");

    expect_register({PART_FRONTEND, FE_THRESHOLD},   32'(THRESHOLD_RESET),   "FE_THRESHOLD");
    expect_register({PART_FRONTEND, FE_T0_FRACTION}, 32'(T0_FRACTION_RESET), "FE_T0_FRACTION");
    expect_register({PART_FRONTEND, FE_EVENTS},      32'h0,                  "FE_EVENTS");
    expect_register({PART_FRONTEND, FE_DROPPED},     32'h0,                  "FE_DROPPED");
    expect_register({PART_FRONTEND, FE_SEARCHES},    32'h0,                  "FE_SEARCHES");
    expect_register({PART_FRONTEND, FE_LEVEL},       32'h0,                  "FE_LEVEL");

    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 24; k++)
        expect_register(engine_address(e, 8'(ENG_WEIGHT0 + k)), WEIGHT_RESET, "ENG_WEIGHT");
      expect_register(engine_address(e, ENG_DONE),        32'h0, "ENG_DONE");
      expect_register(engine_address(e, ENG_FILL_ERRORS), 32'h0, "ENG_FILL_ERRORS");
      expect_register(engine_address(e, ENG_DROPPED),     32'(u_basis.drop_count[e]), "ENG_DROPPED");
      expect_register(engine_address(e, ENG_STATUS),      32'h0, "ENG_STATUS");
    end

    // Read and write
    value = $urandom;
    write_register({PART_TOP, TOP_SCRATCH}, value);
    expect_register({PART_TOP, TOP_SCRATCH}, value, "TOP_SCRATCH");
    write_register({PART_TOP, TOP_SCRATCH}, ~value);
    expect_register({PART_TOP, TOP_SCRATCH}, ~value, "TOP_SCRATCH");

    write_register({PART_FRONTEND, FE_THRESHOLD}, 32'h0000_1234);
    expect_register({PART_FRONTEND, FE_THRESHOLD}, 32'h0000_1234, "FE_THRESHOLD");
    write_register({PART_FRONTEND, FE_T0_FRACTION}, 32'h0000_00C3);
    expect_register({PART_FRONTEND, FE_T0_FRACTION}, 32'h0000_00C3, "FE_T0_FRACTION");

    // Read-only registers keep their value
    write_register({PART_TOP, TOP_ID}, 32'h0);
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after a write");
    write_register({PART_TOP, TOP_CREDITS}, 32'h0);
    expect_register({PART_TOP, TOP_CREDITS}, 32'h0000_AAAA, "TOP_CREDITS after a write");
    write_register({PART_FRONTEND, FE_EVENTS}, 32'h5);
    expect_register({PART_FRONTEND, FE_EVENTS}, 32'h0, "FE_EVENTS after a write");
    write_register(engine_address(2, ENG_DONE), 32'h7);
    expect_register(engine_address(2, ENG_DONE), 32'h0, "ENG_DONE after a write");

    // Engine weights, one engine and broadcast
    write_register(engine_address(1, 8'(ENG_WEIGHT0 + 3)), 32'h0F0F_A5A5);
    for (int e = 0; e < 4; e++)
      expect_register(engine_address(e, 8'(ENG_WEIGHT0 + 3)), e == 1 ? 32'h0F0F_A5A5 : WEIGHT_RESET, "ENG_WEIGHT3");
    write_register({PART_BROADCAST, 8'(ENG_WEIGHT0 + 23)}, 32'h8765_4321);
    for (int e = 0; e < 4; e++)
      expect_register(engine_address(e, 8'(ENG_WEIGHT0 + 23)), 32'h8765_4321, "ENG_WEIGHT23");
    expect_register({PART_BROADCAST, 8'(ENG_WEIGHT0 + 23)}, 32'h0, "broadcast read");

    // Unmapped addresses
    expect_register({PART_TOP, 8'h05},         32'h0, "unmapped top register");
    expect_register({PART_FRONTEND, 8'h06},    32'h0, "unmapped front-end register");
    expect_register(engine_address(3, 8'h18), 32'h0, "unmapped engine register");
    write_register(16'h0700, 32'hFFFF_FFFF);
    expect_register(16'h0700, 32'h0, "unmapped partition");
    expect_register(16'hFF01, 32'h0, "unmapped partition");

    // Reads that change partition at every access
    for (int k = 0; k < 4; k++) begin
      expect_register({PART_FRONTEND, FE_THRESHOLD},   32'h0000_1234, "FE_THRESHOLD");
      expect_register({PART_TOP, TOP_ID},              LOCATOR_ID,    "TOP_ID");
      expect_register({PART_FRONTEND, FE_T0_FRACTION}, 32'h0000_00C3, "FE_T0_FRACTION");
      expect_register(engine_address(k, ENG_STATUS),   32'h0,         "ENG_STATUS");
      expect_register({PART_FRONTEND, FE_LEVEL},       32'h0,         "FE_LEVEL");
      expect_register(engine_address(k, 8'(ENG_WEIGHT0 + 3)), k == 1 ? 32'h0F0F_A5A5 : WEIGHT_RESET, "ENG_WEIGHT3");
    end

    // Back to back, with the top register and a far engine in turn
    for (int k = 0; k < 8; k++) begin
      value = $urandom;
      write_register({PART_TOP, TOP_SCRATCH}, value);
      write_register(engine_address(k % 4, 8'(ENG_WEIGHT0 + k)), ~value);
      expect_register({PART_TOP, TOP_SCRATCH}, value, "TOP_SCRATCH");
      expect_register(engine_address(k % 4, 8'(ENG_WEIGHT0 + k)), ~value, "ENG_WEIGHT");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset in traffic
  // --------------------------------------------------------------------------

  // The basis memory goes on with its fills across the reset. The first
  // register access and the first event beat follow in the first cycle after
  // it, and every event is sent again.
  task automatic reset_in_traffic(bit behind, int events);
    fork
      wait (u_basis.trigger_fired);
      core_cycles(search_budget(events));
    join_any
    if (!u_basis.trigger_fired) begin
      fail(behind ? "no coarse request waited behind a fine fill" : "no fine fill reached beat 100");
      return;
    end

    core_reset(CORE_RESET_MIN);
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after the core reset");

    // The fill cut by the reset goes on, and every beat of it from the
    // first cycle after the release is dropped and counted.
    while (u_basis.stale_in_flight())
      @(posedge clk);
    for (int e = 0; e < 4; e++) begin
      $display("engine %0d: %0d stale beats and %0d lone beats after the reset in traffic", e,
               u_basis.stale_beats[e], u_basis.lone_beats[e]);
      check_dropped(e);
    end
  endtask

  task automatic test_core_reset();
    int          events;
    int          mixed;
    logic [31:0] scratch;

    if (!$value$plusargs("events=%d", events))
      events = 10;
    load_case(case_name);
    u_link.idle_percent        = 10;
    u_results.ready_percent    = 80;
    u_basis.ready_drop_percent = 10;

    // Slow fills, so that a coarse request comes to wait behind a fine fill
    u_basis.idle_percent       = 40;

    scramble(300);
    judging = 1'b1;
    both_resets(CORE_RESET_MIN, REG_RESET_MIN);
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after both resets");
    apply_config();
    queue_events(0, events);

    u_basis.arm_trigger(1'b0);
    reset_in_traffic(1'b0, events);
    u_basis.arm_trigger(1'b1);
    reset_in_traffic(1'b1, events);

    // A third reset at a random cycle of the searches, across a write
    core_cycles(FILL_QUIET_CYCLES + 500 + $urandom % 3000);
    scratch = $urandom;
    @(posedge clk);
    fork
      core_reset(CORE_RESET_MIN);
      write_across_reset({PART_TOP, TOP_SCRATCH}, scratch);
    join
    expect_register({PART_TOP, TOP_SCRATCH}, scratch, "TOP_SCRATCH written across the core reset");
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after the core reset");

    // Requests held for long enough that every engine waits on its fills
    mixed = 0;
    for (int stall = 0; stall < 3; stall++) begin
      wait (u_results.accepted_since_restart >= 2 + 5 * stall);
      u_basis.stall_requests(2000);
      core_cycles(ROUND_TRIP + 1);
      $display("requests after stall %0d: %0d fine, %0d coarse", stall, u_basis.burst_fine,
               u_basis.burst_coarse_count);
      if (u_basis.burst_fine > 0 && u_basis.burst_coarse_count > 0)
        mixed++;
    end
    if (mixed == 0)
      fail("no stall left fine and coarse requests waiting together");

    drain_after_reset(events);

    test_mode_reset();
    drain_after_reset(events);

    $display("core resets of exactly %0d cycles: %0d; first beats taken at edge %0d after the rise: %0d",
             CORE_RESET_MIN, minimum_resets, CORE_RELEASE_EDGE + 2, first_beats_taken);
    $display("at the falls of rst_n: %0d inside an event, %0d with a result waiting, %0d with a request waiting",
             falls_in_event, falls_with_result, falls_with_request);
    if (minimum_resets == 0)
      fail($sformatf("no functional core reset lasted exactly %0d cycles", CORE_RESET_MIN));
    if (first_beats_taken == 0)
      fail("no reset met an event beat held from the first cycle after it");
  endtask

  // --------------------------------------------------------------------------
  // Register access across a core reset
  // --------------------------------------------------------------------------

  // Started with a core reset. reg_req rises once the internal reset has
  // asserted and is still high when the core leaves reset, so the core must
  // perform the write then, as a new access, and acknowledge it only after
  // its release. The caller reads the register back.
  task automatic write_across_reset(logic [15:0] addr, logic [31:0] value);
    bit request_in_reset;
    bit ack_after_release;

    wait (rst_n === 1'b0);
    repeat (CORE_ASSERT_EDGE + 1) @(posedge clk);
    fork
      write_register(addr, value);
      begin
        @(posedge reg_req);
        request_in_reset = !rst_n;
        @(posedge reg_ack);
        ack_after_release = rst_n && core_rise_edges > CORE_RELEASE_EDGE;
      end
    join
    if (!request_in_reset)
      fail($sformatf("the write of %04h did not start inside the core reset", addr));
    if (!ack_after_release)
      fail($sformatf("the write of %04h was acknowledged before the core left reset", addr));
  endtask

  task automatic drain_after_reset(int events);
    wait_results(search_budget(u_results.expected_count));
    check_counters(events, 0, 1'b1);
    check_engine_errors(0);
    for (int e = 0; e < 4; e++) begin
      $display("engine %0d: %0d stale beats and %0d lone beats after the reset", e,
               u_basis.stale_beats[e], u_basis.lone_beats[e]);
      check_dropped(e);
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset in test mode
  // --------------------------------------------------------------------------

  localparam logic [31:0] WEIGHT_ACROSS = 32'h2468_ACE1;

  // The events go round once more without a reset, and rst_n falls with
  // test_mode following it while searches are in flight and a result waits.
  // With rst_n high again and test_mode still high, every core register must
  // read its reset value, and no result may appear until the functional
  // reset that takes test_mode down starts the events again.
  task automatic test_mode_reset();
    write_register({PART_TOP, TOP_SCRATCH}, $urandom | 32'h1);

    u_link.restart();
    u_results.restart();
    u_link.pause = 1'b0;
    wait (u_results.accepted_since_restart >= 2);
    u_results.ready_percent = 0;
    core_cycles(200);

    @(posedge clk);
    bypassed_reset(CORE_RESET_MIN);
    $display("test-mode reset: event_ready %0b, basis_req_valid %0b, result_valid %0b as rst_n fell",
             outputs_at_fall[2], outputs_at_fall[1], outputs_at_fall[0]);
    if (outputs_at_fall[2] !== 1'b1 || outputs_at_fall[0] !== 1'b1)
      fail("event_ready or result_valid was low as rst_n fell in test mode, so its timing went unchecked");
    u_results.ready_percent = 80;

    expect_register({PART_TOP, TOP_ID},              LOCATOR_ID,             "TOP_ID after the test-mode reset");
    expect_register({PART_TOP, TOP_SCRATCH},         32'h0,                  "TOP_SCRATCH after the test-mode reset");
    expect_register({PART_TOP, TOP_RESULTS},         32'h0,                  "TOP_RESULTS after the test-mode reset");
    expect_register({PART_TOP, TOP_REQUESTS},        32'h0,                  "TOP_REQUESTS after the test-mode reset");
    expect_register({PART_TOP, TOP_CREDITS},         32'h0000_AAAA,          "TOP_CREDITS after the test-mode reset");
    expect_register({PART_FRONTEND, FE_THRESHOLD},   32'(THRESHOLD_RESET),   "FE_THRESHOLD after the test-mode reset");
    expect_register({PART_FRONTEND, FE_T0_FRACTION}, 32'(T0_FRACTION_RESET), "FE_T0_FRACTION after the test-mode reset");
    expect_register({PART_FRONTEND, FE_EVENTS},      32'h0,                  "FE_EVENTS after the test-mode reset");
    expect_register({PART_FRONTEND, FE_DROPPED},     32'h0,                  "FE_DROPPED after the test-mode reset");
    expect_register({PART_FRONTEND, FE_SEARCHES},    32'h0,                  "FE_SEARCHES after the test-mode reset");
    expect_register({PART_FRONTEND, FE_LEVEL},       32'h0,                  "FE_LEVEL after the test-mode reset");
    for (int e = 0; e < 4; e++) begin
      expect_register(engine_address(e, ENG_DONE),        32'h0, "ENG_DONE after the test-mode reset");
      expect_register(engine_address(e, ENG_FILL_ERRORS), 32'h0, "ENG_FILL_ERRORS after the test-mode reset");
      expect_register(engine_address(e, ENG_STATUS),      32'h0, "ENG_STATUS after the test-mode reset");
    end

    // A broadcast weight write across the functional reset reaches every
    // engine, which leaves reset with the top. The weight is restored while
    // the engines still wait out their quiet time.
    @(posedge clk);
    results_barred = 1'b0;
    fork
      leave_test_mode(CORE_RESET_MIN);
      write_across_reset({PART_BROADCAST, 8'(ENG_WEIGHT0 + 5)}, WEIGHT_ACROSS);
    join
    for (int e = 0; e < 4; e++)
      expect_register(engine_address(e, 8'(ENG_WEIGHT0 + 5)), WEIGHT_ACROSS, "ENG_WEIGHT5 written across the core reset");
    write_register({PART_BROADCAST, 8'(ENG_WEIGHT0 + 5)}, WEIGHT_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Fill faults
  // --------------------------------------------------------------------------

  task automatic test_fill_errors();
    int          events;
    int          matched;
    bit          used [0:63];
    logic [31:0] credits;

    load_case(case_name);
    if (!$value$plusargs("events=%d", events))
      events = u_link.file_event_count;
    u_link.idle_percent        = 5;
    u_results.ready_percent    = 0;
    u_basis.ready_drop_percent = 25;
    u_basis.idle_percent       = 10;

    u_basis.plan_fault(1'b0, 2, FAULT_SHORT);
    u_basis.plan_fault(1'b1, 1, FAULT_SHORT);
    u_basis.plan_fault(1'b1, 4, FAULT_LONG);
    u_basis.arm_stray(1);

    start_up();
    apply_config();
    queue_events(0, events);

    // Results held back until every event is in and the engines have filled
    // their result queues, so that the trace queues and credits run low.
    while (!u_link.finished())
      core_cycles(64);
    core_cycles(8000);
    read_register({PART_TOP, TOP_CREDITS}, credits);
    $display("credits with the results held back: %08h", credits);
    u_results.ready_percent = 80;
    wait_results(search_budget(u_results.expected_count));

    if (u_basis.fault_count != 3)
      fail($sformatf("%0d fills were faulted, the test needs 3", u_basis.fault_count));
    if (u_basis.stray_beats[1] != STRAY_BEATS)
      fail($sformatf("the fill with no request sent %0d beats", u_basis.stray_beats[1]));

    // Each faulted fill ends exactly one search with FILL_ERROR.
    for (int f = 0; f < 64; f++)
      used[f] = 1'b0;
    matched = 0;
    for (int r = 0; r < u_results.fill_errors_seen; r++) begin
      for (int f = 0; f < u_basis.fault_count; f++) begin
        if (!used[f] && u_basis.fault_type[f] == u_results.fill_error_type[r]
            && u_basis.fault_segment[f] == u_results.fill_error_segment[r]) begin
          used[f] = 1'b1;
          matched++;
          break;
        end
      end
    end
    if (matched != u_results.fill_errors_seen || matched != u_basis.fault_count)
      fail($sformatf("%0d FILL_ERROR results for %0d faulted fills", u_results.fill_errors_seen,
                     u_basis.fault_count));

    check_counters(events_queued, 0, 1'b0);
    check_engine_errors(u_basis.fault_count);
    for (int e = 0; e < 4; e++)
      check_dropped(e);
  endtask

  // --------------------------------------------------------------------------
  // Register reset and resets in each cycle of a transfer
  // --------------------------------------------------------------------------

  bit poll_stop;
  int poll_reads;

  // Reads TOP_SCRATCH until told to stop. An access that a register reset
  // abandons is followed by the next one in the first cycle after it.
  task automatic poll_scratch(logic [31:0] value);
    logic [31:0] data;
    bit          done;

    while (!poll_stop) begin
      u_registers.access(1'b0, {PART_TOP, TOP_SCRATCH}, 32'h0, data, done);
      if (done) begin
        poll_reads++;
        if (data !== value)
          fail($sformatf("TOP_SCRATCH reads %08h in traffic, expected %08h", data, value));
      end
    end
  endtask

  // Register-clock cycles from raising reg_req to reg_ack falling again.
  task automatic measure_transfer(output int length);
    logic [31:0] data;
    bit          done;
    real         start;

    fork
      u_registers.access(1'b0, {PART_TOP, TOP_ID}, 32'h0, data, done);
      begin
        @(posedge reg_req);
        start = $realtime;
        @(negedge reg_ack);
        length = int'(($realtime - start) / REG_PERIOD + 0.5);
      end
    join
  endtask

  task automatic reset_in_transfer(int kind, int offset, logic [31:0] previous, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;

    fork
      u_registers.access(1'b1, {PART_TOP, TOP_SCRATCH}, value, unused, done);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge reg_clk);
        #(REG_PERIOD / 4.0);
        case (kind)
          0: begin
            rst_n = 1'b0;
            #(CORE_RESET_MIN * clk_period);
            rst_n = 1'b1;
          end
          1: begin
            reg_rst_n = 1'b0;
            #(REG_RESET_MIN * REG_PERIOD);
            reg_rst_n = 1'b1;
          end
          default: begin
            rst_n     = 1'b0;
            reg_rst_n = 1'b0;
            #(REG_RESET_MIN * REG_PERIOD);
            reg_rst_n = 1'b1;
            #(CORE_RESET_MIN * clk_period - REG_RESET_MIN * REG_PERIOD);
            rst_n = 1'b1;
          end
        endcase
      end
    join

    // A core reset clears TOP_SCRATCH and a register reset may abandon the
    // write, so only the outcomes that one of them allows are accepted.
    read_register({PART_TOP, TOP_SCRATCH}, data);
    if (kind == 1 && !(data === value || (!done && data === previous)))
      fail($sformatf("register reset in cycle %0d: TOP_SCRATCH %08h, written %08h", offset, data, value));
    if (kind != 1 && !(data === value || data === 32'h0))
      fail($sformatf("reset kind %0d in cycle %0d: TOP_SCRATCH %08h, written %08h", kind, offset, data, value));
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after a reset in a transfer");
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    int          length;

    load_case(case_name);
    u_link.idle_percent        = 10;
    u_results.ready_percent    = 80;
    u_basis.ready_drop_percent = 10;
    u_basis.idle_percent       = 5;

    scramble(300);
    judging = 1'b1;
    register_reset(REG_RESET_MIN);
    @(posedge clk);
    core_reset(CORE_RESET_MIN);
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after the resets one by one");
    apply_config();

    // Register reset alone in traffic, which must leave every search intact
    value = $urandom;
    write_register({PART_TOP, TOP_SCRATCH}, value);
    queue_events(0, u_link.file_event_count);
    poll_stop  = 1'b0;
    poll_reads = 0;
    fork
      poll_scratch(value);
      begin
        // The reset falls inside a read, not in the gap between two.
        wait (u_results.accepted > 0);
        @(posedge reg_req);
        register_reset(REG_RESET_MIN);
        core_cycles(2000);
        poll_stop = 1'b1;
      end
    join
    if (u_registers.abandoned == 0)
      fail("the register reset met no access");
    $display("register reset in traffic: %0d reads, %0d abandoned", poll_reads, u_registers.abandoned);
    wait_results(search_budget(u_results.expected_count));
    check_counters(events_queued, 0, 1'b1);
    expect_register({PART_TOP, TOP_SCRATCH}, value, "TOP_SCRATCH after the register reset");

    // Each kind of reset at minimum length in each cycle of a transfer
    measure_transfer(length);
    $display("a register transfer takes %0d reg_clk cycles", length);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        logic [31:0] previous;

        previous = $urandom;
        write_register({PART_TOP, TOP_SCRATCH}, previous);
        reset_in_transfer(kind, offset, previous, $urandom);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset during the acknowledge crossing of a read
  // --------------------------------------------------------------------------

  localparam logic [31:0] FRACTION_TEST = 32'h0000_005A;

  task automatic test_read_crossing();
    logic [31:0] data;
    bit          done;
    real         request_time;
    real         ack_time;
    int          first;
    int          last;
    int          reads;

    scramble(300);
    judging = 1'b1;
    @(posedge clk);
    core_reset(CORE_RESET_MIN);
    register_reset(REG_RESET_MIN);
    expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after the resets one by one");

    // Time of a plain read, from reg_req to reg_ack
    fork
      u_registers.access(1'b0, {PART_TOP, TOP_ID}, 32'h0, data, done);
      begin
        @(posedge reg_req);
        request_time = $realtime;
        @(posedge reg_ack);
        ack_time = $realtime;
      end
    join
    first = int'((ack_time - request_time - 4.0 * REG_PERIOD) / clk_period);
    last  = int'((ack_time - request_time) / clk_period) + 2;
    if (first < 0)
      first = 0;
    $display("read acknowledged %0.1f ns after the request; core reset at cycles %0d to %0d",
             ack_time - request_time, first, last);

    reads = 0;
    for (int offset = first; offset <= last; offset++) begin
      logic [15:0] addr;

      addr = offset % 2 == 0 ? {PART_TOP, TOP_ID} : {PART_FRONTEND, FE_T0_FRACTION};
      write_register({PART_FRONTEND, FE_T0_FRACTION}, FRACTION_TEST);

      fork
        u_registers.access(1'b0, addr, 32'h0, data, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #(clk_period / 4.0);
          rst_n = 1'b0;
          #(CORE_RESET_MIN * clk_period);
          rst_n = 1'b1;
        end
      join

      if (!done) begin
        fail($sformatf("read with a core reset at cycle %0d not completed", offset));
      end else begin
        reads++;
        if (offset % 2 == 0 && data !== LOCATOR_ID)
          fail($sformatf("core reset at cycle %0d: TOP_ID read %08h", offset, data));
        if (offset % 2 == 1 && data !== FRACTION_TEST && data !== 32'(T0_FRACTION_RESET))
          fail($sformatf("core reset at cycle %0d: FE_T0_FRACTION read %08h", offset, data));
      end
      expect_register({PART_TOP, TOP_ID}, LOCATOR_ID, "TOP_ID after the reset");
    end
    $display("%0d reads checked across a core reset", reads);
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  string test_name;
  int    seed;

  initial begin
    rst_n         = 1'b1;
    test_mode     = 1'b0;
    reg_rst_n     = 1'b1;
    events_queued = 0;
    copies_sent   = 0;
    config_count  = 0;
    poll_stop     = 1'b0;
    poll_reads    = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    #(REG_PERIOD);
    case (test_name)
      "workload":      test_workload();
      "basic":         run_case(case_name, 20, 70, 30, 10);
      "twohit":        run_case(case_name, 5, 50, 0, 5);
      "lowenergy":     run_case(case_name, 10, 90, 10, 0);
      "edges":         run_case(case_name, 0, 60, 50, 20);
      "weights":       run_case(case_name, 10, 80, 20, 10);
      "malformed":     test_malformed();
      "registers":     test_registers();
      "core_reset":    test_core_reset();
      "fill_errors":   test_fill_errors();
      "reg_reset":     test_reg_reset();
      "read_crossing": test_read_crossing();
      default:         fail($sformatf("no test named %s", test_name));
    endcase

    core_cycles(100);
    finish_run();
  end

endmodule
