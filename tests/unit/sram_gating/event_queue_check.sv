// ============================================================================
// event_queue_check.sv : gated event queue against an ungated array
// ============================================================================

module event_queue_check
  import psa_pkg::*;
(
  output logic done,
  output int   failed,
  output int   checks
);

  localparam int TAG_WIDTH    = 3;
  localparam int MACRO_WIDTH  = $clog2(QUEUE_MACROS);
  localparam int RETURN_DELAY = 4;
  localparam int HALF         = 357;
  localparam int SHIFT_HALF   = 2500;
  localparam int RESET_CYCLES = 128;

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
  // Event queue under test
  // ==========================================================================

  logic                        clk          = 1'b0;
  int                          half         = HALF;
  logic                        reset        = 1'b1;
  logic                        test_mode    = 1'b0;
  logic                        write_valid  = 1'b0;
  logic [QUEUE_ADDR_WIDTH-1:0] write_addr   = '0;
  logic [127:0]                write_data   = '0;
  logic                        read_request = 1'b0;
  logic [QUEUE_ADDR_WIDTH-1:0] read_addr    = '0;
  logic [TAG_WIDTH-1:0]        read_tag     = '0;
  logic                        read_grant;
  logic                        return_valid;
  logic [TAG_WIDTH-1:0]        return_tag;
  logic [127:0]                return_data;
  logic [QUEUE_MACROS-1:0]     macro_clk;

  initial forever begin
    #(half) clk = 1'b1;
    #(half) clk = 1'b0;
  end

  psa_frontend_queue #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .return_data  (return_data)
  );

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : macro
    assign macro_clk[m] = u_dut.macro[m].u_sram.u_macro.clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  typedef struct {
    bit                          valid;
    bit                          known;
    check_t                      check;
    logic [QUEUE_ADDR_WIDTH-1:0] addr;
    logic [TAG_WIDTH-1:0]        tag;
    logic [127:0]                data;
  } read_t;

  logic [127:0]   model [QUEUE_WORDS];
  bit             known [QUEUE_WORDS];
  read_t          pipe  [RETURN_DELAY];

  check_t         check    = RANDOM;
  int             compared [CHECK_COUNT];
  int             errors   [CHECK_COUNT];

  int             clock_edges = 0;
  int             macro_edges [QUEUE_MACROS];

  // Outputs are unknown until the first reset has acted.
  bit             started     = 1'b0;

  initial begin
    foreach (known[word])
      known[word] = 1'b0;
    foreach (pipe[k])
      pipe[k] = '{check: RANDOM, default: '0};
    foreach (errors[c]) begin
      errors[c]   = 0;
      compared[c] = 0;
    end
    foreach (macro_edges[m])
      macro_edges[m] = 0;
  end

  function automatic void error(check_t where, string message);
    errors[where]++;
    if (errors[where] <= 3)
      $display("ERROR %0t: event_queue %s: %s", $time, CHECK_NAMES[where], message);
  endfunction

  function automatic bit same_macro(logic [QUEUE_ADDR_WIDTH-1:0] a, logic [QUEUE_ADDR_WIDTH-1:0] b);
    return a[MACRO_WIDTH-1:0] == b[MACRO_WIDTH-1:0];
  endfunction

  always @(posedge clk) begin
    read_t due;
    bit    grant;

    // Return due from four cycles ago
    due = pipe[RETURN_DELAY-1];
    if (started && return_valid !== due.valid)
      error(due.valid ? due.check : check,
            $sformatf("return_valid %b, expected %b", return_valid, due.valid));
    else if (due.valid && due.known) begin
      compared[due.check]++;
      if (return_tag !== due.tag || return_data !== due.data)
        error(due.check, $sformatf("word %0d returned tag %0d data %h, expected tag %0d data %h",
                                   due.addr, return_tag, return_data, due.tag, due.data));
    end

    // Grant of the cycle
    grant = read_request && !(write_valid && same_macro(write_addr, read_addr));
    if (read_grant !== grant)
      error(check, $sformatf("read_grant %b, expected %b", read_grant, grant));

    for (int k = RETURN_DELAY - 1; k > 0; k--)
      pipe[k] = pipe[k-1];
    pipe[0] = '{valid: grant, known: known[read_addr], check: check, addr: read_addr,
                tag: read_tag, data: model[read_addr]};
    if (reset)
      foreach (pipe[k])
        pipe[k].valid = 1'b0;
    started |= reset;

    if (write_valid) begin
      model[write_addr] = write_data;
      known[write_addr] = 1'b1;
    end
  end

  always @(posedge clk)
    clock_edges++;

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : edges
    always @(posedge macro_clk[m])
      macro_edges[m]++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    logic                        write_valid;
    logic [QUEUE_ADDR_WIDTH-1:0] write_addr;
    logic                        read_request;
    logic [QUEUE_ADDR_WIDTH-1:0] read_addr;
  } plan_t;

  plan_t plan;
  bit    hold = 1'b1;

  // Refused read, offered again
  bit                          pending = 1'b0;
  logic [QUEUE_ADDR_WIDTH-1:0] pending_addr;

  function automatic int random_offset();
    case ($urandom_range(3))
      0:       return 1;
      1:       return half / 3;
      2:       return half + half / 5;
      default: return 2 * half - half / 6;
    endcase
  endfunction

  function automatic logic [QUEUE_ADDR_WIDTH-1:0] random_word();
    return QUEUE_ADDR_WIDTH'($urandom_range(QUEUE_WORDS - 1));
  endfunction

  function automatic void clear_plan();
    plan.write_valid  = 1'b0;
    plan.write_addr   = random_word();
    plan.read_request = 1'b0;
    plan.read_addr    = random_word();
  endfunction

  // Reset falls with the other inputs, so that the first cycle after it
  // can carry an access.
  task automatic apply(int offset = 0);
    @(posedge clk);
    if (read_request && !read_grant && !hold) begin
      pending      = 1'b1;
      pending_addr = read_addr;
    end else begin
      pending = 1'b0;
    end
    #(offset > 0 ? offset : random_offset());
    reset        = hold;
    write_valid  = plan.write_valid;
    write_addr   = plan.write_addr;
    for (int k = 0; k < 4; k++)
      write_data[32*k +: 32] = $urandom();
    read_request = plan.read_request || pending;
    read_addr    = pending ? pending_addr : plan.read_addr;
    read_tag     = TAG_WIDTH'($urandom());
    clear_plan();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      apply();
  endtask

  function automatic void plan_write(int word = -1);
    plan.write_valid = 1'b1;
    plan.write_addr  = word >= 0 ? QUEUE_ADDR_WIDTH'(word) : random_word();
  endfunction

  function automatic void plan_read(int word = -1);
    plan.read_request = 1'b1;
    plan.read_addr    = word >= 0 ? QUEUE_ADDR_WIDTH'(word) : random_word();
  endfunction

  task automatic hold_reset(int cycles);
    hold = 1'b1;
    idle(cycles);
    hold = 1'b0;
  endtask

  task automatic random_traffic(int cycles, int write_percent, int read_percent);
    repeat (cycles) begin
      if ($urandom_range(99) < write_percent)
        plan_write();
      if ($urandom_range(99) < read_percent)
        plan_read();
      if (plan.write_valid && plan.read_request && $urandom_range(3) == 0)
        plan.read_addr[MACRO_WIDTH-1:0] = plan.write_addr[MACRO_WIDTH-1:0];
      apply();
    end
  endtask

  initial begin
    int start_clock;
    int start_macro [QUEUE_MACROS];

    done   = 1'b0;
    failed = 0;
    checks = 0;
    clear_plan();
    hold_reset(RESET_CYCLES);

    // Random traffic
    check = RANDOM;
    for (int word = 0; word < QUEUE_WORDS; word++) begin
      plan_write(word);
      apply();
    end
    random_traffic(3000, 50, 60);
    random_traffic(1000, 20, 20);
    idle(RETURN_DELAY + 2);

    // Enable in the access cycle only
    check = SAME_CYCLE;
    repeat (300) begin
      int word;
      int other;
      word = $urandom_range(QUEUE_WORDS - 1);
      idle($urandom_range(5, 3));
      plan_write(word);
      apply();
      idle($urandom_range(3));
      plan_read(word);
      apply();
      idle($urandom_range(5, 3));
      other = (word + $urandom_range(QUEUE_MACROS - 1, 1)) % QUEUE_WORDS;
      plan_write(other);
      plan_read(word);
      apply();
      idle($urandom_range(4, 2));
      plan_write(word ^ 8);
      plan_read(word);
      apply();
      apply();
    end
    idle(RETURN_DELAY + 2);

    // First access after a minimum-length reset
    check = AFTER_RESET;
    for (int trial = 0; trial < 4; trial++) begin
      int word;
      int other;
      word  = $urandom_range(QUEUE_WORDS - 1);
      other = (word + 3) % QUEUE_WORDS;
      plan_read();
      apply();
      hold_reset(RESET_CYCLES);
      plan_write(word);
      plan_read(other);
      apply(trial == 0 ? 1 : trial == 1 ? 2 * half - 20 : 0);
      plan_read(word);
      apply();
      idle(RETURN_DELAY + 2);
    end

    // Test mode set in reset, shift-like traffic
    check = SHIFT_FUNCTION;
    hold = 1'b1;
    apply();
    test_mode = 1'b1;
    half      = SHIFT_HALF;
    hold_reset(RESET_CYCLES);
    foreach (known[word])
      known[word] = 1'b0;
    @(negedge clk);
    start_clock = clock_edges;
    start_macro = macro_edges;
    for (int word = 0; word < QUEUE_WORDS; word++) begin
      plan_write(word);
      apply();
    end
    random_traffic(800, 40, 50);
    idle(RETURN_DELAY + 2);
    @(negedge clk);
    compared[SHIFT_EDGES] = clock_edges - start_clock;
    for (int m = 0; m < QUEUE_MACROS; m++) begin
      if (macro_edges[m] - start_macro[m] != clock_edges - start_clock) begin
        errors[SHIFT_EDGES]++;
        $display("ERROR %0t: event_queue shift_edges: macro %0d saw %0d of %0d clock edges",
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
      $display("check event_queue %s: %0d compared, %0d errors", CHECK_NAMES[c], compared[c], errors[c]);
      checks++;
      if (errors[c] != 0)
        failed++;
    end
    done = 1'b1;
  end

endmodule
