module tdec_inner_llr (
  input  logic                    clk,
  input  logic [7:0][11:0]        alpha,
  input  logic [31:0][11:0]       branch_sum,
  input  logic signed [7:0]       prior2,
  input  logic signed [7:0]       prior1,
  output logic signed [7:0]       ext2,
  output logic signed [7:0]       ext1
);

  localparam int WIDTH = 14;

  logic [31:0][12:0] total;
  logic [4:0][1:0][7:0] prior;

  // branch totals alpha + g + beta, branch n = 4 s + 2 x2 + x1
  always_ff @(posedge clk) begin
    for (int n = 0; n < 32; n++) begin
      total[n] <= 13'(alpha[n / 4]) + 13'(branch_sum[n]);
    end
    prior[0] <= {prior2, prior1};
    for (int stage = 1; stage < 5; stage++) begin
      prior[stage] <= prior[stage - 1];
    end
  end

  // sets: 0 x2 = 1, 1 x2 = 0, 2 x1 = 1, 3 x1 = 0, each by state and then by the other bit
  logic [3:0][15:0][WIDTH-1:0] leaf;

  for (genvar state = 0; state < 8; state++) begin : g_leaf
    for (genvar other = 0; other < 2; other++) begin : g_other
      assign leaf[0][2 * state + other] = WIDTH'(total[4 * state + 2 + other]);
      assign leaf[1][2 * state + other] = WIDTH'(total[4 * state + other]);
      assign leaf[2][2 * state + other] = WIDTH'(total[4 * state + 2 * other + 1]);
      assign leaf[3][2 * state + other] = WIDTH'(total[4 * state + 2 * other]);
    end
  end

  // one tree level per clock. State metrics stay below 3,004, so totals stay below
  // 6,500 and 14 signed bits hold every level.
  logic [3:0][7:0][WIDTH-1:0] level1;
  logic [3:0][3:0][WIDTH-1:0] level2;
  logic [3:0][1:0][WIDTH-1:0] level3;
  logic [3:0][WIDTH-1:0]      level4;
  logic [3:0][7:0][WIDTH-1:0] level1_next;
  logic [3:0][3:0][WIDTH-1:0] level2_next;
  logic [3:0][1:0][WIDTH-1:0] level3_next;
  logic [3:0][WIDTH-1:0]      level4_next;

  for (genvar set = 0; set < 4; set++) begin : g_set
    for (genvar k = 0; k < 8; k++) begin : g_level1
      tdec_maxs #(.WIDTH(WIDTH)) u_maxs (
        .a (leaf[set][2 * k]),
        .b (leaf[set][2 * k + 1]),
        .y (level1_next[set][k])
      );
    end
    for (genvar k = 0; k < 4; k++) begin : g_level2
      tdec_maxs #(.WIDTH(WIDTH)) u_maxs (
        .a (level1[set][2 * k]),
        .b (level1[set][2 * k + 1]),
        .y (level2_next[set][k])
      );
    end
    for (genvar k = 0; k < 2; k++) begin : g_level3
      tdec_maxs #(.WIDTH(WIDTH)) u_maxs (
        .a (level2[set][2 * k]),
        .b (level2[set][2 * k + 1]),
        .y (level3_next[set][k])
      );
    end
    tdec_maxs #(.WIDTH(WIDTH)) u_maxs (
      .a (level3[set][0]),
      .b (level3[set][1]),
      .y (level4_next[set])
    );
  end

  always_ff @(posedge clk) begin
    level1 <= level1_next;
    level2 <= level2_next;
    level3 <= level3_next;
    level4 <= level4_next;
  end

  // extrinsic = a posteriori - a priori, saturated to +-127
  logic signed [WIDTH+1:0] difference2;
  logic signed [WIDTH+1:0] difference1;
  logic signed [7:0] saturated2;
  logic signed [7:0] saturated1;

  assign difference2 = (WIDTH+2)'(signed'({2'b00, level4[0]}) - signed'({2'b00, level4[1]}))
                     - (WIDTH+2)'(signed'(prior[4][1]));
  assign difference1 = (WIDTH+2)'(signed'({2'b00, level4[2]}) - signed'({2'b00, level4[3]}))
                     - (WIDTH+2)'(signed'(prior[4][0]));

  always_comb begin
    if (difference2 > 127) begin
      saturated2 = 8'sd127;
    end else if (difference2 < -127) begin
      saturated2 = -8'sd127;
    end else begin
      saturated2 = 8'(difference2);
    end
    if (difference1 > 127) begin
      saturated1 = 8'sd127;
    end else if (difference1 < -127) begin
      saturated1 = -8'sd127;
    end else begin
      saturated1 = 8'(difference1);
    end
  end

  always_ff @(posedge clk) begin
    ext2 <= saturated2;
    ext1 <= saturated1;
  end

endmodule
