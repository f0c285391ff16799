module tdec_outer_llr (
  input  logic                    clk,
  input  logic                    half,
  input  logic [7:0][13:0]        sum,
  output logic [5:0][13:0]        tree
);

  // leaves by branch 2 s + u, ordered by s then u, for trees
  // x2 one, x2 zero, x1 one, x1 zero, u one, u zero
  // half 0 takes c0 and c1, half 1 takes c2 and c3
  localparam int LEAF [2][6][4] = '{
    '{'{1, 2, 4, 7}, '{0, 3, 5, 6}, '{1, 2, 5, 6}, '{0, 3, 4, 7}, '{1, 3, 5, 7}, '{0, 2, 4, 6}},
    '{'{1, 3, 4, 6}, '{0, 2, 5, 7}, '{2, 3, 4, 5}, '{0, 1, 6, 7}, '{1, 3, 5, 7}, '{0, 2, 4, 6}}
  };

  logic [5:0][3:0][13:0] leaf;
  logic [5:0][1:0][13:0] pair;
  logic [5:0][1:0][13:0] pair_reg;
  logic [5:0][13:0]      root;

  for (genvar t = 0; t < 6; t++) begin : g_tree
    for (genvar i = 0; i < 4; i++) begin : g_leaf
      assign leaf[t][i] = half ? sum[LEAF[1][t][i]] : sum[LEAF[0][t][i]];
    end

    for (genvar i = 0; i < 2; i++) begin : g_pair
      tdec_outer_maxs #(.WIDTH(14)) u_pair (
        .a (leaf[t][2 * i]),
        .b (leaf[t][2 * i + 1]),
        .y (pair[t][i])
      );
    end

    tdec_outer_maxs #(.WIDTH(14)) u_root (
      .a (pair_reg[t][0]),
      .b (pair_reg[t][1]),
      .y (root[t])
    );
  end

  always_ff @(posedge clk) begin
    pair_reg <= pair;
    tree <= root;
  end

endmodule
