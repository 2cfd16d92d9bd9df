// ============================================================================
// psa_test_mux.sv : test-mode select built from one kept cell
// ============================================================================

module psa_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic value
);

  logic func_select;

  assign func_select = !test_mode;

  // One AND-OR cell, so that holding test_mode at 0 cuts test_value in the
  // netlist too. A mux built by synthesis may add the consensus term
  // test_value & func_value, which keeps the raw reset on the logic's path.
  AO22x1_ASAP7_75t_R u_ao22 (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_select),
    .B2 (func_value),
    .Y  (value)
  );

endmodule
