// ============================================================================
// minimum_check.sv : gated slot minimum against a running minimum
// ============================================================================

module minimum_check
  import psa_pkg::*;
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int HALF   = 357;
  localparam int COORDS = 3 * COORD_WIDTH;

  typedef enum int {
    EDGES,
    FUNCTION,
    PHASE,
    GATED_CLOCK,
    TEST_MODE,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "edges", "function", "phase", "gated_clock", "test_mode"
  };

  // ==========================================================================
  // Both slots, wired as in the engine
  // ==========================================================================

  logic                        clk           = 1'b0;
  time                         rise_time     = 0;
  logic                        reset         = 1'b1;
  logic                        test_mode     = 1'b0;
  logic [1:0]                  active        = '0;
  logic [1:0]                  start         = '0;
  logic [1:0]                  start_type    = '0;
  logic [5:0]                  start_segment = '0;
  logic                        point_done    = 1'b0;
  logic                        point_slot    = 1'b0;
  logic                        point_valid   = 1'b0;
  logic [SCORE_WIDTH-1:0]      point_score   = '0;
  logic [COORDS-1:0]           point_coords  = '0;

  logic [1:0]                  found;
  logic [1:0][SCORE_WIDTH-1:0] score;
  logic [1:0][COORDS-1:0]      coords;
  logic [1:0][1:0]             crystal_type;
  logic [1:0][5:0]             segment;

  initial forever begin
    #(HALF);
    rise_time = $time;
    clk       = 1'b1;
    #(HALF) clk = 1'b0;
  end

  int compared [CHECK_COUNT];
  int errors   [CHECK_COUNT];
  bit armed       = 1'b0;
  int clock_edges = 0;
  int gated_edges [2] = '{0, 0};

  initial
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end

  function automatic void error(check_t c, string message);
    errors[c]++;
    if (errors[c] <= 3)
      $display("ERROR %0t: minimum %s: %s", $time, CHECK_NAMES[c], message);
  endfunction

  always @(posedge clk) begin
    armed = 1'b1;
    clock_edges++;
  end

  for (genvar s = 0; s < 2; s++) begin : slot
    psa_engine_minimum #(
      .SLOT (1'(s))
    ) u_minimum (
      .clk           (clk),
      .reset         (reset),
      .test_mode     (test_mode),
      .active        (active[s]),
      .start         (start[s]),
      .start_type    (start_type),
      .start_segment (start_segment),
      .point_done    (point_done),
      .point_slot    (point_slot),
      .point_valid   (point_valid),
      .point_score   (point_score),
      .point_coords  (point_coords),
      .found         (found[s]),
      .score         (score[s]),
      .coords        (coords[s]),
      .crystal_type  (crystal_type[s]),
      .segment       (segment[s])
    );

    // Every output change
    always @(found[s] or score[s] or coords[s] or crystal_type[s] or segment[s])
      if (armed) begin
        compared[EDGES]++;
        if (!(clk === 1'b1 && $time == rise_time))
          error(EDGES, $sformatf("slot %0d outputs changed with clk at %b, %0d ps after its rising edge",
                                 s, clk, $time - rise_time));
      end

    always @(posedge u_minimum.gated_clk) begin
      gated_edges[s]++;
      if (!(clk === 1'b1 && $time == rise_time))
        error(GATED_CLOCK, $sformatf("slot %0d gated clock rose with clk at %b, %0d ps after its rising edge",
                                     s, clk, $time - rise_time));
    end
  end

  // ==========================================================================
  // Running minimum, per section 6.4
  // ==========================================================================

  bit                     ref_found   [2];
  logic [SCORE_WIDTH-1:0] ref_score   [2];
  logic [COORDS-1:0]      ref_coords  [2];
  logic [1:0]             ref_type    [2];
  logic [5:0]             ref_segment [2];
  bit                     ref_loaded  [2] = '{1'b0, 1'b0};
  bit                     ref_started [2] = '{1'b0, 1'b0};
  bit                     ref_reset   = 1'b0;
  bit                     expect_gated [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      bit better;
      better = point_done && point_slot == 1'(s) && point_valid
            && (!ref_found[s] || point_score < ref_score[s]);
      expect_gated[s] = reset || active[s] || test_mode;
      if (better) begin
        ref_score[s]  = point_score;
        ref_coords[s] = point_coords;
        ref_loaded[s] = 1'b1;
      end
      if (start[s]) begin
        ref_type[s]    = start_type;
        ref_segment[s] = start_segment;
        ref_started[s] = 1'b1;
      end
      if (reset || start[s])
        ref_found[s] = 1'b0;
      else if (better)
        ref_found[s] = 1'b1;
    end
    if (reset)
      ref_reset = 1'b1;
  end

  function automatic void compare(string where);
    if (!ref_reset)
      return;
    for (int s = 0; s < 2; s++) begin
      compared[FUNCTION]++;
      if (found[s] !== ref_found[s])
        error(FUNCTION, $sformatf("slot %0d found %b in the %s phase, expected %b",
                                  s, found[s], where, ref_found[s]));
      if (ref_loaded[s] && (score[s] !== ref_score[s] || coords[s] !== ref_coords[s]))
        error(FUNCTION, $sformatf("slot %0d score %0d at %h in the %s phase, expected %0d at %h",
                                  s, score[s], coords[s], where, ref_score[s], ref_coords[s]));
      if (ref_started[s] && (crystal_type[s] !== ref_type[s] || segment[s] !== ref_segment[s]))
        error(FUNCTION, $sformatf("slot %0d type %0d segment %0d in the %s phase, expected %0d and %0d",
                                  s, crystal_type[s], segment[s], where, ref_type[s], ref_segment[s]));
    end
  endfunction

  // Just before each edge, one pulse per enabled cycle
  int  last_gated [2];
  bit  counting = 1'b0;

  always @(posedge clk) begin
    #(HALF - 10);
    compare("high");
    #(HALF);
    compare("low");
    for (int s = 0; s < 2; s++) begin
      if (counting) begin
        compared[GATED_CLOCK]++;
        if (gated_edges[s] - last_gated[s] != int'(expect_gated[s]))
          error(GATED_CLOCK, $sformatf("slot %0d gated clock rose %0d times in a cycle with enable %b",
                                       s, gated_edges[s] - last_gated[s], expect_gated[s]));
      end
      last_gated[s] = gated_edges[s];
    end
    counting = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Phase of each slot, and the best point sent in it
  int                     left        [2] = '{0, 0};
  bit                     ending      [2] = '{1'b0, 1'b0};
  int                     mode        [2];
  int                     rate        [2];
  logic [SCORE_WIDTH-1:0] last_score  [2];
  bit                     best_any    [2];
  logic [SCORE_WIDTH-1:0] best_score  [2];
  logic [COORDS-1:0]      best_coords [2];
  int                     reset_left  = 0;
  bit                     shift       = 1'b0;

  function automatic logic [SCORE_WIDTH-1:0] random_score(int s);
    logic [SCORE_WIDTH-1:0] wide;
    wide = SCORE_WIDTH'({$urandom(), $urandom()});
    case (mode[s])
      0: return wide;
      1: return SCORE_WIDTH'($urandom_range(7));
      2: begin
        // Falling, with repeats, so that most points replace the minimum
        last_score[s] -= SCORE_WIDTH'($urandom_range(3));
        return last_score[s];
      end
      default:
        case ($urandom_range(2))
          0:       return '0;
          1:       return '1;
          default: return wide;
        endcase
    endcase
  endfunction

  // Phase result against the points sent in it
  function automatic void check_phase(int s);
    compared[PHASE]++;
    if (found[s] !== best_any[s])
      error(PHASE, $sformatf("slot %0d ended a phase with found %b, expected %b", s, found[s], best_any[s]));
    else if (best_any[s] && (score[s] !== best_score[s] || coords[s] !== best_coords[s]))
      error(PHASE, $sformatf("slot %0d ended a phase with score %0d at %h, expected %0d at %h",
                             s, score[s], coords[s], best_score[s], best_coords[s]));
  endfunction

  // One cycle, inputs changed just after the rising edge
  task automatic cycle(int longest = 40);
    logic [1:0] running;

    @(posedge clk);
    #($urandom_range(HALF / 3, 1));
    test_mode = shift;

    for (int s = 0; s < 2; s++)
      if (ending[s]) begin
        check_phase(s);
        ending[s] = 1'b0;
      end

    start_type    = 2'($urandom());
    start_segment = 6'($urandom());
    point_slot    = 1'($urandom());
    point_valid   = $urandom_range(99) < 85;
    point_score   = SCORE_WIDTH'({$urandom(), $urandom()});
    point_coords  = COORDS'($urandom());
    point_done    = 1'b0;

    if (reset_left == 0 && $urandom_range(999) < 3)
      reset_left = $urandom_range(3, 1);
    if (reset_left > 0) begin
      reset_left--;
      reset  = 1'b1;
      active = '0;
      start  = '0;
      left   = '{0, 0};
      ending = '{1'b0, 1'b0};
      return;
    end
    reset = 1'b0;

    for (int s = 0; s < 2; s++) begin
      start[s] = 1'b0;
      if (left[s] == 0 && $urandom_range(99) < 8) begin
        start[s]      = 1'b1;
        left[s]       = $urandom_range(longest, 1);
        mode[s]       = $urandom_range(3);
        rate[s]       = $urandom_range(3) * 33;
        last_score[s] = '1;
        best_any[s]   = 1'b0;
      end
      active[s]  = left[s] > 0;
      running[s] = active[s] && !start[s];
      if (left[s] > 0) begin
        left[s]--;
        ending[s] = left[s] == 0;
      end
    end

    // A point of a running slot, never in its start cycle
    if (running != '0) begin
      int s;
      s = running == 2'b11 ? $urandom_range(1) : running[1];
      if ($urandom_range(99) < rate[s] + 1) begin
        point_done  = 1'b1;
        point_slot  = 1'(s);
        point_score = random_score(s);
        if (point_valid && (!best_any[s] || point_score < best_score[s])) begin
          best_any[s]    = 1'b1;
          best_score[s]  = point_score;
          best_coords[s] = point_coords;
        end
      end
    end
  endtask

  initial begin
    int start_clock;
    int start_gated [2];

    done   = 1'b0;
    failed = 0;
    checks = 0;

    repeat (4) @(posedge clk);

    repeat (6000)
      cycle();

    // Short phases back to back
    repeat (2000)
      cycle(3);

    // Test mode
    shift = 1'b1;
    cycle();
    start_clock = clock_edges;
    start_gated = gated_edges;
    repeat (999)
      cycle();
    shift = 1'b0;
    cycle();
    compared[TEST_MODE] = clock_edges - start_clock;
    for (int s = 0; s < 2; s++)
      if (gated_edges[s] - start_gated[s] != clock_edges - start_clock)
        error(TEST_MODE, $sformatf("slot %0d gated clock rose %0d times in %0d cycles of test mode",
                                   s, gated_edges[s] - start_gated[s], clock_edges - start_clock));

    repeat (1000)
      cycle();
    @(posedge clk);
    #1;
    active     = '0;
    start      = '0;
    point_done = 1'b0;
    repeat (4) @(posedge clk);

    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("check minimum %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0 || compared[c] == 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
