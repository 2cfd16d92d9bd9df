// ============================================================================
// psa_reset_sync.sv : reset synchronizer with clocked assertion
// ============================================================================

module psa_reset_sync #(
  parameter bit LOCAL = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic release_in_n,
  output logic release_n,
  output logic port_reset,
  output logic reset
);

  logic [1:0] hold_n;
  logic       port_level_n;
  logic       level_n;

  // Release synchronizer, which shifts in release_in_n (tied high where the
  // synchronizer stands alone)
  if (LOCAL) begin : g_local
    // A local copy takes the release of a synchronizer elsewhere and keeps
    // only the plain stages, so a long reset net ends at a register.
    assign release_n = release_in_n;
  end else begin : g_release
    logic [2:0] sync_n;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sync_n <= 3'b000;
      else
        sync_n <= {sync_n[1:0], release_in_n};
    end

    assign release_n = sync_n[2];
  end

  // Two plain stages, so that assertion also reaches the logic on a clock
  // edge and never clears a port handshake between edges.
  always_ff @(posedge clk) begin
    hold_n <= {hold_n[0], release_n};
  end

  // Port reset leads the internal reset by one edge, so a handshake register
  // cleared by it is low from the edge at which the internal reset asserts.
  psa_test_mux u_port_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (hold_n[0]),
    .value      (port_level_n)
  );

  psa_test_mux u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (hold_n[1]),
    .value      (level_n)
  );

  assign port_reset   = !port_level_n;
  assign reset        = !level_n;

endmodule
