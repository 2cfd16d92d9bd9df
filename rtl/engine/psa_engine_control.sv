// ============================================================================
// psa_engine_control.sv : slots, phases, requests and results
// ============================================================================

module psa_engine_control
  import psa_pkg::*;
#(
  parameter int ENTRY_WIDTH = $clog2(QUEUE_ENTRIES),
  parameter int POINT_WIDTH = $clog2(COARSE_MAX_POINTS)
)
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         port_reset,

  // Trace queue
  input  logic                                         wait_valid,
  input  logic [ENTRY_WIDTH-1:0]                       wait_entry,
  output logic                                         wait_take,
  input  logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0]   headers,
  output logic                                         free_valid,
  output logic [ENTRY_WIDTH-1:0]                       free_entry,

  // Fills
  input  logic [1:0]                                   fill_end,
  input  logic                                         fill_error,
  input  logic [POINT_WIDTH-1:0]                       fill_last_point,
  output logic                                         issue_valid,
  output logic                                         issue_bank,
  output logic                                         issue_phase,
  output logic [1:0]                                   issue_sequence,

  // Read sequencer
  input  logic                                         reader_busy,
  output logic                                         start,
  output logic                                         start_slot,
  output logic                                         start_phase,
  output logic [ENTRY_WIDTH-1:0]                       start_entry,
  output logic [POINT_WIDTH-1:0]                       start_last_point,

  // End of a phase, two cycles ahead of its last compare
  input  logic                                         last_coarse_sum,
  input  logic                                         last_fine_sum,
  input  logic                                         point_slot,

  // Minimum registers
  output logic [1:0]                                   minimum_active,
  output logic [1:0]                                   minimum_start,
  output logic [1:0]                                   start_type,
  output logic [5:0]                                   start_segment,
  input  logic [1:0]                                   found,
  input  logic [1:0][SCORE_WIDTH-1:0]                  minimum_score,
  input  logic [1:0][3*COORD_WIDTH-1:0]                minimum_coords,
  input  logic [1:0][1:0]                              minimum_type,
  input  logic [1:0][5:0]                              minimum_segment,

  // Ports
  output logic                                         basis_req_valid,
  output logic [31:0]                                  basis_req_data,
  output logic                                         result_valid,
  input  logic                                         result_ready,
  output logic [127:0]                                 result_data,
  output logic                                         search_credit,

  // Events and status
  output logic                                         done_event,
  output logic                                         fill_error_event,
  output logic [1:0]                                   slot_busy
);

  typedef enum logic [3:0] {
    SLOT_IDLE,
    SLOT_COARSE_REQUEST,
    SLOT_COARSE_FILL,
    SLOT_COARSE_READY,
    SLOT_COARSE_RUN,
    SLOT_COARSE_END,
    SLOT_FINE_FILL,
    SLOT_FINE_READY,
    SLOT_FINE_RUN,
    SLOT_DONE,
    SLOT_RESULT
  } slot_state_t;

  localparam int QUIET_WIDTH = $clog2(FILL_QUIET_CYCLES) + 1;
  localparam int HEADER_BASE = HDR_FLAGS_LSB;

  slot_state_t               state_q      [2];
  logic [ENTRY_WIDTH-1:0]    entry_q      [2];
  logic [POINT_WIDTH-1:0]    last_point_q [2];
  logic                      error_q      [2];
  logic [1:0]                sequence_q   [2];
  logic [QUIET_WIDTH-1:0]    quiet_q;
  logic                      last_start_q;

  logic [1:0]                take;
  logic [1:0]                fine_request;
  logic [1:0]                coarse_request;
  logic [1:0]                coarse_waiting;
  logic [1:0]                ready;
  logic [1:0]                coarse_end;
  logic [1:0]                fine_end;
  logic [1:0]                coarse_sum_q;
  logic [1:0]                fine_sum_q;
  logic                      quiet_done;
  logic [7:0]                start_target;
  logic [7:0]                request_target;

  // --------------------------------------------------------------------------
  // Header lookup
  // --------------------------------------------------------------------------

  // Ten entries leave six codes unused, which read as an empty header.
  function automatic logic [HEADER_WIDTH-1:0] header_of(
    logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0] entries,
    logic [ENTRY_WIDTH-1:0]                     entry
  );
    logic [HEADER_WIDTH-1:0] header;
    header = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++)
      if (entry == ENTRY_WIDTH'(e))
        header = entries[e];
    return header;
  endfunction

  // Crystal type and segment, the header fields that a request carries
  function automatic logic [7:0] target_of(
    logic [QUEUE_ENTRIES-1:0][HEADER_WIDTH-1:0] entries,
    logic [ENTRY_WIDTH-1:0]                     entry
  );
    logic [7:0] target;
    target = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++)
      if (entry == ENTRY_WIDTH'(e))
        target = {entries[e][HDR_TYPE_LSB-HEADER_BASE +: 2], entries[e][HDR_SEGMENT_LSB-HEADER_BASE +: 6]};
    return target;
  endfunction

  // --------------------------------------------------------------------------
  // Quiet period after reset
  // --------------------------------------------------------------------------

  logic quiet_done_q;

  always_ff @(posedge clk) begin
    if (reset)
      quiet_q <= '0;
    else if (!quiet_done_q)
      quiet_q <= quiet_q + 1'b1;
  end

  // The end of the count is decoded a cycle ahead into a flag of its own,
  // which rises together with the counter's top bit.
  always_ff @(posedge clk) begin
    if (reset)
      quiet_done_q <= 1'b0;
    else if (quiet_q == QUIET_WIDTH'(FILL_QUIET_CYCLES - 1))
      quiet_done_q <= 1'b1;
  end

  assign quiet_done = quiet_done_q;

  // --------------------------------------------------------------------------
  // Phase end, aligned with the compare of the last point
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_sum_q <= '0;
      fine_sum_q   <= '0;
    end else begin
      coarse_sum_q <= {coarse_sum_q[0], last_coarse_sum};
      fine_sum_q   <= {fine_sum_q[0], last_fine_sum};
    end
  end

  // --------------------------------------------------------------------------
  // Slot decisions
  // --------------------------------------------------------------------------

  assign take[0]   = wait_valid && state_q[0] == SLOT_IDLE;
  assign take[1]   = wait_valid && state_q[1] == SLOT_IDLE && !take[0];
  assign wait_take = |take;

  for (genvar s = 0; s < 2; s++) begin : decide
    assign fine_request[s] = state_q[s] == SLOT_COARSE_END && found[s];
    assign ready[s]        = state_q[s] == SLOT_COARSE_READY || state_q[s] == SLOT_FINE_READY;
    assign coarse_end[s]   = coarse_sum_q[1] && point_slot == 1'(s);
    assign fine_end[s]     = fine_sum_q[1] && point_slot == 1'(s);
  end

  // A fine request goes ahead of any coarse one, which keeps the engine's
  // share of the fine-request latency at a fixed four cycles.
  assign coarse_waiting[0] = state_q[0] == SLOT_COARSE_REQUEST;
  assign coarse_waiting[1] = state_q[1] == SLOT_COARSE_REQUEST && !coarse_waiting[0];
  assign coarse_request    = quiet_done && !(|fine_request) ? coarse_waiting : 2'b00;

  // The bank is chosen without the quiet flag, which only gates the issue,
  // to keep the quiet counter off the header lookup of the request.
  assign issue_valid    = |fine_request || |coarse_request;
  assign issue_phase    = |fine_request;
  assign issue_bank     = issue_phase ? fine_request[1] : coarse_waiting[1];
  assign issue_sequence = sequence_q[issue_bank];

  // --------------------------------------------------------------------------
  // Phase start, alternating when both slots are ready
  // --------------------------------------------------------------------------

  assign start            = !reader_busy && |ready;
  assign start_slot       = (ready[0] && ready[1]) ? !last_start_q : ready[1];
  assign start_phase      = state_q[start_slot] == SLOT_FINE_READY;
  assign start_entry      = entry_q[start_slot];
  assign start_last_point = last_point_q[start_slot];
  assign start_target     = target_of(headers, start_entry);
  assign start_type       = start_target[7:6];
  assign start_segment    = start_target[5:0];

  for (genvar s = 0; s < 2; s++) begin : minimum
    assign minimum_start[s]  = start && start_slot == 1'(s);
    assign minimum_active[s] = minimum_start[s]
                            || state_q[s] == SLOT_COARSE_RUN
                            || state_q[s] == SLOT_FINE_RUN;
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_start_q <= 1'b1;
    else if (start)
      last_start_q <= start_slot;
  end

  // --------------------------------------------------------------------------
  // Result selection
  // --------------------------------------------------------------------------

  logic                      result_valid_q;
  logic [127:RES_STATUS_LSB] result_upper_q;
  logic [3:0]                result_flags_q;
  logic                      result_slot_q;
  logic                      result_load;
  logic                      result_slot;
  logic                      result_taken;
  logic [HEADER_WIDTH-1:0]   result_header;
  logic [3:0]                result_status;
  logic                      result_ok;

  assign result_load   = !result_valid_q && (state_q[0] == SLOT_DONE || state_q[1] == SLOT_DONE);
  assign result_slot   = state_q[0] != SLOT_DONE;
  assign result_taken  = result_valid && result_ready;
  assign result_header = header_of(headers, entry_q[result_slot]);

  always_comb begin
    if (error_q[result_slot])
      result_status = STATUS_FILL_ERROR;
    else if (found[result_slot])
      result_status = STATUS_OK;
    else
      result_status = STATUS_NO_POINT;
  end

  assign result_ok = result_status == STATUS_OK;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        state_q[s]      <= SLOT_IDLE;
        entry_q[s]      <= '0;
        last_point_q[s] <= '0;
        error_q[s]      <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (state_q[s])
          SLOT_IDLE: begin
            if (take[s]) begin
              state_q[s] <= SLOT_COARSE_REQUEST;
              entry_q[s] <= wait_entry;
              error_q[s] <= 1'b0;
            end
          end

          SLOT_COARSE_REQUEST: begin
            if (coarse_request[s])
              state_q[s] <= SLOT_COARSE_FILL;
          end

          SLOT_COARSE_FILL: begin
            if (fill_end[s]) begin
              state_q[s]      <= fill_error ? SLOT_DONE : SLOT_COARSE_READY;
              error_q[s]      <= fill_error;
              last_point_q[s] <= fill_last_point;
            end
          end

          SLOT_COARSE_READY: begin
            if (minimum_start[s])
              state_q[s] <= SLOT_COARSE_RUN;
          end

          SLOT_COARSE_RUN: begin
            if (coarse_end[s])
              state_q[s] <= SLOT_COARSE_END;
          end

          SLOT_COARSE_END: begin
            state_q[s] <= found[s] ? SLOT_FINE_FILL : SLOT_DONE;
          end

          SLOT_FINE_FILL: begin
            if (fill_end[s]) begin
              state_q[s]      <= fill_error ? SLOT_DONE : SLOT_FINE_READY;
              error_q[s]      <= fill_error;
              last_point_q[s] <= POINT_WIDTH'(FINE_POINTS - 1);
            end
          end

          SLOT_FINE_READY: begin
            if (minimum_start[s])
              state_q[s] <= SLOT_FINE_RUN;
          end

          SLOT_FINE_RUN: begin
            if (fine_end[s])
              state_q[s] <= SLOT_DONE;
          end

          SLOT_DONE: begin
            if (result_load && result_slot == 1'(s))
              state_q[s] <= SLOT_RESULT;
          end

          SLOT_RESULT: begin
            if (result_taken && result_slot_q == 1'(s))
              state_q[s] <= SLOT_IDLE;
          end

          default: begin
            state_q[s] <= SLOT_IDLE;
          end
        endcase
      end
    end
  end

  assign fill_error_event = |fill_end && fill_error;

  for (genvar s = 0; s < 2; s++) begin : busy
    assign slot_busy[s] = state_q[s] != SLOT_IDLE;
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic                       request_valid_q;
  logic [REQ_ENGINE_LSB-1:0]  request_data_q;
  logic [REQ_ENGINE_LSB-1:0]  request_data;

  assign request_target = target_of(headers, entry_q[issue_bank]);

  always_comb begin
    request_data                                 = '0;
    request_data[REQ_BANK]                       = issue_bank;
    request_data[REQ_SEQ_LSB +: 2]               = issue_sequence;
    request_data[REQ_PHASE]                      = issue_phase;
    if (issue_phase == PHASE_FINE) begin
      request_data[REQ_TYPE_LSB +: 2]            = minimum_type[issue_bank];
      request_data[REQ_SEGMENT_LSB +: 6]         = minimum_segment[issue_bank];
      request_data[REQ_Z_LSB +: 3*COORD_WIDTH]   = minimum_coords[issue_bank];
    end else begin
      request_data[REQ_TYPE_LSB +: 2]            = request_target[7:6];
      request_data[REQ_SEGMENT_LSB +: 6]         = request_target[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      request_valid_q <= 1'b0;
    else
      request_valid_q <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_data_q  <= '0;
      for (int b = 0; b < 2; b++)
        sequence_q[b] <= '0;
    end else begin
      if (issue_valid) begin
        request_data_q         <= request_data;
        sequence_q[issue_bank] <= sequence_q[issue_bank] + 1'b1;
      end
    end
  end

  assign basis_req_valid = request_valid_q;
  assign basis_req_data  = {2'b00, request_data_q};

  // --------------------------------------------------------------------------
  // Result register and credit
  // --------------------------------------------------------------------------

  logic [127:RES_STATUS_LSB] result_upper;

  always_comb begin
    result_upper                                  = '0;
    result_upper[RES_TAG_LSB +: 16]               = result_header[HDR_TAG_LSB-HEADER_BASE +: 16];
    result_upper[RES_CRYSTAL_LSB +: 7]            = result_header[HDR_CRYSTAL_LSB-HEADER_BASE +: 7];
    result_upper[RES_TYPE_LSB +: 2]               = result_header[HDR_TYPE_LSB-HEADER_BASE +: 2];
    result_upper[RES_SEGMENT_LSB +: 6]            = result_header[HDR_SEGMENT_LSB-HEADER_BASE +: 6];
    result_upper[RES_ENERGY_LSB +: ENERGY_WIDTH]  = result_header[HDR_ENERGY_LSB-HEADER_BASE +: ENERGY_WIDTH];
    result_upper[RES_STATUS_LSB +: 4]             = result_status;
    if (result_ok) begin
      result_upper[RES_Z_LSB +: 3*COORD_WIDTH]    = minimum_coords[result_slot];
      result_upper[RES_SCORE_LSB +: SCORE_WIDTH]  = minimum_score[result_slot];
    end else begin
      result_upper[RES_SCORE_LSB +: SCORE_WIDTH]  = '1;
    end
  end

  logic credit_q;

  // Handshake registers clear from the port reset as well, so they are low
  // whenever the internal reset is and drive their ports with no gate after.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      result_valid_q <= 1'b0;
      credit_q       <= 1'b0;
    end else begin
      credit_q <= result_taken;
      if (result_taken)
        result_valid_q <= 1'b0;
      if (result_load)
        result_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_upper_q <= '0;
      result_flags_q <= '0;
      result_slot_q  <= 1'b0;
    end else begin
      if (result_load) begin
        result_upper_q <= result_upper;
        result_flags_q <= result_header[HDR_FLAGS_LSB-HEADER_BASE +: 4];
        result_slot_q  <= result_slot;
      end
    end
  end

  assign result_valid  = result_valid_q;
  assign result_data   = {result_upper_q, 2'b00, result_flags_q, RES_FLAGS_LSB'(0)};
  assign search_credit = credit_q;
  assign free_valid    = result_taken;
  assign free_entry    = entry_q[result_slot_q];
  assign done_event    = result_taken;

endmodule
