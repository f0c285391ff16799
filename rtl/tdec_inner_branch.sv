module tdec_inner_branch (
  input  logic signed [5:0] symbol,
  input  logic signed [7:0] prior2,
  input  logic signed [7:0] prior1,
  output logic [15:0][8:0]  branch
);

  logic [7:0][7:0] channel;
  logic [1:0][7:0] apriori2;
  logic [1:0][7:0] apriori1;
  logic [1:0][1:0][8:0] apriori;

  // channel term per level index, 2 L^2 folded into the offset
  for (genvar index = 0; index < 8; index++) begin : g_level
    localparam int LEVEL = 2 * index - 7;
    localparam int OFFSET = 322 - 2 * LEVEL * LEVEL;
    logic signed [10:0] scaled;

    assign scaled = 11'(symbol) * 11'(LEVEL) + 11'(OFFSET);
    assign channel[index] = scaled[8:1];
  end

  assign apriori2[1] = prior2[7] ? 8'd0 : prior2;
  assign apriori2[0] = prior2[7] ? 8'(-prior2) : 8'd0;
  assign apriori1[1] = prior1[7] ? 8'd0 : prior1;
  assign apriori1[0] = prior1[7] ? 8'(-prior1) : 8'd0;

  for (genvar x2 = 0; x2 < 2; x2++) begin : g_x2
    for (genvar x1 = 0; x1 < 2; x1++) begin : g_x1
      assign apriori[x2][x1] = 9'(apriori2[x2]) + 9'(apriori1[x1]);
    end
  end

  // index 8 x2 + level index, where bit 1 of the level index is x1
  for (genvar n = 0; n < 16; n++) begin : g_branch
    assign branch[n] = 9'(channel[n % 8]) + apriori[n / 8][(n / 2) % 2];
  end

endmodule
