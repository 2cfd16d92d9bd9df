// ============================================================================
// psa_tb_link.sv : link receiver model driving the event stream
// ============================================================================

module psa_tb_link
  import psa_pkg::*;
(
  input  logic         clk,
  input  logic         core_settled,
  input  logic         event_ready,
  output logic         event_valid,
  output logic [127:0] event_data,
  output logic         event_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILE_BEATS   = 16384;
  localparam int STREAM_BEATS = 16384;
  localparam int EVENT_LIMIT  = 128;

  // --------------------------------------------------------------------------
  // Case file and stream
  // --------------------------------------------------------------------------

  logic [131:0] file_beats [0:FILE_BEATS];
  logic [128:0] stream     [0:STREAM_BEATS-1];
  int           stream_gap [0:STREAM_BEATS-1];

  int file_beat_count;
  int file_event_count;
  int event_start [0:EVENT_LIMIT-1];
  int event_length[0:EVENT_LIMIT-1];

  int stream_length;
  int position;
  bit scramble;
  bit pause;
  int idle_percent;
  int errors;
  bit holding;
  bit in_event;
  int idle_run;

  // Start after a core reset, and a stream position to wait at (-1 for none)
  // until the edge count reaches hold_until
  int start_countdown;
  bit eager;
  int hold_at;
  int hold_until;
  int edge_count;

  initial begin
    event_valid      = 1'b0;
    event_data       = '0;
    event_last       = 1'b0;
    file_beat_count  = 0;
    file_event_count = 0;
    stream_length    = 0;
    position         = 0;
    idle_percent     = 0;
    scramble         = 1'b0;
    pause            = 1'b0;
    errors           = 0;
    holding          = 1'b0;
    in_event         = 1'b0;
    idle_run         = 0;
    start_countdown  = 0;
    eager            = 1'b0;
    hold_at          = -1;
    hold_until       = 32'h7FFF_FFFF;
    edge_count       = 0;
  end

  task automatic load(string path);
    int first;

    file_beats[0] = '1;
    $readmemh(path, file_beats);
    if (&file_beats[0]) begin
      $display("ERROR link: cannot read %s", path);
      errors++;
      return;
    end

    file_beat_count = int'(file_beats[0]);
    if (file_beat_count < 1 || file_beat_count > FILE_BEATS) begin
      $display("ERROR link: %s gives %0d beats", path, file_beat_count);
      errors++;
      file_beat_count = 0;
      return;
    end

    file_event_count = 0;
    first = 0;
    for (int b = 0; b < file_beat_count; b++) begin
      if (file_beats[b + 1][128] && file_event_count < EVENT_LIMIT) begin
        event_start[file_event_count]  = first;
        event_length[file_event_count] = b + 1 - first;
        file_event_count++;
        first = b + 1;
      end
    end
    if (first != file_beat_count) begin
      $display("ERROR link: %s ends inside an event", path);
      errors++;
    end
  endtask

  function automatic logic [127:0] file_beat(int event_index, int beat);
    return file_beats[event_start[event_index] + beat + 1][127:0];
  endfunction

  function automatic logic [15:0] event_tag(int event_index);
    return file_beat(event_index, 0)[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stream building
  // --------------------------------------------------------------------------

  // The link stays idle for gap cycles before it offers the beat.
  task automatic append_beat(logic [127:0] data, logic last, int gap = 0);
    if (stream_length >= STREAM_BEATS) begin
      $display("ERROR link: stream full");
      errors++;
      return;
    end
    stream[stream_length]     = {last, data};
    stream_gap[stream_length] = gap;
    stream_length++;
  endtask

  task automatic append_event(int event_index);
    for (int b = 0; b < event_length[event_index]; b++)
      append_beat(file_beat(event_index, b), b == event_length[event_index] - 1);
  endtask

  // The malformed events reuse a file event with a new tag, so a design that
  // kept one would return a result that no expected entry matches.
  task automatic append_malformed(int event_index, logic [15:0] tag, int beats);
    logic [127:0] data;

    for (int b = 0; b < beats; b++) begin
      data = file_beat(event_index, b % EVENT_BEATS);
      if (b == 0)
        data[15:0] = tag;
      append_beat(data, b == beats - 1);
    end
  endtask

  // A file event under a new tag, with its hit mask kept or cleared and its
  // last beat held back by last_gap idle cycles.
  task automatic append_copy(int event_index, logic [15:0] tag, bit keep_hits, int last_gap);
    logic [127:0] data;
    int           beats;

    beats = event_length[event_index];
    for (int b = 0; b < beats; b++) begin
      data = file_beat(event_index, b);
      if (b == 0) begin
        data[15:0] = tag;
        if (!keep_hits)
          data[32 +: SEGMENTS] = '0;
      end
      append_beat(data, b == beats - 1, b == beats - 1 ? last_gap : 0);
    end
  endtask

  // A core reset drops the event in flight, so the stream restarts from the
  // first beat and the bench re-arms every expected result.
  task automatic restart();
    pause    = 1'b1;
    position = 0;
    holding  = 1'b0;
    in_event = 1'b0;
    idle_run = 0;
    start_countdown = 0;
    event_valid = 1'b0;
    event_last  = 1'b0;
  endtask

  // Called as the reset input rises. The first beat is offered at the given
  // edge after it, with no idle cycle, and held from the next cycle on.
  task automatic start_after(int edges);
    start_countdown = edges;
  endtask

  // Once every beat has gone, the stream starts again from its first entry.
  task automatic clear_stream();
    if (!finished()) begin
      $display("ERROR link: stream cleared with %0d beats still to send", stream_length - position);
      errors++;
      return;
    end
    stream_length = 0;
    position      = 0;
  endtask

  function automatic bit finished();
    return position >= stream_length && !holding;
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count++;
    if (start_countdown > 0) begin
      start_countdown--;
      if (start_countdown == 0) begin
        pause = 1'b0;
        eager = 1'b1;
      end
    end

    if (scramble) begin
      event_valid <= $urandom % 2;
      event_data  <= {4{$urandom}};
      event_last  <= ($urandom % 16) == 0;
      holding      = 1'b0;
      in_event     = 1'b0;
    end else if (holding && event_ready) begin
      in_event = !event_last;
      holding  = 1'b0;
      position++;
    end else if (in_event && !event_ready && core_settled) begin
      $display("ERROR link: event_ready fell inside an event at beat %0d", position);
      errors++;
    end

    if (!holding) begin
      if (position == hold_at && edge_count < hold_until) begin
        event_valid <= 1'b0;
        event_last  <= 1'b0;
      end else if (position < stream_length && !pause && eager) begin
        holding  = 1'b1;
        idle_run = 0;
        event_valid <= 1'b1;
        event_data  <= stream[position][127:0];
        event_last  <= stream[position][128];
      end else if (position < stream_length && !pause && idle_run < stream_gap[position]) begin
        idle_run++;
        event_valid <= 1'b0;
        event_last  <= 1'b0;
      end else if (position < stream_length && !pause && ($urandom % 100) >= idle_percent) begin
        holding  = 1'b1;
        idle_run = 0;
        event_valid <= 1'b1;
        event_data  <= stream[position][127:0];
        event_last  <= stream[position][128];
      end else begin
        event_valid <= 1'b0;
        event_last  <= 1'b0;
      end
    end
    eager = 1'b0;
  end

endmodule
