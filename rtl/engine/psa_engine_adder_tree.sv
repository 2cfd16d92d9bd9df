// ============================================================================
// psa_engine_adder_tree.sv : pipelined sum of the lane outputs
// ============================================================================

module psa_engine_adder_tree
  import psa_pkg::*;
#(
  parameter int INPUTS       = LANES,
  parameter int INPUT_WIDTH  = WEIGHTED_WIDTH,
  parameter int OUTPUT_WIDTH = INPUT_WIDTH + $clog2(INPUTS)
)
(
  input  logic                      clk,
  input  logic [INPUT_WIDTH-1:0]    operand [INPUTS],
  output logic [OUTPUT_WIDTH-1:0]   sum
);

  localparam int RADIX  = 2;
  localparam int LEVELS = $clog2(INPUTS);

  function automatic int node_count(int level);
    int count;
    count = INPUTS;
    for (int l = 0; l < level; l++)
      count = (count + RADIX - 1) / RADIX;
    return count;
  endfunction

  function automatic int node_width(int level);
    int growth;
    growth = level;
    if (growth > $clog2(INPUTS))
      growth = $clog2(INPUTS);
    return INPUT_WIDTH + growth;
  endfunction

  // --------------------------------------------------------------------------
  // Levels of two-input adders, one register stage each
  // --------------------------------------------------------------------------

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = node_count(l);
    localparam int WIDTH = node_width(l);

    logic [WIDTH-1:0] node [COUNT];

    if (l == 0) begin : leaves
      for (genvar j = 0; j < COUNT; j++) begin : leaf
        assign node[j] = operand[j];
      end
    end else begin : sums
      localparam int PREVIOUS = node_count(l - 1);

      for (genvar j = 0; j < COUNT; j++) begin : group
        localparam int CHILDREN = (PREVIOUS - RADIX * j < RADIX) ? PREVIOUS - RADIX * j : RADIX;

        logic [WIDTH-1:0] child [RADIX];

        for (genvar m = 0; m < RADIX; m++) begin : branch
          if (m < CHILDREN) begin : used
            assign child[m] = WIDTH'(level[l-1].node[RADIX*j+m]);
          end else begin : empty
            assign child[m] = '0;
          end
        end

        always_ff @(posedge clk) begin
          node[j] <= child[0] + child[1];
        end
      end
    end
  end

  assign sum = OUTPUT_WIDTH'(level[LEVELS].node[0]);

endmodule
