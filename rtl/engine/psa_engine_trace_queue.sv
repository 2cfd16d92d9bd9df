// ============================================================================
// psa_engine_trace_queue.sv : search intake, headers and trace rows
// ============================================================================

module psa_engine_trace_queue
  import psa_pkg::*;
#(
  parameter int ENTRY_WIDTH   = $clog2(QUEUE_ENTRIES),
  parameter int QUEUE_ADDRESS = $clog2(QUEUE_ENTRIES * ROWS_PER_SEARCH)
)
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         test_mode,

  // Search bus
  input  logic                                         search_valid,
  input  logic [127:0]                                 search_data,

  // Searches waiting for a slot, in arrival order
  output logic                                         wait_valid,
  output logic [ENTRY_WIDTH-1:0]                       wait_entry,
  input  logic                                         wait_take,

  // Entries
  input  logic                                         free_valid,
  input  logic [ENTRY_WIDTH-1:0]                       free_entry,
  output logic [ENTRY_WIDTH-1:0]                       held_count,
  output logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0]   headers,

  // Compute read
  input  logic                                         read_enable,
  input  logic [QUEUE_ADDRESS-1:0]                     read_address,
  output logic                                         row_write,
  output logic [TRACE_ROW_SAMPLES*CONTAINER_WIDTH-1:0] read_data
);

  localparam int ROW_BEATS    = TRACE_ROW_SAMPLES / BEAT_SAMPLES;
  localparam int BEAT_WIDTH   = $clog2(SEARCH_BEATS);
  localparam int MACRO_WIDTH  = TRACE_ROW_SAMPLES * CONTAINER_WIDTH / 2;
  localparam int MACRO_SAMPLES = TRACE_ROW_SAMPLES / 2;

  logic [BEAT_WIDTH-1:0]          beat_q;
  logic [$clog2(ROW_BEATS)-1:0]   row_beat_q;
  logic                           accepted_q;
  logic [ENTRY_WIDTH-1:0]         entry_q;
  logic [QUEUE_ENTRIES-1:0]       free_q;
  logic [ENTRY_WIDTH-1:0]         held_q;
  logic [HEADER_WIDTH-1:0]        header_q [QUEUE_ENTRIES];

  logic [NORM_WIDTH-1:0]          row_buffer_q [TRACE_ROW_SAMPLES];
  logic                           write_q;
  logic                           write_last_q;
  logic [QUEUE_ADDRESS-1:0]       write_address_q;

  logic [ENTRY_WIDTH-1:0]         wait_q [QUEUE_ENTRIES];
  logic [ENTRY_WIDTH-1:0]         wait_head_q;
  logic [ENTRY_WIDTH-1:0]         wait_tail_q;
  logic [ENTRY_WIDTH-1:0]         wait_count_q;

  logic                           header_beat;
  logic                           entry_found;
  logic [ENTRY_WIDTH-1:0]         lowest_free;
  logic                           allocate;
  logic                           push;

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------

  assign header_beat = search_valid && beat_q == '0;

  always_comb begin
    entry_found = 1'b0;
    lowest_free = '0;
    for (int e = QUEUE_ENTRIES - 1; e >= 0; e--) begin
      if (free_q[e]) begin
        entry_found = 1'b1;
        lowest_free = ENTRY_WIDTH'(e);
      end
    end
  end

  assign allocate = header_beat && entry_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      held_q <= '0;
    end else begin
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (free_valid && free_entry == ENTRY_WIDTH'(e))
          free_q[e] <= 1'b1;
        if (allocate && lowest_free == ENTRY_WIDTH'(e))
          free_q[e] <= 1'b0;
      end

      if (allocate && !free_valid)
        held_q <= held_q + 1'b1;
      else if (free_valid && !allocate)
        held_q <= held_q - 1'b1;
    end
  end

  logic header_clk;

  psa_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (allocate),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (allocate)
      header_q[lowest_free] <= search_data[127:HDR_FLAGS_LSB];
  end

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : header
    assign headers[e] = header_q[e];
  end

  assign held_count = held_q;

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q     <= '0;
      row_beat_q <= '0;
      accepted_q <= 1'b0;
      entry_q    <= '0;
    end else if (search_valid) begin
      if (beat_q == BEAT_WIDTH'(SEARCH_BEATS - 1))
        beat_q <= '0;
      else
        beat_q <= beat_q + 1'b1;

      if (header_beat) begin
        row_beat_q <= '0;
        accepted_q <= entry_found;
        entry_q    <= lowest_free;
      end else begin
        row_beat_q <= row_beat_q + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row buffer and row write
  // --------------------------------------------------------------------------

  // Only the 12 significant bits of each sample are kept. The row is written
  // sign-extended, so the queue still holds 16-bit containers.
  logic row_beat;
  logic row_buffer_clk;

  assign row_beat = search_valid && !header_beat;

  psa_clock_gate u_row_buffer_gate (
    .clk       (clk),
    .enable    (row_beat),
    .test_mode (test_mode),
    .gated_clk (row_buffer_clk)
  );

  always_ff @(posedge row_buffer_clk) begin
    if (row_beat) begin
      for (int k = 0; k < BEAT_SAMPLES; k++)
        row_buffer_q[BEAT_SAMPLES * row_beat_q + k] <= search_data[CONTAINER_WIDTH*k +: NORM_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q         <= 1'b0;
      write_last_q    <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_q      <= search_valid && !header_beat && accepted_q && row_beat_q == '1;
      write_last_q <= beat_q == BEAT_WIDTH'(SEARCH_BEATS - 1);

      if (write_q)
        write_address_q <= write_address_q + 1'b1;
      if (allocate)
        write_address_q <= QUEUE_ADDRESS'(lowest_free) * QUEUE_ADDRESS'(ROWS_PER_SEARCH);
    end
  end

  assign row_write = write_q;

  // --------------------------------------------------------------------------
  // Waiting searches
  // --------------------------------------------------------------------------

  assign push = write_q && write_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_head_q  <= '0;
      wait_tail_q  <= '0;
      wait_count_q <= '0;
    end else begin
      if (push) begin
        if (wait_tail_q == ENTRY_WIDTH'(QUEUE_ENTRIES - 1))
          wait_tail_q <= '0;
        else
          wait_tail_q <= wait_tail_q + 1'b1;
      end

      if (wait_take) begin
        if (wait_head_q == ENTRY_WIDTH'(QUEUE_ENTRIES - 1))
          wait_head_q <= '0;
        else
          wait_head_q <= wait_head_q + 1'b1;
      end

      if (push && !wait_take)
        wait_count_q <= wait_count_q + 1'b1;
      else if (wait_take && !push)
        wait_count_q <= wait_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      wait_q[wait_tail_q] <= entry_q;
  end

  assign wait_valid = wait_count_q != '0;

  always_comb begin
    wait_entry = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++)
      if (wait_head_q == ENTRY_WIDTH'(e))
        wait_entry = wait_q[e];
  end

  // --------------------------------------------------------------------------
  // Queue macros, side by side
  // --------------------------------------------------------------------------

  logic                       macro_enable;
  logic [QUEUE_ADDRESS-1:0]   macro_address;

  assign macro_enable  = write_q || read_enable;
  assign macro_address = write_q ? write_address_q : read_address;

  for (genvar m = 0; m < 2; m++) begin : macro
    logic [MACRO_WIDTH-1:0] write_data;

    for (genvar k = 0; k < MACRO_SAMPLES; k++) begin : sample
      localparam int INDEX = MACRO_SAMPLES * m + k;
      assign write_data[CONTAINER_WIDTH*k +: CONTAINER_WIDTH] =
        {{(CONTAINER_WIDTH-NORM_WIDTH){row_buffer_q[INDEX][NORM_WIDTH-1]}}, row_buffer_q[INDEX]};
    end

    psa_sram_64x256 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (macro_enable),
      .write     (write_q),
      .addr      (macro_address),
      .wdata     (write_data),
      .rdata     (read_data[MACRO_WIDTH*m +: MACRO_WIDTH])
    );
  end

endmodule
