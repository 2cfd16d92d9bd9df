// ============================================================================
// psa_frontend_input.sv : event framing, queue write and occupancy
// ============================================================================

module psa_frontend_input
  import psa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        port_reset,

  // Event stream
  input  logic                        event_valid,
  output logic                        event_ready,
  input  logic [127:0]                event_data,
  input  logic                        event_last,

  // Queue write port
  output logic                        write_valid,
  output logic [QUEUE_ADDR_WIDTH-1:0] write_addr,
  output logic [127:0]                write_data,

  // Occupancy
  output logic                        event_committed,
  input  logic                        event_released,
  output logic [11:0]                 level,

  // Counter events
  output logic                        complete_event,
  output logic                        drop_event
);

  localparam int                    BEAT_WIDTH  = $clog2(EVENT_BEATS);
  localparam logic [BEAT_WIDTH-1:0] FINAL_BEAT  = BEAT_WIDTH'(EVENT_BEATS - 1);
  localparam logic [11:0]           EVENT_WORDS = 12'(EVENT_BEATS);
  localparam logic [11:0]           ROOM_LIMIT  = 12'(QUEUE_WORDS - EVENT_BEATS);

  logic                        accept;
  logic                        final_beat;
  logic                        complete;
  logic                        malformed;

  logic [BEAT_WIDTH-1:0]       beat_q;
  logic                        discarding_q;
  logic                        in_event_q;
  logic [QUEUE_ADDR_WIDTH-1:0] base_q;
  logic [11:0]                 used_q;
  logic                        room_kept;
  logic                        room_added;
  logic                        room_freed;
  logic                        room;
  logic                        ready_q;
  logic                        complete_q;
  logic                        malformed_q;

  logic                        write_valid_q;
  logic [QUEUE_ADDR_WIDTH-1:0] write_addr_q;
  logic [127:0]                write_data_q;
  logic                        write_commit_q;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  assign event_ready = ready_q;
  assign accept      = event_valid && event_ready;
  assign final_beat  = beat_q == FINAL_BEAT;
  assign complete    = accept && !discarding_q && event_last && final_beat;
  assign malformed   = accept && !discarding_q && (event_last != final_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q       <= '0;
      discarding_q <= 1'b0;
      in_event_q   <= 1'b0;
      base_q       <= '0;
    end else if (accept) begin
      in_event_q <= !event_last;
      if (discarding_q) begin
        if (event_last)
          discarding_q <= 1'b0;
      end else if (complete) begin
        beat_q <= '0;
        base_q <= base_q + QUEUE_ADDR_WIDTH'(EVENT_BEATS);
      end else if (malformed) begin
        beat_q       <= '0;
        discarding_q <= !event_last;
      end else begin
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  // Counted a cycle late, to keep event_last off the counters' carry chains
  always_ff @(posedge clk) begin
    if (reset) begin
      complete_q  <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      complete_q  <= complete;
      malformed_q <= malformed;
    end
  end

  assign complete_event = complete_q;
  assign drop_event     = malformed_q;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Only complete events hold words here, so a dropped event frees its
  // words at once without any correction.
  always_ff @(posedge clk) begin
    if (reset)
      used_q <= '0;
    else if (complete && !event_released)
      used_q <= used_q + EVENT_WORDS;
    else if (event_released && !complete)
      used_q <= used_q - EVENT_WORDS;
  end

  // An event starts only when it fits whole, and once started it is always
  // taken. The room for each outcome of this cycle is decided from used_q
  // alone, so the ports only pick one of three flags.
  assign room_kept  = used_q <= ROOM_LIMIT;
  assign room_added = used_q <= ROOM_LIMIT - EVENT_WORDS;
  assign room_freed = used_q <= ROOM_LIMIT + EVENT_WORDS;

  always_comb begin
    room = room_kept;
    if (complete && !event_released)
      room = room_added;
    else if (event_released && !complete)
      room = room_freed;
  end

  // Cleared from the port reset too, so it is low whenever the internal
  // reset is and drives the port with no gate after it.
  always_ff @(posedge clk) begin
    if (reset || port_reset)
      ready_q <= 1'b0;
    else if (accept)
      ready_q <= !event_last || room;
    else
      ready_q <= in_event_q || room;
  end

  assign level = used_q + 12'(beat_q);

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q  <= 1'b0;
      write_commit_q <= 1'b0;
    end else begin
      write_valid_q  <= accept && !discarding_q;
      write_commit_q <= complete;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= base_q + QUEUE_ADDR_WIDTH'(beat_q);
    write_data_q <= event_data;
  end

  assign write_valid     = write_valid_q;
  assign write_addr      = write_addr_q;
  assign write_data      = write_data_q;
  assign event_committed = write_commit_q;

endmodule
