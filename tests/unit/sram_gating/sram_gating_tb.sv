// ============================================================================
// sram_gating_tb.sv : SRAM clock gates in wrappers, banks and queues
// ============================================================================

module sram_gating_tb;

  localparam int UNITS    = 5;
  localparam int WATCHDOG = 200_000_000;

  logic [UNITS-1:0] done;
  int               failed [UNITS];
  int               checks [UNITS];

  sram_wrapper_check #(
    .ROWS  (256),
    .WIDTH (128),
    .NAME  ("sram_256x128")
  ) u_wrapper_256x128 (
    .done   (done[0]),
    .failed (failed[0]),
    .checks (checks[0])
  );

  sram_wrapper_check #(
    .ROWS  (64),
    .WIDTH (256),
    .NAME  ("sram_64x256")
  ) u_wrapper_64x256 (
    .done   (done[1]),
    .failed (failed[1]),
    .checks (checks[1])
  );

  bank_check u_bank (
    .done   (done[2]),
    .failed (failed[2]),
    .checks (checks[2])
  );

  trace_queue_check u_trace_queue (
    .done   (done[3]),
    .failed (failed[3]),
    .checks (checks[3])
  );

  event_queue_check u_event_queue (
    .done   (done[4]),
    .failed (failed[4]),
    .checks (checks[4])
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
