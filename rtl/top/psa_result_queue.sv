// ============================================================================
// psa_result_queue.sv : two-entry result queue with registered ready
// ============================================================================

module psa_result_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic [1:0]   full_q;
  logic [127:0] entry_q [2];
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;

  assign push = in_valid && ready_q;
  assign pop  = full_q[read_pointer_q] && out_ready;

  // Occupancy
  assign count      = 2'(full_q[0]) + 2'(full_q[1]);
  assign count_next = count + 2'(push) - 2'(pop);

  // The port's ready reaches only the read pointer, the two entry flags and
  // the ready register, never the entry enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= !write_pointer_q;
      if (pop)
        read_pointer_q <= !read_pointer_q;
    end
  end

  // Flags and ready clear from the port reset as well, so both ports are
  // low whenever the internal reset is. Ready is taken from the next
  // occupancy, so that it can be a register at the far end of a spine hop
  // and still never overfill the queue.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      full_q  <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && write_pointer_q == 1'(e))
          full_q[e] <= 1'b1;
        else if (pop && read_pointer_q == 1'(e))
          full_q[e] <= 1'b0;
      end
      ready_q <= count_next != 2'd2;
    end
  end

  // An empty entry loads the input every cycle, so neither enable depends
  // on in_valid or out_ready.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++)
      if (!full_q[e])
        entry_q[e] <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = full_q[read_pointer_q];
  assign out_data  = entry_q[read_pointer_q];

endmodule
