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

  task automatic append_beat(logic [127:0] data, logic last);
    if (stream_length >= STREAM_BEATS) begin
      $display("ERROR link: stream full");
      errors++;
      return;
    end
    stream[stream_length] = {last, data};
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

  // A core reset drops the event in flight, so the stream restarts from the
  // first beat and the bench re-arms every expected result.
  task automatic restart();
    pause    = 1'b1;
    position = 0;
    holding  = 1'b0;
    in_event = 1'b0;
    event_valid = 1'b0;
    event_last  = 1'b0;
  endtask

  function automatic bit finished();
    return position >= stream_length && !holding;
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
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
      if (position < stream_length && !pause && ($urandom % 100) >= idle_percent) begin
        holding = 1'b1;
        event_valid <= 1'b1;
        event_data  <= stream[position][127:0];
        event_last  <= stream[position][128];
      end else begin
        event_valid <= 1'b0;
        event_last  <= 1'b0;
      end
    end
  end

endmodule
