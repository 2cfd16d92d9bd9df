// ============================================================================
// psa_frontend_divider.sv : iterative restoring divider, one bit a cycle
// ============================================================================

module psa_frontend_divider
  import psa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   start,
  input  logic [4:0]             steps,
  input  logic [16:0]            dividend,
  input  logic [15:0]            divisor,

  output logic                   busy,
  output logic [RECIP_WIDTH-1:0] quotient
);

  logic [4:0]             count_q;
  logic [16:0]            remainder_q;
  logic [15:0]            divisor_q;
  logic [RECIP_WIDTH-1:0] quotient_q;
  logic                   fits;
  logic [15:0]            reduced;

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  // Compare, subtract, then double: the first step yields the top quotient
  // bit. A divisor of 0 or 1 gives all ones, which is the reciprocal of 0
  // and 1 that the normalization needs.
  assign fits    = remainder_q >= {1'b0, divisor_q};
  assign reduced = fits ? 16'(remainder_q - {1'b0, divisor_q}) : remainder_q[15:0];

  always_ff @(posedge clk) begin
    if (reset)
      count_q <= '0;
    else if (start)
      count_q <= steps;
    else if (count_q != '0)
      count_q <= count_q - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= dividend;
      divisor_q   <= divisor;
      quotient_q  <= '0;
    end else if (count_q != '0) begin
      remainder_q <= {reduced, 1'b0};
      quotient_q  <= {quotient_q[RECIP_WIDTH-2:0], fits};
    end
  end

  assign busy     = count_q != '0;
  assign quotient = quotient_q;

endmodule
