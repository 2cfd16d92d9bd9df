// ============================================================================
// psa_request_arbiter.sv : basis request registers and arbiter
// ============================================================================

module psa_request_arbiter
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_reset,

  // Requests from the spine stages, engine field 0
  input  logic [ENGINES-1:0]         request_valid,
  input  logic [ENGINES-1:0][31:0]   request_data,

  // Basis request port
  output logic                       basis_req_valid,
  input  logic                       basis_req_ready,
  output logic [31:0]                basis_req_data,

  // One pulse for every request sent
  output logic                       request_sent
);

  // One register for each bank of each engine, at index 2 * engine + bank
  localparam int SLOTS = 2 * ENGINES;

  logic [SLOTS-1:0]        pending_q;
  logic [REQ_BANK:0]       held_q [SLOTS];
  logic [2:0]              fine_pointer_q;
  logic [2:0]              coarse_pointer_q;
  logic                    out_valid_q;
  logic [31:0]             out_data_q;

  logic [SLOTS-1:0]        arrive;
  logic [SLOTS-1:0]        fine;
  logic [SLOTS-1:0]        coarse;
  logic [SLOTS-1:0]        fine_grant;
  logic [SLOTS-1:0]        coarse_grant;
  logic [SLOTS-1:0]        grant;
  logic                    use_fine;
  logic                    load;
  logic [2:0]              grant_index;
  logic [31:0]             grant_data;

  // ==========================================================================
  // Request registers
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign arrive[s] = request_valid[s / 2] && (request_data[s / 2][REQ_BANK] == 1'(s % 2));
    assign fine[s]   = pending_q[s] && (held_q[s][REQ_PHASE] == PHASE_FINE);
    assign coarse[s] = pending_q[s] && (held_q[s][REQ_PHASE] == PHASE_COARSE);

    always_ff @(posedge clk) begin
      if (arrive[s])
        held_q[s] <= request_data[s / 2][REQ_BANK:0];
    end
  end

  // An engine has at most one outstanding request per bank, so a register is
  // always served before its next request arrives.
  always_ff @(posedge clk) begin
    if (reset)
      pending_q <= '0;
    else
      pending_q <= arrive | (pending_q & ~(grant & {SLOTS{load}}));
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // First request at or after the pointer, wrapping round
  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] requests,
                                                   input logic [2:0]       pointer);
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] pick;
    upper = requests & ~((SLOTS'(1) << pointer) - SLOTS'(1));
    if (upper != '0)
      pick = upper & (~upper + SLOTS'(1));
    else
      pick = requests & (~requests + SLOTS'(1));
    return pick;
  endfunction

  assign fine_grant   = round_robin(fine, fine_pointer_q);
  assign coarse_grant = round_robin(coarse, coarse_pointer_q);
  assign use_fine     = (fine != '0);
  assign grant        = use_fine ? fine_grant : coarse_grant;

  always_comb begin
    grant_index = '0;
    grant_data  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_index = grant_index | (grant[s] ? 3'(s) : 3'd0);
      grant_data  = grant_data | (grant[s] ? {2'(s / 2), held_q[s]} : 32'd0);
    end
  end

  // Fine requests first, round robin within each class
  always_ff @(posedge clk) begin
    if (reset) begin
      fine_pointer_q   <= '0;
      coarse_pointer_q <= '0;
    end else if (load && (grant != '0)) begin
      if (use_fine)
        fine_pointer_q <= grant_index + 3'd1;
      else
        coarse_pointer_q <= grant_index + 3'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign load = !out_valid_q || basis_req_ready;

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      out_valid_q <= 1'b0;
    else if (load)
      out_valid_q <= (grant != '0);
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data_q <= grant_data;
  end

  assign basis_req_valid = out_valid_q;
  assign basis_req_data  = out_data_q;
  assign request_sent    = out_valid_q && basis_req_ready;

endmodule
