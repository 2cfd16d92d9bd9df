// ============================================================================
// psa_engine_reader.sv : read sequencer for one compute phase
// ============================================================================

module psa_engine_reader
  import psa_pkg::*;
#(
  parameter int CHUNKS        = SEARCH_SAMPLES / LANES,
  parameter int CHUNK_WIDTH   = $clog2(CHUNKS),
  parameter int ENTRY_WIDTH   = $clog2(QUEUE_ENTRIES),
  parameter int QUEUE_ADDRESS = $clog2(QUEUE_ENTRIES * ROWS_PER_SEARCH),
  parameter int POINT_WIDTH   = $clog2(COARSE_MAX_POINTS),
  parameter int BANK_ADDRESS  = $clog2(BANK_ROWS)
)
(
  input  logic                       clk,
  input  logic                       reset,

  // Phase start
  input  logic                       start,
  input  logic                       start_slot,
  input  logic                       start_phase,
  input  logic [ENTRY_WIDTH-1:0]     start_entry,
  input  logic [POINT_WIDTH-1:0]     start_last_point,
  output logic                       busy,

  // Trace-queue row write in this cycle
  input  logic                       stall,

  // Memory reads
  output logic                       trace_read,
  output logic [QUEUE_ADDRESS-1:0]   trace_address,
  output logic [1:0]                 basis_read,
  output logic [BANK_ADDRESS-1:0]    basis_address,

  // Issued chunk
  output logic                       issue_valid,
  output logic                       issue_slot,
  output logic                       issue_phase,
  output logic [CHUNK_WIDTH-1:0]     issue_chunk,
  output logic                       issue_first,
  output logic                       issue_last,
  output logic                       issue_phase_last,
  output logic                       issue_trace_load,
  output logic                       issue_basis_load
);

  // A chunk reads a new trace row when its last sample lies beyond the row
  // read for the chunk before it.
  function automatic logic chunk_reads_trace(int chunk);
    if (chunk == 0)
      return 1'b1;
    return ((chunk * LANES + LANES - 1) / TRACE_ROW_SAMPLES) != (((chunk - 1) * LANES + LANES - 1) / TRACE_ROW_SAMPLES);
  endfunction

  function automatic logic chunk_reads_basis(int chunk);
    return ((chunk * LANES) % ROW_SAMPLES) == 0;
  endfunction

  logic                       busy_q;
  logic                       slot_q;
  logic                       phase_q;
  logic [QUEUE_ADDRESS-1:0]   trace_base_q;
  logic [QUEUE_ADDRESS-1:0]   trace_address_q;
  logic [BANK_ADDRESS-1:0]    basis_address_q;
  logic [POINT_WIDTH-1:0]     point_q;
  logic [POINT_WIDTH-1:0]     last_point_q;
  logic [CHUNK_WIDTH-1:0]     chunk_q;

  logic                       issue;
  logic                       chunk_last;
  logic                       point_last;
  logic                       trace_load;
  logic                       basis_load;
  logic [QUEUE_ADDRESS-1:0]   entry_base;

  // --------------------------------------------------------------------------
  // Chunk decode
  // --------------------------------------------------------------------------

  assign issue      = busy_q && !stall;
  assign chunk_last = chunk_q == CHUNK_WIDTH'(CHUNKS - 1);
  assign point_last = point_q == last_point_q;

  always_comb begin
    trace_load = 1'b0;
    basis_load = 1'b0;
    for (int k = 0; k < CHUNKS; k++) begin
      if (chunk_q == CHUNK_WIDTH'(k)) begin
        trace_load = chunk_reads_trace(k);
        basis_load = chunk_reads_basis(k);
      end
    end
  end

  assign entry_base = QUEUE_ADDRESS'(start_entry) * QUEUE_ADDRESS'(ROWS_PER_SEARCH);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q          <= 1'b0;
      slot_q          <= 1'b0;
      phase_q         <= PHASE_COARSE;
      trace_base_q    <= '0;
      trace_address_q <= '0;
      basis_address_q <= '0;
      point_q         <= '0;
      last_point_q    <= '0;
      chunk_q         <= '0;
    end else if (start) begin
      busy_q          <= 1'b1;
      slot_q          <= start_slot;
      phase_q         <= start_phase;
      trace_base_q    <= entry_base;
      trace_address_q <= entry_base;
      basis_address_q <= '0;
      point_q         <= '0;
      last_point_q    <= start_last_point;
      chunk_q         <= '0;
    end else if (issue) begin
      if (chunk_last) begin
        chunk_q         <= '0;
        point_q         <= point_q + 1'b1;
        trace_address_q <= trace_base_q;
        if (point_last)
          busy_q <= 1'b0;
      end else begin
        chunk_q <= chunk_q + 1'b1;
        if (trace_load)
          trace_address_q <= trace_address_q + 1'b1;
      end

      if (basis_load)
        basis_address_q <= basis_address_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign busy             = busy_q;
  assign trace_read       = issue && trace_load;
  assign trace_address    = trace_address_q;
  assign basis_read[0]    = issue && basis_load && !slot_q;
  assign basis_read[1]    = issue && basis_load && slot_q;
  assign basis_address    = basis_address_q;

  assign issue_valid      = issue;
  assign issue_slot       = slot_q;
  assign issue_phase      = phase_q;
  assign issue_chunk      = chunk_q;
  assign issue_first      = chunk_q == '0;
  assign issue_last       = chunk_last;
  assign issue_phase_last = chunk_last && point_last;
  assign issue_trace_load = trace_load;
  assign issue_basis_load = basis_load;

endmodule
