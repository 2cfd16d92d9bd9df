// ============================================================================
// trace_queue_check.sv : gated trace queue against an ungated array
// ============================================================================

module trace_queue_check
  import psa_pkg::*;
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int ENTRY_WIDTH   = $clog2(QUEUE_ENTRIES);
  localparam int QUEUE_ROWS    = QUEUE_ENTRIES * ROWS_PER_SEARCH;
  localparam int QUEUE_ADDRESS = $clog2(QUEUE_ROWS);
  localparam int ROW_WIDTH     = TRACE_ROW_SAMPLES * CONTAINER_WIDTH;
  localparam int ROW_BEATS     = TRACE_ROW_SAMPLES / BEAT_SAMPLES;
  localparam int HALF          = 357;
  localparam int SHIFT_HALF    = 2500;
  localparam int RESET_CYCLES  = 128;

  typedef enum int {
    RANDOM,
    SAME_CYCLE,
    AFTER_RESET,
    SHIFT_EDGES,
    SHIFT_FUNCTION,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "random", "same_cycle", "after_reset", "shift_edges", "shift_function"
  };

  // ==========================================================================
  // Trace queue under test
  // ==========================================================================

  logic                                       clk          = 1'b0;
  int                                         half         = HALF;
  logic                                       reset        = 1'b1;
  logic                                       test_mode    = 1'b0;
  logic                                       search_valid = 1'b0;
  logic [127:0]                               search_data  = '0;
  logic                                       wait_valid;
  logic [ENTRY_WIDTH-1:0]                     wait_entry;
  logic                                       free_valid   = 1'b0;
  logic [ENTRY_WIDTH-1:0]                     free_entry   = '0;
  logic [ENTRY_WIDTH-1:0]                     held_count;
  logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0] headers;
  logic                                       read_enable  = 1'b0;
  logic [QUEUE_ADDRESS-1:0]                   read_address = '0;
  logic                                       row_write;
  logic [ROW_WIDTH-1:0]                       read_data;
  logic [1:0]                                 macro_clk;

  initial forever begin
    #(half) clk = 1'b1;
    #(half) clk = 1'b0;
  end

  psa_engine_trace_queue u_dut (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .search_valid (search_valid),
    .search_data  (search_data),
    .wait_valid   (wait_valid),
    .wait_entry   (wait_entry),
    .wait_take    (wait_valid),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .held_count   (held_count),
    .headers      (headers),
    .read_enable  (read_enable),
    .read_address (read_address),
    .row_write    (row_write),
    .read_data    (read_data)
  );

  for (genvar m = 0; m < 2; m++) begin : macro
    assign macro_clk[m] = u_dut.macro[m].u_sram.u_macro.clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [ROW_WIDTH-1:0]     model [QUEUE_ROWS];
  bit                       known [QUEUE_ROWS];

  bit                       free_flag   [QUEUE_ENTRIES];
  int                       beat_count  = 0;
  bit                       accepted    = 1'b0;
  int                       entry       = 0;
  int                       row_index   = 0;
  logic [ROW_WIDTH-1:0]     row_buffer;
  bit                       row_due     = 1'b0;
  int                       row_address;
  logic [ROW_WIDTH-1:0]     row_data;
  bit                       complete    [QUEUE_ENTRIES];

  check_t                   check       = RANDOM;
  int                       compared    [CHECK_COUNT];
  int                       errors      [CHECK_COUNT];

  bit                       expect_read = 1'b0;
  check_t                   expect_check;
  int                       expect_addr;
  logic [ROW_WIDTH-1:0]     expect_data;

  int                       clock_edges = 0;
  int                       macro_edges [2] = '{0, 0};

  // Outputs are unknown until the first reset has acted.
  bit                       started     = 1'b0;

  initial begin
    foreach (known[row])
      known[row] = 1'b0;
    foreach (free_flag[e]) begin
      free_flag[e] = 1'b1;
      complete[e]  = 1'b0;
    end
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end
  end

  function automatic void error(check_t where, string message);
    errors[where]++;
    if (errors[where] <= 3)
      $display("ERROR %0t: trace_queue %s: %s", $time, CHECK_NAMES[where], message);
  endfunction

  function automatic void compare(string where);
    compared[expect_check]++;
    if (read_data !== expect_data)
      error(expect_check, $sformatf("row %0d at the %s of its cycle gave %h, expected %h",
                                    expect_addr, where, read_data, expect_data));
  endfunction

  always @(negedge clk)
    if (expect_read)
      compare("middle");

  always @(posedge clk) begin
    int lowest;

    if (expect_read)
      compare("end");

    if (started && row_write !== row_due)
      error(check, $sformatf("row_write %b, expected %b", row_write, row_due));
    started |= reset;

    // Macro access of the cycle
    expect_read = 1'b0;
    if (row_due) begin
      model[row_address] = row_data;
      known[row_address] = 1'b1;
    end else if (read_enable && known[read_address]) begin
      expect_read  = 1'b1;
      expect_check = check;
      expect_addr  = read_address;
      expect_data  = model[read_address];
    end

    // Framing of the cycle
    row_due = 1'b0;
    if (reset) begin
      foreach (free_flag[e]) begin
        free_flag[e] = 1'b1;
        complete[e]  = 1'b0;
      end
      beat_count = 0;
      accepted   = 1'b0;
    end else begin
      lowest = -1;
      for (int e = QUEUE_ENTRIES - 1; e >= 0; e--)
        if (free_flag[e])
          lowest = e;

      if (free_valid) begin
        free_flag[free_entry] = 1'b1;
        complete[free_entry]  = 1'b0;
      end

      if (search_valid) begin
        if (beat_count == 0) begin
          accepted  = lowest >= 0;
          row_index = 0;
          if (accepted) begin
            entry            = lowest;
            free_flag[entry] = 1'b0;
          end
        end else begin
          int slot;
          slot = (beat_count - 1) % ROW_BEATS;
          for (int k = 0; k < BEAT_SAMPLES; k++)
            row_buffer[CONTAINER_WIDTH*(BEAT_SAMPLES*slot + k) +: CONTAINER_WIDTH] =
              CONTAINER_WIDTH'(signed'(search_data[CONTAINER_WIDTH*k +: NORM_WIDTH]));
          if (accepted && slot == ROW_BEATS - 1) begin
            row_due     = 1'b1;
            row_address = ROWS_PER_SEARCH * entry + row_index;
            row_data    = row_buffer;
            row_index++;
            if (row_index == ROWS_PER_SEARCH)
              complete[entry] = 1'b1;
          end
        end
        beat_count = beat_count == SEARCH_BEATS - 1 ? 0 : beat_count + 1;
      end
    end
  end

  always @(posedge clk)
    clock_edges++;

  for (genvar m = 0; m < 2; m++) begin : edges
    always @(posedge macro_clk[m])
      macro_edges[m]++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    logic                     search_valid;
    logic                     free_valid;
    logic [ENTRY_WIDTH-1:0]   free_entry;
    logic                     read_enable;
    logic [QUEUE_ADDRESS-1:0] read_address;
    bit                       stall_read;
  } plan_t;

  plan_t plan;
  int    beats_sent = 0;

  function automatic int random_offset();
    case ($urandom_range(3))
      0:       return 1;
      1:       return half / 3;
      2:       return half + half / 5;
      default: return 2 * half - half / 6;
    endcase
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] value;
    for (int k = 0; k < 4; k++)
      value[32*k +: 32] = $urandom();
    return value;
  endfunction

  // A read is dropped in a row-write cycle, as the engine's reader stalls
  // there, unless the plan asks for the collision. Reset falls with the
  // other inputs, so that the first cycle after it can carry an access.
  bit hold = 1'b1;

  task automatic apply(int offset = 0);
    @(posedge clk);
    #(offset > 0 ? offset : random_offset());
    reset        = hold;
    search_valid = plan.search_valid;
    search_data  = random_beat();
    free_valid   = plan.free_valid;
    free_entry   = plan.free_entry;
    read_enable  = plan.read_enable && !(plan.stall_read && row_write);
    read_address = plan.read_address;
    if (plan.search_valid)
      beats_sent = beats_sent == SEARCH_BEATS - 1 ? 0 : beats_sent + 1;
    plan = '{default: '0, stall_read: 1'b1};
    plan.free_entry   = ENTRY_WIDTH'($urandom_range(QUEUE_ENTRIES - 1));
    plan.read_address = QUEUE_ADDRESS'($urandom_range(QUEUE_ROWS - 1));
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      apply();
  endtask

  function automatic int known_row();
    int row;
    repeat (200) begin
      row = $urandom_range(QUEUE_ROWS - 1);
      if (known[row])
        return row;
    end
    return 0;
  endfunction

  function automatic void plan_read(int row = -1);
    plan.read_enable  = 1'b1;
    plan.read_address = QUEUE_ADDRESS'(row >= 0 ? row : known_row());
  endfunction

  // Free a completed entry
  function automatic bit plan_free();
    int start = $urandom_range(QUEUE_ENTRIES - 1);
    for (int k = 0; k < QUEUE_ENTRIES; k++) begin
      int e = (start + k) % QUEUE_ENTRIES;
      if (complete[e]) begin
        plan.free_valid = 1'b1;
        plan.free_entry = ENTRY_WIDTH'(e);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int free_count();
    int count = 0;
    foreach (free_flag[e])
      count += free_flag[e];
    return count;
  endfunction

  // Random traffic within the credits
  task automatic random_traffic(int cycles, int gap_percent, int read_percent, int free_percent);
    repeat (cycles) begin
      if (beats_sent != 0 || free_count() > 1)
        plan.search_valid = $urandom_range(99) >= gap_percent;
      if ($urandom_range(99) < read_percent)
        plan_read();
      if ($urandom_range(99) < free_percent)
        void'(plan_free());
      apply();
    end
  endtask

  task automatic finish_search();
    while (beats_sent != 0) begin
      plan.search_valid = 1'b1;
      apply();
    end
    idle(2);
  endtask

  task automatic hold_reset(int cycles);
    hold = 1'b1;
    idle(cycles);
    hold = 1'b0;
    beats_sent = 0;
  endtask

  initial begin
    int start_clock;
    int start_macro [2];

    done   = 1'b0;
    failed = 0;
    checks = 0;
    plan   = '{default: '0, stall_read: 1'b1};
    hold_reset(RESET_CYCLES);

    // Random traffic
    check = RANDOM;
    repeat (10) begin
      plan.search_valid = 1'b1;
      apply();
      while (beats_sent != 0) begin
        plan.search_valid = $urandom_range(99) >= 20;
        apply();
      end
    end
    random_traffic(1500, 30, 60, 4);
    repeat (400) begin
      plan.search_valid = beats_sent != 0 || free_count() > 1;
      plan_read();
      plan.stall_read = 1'($urandom_range(1));
      if ($urandom_range(99) < 5)
        void'(plan_free());
      apply();
    end
    finish_search();

    // Enable in the access cycle only
    check = SAME_CYCLE;
    repeat (6) begin
      void'(plan_free());
      apply();
      idle(3);
      for (int b = 0; b < SEARCH_BEATS; b++) begin
        plan.search_valid = 1'b1;
        apply();
        if (b % ROW_BEATS == 0 && b != 0) begin
          if (b == SEARCH_BEATS - 1) begin
            plan_read();
            plan.stall_read = 1'b0;
          end
          apply();
          plan_read(row_address);
          apply();
        end
        idle($urandom_range(5, 3));
        plan_read();
        apply();
        idle($urandom_range(4, 2));
      end
      idle(3);
    end

    // First access after a minimum-length reset
    check = AFTER_RESET;
    for (int trial = 0; trial < 3; trial++) begin
      int row;
      idle(4);
      row = ROWS_PER_SEARCH * $urandom_range(QUEUE_ENTRIES - 1, 1) + $urandom_range(ROWS_PER_SEARCH - 1);
      if (!known[row])
        row = known_row();
      hold_reset(RESET_CYCLES);
      plan.search_valid = 1'b1;
      plan_read(row);
      apply(trial == 0 ? 1 : 0);
      idle(3);
      for (int b = 0; b < ROW_BEATS; b++) begin
        plan.search_valid = 1'b1;
        apply();
      end
      plan_read(0);
      apply();
      plan_read(0);
      apply();
      finish_search();
      plan_read(ROWS_PER_SEARCH - 1);
      apply();
      idle(2);
    end

    // Test mode set in reset, shift-like traffic
    check = SHIFT_FUNCTION;
    hold = 1'b1;
    apply();
    test_mode = 1'b1;
    half      = SHIFT_HALF;
    hold_reset(RESET_CYCLES);
    foreach (known[row])
      known[row] = 1'b0;
    @(negedge clk);
    start_clock = clock_edges;
    start_macro = macro_edges;
    random_traffic(600, 25, 50, 5);
    repeat (100) begin
      plan.search_valid = beats_sent != 0 || free_count() > 1;
      plan_read();
      plan.stall_read = 1'($urandom_range(1));
      apply();
    end
    finish_search();
    @(negedge clk);
    compared[SHIFT_EDGES] = clock_edges - start_clock;
    for (int m = 0; m < 2; m++) begin
      if (macro_edges[m] - start_macro[m] != clock_edges - start_clock) begin
        errors[SHIFT_EDGES]++;
        $display("ERROR %0t: trace_queue shift_edges: macro %0d saw %0d of %0d clock edges",
                 $time, m, macro_edges[m] - start_macro[m], clock_edges - start_clock);
      end
    end
    hold = 1'b1;
    apply();
    test_mode = 1'b0;
    half      = HALF;
    hold_reset(RESET_CYCLES);
    idle(2);

    // Verdicts
    for (int c = 0; c < CHECK_COUNT; c++) begin
      if (compared[c] == 0)
        errors[c]++;
      $display("check trace_queue %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
