// ============================================================================
// psa_register_port.sv : register port, crossing and configuration bus origin
// ============================================================================

module psa_register_port
  import psa_pkg::*;
(
  // Core domain
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_mode,

  // Register domain
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  output logic                       reg_ack,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,

  // Configuration bus, towards the west
  output logic                       cfg_valid,
  output logic [CFG_SELECTS-1:0]     cfg_select,
  output logic                       cfg_write,
  output logic [7:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,

  // Read data return from the spine
  input  logic [31:0]                return_in,

  // One pulse for every result sent
  input  logic                       result_sent
);

  // Engine 0 is the farthest partition. Its read data reaches return_in 12
  // cycles after the access leaves the origin: five stages out, one cycle in
  // the engine, two in its stage and four stages back.
  localparam int RETURN_CYCLES = 12;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  state_t                 state_q;
  logic [3:0]             wait_q;
  logic                   request_sync;
  logic                   request_seen_q;
  logic                   start;
  logic                   access_write_q;
  logic [15:0]            access_addr_q;
  logic [31:0]            access_wdata_q;
  logic                   core_ack_q;
  logic [31:0]            core_rdata_q;
  logic [7:0]             partition;
  logic [CFG_SELECTS-1:0] select;

  // Request crossing
  psa_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (reg_req),
    .sync_out (request_sync)
  );

  // The edge detector is cleared by the core reset, so a request still held
  // when the core leaves reset is performed then as a new access.
  always_ff @(posedge clk) begin
    if (reset)
      request_seen_q <= 1'b0;
    else
      request_seen_q <= request_sync;
  end

  assign start = (state_q == IDLE) && request_sync && !request_seen_q;

  // Address and data are held by the master while reg_req is high, so they
  // are taken straight from the ports at the synchronized edge.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write_q <= reg_write;
      access_addr_q  <= reg_addr;
      access_wdata_q <= reg_wdata;
    end
  end

  // Partition select
  assign partition = access_addr_q[15:8];

  always_comb begin
    select = '0;
    select[SELECT_TOP]      = (partition == PART_TOP);
    select[SELECT_FRONTEND] = (partition == PART_FRONTEND);
    for (int n = 0; n < ENGINES; n++)
      select[SELECT_ENGINE0 + n] = (partition == PART_ENGINE0 + 8'(n)) ||
                                   ((partition == PART_BROADCAST) && access_write_q);
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q    <= IDLE;
      wait_q     <= '0;
      core_ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= ISSUE;
        end
        ISSUE: begin
          wait_q  <= '0;
          state_q <= WAIT;
        end
        WAIT: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'(RETURN_CYCLES))
            state_q <= DONE;
        end
        DONE: begin
          core_ack_q <= request_sync;
          if (!request_sync)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration bus origin
  // ==========================================================================

  logic                   cfg_valid_q;
  logic [CFG_SELECTS-1:0] cfg_select_q;
  logic                   cfg_write_q;
  logic [7:0]             cfg_addr_q;
  logic [31:0]            cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q  <= 1'b0;
      cfg_select_q <= '0;
    end else begin
      cfg_valid_q  <= (state_q == ISSUE);
      cfg_select_q <= (state_q == ISSUE) ? select : '0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= access_write_q;
    cfg_addr_q  <= access_addr_q[7:0];
    cfg_wdata_q <= access_wdata_q;
  end

  assign cfg_valid  = cfg_valid_q;
  assign cfg_select = cfg_select_q;
  assign cfg_write  = cfg_write_q;
  assign cfg_addr   = cfg_addr_q;
  assign cfg_wdata  = cfg_wdata_q;

  // ==========================================================================
  // TOP_ID, TOP_SCRATCH and TOP_RESULTS
  // ==========================================================================

  logic [31:0] scratch_q;
  logic [31:0] results_q;
  logic [31:0] top_rdata;

  always_ff @(posedge clk) begin
    if (reset)
      scratch_q <= '0;
    else if (cfg_select_q[SELECT_TOP] && cfg_write_q && (cfg_addr_q == TOP_SCRATCH))
      scratch_q <= cfg_wdata_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      results_q <= '0;
    else if (result_sent)
      results_q <= results_q + 32'd1;
  end

  always_comb begin
    top_rdata = '0;
    if ((partition == PART_TOP) && !access_write_q) begin
      case (access_addr_q[7:0])
        TOP_ID:      top_rdata = LOCATOR_ID;
        TOP_SCRATCH: top_rdata = scratch_q;
        TOP_RESULTS: top_rdata = results_q;
        default:     top_rdata = '0;
      endcase
    end
  end

  // The read-data register has no reset, so a core reset while the
  // acknowledge crosses cannot hand cleared data to the register domain.
  always_ff @(posedge clk) begin
    if ((state_q == WAIT) && (wait_q == 4'(RETURN_CYCLES)))
      core_rdata_q <= return_in | top_rdata;
  end

  // ==========================================================================
  // Register domain
  // ==========================================================================

  logic        reg_reset;
  logic        reg_port_reset;
  logic        ack_sync;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  psa_reset_sync u_register_reset (
    .clk          (reg_clk),
    .rst_n        (reg_rst_n),
    .test_mode    (test_mode),
    .release_in_n (1'b1),
    .release_n    (),
    .port_reset   (reg_port_reset),
    .reset        (reg_reset)
  );

  // Acknowledge crossing
  psa_sync u_ack_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (core_ack_q),
    .sync_out (ack_sync)
  );

  // Read data is stable while the core acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      reg_rdata_q <= '0;
    else if (ack_sync && !reg_ack_q)
      reg_rdata_q <= core_rdata_q;
  end

  // The acknowledge clears from the port reset as well, so it is low
  // whenever the register reset is and drives the port with no gate after.
  always_ff @(posedge reg_clk) begin
    if (reg_reset || reg_port_reset)
      reg_ack_q <= 1'b0;
    else
      reg_ack_q <= ack_sync;
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

endmodule
