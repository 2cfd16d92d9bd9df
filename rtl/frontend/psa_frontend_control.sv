// ============================================================================
// psa_frontend_control.sv : event and search sequencing for preparation
// ============================================================================

module psa_frontend_control
  import psa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Settings
  input  logic [ENERGY_WIDTH-1:0]     threshold,
  input  logic [7:0]                  t0_fraction,

  // Queue
  input  logic                        event_committed,
  output logic                        event_released,
  output logic                        read_request,
  output logic [QUEUE_ADDR_WIDTH-1:0] read_addr,
  output logic [2:0]                  read_tag,
  input  logic                        read_grant,
  input  logic                        return_valid,
  input  logic [2:0]                  return_tag,
  input  logic [127:0]                return_data,

  // Trace buffer
  output logic                        buffer_clear,
  output logic                        buffer_write,
  output logic [1:0]                  buffer_word,
  output logic [4:0]                  scan_index,
  input  logic [RAW_WIDTH-1:0]        scan_sample,

  // Beat launch
  output logic                        launch,
  output logic [2:0]                  launch_word,
  output logic [2:0]                  launch_offset,
  output logic [3:0]                  launch_fraction,
  output logic [RECIP_WIDTH-1:0]      launch_reciprocal,
  output logic                        launch_end,
  output logic                        launch_release,
  input  logic                        lanes_busy,

  // Output queue
  output logic                        header_push,
  output logic [127:0]                header_data,
  input  logic                        beat_taken,
  input  logic                        output_released
);

  typedef enum logic [3:0] {
    IDLE,
    EVENT_READ,
    LEVEL,
    CORE_READ,
    SCAN,
    T0_DIVIDE,
    CORE_DIVIDE,
    NEXT_HIT,
    ENERGY_READ,
    SEGMENT_DIVIDE,
    HEADER,
    TRACE_READ,
    EMIT,
    FINISH
  } state_t;

  localparam logic [5:0]  CORE_SOURCE   = 6'(CORE_TRACE);
  localparam logic [2:0]  LAST_TRACE    = 3'(SEARCH_TRACES - 1);
  localparam logic [8:0]  NO_T0_TIME    = 9'd128;
  localparam logic [16:0] RECIP_START   = 17'd2;
  localparam int          CREDIT_WIDTH  = $clog2(SEARCH_FIFO_DEPTH + 1);

  state_t                      state_q;
  logic [3:0]                  waiting_q;
  logic [QUEUE_ADDR_WIDTH-1:0] base_q;

  logic [QUEUE_ADDR_WIDTH-1:0] fetch_addr_q;
  logic [2:0]                  fetch_count_q;
  logic [2:0]                  fetch_issued_q;
  logic [2:0]                  outstanding_q;
  logic                        reading;
  logic                        fetch_done;

  logic [15:0]                 tag_q;
  logic [6:0]                  crystal_q;
  logic [1:0]                  crystal_type_q;
  logic [SEGMENTS-1:0]         mask_q;
  logic [SEGMENTS-1:0]         pending_q;
  logic                        had_hit_q;
  logic [ENERGY_WIDTH-1:0]     core_energy_q;
  logic [FRONTEND_LANES-1:0]   lane_hit;

  logic [7:0]                  fraction_bits_q;
  logic [2:0]                  level_step_q;
  logic [23:0]                 product_q;
  logic [ENERGY_WIDTH-1:0]     level;
  logic                        reached;
  logic [4:0]                  scan_q;
  logic                        sample_valid_q;
  logic [4:0]                  sample_index_q;
  logic [RAW_WIDTH-1:0]        sample_q;
  logic                        compare_valid_q;
  logic [4:0]                  compare_index_q;
  logic [RAW_WIDTH-1:0]        compare_sample_q;
  logic                        reached_q;
  logic [RAW_WIDTH-1:0]        previous_q;
  logic signed [16:0]          numerator;
  logic signed [15:0]          denominator;
  logic [16:0]                 numerator_q;
  logic [15:0]                 denominator_q;
  logic [8:0]                  t0_q;
  logic                        no_t0_q;

  logic                        dividing;
  logic                        divider_started_q;
  logic                        divider_start;
  logic                        divider_done;
  logic [4:0]                  divider_steps;
  logic [16:0]                 divider_dividend;
  logic [15:0]                 divider_divisor;
  logic                        divider_busy;
  logic [RECIP_WIDTH-1:0]      quotient;
  logic [RECIP_WIDTH-1:0]      core_reciprocal_q;
  logic [RECIP_WIDTH-1:0]      segment_reciprocal_q;

  logic [5:0]                  first_hit;
  logic [5:0]                  segment_q;
  logic [ENERGY_WIDTH-1:0]     segment_energy_q;
  logic [2:0]                  trace_q;
  logic                        trace_present_q;
  logic [1:0]                  beat_q;
  logic [2:0]                  word_q;
  logic [2:0]                  next_trace;
  logic                        next_present;
  logic [5:0]                  next_source;
  logic                        next_present_q;
  logic [5:0]                  next_source_q;
  logic [QUEUE_ADDR_WIDTH-1:0] next_trace_addr_q;

  logic [CREDIT_WIDTH-1:0]     credit_q;
  logic                        release_pending_q;
  logic                        direct_release;

  // --------------------------------------------------------------------------
  // Queue reads
  // --------------------------------------------------------------------------

  // Every read state issues its words in order and leaves only when all
  // of them have returned, so a return always belongs to the current state.
  assign reading      = state_q == EVENT_READ || state_q == CORE_READ
                     || state_q == ENERGY_READ || state_q == TRACE_READ;
  assign read_request = reading && fetch_issued_q != fetch_count_q;
  assign read_addr    = fetch_addr_q;
  assign read_tag     = fetch_issued_q;
  assign fetch_done   = fetch_issued_q == fetch_count_q && outstanding_q == '0;

  always_ff @(posedge clk) begin
    if (reset)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + 3'(read_grant) - 3'(return_valid);
  end

  assign buffer_clear = state_q == TRACE_READ && !trace_present_q;
  assign buffer_write = return_valid && (state_q == CORE_READ || state_q == TRACE_READ);
  assign buffer_word  = return_tag[1:0];

  // --------------------------------------------------------------------------
  // Hit test
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < FRONTEND_LANES; k++) begin : energy_lane
    assign lane_hit[k] = return_data[16*k +: ENERGY_WIDTH] > threshold;
  end

  always_comb begin
    first_hit = '0;
    for (int s = SEGMENTS - 1; s >= 0; s--)
      if (pending_q[s])
        first_hit = 6'(s);
  end

  // --------------------------------------------------------------------------
  // Start time
  // --------------------------------------------------------------------------

  assign level = product_q[23:8];

  // The core samples are read one a cycle into sample_q, compared in the
  // next stage and acted on in the one after, so the buffer select, the
  // compare and the load of the divider operands sit in three stages.
  assign scan_index = scan_q;

  always_ff @(posedge clk) begin
    sample_q       <= scan_sample;
    sample_index_q <= scan_q;
  end

  assign reached = $signed({{4{sample_q[RAW_WIDTH-1]}}, sample_q}) >= $signed({2'b00, level});

  always_ff @(posedge clk) begin
    compare_sample_q <= sample_q;
    compare_index_q  <= sample_index_q;
    reached_q        <= reached;
  end

  // Both differences are positive once the level is reached, because
  // previous < L <= sample.
  assign numerator   = $signed({1'b0, level}) - $signed({{3{previous_q[RAW_WIDTH-1]}}, previous_q});
  assign denominator = $signed({{2{compare_sample_q[RAW_WIDTH-1]}}, compare_sample_q})
                     - $signed({{2{previous_q[RAW_WIDTH-1]}}, previous_q});

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  assign dividing      = state_q == T0_DIVIDE || state_q == CORE_DIVIDE || state_q == SEGMENT_DIVIDE;
  assign divider_start = dividing && !divider_started_q;
  assign divider_done  = dividing && divider_started_q && !divider_busy;

  always_comb begin
    divider_steps    = 5'(RECIP_WIDTH);
    divider_dividend = RECIP_START;
    divider_divisor  = segment_energy_q;
    if (state_q == T0_DIVIDE) begin
      divider_steps    = 5'd5;
      divider_dividend = numerator_q;
      divider_divisor  = denominator_q;
    end else if (state_q == CORE_DIVIDE) begin
      divider_divisor  = core_energy_q;
    end
  end

  psa_frontend_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (divider_start),
    .steps    (divider_steps),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .busy     (divider_busy),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (reset)
      divider_started_q <= 1'b0;
    else if (divider_start)
      divider_started_q <= 1'b1;
    else if (divider_done)
      divider_started_q <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Trace sources
  // --------------------------------------------------------------------------

  // Traces go out as segment, previous sector, next sector, inner ring,
  // outer ring and core. A missing ring neighbour is sent as zeros. The
  // trace number starts at 7 so that it wraps to the segment's own trace,
  // and the source and then the address of the next trace are registered.
  // Their inputs settle at least five cycles before a read state is entered.
  always_comb begin
    logic [2:0] sector;
    sector       = 3'(segment_q % 6);
    next_trace   = trace_q + 3'd1;
    next_present = 1'b1;
    case (next_trace)
      3'd0:    next_source = segment_q;
      3'd1:    next_source = (sector == 3'd0) ? segment_q + 6'd5 : segment_q - 6'd1;
      3'd2:    next_source = (sector == 3'd5) ? segment_q - 6'd5 : segment_q + 6'd1;
      3'd3: begin
        next_source  = segment_q - 6'd6;
        next_present = segment_q >= 6'd6;
      end
      3'd4: begin
        next_source  = segment_q + 6'd6;
        next_present = segment_q < 6'(SEGMENTS - 6);
      end
      default: next_source = CORE_SOURCE;
    endcase
  end

  always_ff @(posedge clk) begin
    next_present_q    <= next_present;
    next_source_q     <= next_source;
    next_trace_addr_q <= base_q + QUEUE_ADDR_WIDTH'(TRACE_BEAT0) + {3'b000, next_source_q, 2'b00};
  end

  // --------------------------------------------------------------------------
  // Beat launch and header
  // --------------------------------------------------------------------------

  assign launch            = state_q == EMIT && credit_q != '0;
  assign launch_word       = word_q;
  assign launch_offset     = t0_q[6:4];
  assign launch_fraction   = t0_q[3:0];
  assign launch_reciprocal = (trace_q == LAST_TRACE) ? core_reciprocal_q : segment_reciprocal_q;
  assign launch_end        = trace_q == LAST_TRACE && beat_q == 2'd3;
  assign launch_release    = launch_end && pending_q == '0;

  // The header waits until the lanes are empty, so it can never overtake
  // the last beats of the search before it.
  assign header_push = state_q == HEADER && !lanes_busy && credit_q != '0;

  always_comb begin
    header_data = '0;
    header_data[HDR_TAG_LSB +: 16]              = tag_q;
    header_data[HDR_CRYSTAL_LSB +: 7]           = crystal_q;
    header_data[HDR_TYPE_LSB +: 2]              = crystal_type_q;
    header_data[HDR_SEGMENT_LSB +: 6]           = segment_q;
    header_data[HDR_ENERGY_LSB +: ENERGY_WIDTH] = segment_energy_q;
    header_data[HDR_FLAGS_LSB + FLAG_NO_T0]     = no_t0_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit_q <= CREDIT_WIDTH'(SEARCH_FIFO_DEPTH);
    else
      credit_q <= credit_q - CREDIT_WIDTH'(launch || header_push) + CREDIT_WIDTH'(beat_taken);
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // An event without a hit releases its words itself, but only after the
  // release of the event before it, so words are always freed in order.
  assign direct_release = state_q == FINISH && !had_hit_q && !release_pending_q;
  assign event_released = output_released || direct_release;

  always_ff @(posedge clk) begin
    if (reset)
      release_pending_q <= 1'b0;
    else
      release_pending_q <= (release_pending_q && !output_released) || (launch && launch_release);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= IDLE;
      waiting_q      <= '0;
      base_q         <= '0;
      fetch_count_q  <= '0;
      fetch_issued_q <= '0;
      pending_q      <= '0;
      had_hit_q      <= 1'b0;
    end else begin
      waiting_q <= waiting_q + 4'(event_committed) - 4'(state_q == IDLE && waiting_q != '0);

      if (read_grant) begin
        fetch_addr_q   <= fetch_addr_q + 1'b1;
        fetch_issued_q <= fetch_issued_q + 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (waiting_q != '0) begin
            fetch_addr_q   <= base_q;
            fetch_count_q  <= 3'(1 + ENERGY_BEATS);
            fetch_issued_q <= '0;
            had_hit_q      <= 1'b0;
            state_q        <= EVENT_READ;
          end
        end

        EVENT_READ: begin
          if (return_valid) begin
            if (return_tag == 3'd0) begin
              tag_q          <= return_data[15:0];
              crystal_q      <= return_data[22:16];
              crystal_type_q <= return_data[25:24];
              mask_q         <= return_data[32 +: SEGMENTS];
            end else begin
              for (int s = 0; s < SEGMENTS; s++)
                if (return_tag == 3'(1 + s / FRONTEND_LANES))
                  pending_q[s] <= mask_q[s] && lane_hit[s % FRONTEND_LANES];
              if (return_tag == 3'(1 + CORE_TRACE / FRONTEND_LANES))
                core_energy_q <= return_data[16*(CORE_TRACE % FRONTEND_LANES) +: ENERGY_WIDTH];
            end
          end
          if (fetch_done) begin
            fraction_bits_q <= t0_fraction;
            product_q       <= '0;
            level_step_q    <= '0;
            state_q         <= LEVEL;
          end
        end

        // L = (Ec * F) >> 8, one bit of F a cycle from the top
        LEVEL: begin
          product_q       <= {product_q[22:0], 1'b0} + (fraction_bits_q[7] ? 24'(core_energy_q) : 24'd0);
          fraction_bits_q <= {fraction_bits_q[6:0], 1'b0};
          level_step_q    <= level_step_q + 1'b1;
          if (level_step_q == 3'd7) begin
            fetch_addr_q   <= base_q + QUEUE_ADDR_WIDTH'(TRACE_BEAT0 + TRACE_WORDS * CORE_TRACE);
            fetch_count_q  <= 3'(TRACE_WORDS);
            fetch_issued_q <= '0;
            state_q        <= CORE_READ;
          end
        end

        CORE_READ: begin
          if (fetch_done) begin
            scan_q          <= '0;
            sample_valid_q  <= 1'b0;
            compare_valid_q <= 1'b0;
            state_q         <= SCAN;
          end
        end

        SCAN: begin
          scan_q          <= scan_q + 1'b1;
          sample_valid_q  <= 1'b1;
          compare_valid_q <= sample_valid_q;
          if (compare_valid_q) begin
            if (reached_q) begin
              no_t0_q <= 1'b0;
              if (compare_index_q == '0) begin
                t0_q    <= '0;
                state_q <= CORE_DIVIDE;
              end else begin
                numerator_q   <= numerator;
                denominator_q <= 16'(denominator);
                t0_q          <= {compare_index_q - 5'd1, 4'b0000};
                state_q       <= T0_DIVIDE;
              end
            end else begin
              previous_q <= compare_sample_q;
              if (compare_index_q == 5'(TRACE_LENGTH - 1)) begin
                t0_q    <= NO_T0_TIME;
                no_t0_q <= 1'b1;
                state_q <= CORE_DIVIDE;
              end
            end
          end
        end

        T0_DIVIDE: begin
          if (divider_done) begin
            t0_q    <= t0_q + 9'(quotient[4:0]);
            state_q <= CORE_DIVIDE;
          end
        end

        CORE_DIVIDE: begin
          if (divider_done) begin
            core_reciprocal_q <= quotient;
            state_q           <= NEXT_HIT;
          end
        end

        NEXT_HIT: begin
          if (pending_q == '0) begin
            state_q <= FINISH;
          end else begin
            segment_q            <= first_hit;
            trace_q              <= 3'd7;
            pending_q[first_hit] <= 1'b0;
            had_hit_q            <= 1'b1;
            fetch_addr_q         <= base_q + QUEUE_ADDR_WIDTH'(1) + QUEUE_ADDR_WIDTH'(first_hit[5:3]);
            fetch_count_q        <= 3'd1;
            fetch_issued_q       <= '0;
            state_q              <= ENERGY_READ;
          end
        end

        ENERGY_READ: begin
          if (return_valid)
            segment_energy_q <= return_data[16*segment_q[2:0] +: ENERGY_WIDTH];
          if (fetch_done)
            state_q <= SEGMENT_DIVIDE;
        end

        SEGMENT_DIVIDE: begin
          if (divider_done) begin
            segment_reciprocal_q <= quotient;
            state_q              <= HEADER;
          end
        end

        HEADER: begin
          if (header_push) begin
            trace_q         <= next_trace;
            trace_present_q <= next_present_q;
            fetch_addr_q    <= next_trace_addr_q;
            fetch_count_q   <= next_present_q ? 3'(TRACE_WORDS) : 3'd0;
            fetch_issued_q  <= '0;
            state_q         <= TRACE_READ;
          end
        end

        TRACE_READ: begin
          if (fetch_done) begin
            beat_q  <= '0;
            word_q  <= {1'b0, t0_q[8:7]};
            state_q <= EMIT;
          end
        end

        EMIT: begin
          if (launch) begin
            beat_q <= beat_q + 1'b1;
            word_q <= word_q + 1'b1;
            if (beat_q == 2'd3) begin
              if (trace_q == LAST_TRACE) begin
                state_q <= NEXT_HIT;
              end else begin
                trace_q         <= next_trace;
                trace_present_q <= next_present_q;
                fetch_addr_q    <= next_trace_addr_q;
                fetch_count_q   <= next_present_q ? 3'(TRACE_WORDS) : 3'd0;
                fetch_issued_q  <= '0;
                state_q         <= TRACE_READ;
              end
            end
          end
        end

        FINISH: begin
          if (had_hit_q || !release_pending_q) begin
            base_q  <= base_q + QUEUE_ADDR_WIDTH'(EVENT_BEATS);
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
