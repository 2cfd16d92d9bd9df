// ============================================================================
// psa_tb_registers.sv : four-phase register port master on reg_clk
// ============================================================================

module psa_tb_registers (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        register_settled,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 200;

  logic        request;
  bit          busy;
  bit          reading;
  int          wait_cycles;
  int          errors;
  int          abandoned;

  bit          command_pending;
  bit          command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  int          responses;
  bit          response_done;
  logic [31:0] response_data;

  bit          ack_before;
  logic [31:0] data_before;

  // The request falls with the register reset itself, so that it is never
  // high while reg_rst_n is asserted.
  assign reg_req = request && reg_rst_n;

  initial begin
    request         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    busy            = 1'b0;
    reading         = 1'b0;
    wait_cycles     = 0;
    errors          = 0;
    abandoned       = 0;
    command_pending = 1'b0;
    command_write   = 1'b0;
    command_addr    = '0;
    command_wdata   = '0;
    responses       = 0;
    response_done   = 1'b0;
    response_data   = '0;
    ack_before      = 1'b0;
    data_before     = '0;
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  // done is 0 when a register reset abandoned the access. The port itself is
  // sampled in the clocked block below, because a task resumed by a clock
  // edge may already see the values that the edge produced.
  task automatic access(input  bit          write,
                        input  logic [15:0] addr,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output bit          done);
    int ticket;

    ticket          = responses + 1;
    command_write   = write;
    command_addr    = addr;
    command_wdata   = wdata;
    command_pending = 1'b1;
    wait (responses == ticket);
    rdata = response_data;
    done  = response_done;
  endtask

  task automatic respond(bit done, logic [31:0] data);
    request      <= 1'b0;
    busy          = 1'b0;
    response_done = done;
    response_data = data;
    responses++;
  endtask

  always @(posedge reg_clk) begin
    if (busy) begin
      wait_cycles++;
      if (!reg_rst_n) begin
        abandoned++;
        respond(1'b0, '0);
      end else if (reg_ack) begin
        respond(1'b1, reg_rdata);
      end else if (wait_cycles > TIMEOUT_CYCLES) begin
        $display("ERROR registers: no reg_ack for %0s of %04h", reading ? "read" : "write", reg_addr);
        errors++;
        respond(1'b0, '0);
      end
    end else if (command_pending) begin
      if (!reg_ack && reg_rst_n) begin
        command_pending = 1'b0;
        busy            = 1'b1;
        reading         = !command_write;
        wait_cycles     = 0;
        request   <= 1'b1;
        reg_write <= command_write;
        reg_addr  <= command_addr;
        reg_wdata <= command_wdata;
      end else if (reg_rst_n) begin
        wait_cycles++;
        if (wait_cycles > TIMEOUT_CYCLES) begin
          $display("ERROR registers: reg_ack stays high before the access to %04h", command_addr);
          errors++;
          command_pending = 1'b0;
          respond(1'b0, '0);
        end
      end
    end else begin
      wait_cycles = 0;
    end

    // Port checks
    if (register_settled && reg_ack && ack_before && reading && reg_rdata !== data_before) begin
      $display("ERROR registers: reg_rdata changed while reg_ack was high");
      errors++;
    end
    if (register_settled && reg_ack && !ack_before && !busy && !request) begin
      $display("ERROR registers: reg_ack rose with no request");
      errors++;
    end
    ack_before  = reg_ack;
    data_before = reg_rdata;
  end

endmodule
