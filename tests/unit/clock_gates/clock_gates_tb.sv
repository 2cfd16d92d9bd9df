// ============================================================================
// clock_gates_tb.sv : register clock gates, alone and in their units
// ============================================================================

module clock_gates_tb;

  localparam int UNITS    = 3;
  localparam int WATCHDOG = 100_000_000;

  logic [UNITS-1:0] done;
  int               failed [UNITS];
  int               checks [UNITS];

  gate_check u_gate (
    .done   (done[0]),
    .failed (failed[0]),
    .checks (checks[0])
  );

  minimum_check u_minimum (
    .done   (done[1]),
    .failed (failed[1]),
    .checks (checks[1])
  );

  weight_check u_weights (
    .done   (done[2]),
    .failed (failed[2]),
    .checks (checks[2])
  );

  initial begin
    int total_failed;
    int total_checks;

    wait (&done);
    total_failed = 0;
    total_checks = 0;
    for (int u = 0; u < UNITS; u++) begin
      total_failed += failed[u];
      total_checks += checks[u];
    end
    if (total_failed != 0) begin
      $display("FAIL: %0d of %0d checks failed", total_failed, total_checks);
      $fatal(1);
    end
    $display("PASS: %0d checks", total_checks);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FAIL: time-out, units done %b", done);
    $fatal(1);
  end

endmodule
