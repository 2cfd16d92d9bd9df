// ============================================================================
// psa_frontend_tb.sv : unit test of psa_frontend against its formulas
// ============================================================================

`timescale 1ps/1ps

module psa_frontend_tb;
  import psa_pkg::*;

  localparam int CLK_HALF      = 357;
  localparam int RESET_CYCLES  = 140;
  localparam int STALL_LIMIT   = 20000;
  localparam int QUEUE_EVENTS  = QUEUE_WORDS / EVENT_BEATS;
  localparam int RANDOM_EVENTS = 40;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                       clk         = 1'b0;
  logic                       rst_n       = 1'b0;
  logic                       scan_en     = 1'b0;
  logic                       test_mode   = 1'b0;
  logic [FRONTEND_CHAINS-1:0] scan_in     = '0;
  logic [FRONTEND_CHAINS-1:0] scan_out;

  logic                       event_valid = 1'b0;
  logic                       event_ready;
  logic [127:0]               event_data  = '0;
  logic                       event_last  = 1'b0;

  logic                       trace_valid;
  logic                       trace_ready = 1'b0;
  logic [127:0]               trace_data;

  logic                       cfg_valid   = 1'b0;
  logic                       cfg_write   = 1'b0;
  logic [7:0]                 cfg_addr    = '0;
  logic [31:0]                cfg_wdata   = '0;
  logic [31:0]                cfg_rdata;

  always #CLK_HALF clk = ~clk;

  psa_frontend u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .event_data  (event_data),
    .event_last  (event_last),
    .trace_valid (trace_valid),
    .trace_ready (trace_ready),
    .trace_data  (trace_data),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata)
  );

  // ==========================================================================
  // Crystal event
  // ==========================================================================

  class crystal_event;
    int          tag;
    int          crystal;
    int          crystal_type;
    logic [35:0] mask;
    int          energy [TRACES];
    int          trace  [TRACES][TRACE_LENGTH];

    function new(int tag_value);
      tag          = tag_value;
      crystal      = tag_value % 120;
      crystal_type = tag_value % 3;
      mask         = '0;
      foreach (energy[t])
        energy[t] = 0;
      foreach (trace[t, n])
        trace[t][n] = 0;
    endfunction

    static function int clip14(int value);
      if (value > 8191)
        return 8191;
      if (value < -8192)
        return -8192;
      return value;
    endfunction

    // A step that starts rising at sample first and settles at amplitude
    // after rise samples, with a little ripple
    function void pulse(int t, int amplitude, int first, int rise, int ripple);
      for (int n = 0; n < TRACE_LENGTH; n++) begin
        int value;
        if (n < first)
          value = 0;
        else if (n < first + rise)
          value = amplitude * (n - first + 1) / (rise + 1);
        else
          value = amplitude;
        if (ripple != 0)
          value += int'($urandom_range(2 * ripple)) - ripple;
        trace[t][n] = clip14(value);
      end
    endfunction

    function void noise(int t, int spread);
      for (int n = 0; n < TRACE_LENGTH; n++)
        trace[t][n] = clip14(int'($urandom_range(2 * spread)) - spread);
    endfunction

    function void hit(int segment, int amount);
      mask[segment]   = 1'b1;
      energy[segment] = amount;
    endfunction

    // ------------------------------------------------------------------------
    // Event beats
    // ------------------------------------------------------------------------

    function void beats(ref logic [127:0] out [$]);
      logic [127:0] beat;
      out.delete();

      beat                 = '0;
      beat[15:0]           = 16'(tag);
      beat[22:16]          = 7'(crystal);
      beat[25:24]          = 2'(crystal_type);
      beat[32 +: SEGMENTS] = mask;
      out.push_back(beat);

      for (int b = 0; b < ENERGY_BEATS; b++) begin
        beat = '0;
        for (int k = 0; k < 8; k++)
          if (8 * b + k < TRACES)
            beat[16*k +: 16] = 16'(energy[8*b+k]);
        out.push_back(beat);
      end

      for (int t = 0; t < TRACES; t++) begin
        for (int w = 0; w < 4; w++) begin
          beat = '0;
          for (int k = 0; k < 8; k++)
            beat[16*k +: 16] = 16'(trace[t][8*w+k]);
          out.push_back(beat);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    static function int reciprocal(int e);
      if (e < 2)
        return (1 << 24) - 1;
      return (1 << 24) / e;
    endfunction

    static function int saturate12(longint value);
      if (value > 2047)
        return 2047;
      if (value < -2048)
        return -2048;
      return int'(value);
    endfunction

    function int aligned_sample(int t, int d, int j);
      int x;
      int i;
      int f;
      x = 16 * j + d;
      if (x <= 0)
        return trace[t][0];
      if (x >= 496)
        return trace[t][31];
      i = x >> 4;
      f = x & 15;
      return trace[t][i] + (((trace[t][i+1] - trace[t][i]) * f) >>> 4);
    endfunction

    function int start_time(int fraction, output int no_t0);
      int level;
      level = (energy[CORE_TRACE] * fraction) >> 8;
      no_t0 = 0;
      if (trace[CORE_TRACE][0] >= level)
        return 0;
      for (int k = 1; k < TRACE_LENGTH; k++) begin
        int current;
        int previous;
        current  = trace[CORE_TRACE][k];
        previous = trace[CORE_TRACE][k-1];
        if (current >= level)
          return 16 * (k - 1) + (16 * (level - previous)) / (current - previous);
      end
      no_t0 = 1;
      return 128;
    endfunction

    // Appends the searches of the event and returns their number
    function int predict(int threshold, int fraction, ref logic [127:0] out [$]);
      int t0;
      int no_t0;
      int searches;

      t0       = start_time(fraction, no_t0);
      searches = 0;

      for (int s = 0; s < SEGMENTS; s++) begin
        int           ring;
        int           sector;
        int           sources [SEARCH_TRACES];
        int           recip;
        logic [127:0] beat;

        if (!(mask[s] && energy[s] > threshold))
          continue;

        ring       = s / 6;
        sector     = s % 6;
        sources[0] = s;
        sources[1] = 6 * ring + (sector + 5) % 6;
        sources[2] = 6 * ring + (sector + 1) % 6;
        sources[3] = (ring == 0) ? -1 : s - 6;
        sources[4] = (ring == 5) ? -1 : s + 6;
        sources[5] = CORE_TRACE;

        beat                             = '0;
        beat[HDR_TAG_LSB +: 16]          = 16'(tag);
        beat[HDR_CRYSTAL_LSB +: 7]       = 7'(crystal);
        beat[HDR_TYPE_LSB +: 2]          = 2'(crystal_type);
        beat[HDR_SEGMENT_LSB +: 6]       = 6'(s);
        beat[HDR_ENERGY_LSB +: 16]       = 16'(energy[s]);
        beat[HDR_FLAGS_LSB + FLAG_NO_T0] = no_t0[0];
        out.push_back(beat);

        for (int p = 0; p < SEARCH_TRACES; p++) begin
          recip = reciprocal((p == 5) ? energy[CORE_TRACE] : energy[s]);
          for (int w = 0; w < 4; w++) begin
            beat = '0;
            for (int k = 0; k < 8; k++) begin
              int     a;
              longint scaled;
              a      = (sources[p] < 0) ? 0 : aligned_sample(sources[p], t0 - 128, 8 * w + k);
              scaled = (longint'(a) * longint'(recip)) >>> 16;
              beat[16*k +: 16] = 16'(saturate12(scaled));
            end
            out.push_back(beat);
          end
        end
        searches++;
      end
      return searches;
    endfunction
  endclass

  logic [127:0] expected [$];
  int           expected_searches = 0;
  int           threshold_setting = 20;
  int           fraction_setting  = 64;

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int errors          = 0;
  int beats_accepted  = 0;
  int gap_percent     = 10;
  int ready_percent   = 100;
  int events_sent     = 0;
  int events_dropped  = 0;
  int next_tag        = 1;

  task automatic drive_beats(logic [127:0] beats [$], int last_index);
    foreach (beats[i]) begin
      while ($urandom_range(99) < gap_percent) begin
        event_valid = 1'b0;
        @(negedge clk);
      end
      event_valid = 1'b1;
      event_data  = beats[i];
      event_last  = (i == last_index);
      while (!event_ready)
        @(negedge clk);
      @(negedge clk);
      beats_accepted++;
    end
    event_valid = 1'b0;
    event_last  = 1'b0;
  endtask

  task automatic send_event(crystal_event ev);
    logic [127:0] beats [$];
    ev.beats(beats);
    expected_searches += ev.predict(threshold_setting, fraction_setting, expected);
    drive_beats(beats, EVENT_BEATS - 1);
    events_sent++;
  endtask

  // A short event ends with event_last on beat cut; a long one misses it on
  // beat 153 and ends after extra beats.
  task automatic send_malformed(crystal_event ev, int cut, int extra);
    logic [127:0] beats [$];
    ev.beats(beats);
    if (extra == 0) begin
      while (beats.size() > cut + 1)
        void'(beats.pop_back());
      drive_beats(beats, cut);
    end else begin
      for (int i = 0; i < extra; i++)
        beats.push_back({4{32'hDEAD_0000 | i}});
      drive_beats(beats, beats.size() - 1);
    end
    events_dropped++;
  endtask

  task automatic cfg_access(logic write, logic [7:0] addr, logic [31:0] wdata);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
  endtask

  task automatic cfg_check(logic [7:0] addr, logic [31:0] value, string name);
    cfg_access(1'b0, addr, '0);
    if (cfg_rdata !== value) begin
      $display("ERROR register %s read 0x%08h, expected 0x%08h", name, cfg_rdata, value);
      errors++;
    end
  endtask

  // Waits for every expected beat and then for the queue to empty, because
  // an event without a hit is still being prepared after the last beat.
  task automatic wait_drained();
    int idle;
    idle = 0;
    while (expected.size() != 0 && idle < STALL_LIMIT) begin
      int previous_size;
      previous_size = expected.size();
      @(negedge clk);
      idle = (expected.size() == previous_size) ? idle + 1 : 0;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d search beats never arrived", expected.size());
      errors++;
      expected.delete();
    end

    idle = 0;
    cfg_access(1'b0, FE_LEVEL, '0);
    while (cfg_rdata != '0 && idle < STALL_LIMIT) begin
      cfg_access(1'b0, FE_LEVEL, '0);
      idle++;
    end
    if (cfg_rdata != '0) begin
      $display("ERROR queue words never released, FE_LEVEL %0d", cfg_rdata);
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  // ==========================================================================
  // Search monitor
  // ==========================================================================

  int           beats_checked  = 0;
  int           searches_seen  = 0;
  int           beat_in_search = 0;
  logic         held_valid     = 1'b0;
  logic [127:0] held_data      = '0;

  always @(negedge clk) begin
    trace_ready = $urandom_range(99) < ready_percent;

    if (held_valid && rst_n) begin
      if (!trace_valid || trace_data !== held_data) begin
        $display("ERROR trace beat changed or withdrawn before it was taken");
        errors++;
      end
    end
    held_valid = trace_valid && !trace_ready;
    held_data  = trace_data;

    if (trace_valid && trace_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected search beat 0x%032h", trace_data);
        errors++;
      end else begin
        logic [127:0] want;
        want = expected.pop_front();
        if (trace_data !== want) begin
          $display("ERROR search %0d beat %0d: got 0x%032h expected 0x%032h",
                   searches_seen, beat_in_search, trace_data, want);
          errors++;
        end
      end
      beats_checked++;
      beat_in_search++;
      if (beat_in_search == SEARCH_BEATS) begin
        beat_in_search = 0;
        searches_seen++;
      end
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  // Two hit segments, with one segment at the threshold and one outside the
  // mask that must not be searched
  function automatic crystal_event two_hits();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(14, 900);
    ev.hit(21, 300);
    ev.hit(8, 20);
    ev.energy[9] = 500;
    ev.energy[CORE_TRACE] = 1200;
    ev.pulse(14, 900, 9, 4, 3);
    ev.pulse(21, 300, 10, 6, 2);
    ev.pulse(CORE_TRACE, 1200, 9, 5, 4);
    for (int t = 0; t < SEGMENTS; t++)
      if (t != 14 && t != 21)
        ev.noise(t, 40);
    ev.pulse(13, -120, 9, 4, 2);
    ev.pulse(20, 200, 8, 3, 2);
    return ev;
  endfunction

  // Edge rings and sector wrap: segment 0 and segment 35
  function automatic crystal_event edge_rings();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(0, 700);
    ev.hit(35, 1500);
    ev.energy[CORE_TRACE] = 2200;
    for (int t = 0; t < SEGMENTS; t++)
      ev.noise(t, 60);
    ev.pulse(0, 700, 5, 3, 5);
    ev.pulse(35, 1500, 6, 7, 5);
    ev.pulse(5, 90, 5, 2, 1);
    ev.pulse(30, -300, 6, 2, 1);
    ev.pulse(CORE_TRACE, 2200, 5, 4, 6);
    return ev;
  endfunction

  function automatic crystal_event no_hit();
    crystal_event ev;
    ev = new(next_tag++);
    ev.mask = 36'h0_FFFF_0000;
    for (int s = 0; s < SEGMENTS; s++)
      ev.energy[s] = 10 + s % 10;
    ev.energy[CORE_TRACE] = 400;
    ev.pulse(CORE_TRACE, 400, 12, 3, 2);
    ev.hit(3, 900);
    ev.mask[3] = 1'b0;
    return ev;
  endfunction

  // The core never reaches its level, so t0 is 128 and NO_T0 is set
  function automatic crystal_event no_start();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(17, 1000);
    ev.energy[CORE_TRACE] = 1000;
    ev.pulse(17, 1000, 8, 3, 2);
    ev.pulse(CORE_TRACE, 200, 8, 3, 2);
    return ev;
  endfunction

  // The core is above its level at sample 0, so t0 is 0
  function automatic crystal_event early_start();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(24, 800);
    ev.energy[CORE_TRACE] = 800;
    ev.pulse(24, 800, 0, 2, 2);
    ev.pulse(CORE_TRACE, 800, 0, 0, 0);
    ev.noise(18, 500);
    return ev;
  endfunction

  // A late start moves every trace left until its last sample repeats
  function automatic crystal_event late_start();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(27, 600);
    ev.energy[CORE_TRACE] = 600;
    ev.pulse(27, 600, 26, 3, 2);
    ev.pulse(CORE_TRACE, 600, 27, 4, 2);
    ev.noise(26, 3000);
    ev.noise(28, 8000);
    return ev;
  endfunction

  // Small hit energy and strong neighbours saturate, and a core energy of 1
  // takes the all-ones reciprocal
  function automatic crystal_event saturating();
    crystal_event ev;
    ev = new(next_tag++);
    ev.hit(9, 21);
    ev.energy[CORE_TRACE] = 1;
    ev.pulse(9, 21, 7, 2, 1);
    ev.pulse(8, 8191, 7, 2, 0);
    ev.pulse(10, -8192, 7, 1, 0);
    ev.pulse(3, 4000, 7, 2, 0);
    ev.pulse(15, -100, 7, 2, 0);
    ev.pulse(CORE_TRACE, 1, 7, 0, 0);
    return ev;
  endfunction

  function automatic crystal_event random_event();
    crystal_event ev;
    int           core_energy;
    ev = new(next_tag++);
    core_energy = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      ev.energy[s] = $urandom_range(30);
      ev.mask[s]   = $urandom_range(3) == 0;
      ev.noise(s, $urandom_range(200));
    end
    for (int h = 0; h < $urandom_range(3); h++) begin
      int s;
      int amount;
      s      = $urandom_range(SEGMENTS - 1);
      amount = $urandom_range(4000, 10);
      ev.hit(s, amount);
      ev.pulse(s, amount, $urandom_range(20), $urandom_range(8), $urandom_range(20));
      core_energy += amount;
    end
    if ($urandom_range(9) == 0)
      core_energy = $urandom_range(65535);
    ev.energy[CORE_TRACE] = core_energy;
    ev.pulse(CORE_TRACE, (core_energy > 8191) ? 8191 : core_energy,
             $urandom_range(28), $urandom_range(8), $urandom_range(30));
    return ev;
  endfunction

  initial begin
    crystal_event ev;
    int           stalled;

    // Reset
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (event_ready || trace_valid) begin
        $display("ERROR event_ready or trace_valid high during reset");
        errors++;
      end
    end
    rst_n = 1'b1;
    while (!event_ready)
      @(negedge clk);

    cfg_check(FE_THRESHOLD, 32'd20, "FE_THRESHOLD");
    cfg_check(FE_T0_FRACTION, 32'd64, "FE_T0_FRACTION");
    cfg_check(FE_LEVEL, 32'd0, "FE_LEVEL");
    cfg_check(8'h3F, 32'd0, "unmapped");

    // Directed events
    send_event(two_hits());
    send_event(edge_rings());
    send_malformed(two_hits(), 100, 0);
    send_event(no_hit());
    send_malformed(edge_rings(), 0, 12);
    send_event(no_start());
    send_event(early_start());
    send_malformed(no_hit(), 0, 0);
    send_event(late_start());
    send_event(saturating());
    wait_drained();
    $display("directed events done, %0d beats checked", beats_checked);

    // Settings
    cfg_access(1'b1, FE_THRESHOLD, 32'hFFFF_0100);
    cfg_access(1'b1, FE_T0_FRACTION, 32'd192);
    cfg_access(1'b1, FE_EVENTS, 32'd77);
    threshold_setting = 256;
    fraction_setting  = 192;
    cfg_check(FE_THRESHOLD, 32'd256, "FE_THRESHOLD");
    cfg_check(FE_T0_FRACTION, 32'd192, "FE_T0_FRACTION");
    cfg_access(1'b1, FE_DROPPED, 32'd0);
    repeat (5) @(negedge clk);
    if (cfg_rdata !== 32'd192) begin
      $display("ERROR cfg_rdata not held after a write");
      errors++;
    end
    send_event(two_hits());
    send_event(edge_rings());
    wait_drained();
    cfg_access(1'b1, FE_THRESHOLD, 32'd20);
    cfg_access(1'b1, FE_T0_FRACTION, 32'd64);
    threshold_setting = 20;
    fraction_setting  = 64;

    // Full queue: with the port stalled, the queue takes exactly as many
    // whole events as fit and then holds event_ready low
    ready_percent = 0;
    gap_percent   = 0;
    for (int e = 0; e < QUEUE_EVENTS; e++) begin
      ev = new(next_tag++);
      ev.hit(e, 500 + e);
      ev.energy[CORE_TRACE] = 500 + e;
      ev.pulse(e, 500 + e, 6, 3, 3);
      ev.pulse(CORE_TRACE, 500 + e, 6, 3, 3);
      send_event(ev);
    end
    repeat (10) @(negedge clk);
    cfg_check(FE_LEVEL, 32'(QUEUE_EVENTS * EVENT_BEATS), "FE_LEVEL");
    event_valid = 1'b1;
    event_data  = '0;
    stalled     = 0;
    repeat (300) begin
      if (event_ready)
        stalled++;
      @(negedge clk);
    end
    event_valid = 1'b0;
    if (stalled != 0) begin
      $display("ERROR event_ready high for %0d cycles with the queue full", stalled);
      errors++;
    end
    ready_percent = 100;
    wait_drained();
    cfg_check(FE_LEVEL, 32'd0, "FE_LEVEL");

    // Random traffic with back-pressure on both sides
    ready_percent = 60;
    gap_percent   = 20;
    for (int e = 0; e < RANDOM_EVENTS; e++) begin
      if ($urandom_range(15) == 0)
        send_malformed(random_event(), $urandom_range(EVENT_BEATS - 2), 0);
      else
        send_event(random_event());
    end
    wait_drained();
    ready_percent = 100;

    // Counters
    cfg_check(FE_EVENTS, 32'(events_sent), "FE_EVENTS");
    cfg_check(FE_DROPPED, 32'(events_dropped), "FE_DROPPED");
    cfg_check(FE_SEARCHES, 32'(expected_searches), "FE_SEARCHES");
    cfg_check(FE_LEVEL, 32'd0, "FE_LEVEL");
    if (searches_seen != expected_searches) begin
      $display("ERROR %0d searches seen, %0d expected", searches_seen, expected_searches);
      errors++;
    end

    $display("events %0d, dropped %0d, searches %0d, beats checked %0d",
             events_sent, events_dropped, searches_seen, beats_checked);

    // Core reset with searches waiting at the port. The internal reset
    // asserts at the second rising edge after rst_n falls, and both port
    // flags must be low from that edge on.
    ready_percent = 0;
    send_event(two_hits());
    send_event(edge_rings());
    repeat (50) @(negedge clk);
    if (!trace_valid) begin
      $display("ERROR no search waiting before the reset");
      errors++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    repeat (RESET_CYCLES) begin
      if (event_ready || trace_valid) begin
        $display("ERROR event_ready or trace_valid high after the internal reset");
        errors++;
      end
      @(negedge clk);
    end
    expected.delete();
    beat_in_search = 0;
    rst_n          = 1'b1;
    while (!event_ready)
      @(negedge clk);
    cfg_check(FE_EVENTS, 32'd0, "FE_EVENTS");
    cfg_check(FE_SEARCHES, 32'd0, "FE_SEARCHES");
    cfg_check(FE_LEVEL, 32'd0, "FE_LEVEL");
    cfg_check(FE_THRESHOLD, 32'd20, "FE_THRESHOLD");

    ready_percent     = 100;
    expected_searches = 0;
    searches_seen     = 0;
    send_event(two_hits());
    wait_drained();
    cfg_check(FE_EVENTS, 32'd1, "FE_EVENTS");
    cfg_check(FE_SEARCHES, 32'(expected_searches), "FE_SEARCHES");
    if (searches_seen != expected_searches) begin
      $display("ERROR %0d searches seen after the reset, %0d expected", searches_seen, expected_searches);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(CLK_HALF * 2 * 400000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
