// ============================================================================
// gate_check.sv : clock gate wrapper on its own
// ============================================================================

module gate_check (
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int HALF = 357;

  typedef enum int {
    EDGES,
    ENABLE,
    HIGH_PHASE,
    TEST_MODE,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "edges", "enable", "high_phase", "test_mode"
  };

  // ==========================================================================
  // Gate under test
  // ==========================================================================

  logic clk       = 1'b0;
  time  rise_time = 0;
  time  fall_time = 0;
  logic enable    = 1'b0;
  logic test_mode = 1'b0;
  logic gated_clk;

  initial forever begin
    #(HALF);
    rise_time = $time;
    clk       = 1'b1;
    #(HALF);
    fall_time = $time;
    clk       = 1'b0;
  end

  psa_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  compared [CHECK_COUNT];
  int  errors   [CHECK_COUNT];
  bit  armed       = 1'b0;
  int  clock_edges = 0;
  int  gated_edges = 0;
  int  last_edges  = 0;
  bit  pulse       = 1'b0;
  bit  sampled     = 1'b0;

  initial
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end

  function automatic void error(check_t c, string message);
    errors[c]++;
    if (errors[c] <= 3)
      $display("ERROR %0t: gate %s: %s", $time, CHECK_NAMES[c], message);
  endfunction

  always @(posedge clk) begin
    armed = 1'b1;
    clock_edges++;
  end

  always @(posedge gated_clk)
    gated_edges++;

  // Changes of the gated clock
  always @(gated_clk)
    if (armed) begin
      compared[EDGES]++;
      if (gated_clk === 1'b1 && !(clk === 1'b1 && $time == rise_time))
        error(EDGES, $sformatf("gated_clk rose with clk at %b, %0d ps after its rising edge",
                               clk, $time - rise_time));
      if (gated_clk !== 1'b1 && !(clk === 1'b0 && $time == fall_time))
        error(EDGES, $sformatf("gated_clk fell with clk at %b, %0d ps after its falling edge",
                               clk, $time - fall_time));
    end

  // One pulse per cycle, decided at the rising edge
  always @(negedge clk) begin
    #(HALF - 1);
    if (sampled) begin
      compared[ENABLE]++;
      if (gated_edges - last_edges != int'(pulse))
        error(ENABLE, $sformatf("%0d rising edges of gated_clk in a cycle with a pulse due %b",
                                gated_edges - last_edges, pulse));
      else if (gated_clk !== 1'b0)
        error(ENABLE, "gated_clk high while clk is low");
    end
    last_edges = gated_edges;
    pulse      = enable | test_mode;
    sampled    = 1'b1;
  end

  // Gated clock after each change in the high phase
  task automatic check_high();
    #1;
    compared[HIGH_PHASE]++;
    if (gated_clk !== pulse)
      error(HIGH_PHASE, $sformatf("gated_clk %b after enable became %b in the high phase of a cycle with a pulse due %b",
                                  gated_clk, enable, pulse));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Up to three changes within one phase, clear of both edges
  task automatic wiggle(bit high, int changes, bit free_test_mode);
    for (int k = 0; k < changes; k++) begin
      #($urandom_range(110, 2));
      if (free_test_mode && $urandom_range(9) == 0)
        test_mode = !test_mode;
      else
        enable = !enable;
      if (high)
        check_high();
    end
  endtask

  task automatic random_cycles(int cycles, bit free_test_mode);
    repeat (cycles) begin
      @(posedge clk);
      wiggle(1'b1, $urandom_range(3), free_test_mode);
      @(negedge clk);
      wiggle(1'b0, $urandom_range(3), free_test_mode);
    end
  endtask

  // Enable set or cleared within the high phase only
  task automatic high_phase_cycle(bit rises);
    @(negedge clk);
    #($urandom_range(HALF - 4, 2));
    enable = !rises;
    @(posedge clk);
    #($urandom_range(HALF / 2, 2));
    enable = rises;
    check_high();
    #($urandom_range(HALF / 3, 1));
    check_high();
  endtask

  initial begin
    int start_clock;
    int start_gated;

    done   = 1'b0;
    failed = 0;
    checks = 0;

    repeat (2) @(posedge clk);

    random_cycles(3000, 1'b0);

    repeat (1000)
      high_phase_cycle($urandom_range(1) != 0);

    random_cycles(1000, 1'b1);

    // Test mode, enable toggling
    @(negedge clk);
    #(HALF / 2);
    test_mode = 1'b1;
    @(negedge clk);
    start_clock = clock_edges;
    start_gated = gated_edges;
    random_cycles(1000, 1'b0);
    @(negedge clk);
    compared[TEST_MODE] = clock_edges - start_clock;
    if (gated_edges - start_gated != clock_edges - start_clock)
      error(TEST_MODE, $sformatf("gated_clk rose %0d times in %0d cycles of test mode",
                                 gated_edges - start_gated, clock_edges - start_clock));
    #(HALF / 2);
    test_mode = 1'b0;
    enable    = 1'b0;

    repeat (4) @(posedge clk);

    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("check gate %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0 || compared[c] == 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
