module tdec_outer_branch (
  input  logic            rate,
  input  logic [3:0][7:0] prior,
  output logic [7:0][9:0] branch
);

  logic [3:0][7:0] one;
  logic [3:0][7:0] zero;
  logic [3:0][8:0] pair_low;
  logic [3:0][8:0] pair_high;

  // a priori terms of bit value 1 and 0
  for (genvar j = 0; j < 4; j++) begin : g_prior
    assign one[j] = prior[j][7] ? 8'd0 : prior[j];
    assign zero[j] = prior[j][7] ? 8'd0 - prior[j] : 8'd0;
  end

  // pair sums indexed by {c0, c1} and {c2, c3}
  for (genvar bits = 0; bits < 4; bits++) begin : g_pair
    localparam bit FIRST = bits >= 2;
    localparam bit SECOND = bits % 2 == 1;
    assign pair_low[bits] = {1'b0, FIRST ? one[0] : zero[0]} + {1'b0, SECOND ? one[1] : zero[1]};
    assign pair_high[bits] = rate ? {1'b0, FIRST ? one[2] : zero[2]} + {1'b0, SECOND ? one[3] : zero[3]} : 9'd0;
  end

  // branch 2 s + u with s = 2 a + b: c0 = u^a^b, c1 = u^b, c2 = u^a, c3 = a^b
  for (genvar state = 0; state < 4; state++) begin : g_state
    for (genvar u = 0; u < 2; u++) begin : g_input
      localparam int A = state / 2;
      localparam int B = state % 2;
      localparam int LOW = 2 * (u ^ A ^ B) + (u ^ B);
      localparam int HIGH = 2 * (u ^ A) + (A ^ B);
      assign branch[2 * state + u] = {1'b0, pair_low[LOW]} + {1'b0, pair_high[HIGH]};
    end
  end

endmodule
