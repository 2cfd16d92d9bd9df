// ============================================================================
// psa_frontend.sv : front-end partition, event queue and trace preparation
// ============================================================================

module psa_frontend
  import psa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [FRONTEND_CHAINS-1:0] scan_in,
  output logic [FRONTEND_CHAINS-1:0] scan_out,

  // Event stream from the link receiver
  input  logic                       event_valid,
  output logic                       event_ready,
  input  logic [127:0]               event_data,
  input  logic                       event_last,

  // Searches to the dispatcher
  output logic                       trace_valid,
  input  logic                       trace_ready,
  output logic [127:0]               trace_data,

  // Configuration bus
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata
);

  logic                                     reset;
  logic                                     port_reset;

  logic [FRONTEND_CHAINS:0]                 unused_scan;

  logic                                     write_valid;
  logic [QUEUE_ADDR_WIDTH-1:0]              write_addr;
  logic [127:0]                             write_data;
  logic                                     event_committed;
  logic                                     event_released;
  logic [11:0]                              level;
  logic                                     complete_event;
  logic                                     drop_event;

  logic                                     read_request;
  logic [QUEUE_ADDR_WIDTH-1:0]              read_addr;
  logic [2:0]                               read_tag;
  logic                                     read_grant;
  logic                                     return_valid;
  logic [2:0]                               return_tag;
  logic [127:0]                             return_data;

  logic [ENERGY_WIDTH-1:0]                  threshold;
  logic [7:0]                               t0_fraction;

  logic                                     buffer_clear;
  logic                                     buffer_write;
  logic [1:0]                               buffer_word;
  logic [4:0]                               scan_index;
  logic [RAW_WIDTH-1:0]                     scan_sample;

  logic                                     launch;
  logic [2:0]                               launch_word;
  logic [2:0]                               launch_offset;
  logic [3:0]                               launch_fraction;
  logic [RECIP_WIDTH-1:0]                   launch_reciprocal;
  logic                                     launch_end;
  logic                                     launch_release;

  logic                                     window_valid;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] first_samples;
  logic [FRONTEND_LANES-1:0][RAW_WIDTH-1:0] second_samples;
  logic [3:0]                               window_fraction;
  logic [RECIP_WIDTH-1:0]                   window_reciprocal;
  logic                                     window_end;
  logic                                     window_release;

  logic                                     beat_valid;
  logic [127:0]                             beat_data;
  logic                                     beat_end;
  logic                                     beat_release;
  logic                                     lanes_busy;

  logic                                     header_push;
  logic [127:0]                             header_data;
  logic                                     beat_taken;
  logic                                     search_sent;
  logic                                     output_released;

  // --------------------------------------------------------------------------
  // Reset and scan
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

  // Chains are stitched after placement, so the ports stay open here.
  assign scan_out    = '0;
  assign unused_scan = {scan_en, scan_in};

  // --------------------------------------------------------------------------
  // Event input and queue
  // --------------------------------------------------------------------------

  psa_frontend_input u_input (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .event_last      (event_last),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .event_committed (event_committed),
    .event_released  (event_released),
    .level           (level),
    .complete_event  (complete_event),
    .drop_event      (drop_event)
  );

  psa_frontend_queue #(
    .TAG_WIDTH (3)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant),
    .return_valid (return_valid),
    .return_tag   (return_tag),
    .return_data  (return_data)
  );

  // --------------------------------------------------------------------------
  // Preparation
  // --------------------------------------------------------------------------

  psa_frontend_control u_control (
    .clk               (clk),
    .reset             (reset),
    .threshold         (threshold),
    .t0_fraction       (t0_fraction),
    .event_committed   (event_committed),
    .event_released    (event_released),
    .read_request      (read_request),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
    .return_valid      (return_valid),
    .return_tag        (return_tag),
    .return_data       (return_data),
    .buffer_clear      (buffer_clear),
    .buffer_write      (buffer_write),
    .buffer_word       (buffer_word),
    .scan_index        (scan_index),
    .scan_sample       (scan_sample),
    .launch            (launch),
    .launch_word       (launch_word),
    .launch_offset     (launch_offset),
    .launch_fraction   (launch_fraction),
    .launch_reciprocal (launch_reciprocal),
    .launch_end        (launch_end),
    .launch_release    (launch_release),
    .lanes_busy        (lanes_busy),
    .header_push       (header_push),
    .header_data       (header_data),
    .beat_taken        (beat_taken),
    .output_released   (output_released)
  );

  psa_frontend_window u_window (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .buffer_clear      (buffer_clear),
    .buffer_write      (buffer_write),
    .buffer_word       (buffer_word),
    .buffer_data       (return_data),
    .scan_index        (scan_index),
    .scan_sample       (scan_sample),
    .launch            (launch),
    .launch_word       (launch_word),
    .launch_offset     (launch_offset),
    .launch_fraction   (launch_fraction),
    .launch_reciprocal (launch_reciprocal),
    .launch_end        (launch_end),
    .launch_release    (launch_release),
    .window_valid      (window_valid),
    .first_samples     (first_samples),
    .second_samples    (second_samples),
    .window_fraction   (window_fraction),
    .window_reciprocal (window_reciprocal),
    .window_end        (window_end),
    .window_release    (window_release)
  );

  psa_frontend_lanes u_lanes (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .window_valid      (window_valid),
    .first_samples     (first_samples),
    .second_samples    (second_samples),
    .window_fraction   (window_fraction),
    .window_reciprocal (window_reciprocal),
    .window_end        (window_end),
    .window_release    (window_release),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_end          (beat_end),
    .beat_release      (beat_release),
    .busy              (lanes_busy)
  );

  // --------------------------------------------------------------------------
  // Search output
  // --------------------------------------------------------------------------

  psa_frontend_output u_output (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .port_reset     (port_reset),
    .push_valid     (beat_valid || header_push),
    .push_data      (header_push ? header_data : beat_data),
    .push_end       (beat_valid && beat_end),
    .push_release   (beat_valid && beat_release),
    .trace_valid    (trace_valid),
    .trace_ready    (trace_ready),
    .trace_data     (trace_data),
    .beat_taken     (beat_taken),
    .search_sent    (search_sent),
    .event_released (output_released)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  psa_frontend_registers u_registers (
    .clk            (clk),
    .reset          (reset),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .threshold      (threshold),
    .t0_fraction    (t0_fraction),
    .complete_event (complete_event),
    .drop_event     (drop_event),
    .search_event   (search_sent),
    .level          (level)
  );

endmodule
