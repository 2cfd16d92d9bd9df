// ============================================================================
// bank_check.sv : gated basis banks against an ungated array
// ============================================================================

module bank_check
  import psa_pkg::*;
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int ADDRESS    = $clog2(BANK_ROWS);
  localparam int WORD_WIDTH = FILL_WIDTH / 4;
  localparam int ROW_WIDTH  = BANK_MACROS * WORD_WIDTH;
  localparam int HALF       = 357;
  localparam int SHIFT_HALF = 2500;

  typedef enum int {
    RANDOM,
    SAME_CYCLE,
    LONG_IDLE,
    SWAP,
    SHIFT_EDGES,
    SHIFT_FUNCTION,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "random", "same_cycle", "long_idle", "swap", "shift_edges", "shift_function"
  };

  // ==========================================================================
  // Two banks, wired as in the engine
  // ==========================================================================

  logic                      clk          = 1'b0;
  int                        half         = HALF;
  logic                      test_mode    = 1'b0;
  logic [1:0]                fill_active  = '0;
  logic [1:0][1:0]           fill_write   = '0;
  logic [1:0][ADDRESS-1:0]   fill_address = '0;
  logic [FILL_WIDTH-1:0]     fill_data    = '0;
  logic [1:0]                read_enable  = '0;
  logic [ADDRESS-1:0]        read_address = '0;
  logic [ROW_WIDTH-1:0]      read_data    [2];
  logic [2*BANK_MACROS-1:0]  macro_clk;

  initial forever begin
    #(half) clk = 1'b1;
    #(half) clk = 1'b0;
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    psa_engine_bank u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .fill_active  (fill_active[b]),
      .fill_write   (fill_write[b]),
      .fill_address (fill_address[b]),
      .fill_data    (fill_data),
      .read_enable  (read_enable[b]),
      .read_address (read_address),
      .read_data    (read_data[b])
    );

    for (genvar m = 0; m < BANK_MACROS; m++) begin : macro
      assign macro_clk[BANK_MACROS*b + m] = u_bank.macro[m].u_sram.u_macro.clk;
    end
  end

  // ==========================================================================
  // Reference array
  // ==========================================================================

  logic [WORD_WIDTH-1:0] model [2][BANK_ROWS][BANK_MACROS];
  bit                    known [2][BANK_ROWS][BANK_MACROS];

  check_t                check    = RANDOM;
  int                    compared [CHECK_COUNT];
  int                    errors   [CHECK_COUNT];

  bit                    expect_read [2];
  check_t                expect_check [2];
  logic [ADDRESS-1:0]    expect_addr [2];
  logic [ROW_WIDTH-1:0]  expect_data [2];
  logic [ROW_WIDTH-1:0]  expect_mask [2];

  int                    clock_edges = 0;
  int                    macro_edges [2*BANK_MACROS];

  initial begin
    foreach (known[b, row, m])
      known[b][row][m] = 1'b0;
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end
    foreach (macro_edges[m])
      macro_edges[m] = 0;
    expect_read = '{1'b0, 1'b0};
  end

  function automatic void compare(int b, string where);
    compared[expect_check[b]]++;
    if ((read_data[b] & expect_mask[b]) !== expect_data[b]) begin
      errors[expect_check[b]]++;
      if (errors[expect_check[b]] <= 3)
        $display("ERROR %0t: bank %s: bank %0d row %0d at the %s of its cycle gave %h, expected %h",
                 $time, CHECK_NAMES[expect_check[b]], b, expect_addr[b], where, read_data[b], expect_data[b]);
    end
  endfunction

  always @(negedge clk)
    for (int b = 0; b < 2; b++)
      if (expect_read[b])
        compare(b, "middle");

  // Fill writes and compute reads
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (expect_read[b])
        compare(b, "end");

      expect_read[b] = 1'b0;
      if (fill_active[b]) begin
        for (int m = 0; m < BANK_MACROS; m++) begin
          if (fill_write[b][m / 4]) begin
            model[b][fill_address[b]][m] = fill_data[WORD_WIDTH*(m % 4) +: WORD_WIDTH];
            known[b][fill_address[b]][m] = 1'b1;
          end
        end
      end else if (read_enable[b]) begin
        expect_read[b]  = 1'b1;
        expect_check[b] = check;
        expect_addr[b]  = read_address;
        for (int m = 0; m < BANK_MACROS; m++) begin
          expect_mask[b][WORD_WIDTH*m +: WORD_WIDTH] = known[b][read_address][m] ? '1 : '0;
          expect_data[b][WORD_WIDTH*m +: WORD_WIDTH] =
            known[b][read_address][m] ? model[b][read_address][m] : '0;
        end
        if (expect_mask[b] == '0)
          expect_read[b] = 1'b0;
      end
    end
  end

  always @(posedge clk)
    clock_edges++;

  for (genvar m = 0; m < 2 * BANK_MACROS; m++) begin : edges
    always @(posedge macro_clk[m])
      macro_edges[m]++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Cycle plan
  typedef struct {
    logic [1:0]              fill_active;
    logic [1:0][1:0]         fill_write;
    logic [1:0][ADDRESS-1:0] fill_address;
    logic [1:0]              read_enable;
    logic [ADDRESS-1:0]      read_address;
  } plan_t;

  plan_t plan;
  int    beat [2];

  function automatic int random_offset();
    case ($urandom_range(3))
      0:       return 1;
      1:       return half / 3;
      2:       return half + half / 5;
      default: return 2 * half - half / 6;
    endcase
  endfunction

  function automatic void clear_plan();
    plan.fill_write   = '0;
    plan.read_enable  = '0;
    plan.read_address = ADDRESS'($urandom_range(BANK_ROWS - 1));
    for (int b = 0; b < 2; b++)
      if (!plan.fill_active[b])
        plan.fill_address[b] = ADDRESS'($urandom_range(BANK_ROWS - 1));
  endfunction

  task automatic apply(int offset = 0);
    @(posedge clk);
    #(offset > 0 ? offset : random_offset());
    fill_active  = plan.fill_active;
    fill_write   = plan.fill_write;
    fill_address = plan.fill_address;
    read_enable  = plan.read_enable;
    read_address = plan.read_address;
    for (int k = 0; k < FILL_WIDTH / 32; k++)
      fill_data[32*k +: 32] = $urandom();
    clear_plan();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      apply();
  endtask

  // Fill beat n: row n / 2, half n mod 2
  function automatic void plan_beat(int b);
    plan.fill_active[b]  = 1'b1;
    plan.fill_write[b]   = beat[b][0] ? 2'b10 : 2'b01;
    plan.fill_address[b] = ADDRESS'(beat[b] / 2);
    beat[b]++;
  endfunction

  function automatic void start_fill(int b);
    plan.fill_active[b] = 1'b1;
    beat[b]             = 0;
  endfunction

  function automatic void end_fill(int b);
    plan.fill_active[b] = 1'b0;
  endfunction

  function automatic void plan_read(int b, int row = -1);
    plan.read_enable[b] = 1'b1;
    plan.read_address   = row >= 0 ? ADDRESS'(row) : ADDRESS'($urandom_range(BANK_ROWS - 1));
  endfunction

  // Whole fill, other bank idle
  task automatic fill_bank(int b, int beats, int idle_percent);
    start_fill(b);
    apply();
    while (beat[b] < beats) begin
      if ($urandom_range(99) >= idle_percent)
        plan_beat(b);
      apply();
    end
    end_fill(b);
    apply();
  endtask

  // Fill of one bank while the other is read, then the swap. The filled
  // bank is read `gap` cycles after its last beat, first at that beat's
  // row, and the other bank's fill starts in the cycle after that beat.
  task automatic swap(int filled, int beats, int gap);
    int other = 1 - filled;
    int row   = 0;

    start_fill(filled);
    while (beat[filled] < beats) begin
      if ($urandom_range(99) < 70)
        plan_beat(filled);
      if ($urandom_range(99) < 60)
        plan_read(other, row++ % BANK_ROWS);
      apply();
    end

    row = (beats - 1) / 2;
    end_fill(filled);
    start_fill(other);
    plan_beat(other);
    for (int g = 0; g < gap; g++) begin
      apply();
      plan_beat(other);
    end
    plan_read(filled, row);
    apply();

    repeat (12) begin
      plan_beat(other);
      if ($urandom_range(99) < 60)
        plan_read(filled);
      apply();
    end
    end_fill(other);
    apply();
  endtask

  // Test mode switch, banks idle
  task automatic enter_shift(logic value);
    @(posedge clk);
    #1;
    test_mode = value;
    half      = value ? SHIFT_HALF : HALF;
  endtask

  initial begin
    int start_clock;
    int start_macro [2*BANK_MACROS];

    done        = 1'b0;
    failed      = 0;
    checks      = 0;
    plan        = '{default: '0};
    beat        = '{0, 0};
    clear_plan();
    idle(4);

    // Random fills and reads
    check = RANDOM;
    fill_bank(0, 2 * BANK_ROWS, 20);
    fill_bank(1, 2 * BANK_ROWS, 20);
    repeat (2000) begin
      if ($urandom_range(99) < 50)
        plan_read($urandom_range(1));
      apply();
    end
    for (int b = 0; b < 2; b++) begin
      fill_bank(b, 64, 40);
      repeat (200) begin
        if ($urandom_range(99) < 50)
          plan_read(b);
        apply();
      end
    end

    // Enable in the access cycle only
    check = SAME_CYCLE;
    repeat (400) begin
      int b;
      b = $urandom_range(1);
      idle($urandom_range(4, 2));
      start_fill(b);
      beat[b] = 2 * $urandom_range(BANK_ROWS - 1) + $urandom_range(1);
      plan_beat(b);
      apply();
      end_fill(b);
      idle($urandom_range(3));
      plan_read(b, (beat[b] - 1) / 2);
      apply();
      idle($urandom_range(4, 2));
      plan_read(b);
      apply();
    end

    // Access after a long idle
    check = LONG_IDLE;
    for (int trial = 0; trial < 4; trial++) begin
      int b;
      b = trial % 2;
      idle(300);
      plan_read(b);
      apply(trial < 2 ? 1 : 0);
      idle(300);
      start_fill(b);
      beat[b] = 2 * trial + 1;
      plan_beat(b);
      apply(trial < 2 ? 2 * half - 20 : 0);
      end_fill(b);
      apply();
      plan_read(b, trial);
      apply();
    end

    // Bank swaps
    check = SWAP;
    for (int trial = 0; trial < 12; trial++)
      swap(trial % 2, 40 + 2 * trial + trial % 2, trial % 4 == 3 ? 2 : trial % 4 == 2 ? 1 : 0);

    // Shift-like traffic in test mode
    check = SHIFT_FUNCTION;
    idle(2);
    enter_shift(1'b1);
    foreach (known[b, row, m])
      known[b][row][m] = 1'b0;
    idle(2);
    @(negedge clk);
    start_clock = clock_edges;
    start_macro = macro_edges;
    fill_bank(0, 2 * BANK_ROWS, 10);
    fill_bank(1, 2 * BANK_ROWS, 10);
    repeat (600) begin
      int reader;
      reader = $urandom_range(2);
      for (int b = 0; b < 2; b++) begin
        plan.fill_active[b] = b != reader && $urandom_range(1) != 0;
        if (plan.fill_active[b]) begin
          plan.fill_write[b]   = 2'($urandom_range(3));
          plan.fill_address[b] = ADDRESS'($urandom_range(BANK_ROWS - 1));
        end
      end
      if (reader < 2)
        plan_read(reader);
      apply();
    end
    @(negedge clk);
    compared[SHIFT_EDGES] = clock_edges - start_clock;
    for (int m = 0; m < 2 * BANK_MACROS; m++) begin
      if (macro_edges[m] - start_macro[m] != clock_edges - start_clock) begin
        errors[SHIFT_EDGES]++;
        $display("ERROR %0t: bank shift_edges: macro %0d of bank %0d saw %0d of %0d clock edges",
                 $time, m % BANK_MACROS, m / BANK_MACROS, macro_edges[m] - start_macro[m],
                 clock_edges - start_clock);
      end
    end
    plan.fill_active = '0;
    idle(2);
    enter_shift(1'b0);
    idle(2);

    // Verdicts
    for (int c = 0; c < CHECK_COUNT; c++) begin
      if (compared[c] == 0)
        errors[c]++;
      $display("check bank %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
