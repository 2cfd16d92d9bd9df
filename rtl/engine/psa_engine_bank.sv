// ============================================================================
// psa_engine_bank.sv : one basis bank of eight macros
// ============================================================================

module psa_engine_bank
  import psa_pkg::*;
#(
  parameter int BANK_ADDRESS = $clog2(BANK_ROWS),
  parameter int WORD_WIDTH   = FILL_WIDTH / 4
)
(
  input  logic                                clk,
  input  logic                                test_mode,

  // Fill writes, one half of the row at a time
  input  logic                                fill_active,
  input  logic [1:0]                          fill_write,
  input  logic [BANK_ADDRESS-1:0]             fill_address,
  input  logic [FILL_WIDTH-1:0]               fill_data,

  // Compute reads, whole row
  input  logic                                read_enable,
  input  logic [BANK_ADDRESS-1:0]             read_address,
  output logic [BANK_MACROS*WORD_WIDTH-1:0]   read_data
);

  localparam int HALF_MACROS = BANK_MACROS / 2;

  logic [BANK_ADDRESS-1:0] macro_address;

  // The fill and the slot's compute never use a bank in the same phase, so
  // the outstanding fill alone steers the address.
  assign macro_address = fill_active ? fill_address : read_address;

  for (genvar m = 0; m < BANK_MACROS; m++) begin : macro
    localparam int HALF = m / HALF_MACROS;
    localparam int WORD = m % HALF_MACROS;

    psa_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (fill_write[HALF] || read_enable),
      .write     (fill_write[HALF]),
      .addr      (macro_address),
      .wdata     (fill_data[WORD_WIDTH*WORD +: WORD_WIDTH]),
      .rdata     (read_data[WORD_WIDTH*m +: WORD_WIDTH])
    );
  end

endmodule
