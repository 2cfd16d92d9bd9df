// ============================================================================
// psa_frontend_registers.sv : front-end settings, counters and read data
// ============================================================================

module psa_frontend_registers
  import psa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Configuration bus
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,

  // Settings
  output logic [ENERGY_WIDTH-1:0] threshold,
  output logic [7:0]              t0_fraction,

  // Counter events and status
  input  logic                    complete_event,
  input  logic                    drop_event,
  input  logic                    search_event,
  input  logic [11:0]             level
);

  logic [ENERGY_WIDTH-1:0] threshold_q;
  logic [7:0]              t0_fraction_q;
  logic [31:0]             events_q;
  logic [31:0]             dropped_q;
  logic [31:0]             searches_q;
  logic [31:0]             rdata_q;
  logic [31:0]             read_value;
  logic [15:0]             unused_wdata;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_q   <= THRESHOLD_RESET;
      t0_fraction_q <= T0_FRACTION_RESET;
    end else if (cfg_valid && cfg_write) begin
      if (cfg_addr == FE_THRESHOLD)
        threshold_q <= cfg_wdata[ENERGY_WIDTH-1:0];
      if (cfg_addr == FE_T0_FRACTION)
        t0_fraction_q <= cfg_wdata[7:0];
    end
  end

  assign unused_wdata = cfg_wdata[31:16];

  assign threshold   = threshold_q;
  assign t0_fraction = t0_fraction_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      events_q   <= '0;
      dropped_q  <= '0;
      searches_q <= '0;
    end else begin
      if (complete_event)
        events_q <= events_q + 1'b1;
      if (drop_event)
        dropped_q <= dropped_q + 1'b1;
      if (search_event)
        searches_q <= searches_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The low three address bits select and the upper five only qualify,
  // which keeps the path from the bus port short.
  always_comb begin
    case (cfg_addr[2:0])
      FE_THRESHOLD[2:0]:   read_value = 32'(threshold_q);
      FE_T0_FRACTION[2:0]: read_value = 32'(t0_fraction_q);
      FE_EVENTS[2:0]:      read_value = events_q;
      FE_DROPPED[2:0]:     read_value = dropped_q;
      FE_SEARCHES[2:0]:    read_value = searches_q;
      FE_LEVEL[2:0]:       read_value = 32'(level);
      default:             read_value = '0;
    endcase
    if (cfg_addr[7:3] != '0)
      read_value = '0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      rdata_q <= '0;
    else if (cfg_valid && !cfg_write)
      rdata_q <= read_value;
  end

  assign cfg_rdata = rdata_q;

endmodule
