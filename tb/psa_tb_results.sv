// ============================================================================
// psa_tb_results.sv : result port sink and checker against the model
// ============================================================================

module psa_tb_results
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         core_settled,
  input  logic         started,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [127:0] result_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULT_LIMIT = 1024;
  localparam int TAG_LIMIT    = 1024;

  localparam logic [35:0] SCORE_ERROR = '1;

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  logic [127:0] expected [0:RESULT_LIMIT];
  bit           received [0:RESULT_LIMIT-1];
  logic [15:0]  armed_tag[0:TAG_LIMIT-1];

  int expected_count;
  int armed_count;
  int ready_percent;
  int errors;
  int accepted;
  int accepted_since_restart;
  int fill_errors_seen;
  int engine_count [0:3];
  int cycle;
  int accept_cycle [0:RESULT_LIMIT-1];
  int fill_error_type   [0:RESULT_LIMIT-1];
  int fill_error_segment[0:RESULT_LIMIT-1];

  bit           was_waiting;
  logic [127:0] waiting_data;
  bit           eager;

  initial begin
    result_ready           = 1'b0;
    expected_count         = 0;
    armed_count            = 0;
    ready_percent          = 100;
    errors                 = 0;
    accepted               = 0;
    accepted_since_restart = 0;
    fill_errors_seen       = 0;
    cycle                  = 0;
    was_waiting            = 1'b0;
    waiting_data           = '0;
    eager                  = 1'b0;
    for (int e = 0; e < 4; e++)
      engine_count[e] = 0;
    for (int i = 0; i < RESULT_LIMIT; i++)
      received[i] = 1'b0;
  end

  task automatic load(string path);
    expected[0] = '1;
    $readmemh(path, expected);
    if (&expected[0]) begin
      $display("ERROR results: cannot read %s", path);
      errors++;
      return;
    end

    expected_count = int'(expected[0]);
    if (expected_count > RESULT_LIMIT) begin
      $display("ERROR results: %s gives %0d results", path, expected_count);
      errors++;
      expected_count = 0;
    end
  endtask

  function automatic logic [127:0] expected_result(int index);
    return expected[index + 1];
  endfunction

  // Only the results of events that the link has been given are expected.
  task automatic arm_tag(logic [15:0] tag);
    if (armed_count < TAG_LIMIT) begin
      armed_tag[armed_count] = tag;
      armed_count++;
    end
  endtask

  function automatic bit tag_armed(logic [15:0] tag);
    for (int t = 0; t < armed_count; t++)
      if (armed_tag[t] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find_expected(logic [15:0] tag, logic [5:0] segment);
    logic [127:0] entry;

    for (int i = 0; i < expected_count; i++) begin
      entry = expected_result(i);
      if (entry[RES_TAG_LSB +: 16] == tag && entry[RES_SEGMENT_LSB +: 6] == segment)
        return i;
    end
    return -1;
  endfunction

  // Searches of an event: one result for each hit segment.
  function automatic int search_count(logic [15:0] tag);
    int count;

    count = 0;
    for (int i = 0; i < expected_count; i++)
      if (expected_result(i)[RES_TAG_LSB +: 16] == tag)
        count++;
    return count;
  endfunction

  // Place of a search among those of its event, which leave in increasing
  // segment number.
  function automatic int segment_rank(logic [15:0] tag, logic [5:0] segment);
    logic [127:0] entry;
    int           rank;

    rank = 0;
    for (int i = 0; i < expected_count; i++) begin
      entry = expected_result(i);
      if (entry[RES_TAG_LSB +: 16] == tag && entry[RES_SEGMENT_LSB +: 6] < segment)
        rank++;
    end
    return rank;
  endfunction

  function automatic int pending_count();
    int count;

    count = 0;
    for (int i = 0; i < expected_count; i++)
      if (!received[i] && tag_armed(expected_result(i)[RES_TAG_LSB +: 16]))
        count++;
    return count;
  endfunction

  // A file event sent again under a new tag is expected with the file's
  // results, each carrying the new tag.
  task automatic expect_copy(logic [15:0] file_tag, logic [15:0] tag);
    logic [127:0] entry;
    int           count;

    count = expected_count;
    for (int i = 0; i < count; i++) begin
      entry = expected_result(i);
      if (entry[RES_TAG_LSB +: 16] == file_tag) begin
        if (expected_count >= RESULT_LIMIT) begin
          $display("ERROR results: no room to expect tag %04h", tag);
          errors++;
          return;
        end
        entry[RES_TAG_LSB +: 16]     = tag;
        expected[expected_count + 1] = entry;
        expected_count++;
      end
    end
    arm_tag(tag);
  endtask

  // The events sent so far are not sent again.
  task automatic retire();
    armed_count = 0;
  endtask

  // After a core reset every result is expected once more, and result_ready
  // is high from the first cycle until the first result is taken.
  task automatic restart();
    eager = 1'b1;
    for (int i = 0; i < RESULT_LIMIT; i++)
      received[i] = 1'b0;
    accepted_since_restart = 0;
    fill_errors_seen       = 0;
    for (int e = 0; e < 4; e++)
      engine_count[e] = 0;
  endtask

  task automatic report_missing();
    logic [127:0] entry;

    for (int i = 0; i < expected_count; i++) begin
      entry = expected_result(i);
      if (!received[i] && tag_armed(entry[RES_TAG_LSB +: 16])) begin
        $display("ERROR results: missing tag %04h segment %0d", entry[RES_TAG_LSB +: 16],
                 entry[RES_SEGMENT_LSB +: 6]);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // A search whose fill the basis memory cut short or long keeps its header
  // fields and ends with zero coordinates and an all-ones score.
  function automatic logic [127:0] fill_error_result(logic [127:0] entry);
    logic [127:0] result;

    result = entry;
    result[RES_X_LSB +: 6]       = '0;
    result[RES_Y_LSB +: 6]       = '0;
    result[RES_Z_LSB +: 6]       = '0;
    result[RES_SCORE_LSB +: 36]  = SCORE_ERROR;
    result[RES_STATUS_LSB +: 4]  = STATUS_FILL_ERROR;
    return result;
  endfunction

  task automatic check_result(logic [127:0] data);
    logic [127:0] want;
    logic [127:0] mask;
    logic [15:0]  tag;
    logic [5:0]   segment;
    int           index;
    int           engine;

    tag     = data[RES_TAG_LSB +: 16];
    segment = data[RES_SEGMENT_LSB +: 6];
    engine  = int'(data[RES_ENGINE_LSB +: 2]);
    index   = find_expected(tag, segment);

    mask = '1;
    mask[RES_ENGINE_LSB +: 2] = 2'b00;

    if (index < 0 || !tag_armed(tag)) begin
      $display("ERROR results: unexpected result %032h", data);
      errors++;
      return;
    end
    if (received[index]) begin
      $display("ERROR results: duplicate result %032h", data);
      errors++;
      return;
    end

    received[index] = 1'b1;
    engine_count[engine]++;
    want = expected_result(index);

    if (data[RES_STATUS_LSB +: 4] == STATUS_FILL_ERROR && want[RES_STATUS_LSB +: 4] != STATUS_FILL_ERROR) begin
      fill_error_type[fill_errors_seen]    = int'(data[RES_TYPE_LSB +: 2]);
      fill_error_segment[fill_errors_seen] = int'(segment);
      fill_errors_seen++;
      want = fill_error_result(want);
    end

    if ((data & mask) !== (want & mask)) begin
      $display("ERROR results: cycle %0d, tag %04h segment %0d engine %0d", cycle, tag, segment, engine);
      $display("  got      %032h", data);
      $display("  expected %032h", want);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sink
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    if (result_valid && result_ready && started) begin
      eager = 1'b0;
      if (accepted < RESULT_LIMIT)
        accept_cycle[accepted] = cycle;
      accepted++;
      accepted_since_restart++;
      check_result(result_data);
    end else if (was_waiting && core_settled && (!result_valid || result_data !== waiting_data)) begin
      $display("ERROR results: result_valid dropped or its data changed before the transfer");
      errors++;
    end

    was_waiting  = result_valid && !result_ready && core_settled;
    waiting_data = result_data;

    // Nothing is taken before the first reset has acted.
    result_ready <= started && (eager || ($urandom % 100) < ready_percent);
  end

endmodule
