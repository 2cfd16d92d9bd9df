// ============================================================================
// psa_scan_stage.sv : pipeline stage for scan chains crossing the strip
// ============================================================================

module psa_scan_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] scan_out
);

  // Test data only, so the stage has no reset.
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
