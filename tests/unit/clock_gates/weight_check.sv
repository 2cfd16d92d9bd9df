// ============================================================================
// weight_check.sv : gated weight table against a register model
// ============================================================================

module weight_check
  import psa_pkg::*;
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int HALF             = 357;
  localparam int ENTRY_WIDTH      = $clog2(QUEUE_ENTRIES);
  localparam int WEIGHT_REGISTERS = SEARCH_SAMPLES * WEIGHT_WIDTH / 32;
  localparam int TABLE_WIDTH      = SEARCH_SAMPLES * WEIGHT_WIDTH;

  typedef enum int {
    EDGES,
    WEIGHTS,
    READ_DATA,
    GATED_CLOCK,
    TEST_MODE,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "edges", "weights", "read_data", "gated_clock", "test_mode"
  };

  // ==========================================================================
  // Registers under test
  // ==========================================================================

  logic                   clk              = 1'b0;
  time                    rise_time        = 0;
  logic                   reset            = 1'b1;
  logic                   test_mode        = 1'b0;
  logic                   cfg_valid        = 1'b0;
  logic                   cfg_write        = 1'b0;
  logic [7:0]             cfg_addr         = '0;
  logic [31:0]            cfg_wdata        = '0;
  logic [31:0]            cfg_rdata;
  logic [TABLE_WIDTH-1:0] weights;
  logic                   done_event       = 1'b0;
  logic                   fill_error_event = 1'b0;
  logic                   drop_event       = 1'b0;
  logic [ENTRY_WIDTH-1:0] held_count       = '0;
  logic [1:0]             slot_busy        = '0;

  initial forever begin
    #(HALF);
    rise_time = $time;
    clk       = 1'b1;
    #(HALF) clk = 1'b0;
  end

  psa_engine_registers u_dut (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .weights          (weights),
    .done_event       (done_event),
    .fill_error_event (fill_error_event),
    .drop_event       (drop_event),
    .held_count       (held_count),
    .slot_busy        (slot_busy)
  );

  int compared [CHECK_COUNT];
  int errors   [CHECK_COUNT];
  bit armed       = 1'b0;
  int clock_edges = 0;
  int gated_edges = 0;

  initial
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end

  function automatic void error(check_t c, string message);
    errors[c]++;
    if (errors[c] <= 3)
      $display("ERROR %0t: weights %s: %s", $time, CHECK_NAMES[c], message);
  endfunction

  always @(posedge clk) begin
    armed = 1'b1;
    clock_edges++;
  end

  // Every output change
  always @(weights or cfg_rdata)
    if (armed) begin
      compared[EDGES]++;
      if (!(clk === 1'b1 && $time == rise_time))
        error(EDGES, $sformatf("outputs changed with clk at %b, %0d ps after its rising edge",
                               clk, $time - rise_time));
    end

  always @(posedge u_dut.weight_clk) begin
    gated_edges++;
    if (!(clk === 1'b1 && $time == rise_time))
      error(GATED_CLOCK, $sformatf("weight clock rose with clk at %b, %0d ps after its rising edge",
                                   clk, $time - rise_time));
  end

  // ==========================================================================
  // Register model, per sections 6.4 and 8.2
  // ==========================================================================

  logic [31:0] ref_weight [WEIGHT_REGISTERS];
  logic [31:0] ref_done;
  logic [31:0] ref_fill_errors;
  logic [31:0] ref_dropped;
  logic [31:0] ref_rdata;
  bit          ref_reset    = 1'b0;
  bit          expect_gated = 1'b0;

  function automatic logic [31:0] read_model(logic [7:0] addr);
    if (addr < ENG_WEIGHT0 + WEIGHT_REGISTERS)
      return ref_weight[addr - ENG_WEIGHT0];
    case (addr)
      ENG_DONE:        return ref_done;
      ENG_FILL_ERRORS: return ref_fill_errors;
      ENG_DROPPED:     return ref_dropped;
      ENG_STATUS:      return 32'({slot_busy, held_count});
      default:         return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    expect_gated = reset || (cfg_valid && cfg_write) || test_mode;
    if (reset) begin
      foreach (ref_weight[k])
        ref_weight[k] = WEIGHT_RESET;
      ref_done        = '0;
      ref_fill_errors = '0;
      ref_dropped     = '0;
      ref_rdata       = '0;
      ref_reset       = 1'b1;
    end else begin
      if (cfg_valid && !cfg_write)
        ref_rdata = read_model(cfg_addr);
      if (cfg_valid && cfg_write && cfg_addr < ENG_WEIGHT0 + WEIGHT_REGISTERS)
        ref_weight[cfg_addr - ENG_WEIGHT0] = cfg_wdata;
      ref_done        += 32'(done_event);
      ref_fill_errors += 32'(fill_error_event);
      ref_dropped     += 32'(drop_event);
    end
  end

  function automatic void compare(string where);
    if (!ref_reset)
      return;
    compared[WEIGHTS]++;
    for (int k = 0; k < WEIGHT_REGISTERS; k++)
      if (weights[32*k +: 32] !== ref_weight[k])
        error(WEIGHTS, $sformatf("weight register %0d is %h in the %s phase, expected %h",
                                 k, weights[32*k +: 32], where, ref_weight[k]));
    compared[READ_DATA]++;
    if (cfg_rdata !== ref_rdata)
      error(READ_DATA, $sformatf("cfg_rdata is %h in the %s phase, expected %h", cfg_rdata, where, ref_rdata));
  endfunction

  // Just before each edge, one pulse per enabled cycle
  int last_gated = 0;
  bit counting   = 1'b0;

  always @(posedge clk) begin
    #(HALF - 10);
    compare("high");
    #(HALF);
    compare("low");
    if (counting) begin
      compared[GATED_CLOCK]++;
      if (gated_edges - last_gated != int'(expect_gated))
        error(GATED_CLOCK, $sformatf("weight clock rose %0d times in a cycle with enable %b",
                                     gated_edges - last_gated, expect_gated));
    end
    last_gated = gated_edges;
    counting   = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit shift      = 1'b0;
  int reset_left = 0;

  // Weights mostly, then counters, status and unmapped addresses
  function automatic logic [7:0] random_address();
    case ($urandom_range(9))
      0, 1:    return ENG_DONE + 8'($urandom_range(3));
      2:       return 8'($urandom_range(255));
      3:       return ENG_WEIGHT0 + 8'($urandom_range(WEIGHT_REGISTERS + 7, WEIGHT_REGISTERS));
      default: return ENG_WEIGHT0 + 8'($urandom_range(WEIGHT_REGISTERS - 1));
    endcase
  endfunction

  // One cycle, inputs changed just after the rising edge
  task automatic cycle(int access_percent = 60);
    @(posedge clk);
    #($urandom_range(HALF / 3, 1));
    test_mode = shift;

    if (reset_left == 0 && $urandom_range(999) < 3)
      reset_left = $urandom_range(2, 1);
    reset = reset_left > 0;
    if (reset_left > 0)
      reset_left--;

    cfg_valid        = $urandom_range(99) < access_percent;
    cfg_write        = $urandom_range(1);
    cfg_addr         = random_address();
    cfg_wdata        = $urandom();
    done_event       = $urandom_range(3) == 0;
    fill_error_event = $urandom_range(3) == 0;
    drop_event       = $urandom_range(3) == 0;
    held_count       = ENTRY_WIDTH'($urandom_range(QUEUE_ENTRIES));
    slot_busy        = 2'($urandom());
  endtask

  initial begin
    int start_clock;
    int start_gated;

    done   = 1'b0;
    failed = 0;
    checks = 0;

    repeat (4) @(posedge clk);

    repeat (4000)
      cycle();

    // Sparse writes, so that the gate stays shut for long
    repeat (2000)
      cycle(5);

    // Test mode
    shift = 1'b1;
    cycle();
    start_clock = clock_edges;
    start_gated = gated_edges;
    repeat (999)
      cycle(5);
    shift = 1'b0;
    cycle();
    compared[TEST_MODE] = clock_edges - start_clock;
    if (gated_edges - start_gated != clock_edges - start_clock)
      error(TEST_MODE, $sformatf("weight clock rose %0d times in %0d cycles of test mode",
                                 gated_edges - start_gated, clock_edges - start_clock));

    repeat (1000)
      cycle();
    repeat (4) @(posedge clk);

    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("check weights %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0 || compared[c] == 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
