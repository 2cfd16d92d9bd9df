// ============================================================================
// psa_tb_basis.sv : basis memory model, requests in and fills out
// ============================================================================

module psa_tb_basis
  import psa_pkg::*;
  import psa_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_settled,
  input  logic                  started,

  input  logic                  basis_req_valid,
  output logic                  basis_req_ready,
  input  logic [31:0]           basis_req_data,

  output logic                  fill0_valid,
  output logic [FILL_WIDTH-1:0] fill0_data,
  output logic                  fill0_last,
  output logic                  fill1_valid,
  output logic [FILL_WIDTH-1:0] fill1_data,
  output logic                  fill1_last,
  output logic                  fill2_valid,
  output logic [FILL_WIDTH-1:0] fill2_data,
  output logic                  fill2_last,
  output logic                  fill3_valid,
  output logic [FILL_WIDTH-1:0] fill3_data,
  output logic                  fill3_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 16;
  localparam int PLAN_LIMIT  = 64;

  // --------------------------------------------------------------------------
  // Settings and counters
  // --------------------------------------------------------------------------

  bit scramble;
  int ready_drop_percent;
  int idle_percent;
  int errors;
  int cycle;
  int epoch;
  int rise_edges;
  int accepted;
  int accepted_coarse;
  int accepted_fine;
  int fault_count;
  int fault_type   [0:PLAN_LIMIT-1];
  int fault_segment[0:PLAN_LIMIT-1];

  // Faults by acceptance order within each phase
  fault_kind_t coarse_plan[0:PLAN_LIMIT-1];
  fault_kind_t fine_plan  [0:PLAN_LIMIT-1];

  // One fill for no request, sent after the next fill on stray_engine ends
  bit stray_armed;
  int stray_engine;
  int stray_beats  [0:3];

  // Requests held off for as long as the sequencer wants
  bit hold;

  // A long stall of basis_req_ready, after which every request that the top
  // holds is waiting, so the burst that follows must give fine requests
  // ahead of coarse ones
  bit stall;
  int burst_left;
  bit burst_coarse;
  int burst_fine;
  int burst_coarse_count;

  // Core reset at beat 100 of a fine fill, or while a coarse request waits
  // behind a fine fill on the same channel
  bit trigger_armed;
  bit trigger_fired;
  bit trigger_behind;

  // Beats that the engines must drop and count since the last core reset:
  // stale beats of fills accepted before it, lone beats at its release and
  // fills for no request. A beat sampled at the release edge itself falls in
  // the reset and is not counted.
  int stale_beats[0:3];
  int lone_beats [0:3];
  int drop_count [0:3];

  // Words of the accepted beats, as each engine's bank and macro takes them
  logic [127:0] seen_zero[0:3][0:1][0:BANK_MACROS-1];
  logic [127:0] seen_one [0:3][0:1][0:BANK_MACROS-1];

  // --------------------------------------------------------------------------
  // Queues and channels
  // --------------------------------------------------------------------------

  logic [31:0] queue_request[0:3][0:QUEUE_DEPTH-1];
  int          queue_accept [0:3][0:QUEUE_DEPTH-1];
  int          queue_epoch  [0:3][0:QUEUE_DEPTH-1];
  int          queue_length [0:3][0:QUEUE_DEPTH-1];
  bit          queue_stray  [0:3][0:QUEUE_DEPTH-1];
  int          queue_head   [0:3];
  int          queue_tail   [0:3];

  bit          active       [0:3];
  logic [31:0] fill_request [0:3];
  int          fill_accept  [0:3];
  int          fill_epoch   [0:3];
  int          fill_length  [0:3];
  int          fill_position [0:3];

  logic [31:0] last_request [0:3][0:1];
  int          last_epoch   [0:3][0:1];
  bit          seen_request [0:3][0:1];
  int          open_fills   [0:3][0:1];

  logic                  channel_valid[0:3];
  logic [FILL_WIDTH-1:0] channel_data [0:3];
  logic                  channel_last [0:3];

  bit          request_waiting;
  logic [31:0] request_before;

  assign fill0_valid = channel_valid[0];
  assign fill0_data  = channel_data[0];
  assign fill0_last  = channel_last[0];
  assign fill1_valid = channel_valid[1];
  assign fill1_data  = channel_data[1];
  assign fill1_last  = channel_last[1];
  assign fill2_valid = channel_valid[2];
  assign fill2_data  = channel_data[2];
  assign fill2_last  = channel_last[2];
  assign fill3_valid = channel_valid[3];
  assign fill3_data  = channel_data[3];
  assign fill3_last  = channel_last[3];

  initial begin
    basis_req_ready    = 1'b0;
    scramble           = 1'b0;
    ready_drop_percent = 0;
    idle_percent       = 0;
    errors             = 0;
    cycle              = 0;
    epoch              = 0;
    rise_edges         = 0;
    accepted           = 0;
    accepted_coarse    = 0;
    accepted_fine      = 0;
    fault_count        = 0;
    stray_armed        = 1'b0;
    stray_engine       = 0;
    trigger_armed      = 1'b0;
    trigger_fired      = 1'b0;
    trigger_behind     = 1'b0;
    stall              = 1'b0;
    burst_left         = 0;
    burst_coarse       = 1'b0;
    burst_fine         = 0;
    burst_coarse_count = 0;
    request_waiting    = 1'b0;
    request_before     = '0;
    hold               = 1'b0;
    for (int i = 0; i < PLAN_LIMIT; i++) begin
      coarse_plan[i] = FAULT_NONE;
      fine_plan[i]   = FAULT_NONE;
    end
    for (int e = 0; e < 4; e++) begin
      queue_head[e]    = 0;
      queue_tail[e]    = 0;
      active[e]        = 1'b0;
      fill_request[e]  = '0;
      fill_accept[e]   = 0;
      fill_epoch[e]    = 0;
      fill_length[e]   = 0;
      fill_position[e] = 0;
      stray_beats[e]   = 0;
      stale_beats[e]   = 0;
      lone_beats[e]    = 0;
      drop_count[e]    = 0;
      channel_valid[e] = 1'b0;
      channel_data[e]  = '0;
      channel_last[e]  = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < BANK_MACROS; m++) begin
          seen_zero[e][b][m] = '0;
          seen_one[e][b][m]  = '0;
        end
        last_request[e][b] = '0;
        last_epoch[e][b]   = 0;
        seen_request[e][b] = 1'b0;
        open_fills[e][b]   = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  function automatic int field_engine(logic [31:0] request);
    return int'(request[REQ_ENGINE_LSB +: 2]);
  endfunction

  function automatic int field_bank(logic [31:0] request);
    return int'(request[REQ_BANK]);
  endfunction

  function automatic int field_type(logic [31:0] request);
    return int'(request[REQ_TYPE_LSB +: 2]);
  endfunction

  function automatic int field_segment(logic [31:0] request);
    return int'(request[REQ_SEGMENT_LSB +: 6]);
  endfunction

  function automatic bit field_fine(logic [31:0] request);
    return request[REQ_PHASE] == PHASE_FINE;
  endfunction

  function automatic int normal_length(logic [31:0] request);
    if (field_fine(request))
      return FINE_BEATS;
    return BEATS_PER_POINT * coarse_count(field_type(request), field_segment(request));
  endfunction

  function automatic int faulted_length(logic [31:0] request, fault_kind_t fault);
    int length;

    length = normal_length(request);
    if (fault == FAULT_SHORT)
      return field_fine(request) ? SHORT_FINE : length - 1;
    if (fault == FAULT_LONG)
      return field_fine(request) ? LONG_FINE : 4 * COARSE_MAX_POINTS + 4;
    return length;
  endfunction

  function automatic logic [FILL_WIDTH-1:0] beat_data(logic [31:0] request, int beat);
    int  point;
    int  part;
    int  crystal_type;
    int  segment;
    int  x;
    int  y;
    int  z;
    bit  point_valid;

    point        = beat / BEATS_PER_POINT;
    part         = beat % BEATS_PER_POINT;
    crystal_type = field_type(request);
    segment      = field_segment(request);

    if (field_fine(request)) begin
      x = int'(request[REQ_X_LSB +: 6]) + fine_dx(point);
      y = int'(request[REQ_Y_LSB +: 6]) + fine_dy(point);
      z = int'(request[REQ_Z_LSB +: 6]) + fine_dz(point);
      point_valid = in_crystal(x, y, z);
    end else begin
      x = coarse_x(point, segment);
      y = coarse_y(point, segment);
      z = coarse_z(point, segment);
      point_valid = coarse_valid(point, segment, crystal_type);
    end

    return fill_beat(request[REQ_BANK], request[REQ_PHASE], request[REQ_SEQ_LSB +: 2],
                     crystal_type, segment, x, y, z, point_valid, part);
  endfunction

  // --------------------------------------------------------------------------
  // Plans from the sequencer
  // --------------------------------------------------------------------------

  task automatic plan_fault(bit fine, int index, fault_kind_t fault);
    if (fine)
      fine_plan[index] = fault;
    else
      coarse_plan[index] = fault;
  endtask

  task automatic arm_stray(int engine);
    stray_engine = engine;
    stray_armed  = 1'b1;
  endtask

  task automatic arm_trigger(bit behind);
    trigger_behind = behind;
    trigger_fired  = 1'b0;
    trigger_armed  = 1'b1;
  endtask

  task automatic stall_requests(int cycles);
    stall = 1'b1;
    repeat (cycles) @(posedge clk);
    stall              = 1'b0;
    burst_left         = ROUND_TRIP;
    burst_coarse       = 1'b0;
    burst_fine         = 0;
    burst_coarse_count = 0;
  endtask

  task automatic clear_counts();
    accepted        = 0;
    accepted_coarse = 0;
    accepted_fine   = 0;
  endtask

  function automatic bit stale_in_flight();
    for (int e = 0; e < 4; e++) begin
      if (active[e] && fill_epoch[e] != epoch)
        return 1'b1;
      for (int k = queue_head[e]; k < queue_tail[e]; k++)
        if (queue_epoch[e][k % QUEUE_DEPTH] != epoch)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit coarse_queued(int engine);
    int slot;

    for (int k = queue_head[engine]; k < queue_tail[engine]; k++) begin
      slot = k % QUEUE_DEPTH;
      if (!field_fine(queue_request[engine][slot]) && !queue_stray[engine][slot] && queue_epoch[engine][slot] == epoch)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Request acceptance and checks
  // --------------------------------------------------------------------------

  task automatic push(int engine, logic [31:0] request, int length, bit stray);
    int slot;

    if (queue_tail[engine] - queue_head[engine] >= QUEUE_DEPTH) begin
      if (core_settled) begin
        $display("ERROR basis: queue of engine %0d overflows", engine);
        errors++;
      end
      return;
    end
    slot = queue_tail[engine] % QUEUE_DEPTH;
    queue_request[engine][slot] = request;
    queue_accept[engine][slot]  = cycle;
    queue_epoch[engine][slot]   = epoch;
    queue_length[engine][slot]  = length;
    queue_stray[engine][slot]   = stray;
    queue_tail[engine]++;
  endtask

  task automatic accept(logic [31:0] request);
    int          engine;
    int          bank;
    fault_kind_t fault;

    engine = field_engine(request);
    bank   = field_bank(request);
    fault  = FAULT_NONE;
    accepted++;

    if (core_settled && rise_edges <= CORE_RELEASE_EDGE + FILL_QUIET_CYCLES) begin
      $display("ERROR basis: request %08h only %0d cycles after the core reset", request, rise_edges);
      errors++;
    end
    if (core_settled && open_fills[engine][bank] != 0) begin
      $display("ERROR basis: engine %0d bank %0d sent %08h with a request outstanding", engine, bank, request);
      errors++;
    end
    if (core_settled && seen_request[engine][bank] && last_epoch[engine][bank] == epoch) begin
      if (request[REQ_SEQ_LSB +: 2] != 2'(last_request[engine][bank][REQ_SEQ_LSB +: 2] + 1)) begin
        $display("ERROR basis: engine %0d bank %0d sequence %0d after %0d", engine, bank,
                 request[REQ_SEQ_LSB +: 2], last_request[engine][bank][REQ_SEQ_LSB +: 2]);
        errors++;
      end
      if (field_fine(request) && (field_fine(last_request[engine][bank])
          || request[REQ_SEGMENT_LSB +: 8] != last_request[engine][bank][REQ_SEGMENT_LSB +: 8])) begin
        $display("ERROR basis: fine request %08h does not follow its coarse request", request);
        errors++;
      end
    end
    if (core_settled && !field_fine(request) && request[17:0] != 18'd0) begin
      $display("ERROR basis: coarse request %08h carries a centre", request);
      errors++;
    end

    // The first request of a burst may already stand in the output register.
    if (burst_left > 0 && burst_fine + burst_coarse_count > 0) begin
      if (field_fine(request) && burst_coarse) begin
        $display("ERROR basis: fine request %08h after a waiting coarse request", request);
        errors++;
      end
      if (!field_fine(request))
        burst_coarse = 1'b1;
    end
    if (burst_left > 0) begin
      if (field_fine(request))
        burst_fine++;
      else
        burst_coarse_count++;
    end

    if (field_fine(request)) begin
      if (accepted_fine < PLAN_LIMIT)
        fault = fine_plan[accepted_fine];
      accepted_fine++;
    end else begin
      if (accepted_coarse < PLAN_LIMIT)
        fault = coarse_plan[accepted_coarse];
      accepted_coarse++;
    end
    if (fault != FAULT_NONE && fault_count < PLAN_LIMIT) begin
      fault_type[fault_count]    = field_type(request);
      fault_segment[fault_count] = field_segment(request);
      fault_count++;
      $display("NOTE basis: %0s %0s fill for request %08h", fault == FAULT_SHORT ? "short" : "long",
               field_fine(request) ? "fine" : "coarse", request);
    end

    last_request[engine][bank] = request;
    last_epoch[engine][bank]   = epoch;
    seen_request[engine][bank] = 1'b1;
    if (rst_n)
      open_fills[engine][bank]++;
    push(engine, request, faulted_length(request, fault), 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    // A request accepted before the reset input rises belongs to the old
    // epoch, so its fill is stale.
    if (!rst_n) begin
      rise_edges = 0;
      for (int e = 0; e < 4; e++) begin
        stale_beats[e] = 0;
        lone_beats[e]  = 0;
        drop_count[e]  = 0;
      end
      for (int e = 0; e < 4; e++)
        for (int b = 0; b < 2; b++)
          open_fills[e][b] = 0;
    end else begin
      if (rise_edges == 0)
        epoch++;
      if (rise_edges < 1_000_000_000)
        rise_edges++;
    end

    // Requests
    if (basis_req_valid && basis_req_ready && started && !scramble)
      accept(basis_req_data);
    else if (request_waiting && core_settled && (!basis_req_valid || basis_req_data !== request_before)) begin
      $display("ERROR basis: basis_req_valid dropped or its data changed before the transfer");
      errors++;
    end
    request_waiting = basis_req_valid && !basis_req_ready && core_settled;
    request_before  = basis_req_data;

    // Requests are only taken once the first reset has acted. Before it the
    // ready and the fill beats are random, and a request taken then is lost.
    if (scramble)
      basis_req_ready <= $urandom % 2;
    else if (stall || hold)
      basis_req_ready <= 1'b0;
    else if (burst_left > 0)
      basis_req_ready <= 1'b1;
    else
      basis_req_ready <= started && ($urandom % 100) >= ready_drop_percent;
    if (burst_left > 0)
      burst_left--;

    if (scramble) begin
      for (int e = 0; e < 4; e++) begin
        channel_valid[e] <= $urandom % 2;
        channel_data[e]  <= {16{$urandom}};
        channel_last[e]  <= ($urandom % 8) == 0;
      end
    end else begin
      drive_channels();
    end
  end

  // --------------------------------------------------------------------------
  // Fill channels
  // --------------------------------------------------------------------------

  // Every channel carries a beat at the edges just before and just after the
  // core's release: a beat of a fill in flight where there is one, else a
  // lone beat for no request.
  task automatic drive_channels();
    bit release_edge;
    bit counted;

    release_edge = rst_n && (rise_edges == CORE_RELEASE_EDGE - 1 || rise_edges == CORE_RELEASE_EDGE);
    counted      = rst_n && rise_edges >= CORE_RELEASE_EDGE;

    for (int e = 0; e < 4; e++) begin
      int slot;
      bit send;

      if (!active[e] && queue_head[e] != queue_tail[e]) begin
        slot = queue_head[e] % QUEUE_DEPTH;
        if (cycle >= queue_accept[e][slot] + ROUND_TRIP - 1) begin
          active[e]        = 1'b1;
          fill_request[e]  = queue_request[e][slot];
          fill_accept[e]   = queue_accept[e][slot];
          fill_epoch[e]    = queue_epoch[e][slot];
          fill_length[e]   = queue_length[e][slot];
          fill_position[e] = 0;
          queue_head[e]++;
        end
      end

      send = active[e];
      if (send && !release_edge && cycle + (fill_length[e] - fill_position[e]) < fill_accept[e] + FILL_DEADLINE - FILL_MARGIN)
        send = ($urandom % 100) >= idle_percent;

      if (!active[e] && release_edge) begin
        logic [FILL_WIDTH-1:0] data;

        data = {16{$urandom}};
        for (int w = 0; w < 4; w++)
          data[128 * w + 124 +: 4] = '0;
        channel_valid[e] <= 1'b1;
        channel_data[e]  <= data;
        channel_last[e]  <= $urandom % 2;
        if (counted) begin
          lone_beats[e]++;
          drop_count[e]++;
        end
      end else if (send) begin
        logic [FILL_WIDTH-1:0] beat;

        beat = beat_data(fill_request[e], fill_position[e]);
        channel_valid[e] <= 1'b1;
        channel_data[e]  <= beat;
        channel_last[e]  <= fill_position[e] == fill_length[e] - 1;
        if (fill_epoch[e] == epoch && rst_n)
          note_accepted(e, field_bank(fill_request[e]), fill_position[e] % 2, beat);

        if (fill_epoch[e] != epoch && counted) begin
          drop_count[e]++;
          if (fill_epoch[e] != -1)
            stale_beats[e]++;
        end
        if (fill_epoch[e] == -1)
          stray_beats[e]++;

        if (trigger_armed && field_fine(fill_request[e]) && fill_epoch[e] == epoch
            && (trigger_behind ? coarse_queued(e) : fill_position[e] == 100)) begin
          trigger_armed = 1'b0;
          trigger_fired = 1'b1;
          $display("NOTE basis: cycle %0d, core reset at beat %0d of a fine fill on engine %0d, %0s", cycle, fill_position[e], e,
                   coarse_queued(e) ? "with a coarse request queued behind it" : "with no request queued behind it");
        end

        fill_position[e]++;
        if (fill_position[e] == fill_length[e]) begin
          active[e] = 1'b0;
          if (cycle >= fill_accept[e] + FILL_DEADLINE) begin
            $display("ERROR basis: fill for %08h ended %0d cycles after acceptance", fill_request[e],
                     cycle + 1 - fill_accept[e]);
            errors++;
          end
          if (fill_epoch[e] == epoch && rst_n && open_fills[e][field_bank(fill_request[e])] > 0)
            open_fills[e][field_bank(fill_request[e])]--;
          if (stray_armed && stray_engine == e && fill_epoch[e] != -1) begin
            stray_armed = 1'b0;
            push_stray(e, fill_request[e]);
          end
        end
      end else begin
        channel_valid[e] <= 1'b0;
        channel_last[e]  <= 1'b0;
      end
    end
  endtask

  // Beat b of a fill goes to macros 4 * (b mod 2) to 4 * (b mod 2) + 3
  task automatic note_accepted(int engine, int bank, int half, logic [FILL_WIDTH-1:0] beat);
    int macro;

    for (int w = 0; w < 4; w++) begin
      macro = 4 * half + w;
      seen_zero[engine][bank][macro] |= ~beat[128 * w +: 128];
      seen_one[engine][bank][macro]  |= beat[128 * w +: 128];
    end
  endtask

  // --------------------------------------------------------------------------
  // Fill data toggle
  // --------------------------------------------------------------------------

  // The bits of every macro of every bank seen at 0 and at 1 in the beats
  // that the engines accepted, for checks/fill_toggle.py to merge over runs
  final begin
    for (int e = 0; e < 4; e++)
      for (int b = 0; b < 2; b++)
        for (int m = 0; m < BANK_MACROS; m++)
          $display("FILL_TOGGLE engine %0d bank %0d macro %0d zero %032h one %032h",
                   e, b, m, seen_zero[e][b][m], seen_one[e][b][m]);
  end

  // --------------------------------------------------------------------------
  // Stray fill
  // --------------------------------------------------------------------------

  // The stray fill repeats the tag of the fill just ended, whose request is
  // no longer outstanding, so the engine must drop every beat.
  task automatic push_stray(int engine, logic [31:0] request);
    int slot;

    push(engine, request, STRAY_BEATS, 1'b1);
    slot = (queue_tail[engine] - 1) % QUEUE_DEPTH;
    queue_epoch[engine][slot] = -1;
    $display("NOTE basis: fill with no request on engine %0d, tag of %08h", engine, request);
  endtask

endmodule
