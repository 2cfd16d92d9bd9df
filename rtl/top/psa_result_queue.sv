// ============================================================================
// psa_result_queue.sv : two-entry result queue with registered ready
// ============================================================================

module psa_result_queue (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic         head_valid;
  logic         tail_valid;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         tail_valid_next;

  assign push = in_valid && ready_q;
  assign pop  = head_valid && out_ready;

  // Occupancy
  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = tail_valid && push;
    end else begin
      head_valid_next = head_valid || push;
      tail_valid_next = tail_valid || (head_valid && push);
    end
  end

  // Ready is taken from the next occupancy, so that it can be a register at
  // the far end of a spine hop and still never overfill the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q    <= !tail_valid_next;
    end
  end

  // Neither entry enable depends on in_valid, so the long input wire drives
  // only the occupancy flags. A push never meets a full tail.
  always_ff @(posedge clk) begin
    if (pop || !head_valid)
      head_data <= tail_valid ? tail_data : in_data;
    if (!tail_valid)
      tail_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
