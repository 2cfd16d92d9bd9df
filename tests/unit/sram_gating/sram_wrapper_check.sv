// ============================================================================
// sram_wrapper_check.sv : gated SRAM wrapper against an ungated array
// ============================================================================

module sram_wrapper_check #(
  parameter int    ROWS  = 256,
  parameter int    WIDTH = 128,
  parameter string NAME  = "256x128"
)
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int ADDRESS = $clog2(ROWS);
  localparam int HALF    = 357;

  typedef enum int {
    BACK_TO_BACK,
    RANDOM,
    LONG_IDLE,
    TOGGLE,
    TEST_OPEN,
    TEST_FUNCTION,
    CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "back_to_back", "random", "long_idle", "toggle", "test_open", "test_function"
  };

  // ==========================================================================
  // Wrapper under test
  // ==========================================================================

  logic               clk       = 1'b0;
  logic               test_mode = 1'b0;
  logic               enable    = 1'b0;
  logic               write     = 1'b0;
  logic [ADDRESS-1:0] addr      = '0;
  logic [WIDTH-1:0]   wdata     = '0;
  logic [WIDTH-1:0]   rdata;
  logic               macro_clk;

  always #(HALF) clk = ~clk;

  if (WIDTH == 128) begin : wrapper
    psa_sram_256x128 u_dut (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (enable),
      .write     (write),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata)
    );
    assign macro_clk = u_dut.u_macro.clk;
  end else begin : wrapper
    psa_sram_64x256 u_dut (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (enable),
      .write     (write),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata)
    );
    assign macro_clk = u_dut.u_macro.clk;
  end

  // ==========================================================================
  // Reference array
  // ==========================================================================

  logic [WIDTH-1:0]   model [ROWS];
  bit                 known [ROWS];

  check_t             check       = BACK_TO_BACK;
  int                 compared    [CHECK_COUNT];
  int                 errors      [CHECK_COUNT];

  bit                 expect_read = 1'b0;
  check_t             expect_check;
  logic [ADDRESS-1:0] expect_addr;
  logic [WIDTH-1:0]   expect_data;

  int                 clock_edges = 0;
  int                 macro_edges = 0;

  initial begin
    foreach (known[row])
      known[row] = 1'b0;
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end
  end

  // A read counts for the check in which it was made, not the one in
  // which it is compared.
  function automatic void compare(string where);
    compared[expect_check]++;
    if (rdata !== expect_data) begin
      errors[expect_check]++;
      if (errors[expect_check] <= 3)
        $display("ERROR %0t: %s %s: read of row %0d at the %s of its cycle gave %h, expected %h",
                 $time, NAME, CHECK_NAMES[expect_check], expect_addr, where, rdata, expect_data);
    end
  endfunction

  // Read data, mid-cycle and at the end
  always @(negedge clk)
    if (expect_read)
      compare("middle");

  always @(posedge clk) begin
    if (expect_read)
      compare("end");

    expect_read = 1'b0;
    if (enable && write) begin
      model[addr] = wdata;
      known[addr] = 1'b1;
    end else if (enable && known[addr]) begin
      expect_read  = 1'b1;
      expect_check = check;
      expect_addr  = addr;
      expect_data  = model[addr];
    end
  end

  always @(posedge clk)
    clock_edges++;

  always @(posedge macro_clk)
    macro_edges++;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef enum int { IDLE, READ, WRITE } access_t;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int k = 0; k < WIDTH / 32; k++)
      word[32*k +: 32] = $urandom();
    return word;
  endfunction

  // Input change within the cycle
  function automatic int random_offset();
    case ($urandom_range(3))
      0:       return 1;
      1:       return HALF / 3;
      2:       return HALF + HALF / 5;
      default: return 2 * HALF - HALF / 6;
    endcase
  endfunction

  task automatic step(access_t kind, int row = -1, int offset = 0);
    @(posedge clk);
    #(offset > 0 ? offset : random_offset());
    enable = kind != IDLE;
    write  = kind == WRITE ? 1'b1 : kind == READ ? 1'b0 : 1'($urandom_range(1));
    addr   = row >= 0 ? ADDRESS'(row) : ADDRESS'($urandom_range(ROWS - 1));
    wdata  = random_word();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step(IDLE);
  endtask

  function automatic access_t random_access(int read_percent, int write_percent);
    int draw = $urandom_range(99);
    if (draw < read_percent)
      return READ;
    if (draw < read_percent + write_percent)
      return WRITE;
    return IDLE;
  endfunction

  task automatic fill_every_row();
    for (int row = 0; row < ROWS; row++)
      step(WRITE, row);
  endtask

  task automatic run_random(int cycles);
    repeat (cycles)
      step(random_access(40, 25));
  endtask

  // Test mode switch, wrapper idle
  task automatic set_test_mode(logic value);
    @(posedge clk);
    #1;
    enable    = 1'b0;
    test_mode = value;
  endtask

  initial begin
    int start_clock;
    int start_macro;

    done   = 1'b0;
    failed = 0;
    checks = 0;
    idle(4);

    // Back to back
    check = BACK_TO_BACK;
    fill_every_row();
    for (int row = 0; row < ROWS; row++)
      step(READ, row);
    repeat (200) begin
      repeat ($urandom_range(8, 2))
        step($urandom_range(1) != 0 ? READ : WRITE);
      idle($urandom_range(3, 1));
    end

    // Random
    check = RANDOM;
    run_random(3000);

    // Long idle
    check = LONG_IDLE;
    for (int trial = 0; trial < 4; trial++) begin
      int row;
      row = $urandom_range(ROWS - 1);
      idle(300);
      step(READ);
      idle(300);
      step(WRITE, row, trial == 0 ? 1 : 0);
      idle(300);
      step(READ, row, trial == 1 ? 2 * HALF - 20 : 0);
      step(IDLE);
    end

    // Enable toggling every cycle
    check = TOGGLE;
    repeat (300) begin
      step($urandom_range(2) != 0 ? READ : WRITE);
      step(IDLE);
    end
    idle(2);

    // Test mode, enable low
    check = TEST_OPEN;
    set_test_mode(1'b1);
    idle(2);
    @(negedge clk);
    start_clock = clock_edges;
    start_macro = macro_edges;
    idle(64);
    @(negedge clk);
    compared[TEST_OPEN] = clock_edges - start_clock;
    if (macro_edges - start_macro != clock_edges - start_clock) begin
      errors[TEST_OPEN]++;
      $display("ERROR %0t: %s test_open: the macro saw %0d of %0d clock edges with enable low",
               $time, NAME, macro_edges - start_macro, clock_edges - start_clock);
    end

    // Test mode, same function
    check = TEST_FUNCTION;
    fill_every_row();
    run_random(1500);
    repeat (100) begin
      step(READ);
      step(IDLE);
    end
    idle(2);
    set_test_mode(1'b0);
    idle(2);

    // Verdicts
    for (int c = 0; c < CHECK_COUNT; c++) begin
      if (compared[c] == 0)
        errors[c]++;
      $display("check %s %s: %0d compared, %0d errors", NAME, CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
