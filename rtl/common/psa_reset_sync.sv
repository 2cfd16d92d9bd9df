// ============================================================================
// psa_reset_sync.sv : reset synchronizer with clocked assertion
// ============================================================================

module psa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [2:0] sync_n;
  logic [1:0] hold_n;
  logic       level_n;

  // Release synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_n <= 3'b000;
    else
      sync_n <= {sync_n[1:0], 1'b1};
  end

  // Two plain stages, so that assertion also reaches the logic on a clock
  // edge and never clears a port handshake between edges.
  always_ff @(posedge clk) begin
    hold_n <= {hold_n[0], sync_n[2]};
  end

  assign level_n = test_mode ? rst_n : hold_n[1];
  assign reset   = !level_n;

endmodule
