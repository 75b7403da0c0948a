// Leading-zero counter over a power-of-two width, built as a binary tree.
module cre_lzc #(
  parameter int LEVELS = 5
) (
  input  logic [(1<<LEVELS)-1:0] value,
  output logic [LEVELS-1:0]      count,
  output logic                   all_zero
);

  localparam int WIDTH = 1 << LEVELS;

  // Node n of level k covers bits [WIDTH-1-n*2^k -: 2^k], counting from the top.
  logic [WIDTH-1:0][LEVELS-1:0] node_count [LEVELS+1];
  logic [WIDTH-1:0]              node_zero [LEVELS+1];

  // LEAVES
  for (genvar node = 0; node < WIDTH; node++) begin : g_leaf
    assign node_zero[0][node] = ~value[WIDTH-1-node];
    assign node_count[0][node] = '0;
  end

  // TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    localparam logic [LEVELS-1:0] HALF = LEVELS'(1 << (level - 1));
    for (genvar node = 0; node < WIDTH; node++) begin : g_node
      if (node < NODES) begin : g_merge
        assign node_zero[level][node] = node_zero[level-1][2*node] & node_zero[level-1][2*node+1];
        assign node_count[level][node] = node_zero[level-1][2*node] ? (HALF | node_count[level-1][2*node+1]) : node_count[level-1][2*node];
      end else begin : g_unused
        assign node_zero[level][node] = 1'b0;
        assign node_count[level][node] = '0;
      end
    end
  end

  assign count = node_count[LEVELS][0];
  assign all_zero = node_zero[LEVELS][0];

endmodule
