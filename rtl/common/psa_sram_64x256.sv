// ============================================================================
// psa_sram_64x256.sv : single-port 64x256 SRAM wrapper
// ============================================================================

module psa_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;

  // The macro is clocked only in the cycles that access it. Its enable
  // then gates its own clock, and test mode opens the gate.
  psa_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
