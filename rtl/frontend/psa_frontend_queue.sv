// ============================================================================
// psa_frontend_queue.sv : event queue macros and read return
// ============================================================================

module psa_frontend_queue
  import psa_pkg::*;
#(
  parameter int TAG_WIDTH = 3
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,

  // Write port, from the beat register
  input  logic                        write_valid,
  input  logic [QUEUE_ADDR_WIDTH-1:0] write_addr,
  input  logic [127:0]                write_data,

  // Read port
  input  logic                        read_request,
  input  logic [QUEUE_ADDR_WIDTH-1:0] read_addr,
  input  logic [TAG_WIDTH-1:0]        read_tag,
  output logic                        read_grant,

  // Read return, four cycles after the grant
  output logic                        return_valid,
  output logic [TAG_WIDTH-1:0]        return_tag,
  output logic [127:0]                return_data
);

  localparam int MACRO_WIDTH = $clog2(QUEUE_MACROS);
  localparam int ROW_WIDTH   = QUEUE_ADDR_WIDTH - MACRO_WIDTH;
  localparam int GROUP_SIZE  = QUEUE_MACROS / 2;
  localparam int GROUP_WIDTH = $clog2(GROUP_SIZE);

  logic [MACRO_WIDTH-1:0] write_macro;
  logic [MACRO_WIDTH-1:0] read_macro;

  logic [127:0]           macro_rdata   [QUEUE_MACROS];
  logic [127:0]           capture_words [QUEUE_MACROS];

  logic                   issued_q;
  logic [MACRO_WIDTH-1:0] issued_macro_q;
  logic [TAG_WIDTH-1:0]   issued_tag_q;
  logic                   captured_q;
  logic [MACRO_WIDTH-1:0] captured_macro_q;
  logic [TAG_WIDTH-1:0]   captured_tag_q;
  logic                   grouped_q;
  logic                   grouped_half_q;
  logic [TAG_WIDTH-1:0]   grouped_tag_q;
  logic [127:0]           grouped_data_q [2];
  logic                   selected_q;
  logic [TAG_WIDTH-1:0]   selected_tag_q;
  logic [127:0]           selected_data_q;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  assign write_macro = write_addr[MACRO_WIDTH-1:0];
  assign read_macro  = read_addr[MACRO_WIDTH-1:0];

  // A write wins its macro, and the refused read is simply offered again.
  assign read_grant = read_request && !(write_valid && write_macro == read_macro);

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : macro
    logic                 write_here;
    logic                 read_here;
    logic [ROW_WIDTH-1:0] row;

    assign write_here = write_valid && write_macro == MACRO_WIDTH'(m);
    assign read_here  = read_grant && read_macro == MACRO_WIDTH'(m);
    assign row        = write_here ? write_addr[QUEUE_ADDR_WIDTH-1:MACRO_WIDTH]
                                   : read_addr[QUEUE_ADDR_WIDTH-1:MACRO_WIDTH];

    psa_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (write_here || read_here),
      .write     (write_here),
      .addr      (row),
      .wdata     (write_data),
      .rdata     (macro_rdata[m])
    );

    // Each macro output lands in its own register with no logic in front,
    // because the macro leaves only about 470 ps of the cycle. The register
    // is clocked only in the cycle after a read of its macro.
    logic capture_clk;

    psa_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (issued_q && issued_macro_q == MACRO_WIDTH'(m)),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    logic [127:0] capture_word_q;

    always_ff @(posedge capture_clk) begin
      capture_word_q <= macro_rdata[m];
    end

    assign capture_words[m] = capture_word_q;
  end

  // --------------------------------------------------------------------------
  // Return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_q   <= 1'b0;
      captured_q <= 1'b0;
      grouped_q  <= 1'b0;
      selected_q <= 1'b0;
    end else begin
      issued_q   <= read_grant;
      captured_q <= issued_q;
      grouped_q  <= captured_q;
      selected_q <= grouped_q;
    end
  end

  // The word is selected in two registered steps, 4:1 within each half of
  // the macros and then 2:1, because one 8:1 select spans the whole block.
  always_ff @(posedge clk) begin
    issued_macro_q   <= read_macro;
    issued_tag_q     <= read_tag;
    captured_macro_q <= issued_macro_q;
    captured_tag_q   <= issued_tag_q;
    grouped_half_q   <= captured_macro_q[MACRO_WIDTH-1];
    grouped_tag_q    <= captured_tag_q;
    selected_tag_q   <= grouped_tag_q;
    selected_data_q  <= grouped_data_q[grouped_half_q];
  end

  logic grouped_clk;

  psa_clock_gate u_grouped_gate (
    .clk       (clk),
    .enable    (captured_q),
    .test_mode (test_mode),
    .gated_clk (grouped_clk)
  );

  always_ff @(posedge grouped_clk) begin
    for (int g = 0; g < 2; g++)
      grouped_data_q[g] <= capture_words[GROUP_SIZE*g + int'(captured_macro_q[GROUP_WIDTH-1:0])];
  end

  assign return_valid = selected_q;
  assign return_tag   = selected_tag_q;
  assign return_data  = selected_data_q;

endmodule
