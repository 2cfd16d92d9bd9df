// ============================================================================
// gating_activity.sv : SRAM access and clock-gate enable counts
// ============================================================================

module psa_sram_access_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint edges;
  longint reads;
  longint writes;

  initial begin
    edges  = 0;
    reads  = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    edges++;
    if (ce_in === 1'b1 && we_in === 1'b1)
      writes++;
    else if (ce_in === 1'b1)
      reads++;
  end

  final
    $display("SRAM %m edges %0d reads %0d writes %0d", edges, reads, writes);

endmodule

module psa_gate_enable_counter (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint enabled;

  initial begin
    cycles  = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
  end

  final
    $display("GATE %m cycles %0d enabled %0d", cycles, enabled);

endmodule

// Top of its own, so that the counters ride along with the bench unchanged
module psa_gating_activity;
endmodule

bind fakeram_256x128 psa_sram_access_counter u_access_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x256 psa_sram_access_counter u_access_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind psa_clock_gate  psa_gate_enable_counter u_enable_counter (.clk(clk), .enable(enable));
