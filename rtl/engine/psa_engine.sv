// ============================================================================
// psa_engine.sv : engine partition, coarse and fine grid search
// ============================================================================

module psa_engine
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ENGINE_CHAINS-1:0]   scan_in,
  output logic [ENGINE_CHAINS-1:0]   scan_out,

  // Fill channel, north edge
  input  logic                       fill_valid,
  input  logic [FILL_WIDTH-1:0]      fill_data,
  input  logic                       fill_last,

  // Search bus and credit
  input  logic                       search_valid,
  input  logic [127:0]               search_data,
  output logic                       search_credit,

  // Basis requests
  output logic                       basis_req_valid,
  output logic [31:0]                basis_req_data,

  // Results
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [127:0]               result_data,

  // Configuration bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

  localparam int ENTRY_WIDTH   = $clog2(QUEUE_ENTRIES);
  localparam int QUEUE_ADDRESS = $clog2(QUEUE_ENTRIES * ROWS_PER_SEARCH);
  localparam int POINT_WIDTH   = $clog2(COARSE_MAX_POINTS);
  localparam int BANK_ADDRESS  = $clog2(BANK_ROWS);
  localparam int CHUNKS        = SEARCH_SAMPLES / LANES;
  localparam int CHUNK_WIDTH   = $clog2(CHUNKS);
  localparam int WORD_WIDTH    = FILL_WIDTH / 4;
  localparam int ROW_WIDTH     = BANK_MACROS * WORD_WIDTH;

  logic reset;
  logic port_reset;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  psa_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_in_n (1'b1),
    .release_n    (),
    .port_reset   (port_reset),
    .reset        (reset)
  );

  // --------------------------------------------------------------------------
  // Trace queue
  // --------------------------------------------------------------------------

  logic                                         wait_valid;
  logic [ENTRY_WIDTH-1:0]                       wait_entry;
  logic                                         wait_take;
  logic                                         free_valid;
  logic [ENTRY_WIDTH-1:0]                       free_entry;
  logic [ENTRY_WIDTH-1:0]                       held_count;
  logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0]   headers;
  logic                                         trace_read;
  logic [QUEUE_ADDRESS-1:0]                     trace_address;
  logic                                         row_write;
  logic [TRACE_ROW_SAMPLES*CONTAINER_WIDTH-1:0] trace_data;

  psa_engine_trace_queue u_trace_queue (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .search_valid (search_valid),
    .search_data  (search_data),
    .wait_valid   (wait_valid),
    .wait_entry   (wait_entry),
    .wait_take    (wait_take),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .held_count   (held_count),
    .headers      (headers),
    .read_enable  (trace_read),
    .read_address (trace_address),
    .row_write    (row_write),
    .read_data    (trace_data)
  );

  // --------------------------------------------------------------------------
  // Fill path and basis banks
  // --------------------------------------------------------------------------

  logic                                         issue_valid;
  logic                                         issue_bank;
  logic                                         issue_phase;
  logic [1:0]                                   issue_sequence;
  logic [1:0]                                   fill_end;
  logic                                         fill_error;
  logic [POINT_WIDTH-1:0]                       fill_last_point;
  logic                                         drop_event;
  logic [1:0]                                   bank_active;
  logic [1:0][1:0]                              bank_write;
  logic [1:0][BANK_ADDRESS-1:0]                 bank_address;
  logic [FILL_WIDTH-1:0]                        bank_data;
  logic [1:0]                                   basis_read;
  logic [BANK_ADDRESS-1:0]                      basis_address;
  logic [ROW_WIDTH-1:0]                         basis_data [2];

  psa_engine_fill u_fill (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .issue_phase     (issue_phase),
    .issue_sequence  (issue_sequence),
    .fill_end        (fill_end),
    .fill_error      (fill_error),
    .fill_last_point (fill_last_point),
    .drop_event      (drop_event),
    .bank_active     (bank_active),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data)
  );

  for (genvar b = 0; b < 2; b++) begin : bank
    psa_engine_bank u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .fill_active  (bank_active[b]),
      .fill_write   (bank_write[b]),
      .fill_address (bank_address[b]),
      .fill_data    (bank_data),
      .read_enable  (basis_read[b]),
      .read_address (basis_address),
      .read_data    (basis_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  logic                      start;
  logic                      start_slot;
  logic                      start_phase;
  logic [ENTRY_WIDTH-1:0]    start_entry;
  logic [POINT_WIDTH-1:0]    start_last_point;
  logic                      reader_busy;
  logic                      issue_chunk_valid;
  logic                      issue_slot;
  logic                      issue_chunk_phase;
  logic [CHUNK_WIDTH-1:0]    issue_chunk;
  logic                      issue_first;
  logic                      issue_last;
  logic                      issue_phase_last;
  logic                      issue_trace_load;
  logic                      issue_basis_load;

  psa_engine_reader u_reader (
    .clk              (clk),
    .reset            (reset),
    .start            (start),
    .start_slot       (start_slot),
    .start_phase      (start_phase),
    .start_entry      (start_entry),
    .start_last_point (start_last_point),
    .busy             (reader_busy),
    .stall            (row_write),
    .trace_read       (trace_read),
    .trace_address    (trace_address),
    .basis_read       (basis_read),
    .basis_address    (basis_address),
    .issue_valid      (issue_chunk_valid),
    .issue_slot       (issue_slot),
    .issue_phase      (issue_chunk_phase),
    .issue_chunk      (issue_chunk),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_phase_last (issue_phase_last),
    .issue_trace_load (issue_trace_load),
    .issue_basis_load (issue_basis_load)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic [SEARCH_SAMPLES*WEIGHT_WIDTH-1:0] weights;
  logic                                   last_coarse_sum;
  logic                                   last_fine_sum;
  logic                                   point_done;
  logic                                   point_slot;
  logic                                   point_valid;
  logic [SCORE_WIDTH-1:0]                 point_score;
  logic [3*COORD_WIDTH-1:0]               point_coords;

  psa_engine_datapath u_datapath (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .issue_valid      (issue_chunk_valid),
    .issue_slot       (issue_slot),
    .issue_phase      (issue_chunk_phase),
    .issue_chunk      (issue_chunk),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_phase_last (issue_phase_last),
    .issue_trace_load (issue_trace_load),
    .issue_basis_load (issue_basis_load),
    .trace_data       (trace_data),
    .bank0_data       (basis_data[0]),
    .bank1_data       (basis_data[1]),
    .weights          (weights),
    .last_coarse_sum  (last_coarse_sum),
    .last_fine_sum    (last_fine_sum),
    .point_done       (point_done),
    .point_slot       (point_slot),
    .point_valid      (point_valid),
    .point_score      (point_score),
    .point_coords     (point_coords)
  );

  // --------------------------------------------------------------------------
  // Slot minimum registers
  // --------------------------------------------------------------------------

  logic [1:0]                        minimum_active;
  logic [1:0]                        minimum_start;
  logic [1:0]                        start_type;
  logic [5:0]                        start_segment;
  logic [1:0]                        found;
  logic [1:0][SCORE_WIDTH-1:0]       minimum_score;
  logic [1:0][3*COORD_WIDTH-1:0]     minimum_coords;
  logic [1:0][1:0]                   minimum_type;
  logic [1:0][5:0]                   minimum_segment;

  for (genvar s = 0; s < 2; s++) begin : slot
    psa_engine_minimum #(
      .SLOT (1'(s))
    ) u_minimum (
      .clk           (clk),
      .reset         (reset),
      .test_mode     (test_mode),
      .active        (minimum_active[s]),
      .start         (minimum_start[s]),
      .start_type    (start_type),
      .start_segment (start_segment),
      .point_done    (point_done),
      .point_slot    (point_slot),
      .point_valid   (point_valid),
      .point_score   (point_score),
      .point_coords  (point_coords),
      .found         (found[s]),
      .score         (minimum_score[s]),
      .coords        (minimum_coords[s]),
      .crystal_type  (minimum_type[s]),
      .segment       (minimum_segment[s])
    );
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       done_event;
  logic       fill_error_event;
  logic [1:0] slot_busy;

  psa_engine_control u_control (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .wait_valid       (wait_valid),
    .wait_entry       (wait_entry),
    .wait_take        (wait_take),
    .headers          (headers),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .fill_end         (fill_end),
    .fill_error       (fill_error),
    .fill_last_point  (fill_last_point),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_phase      (issue_phase),
    .issue_sequence   (issue_sequence),
    .reader_busy      (reader_busy),
    .start            (start),
    .start_slot       (start_slot),
    .start_phase      (start_phase),
    .start_entry      (start_entry),
    .start_last_point (start_last_point),
    .last_coarse_sum  (last_coarse_sum),
    .last_fine_sum    (last_fine_sum),
    .point_slot       (point_slot),
    .minimum_active   (minimum_active),
    .minimum_start    (minimum_start),
    .start_type       (start_type),
    .start_segment    (start_segment),
    .found            (found),
    .minimum_score    (minimum_score),
    .minimum_coords   (minimum_coords),
    .minimum_type     (minimum_type),
    .minimum_segment  (minimum_segment),
    .basis_req_valid  (basis_req_valid),
    .basis_req_data   (basis_req_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .search_credit    (search_credit),
    .done_event       (done_event),
    .fill_error_event (fill_error_event),
    .slot_busy        (slot_busy)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  psa_engine_registers u_registers (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .weights          (weights),
    .done_event       (done_event),
    .fill_error_event (fill_error_event),
    .drop_event       (drop_event),
    .held_count       (held_count),
    .slot_busy        (slot_busy)
  );

endmodule
