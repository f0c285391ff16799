module tdec_outer_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             first,
  input  logic [3:0][11:0] init,
  input  logic [7:0][9:0]  branch,
  output logic [3:0][11:0] metric
);

  logic [3:0][11:0] state;
  logic [3:0][11:0] state0;
  logic [3:0][11:0] state1;
  logic [3:0][9:0]  branch0;
  logic [3:0][9:0]  branch1;
  logic [3:0][11:0] candidate0;
  logic [3:0][11:0] candidate1;
  logic [3:0][11:0] candidate0_plus1;
  logic [3:0][11:0] candidate0_plus2;
  logic [3:0][11:0] candidate1_plus1;
  logic [3:0][11:0] candidate1_plus2;
  logic [3:0][12:0] operand_a;
  logic [3:0][12:0] operand_b;
  logic [3:0][12:0] operand_c;
  logic [3:0][12:0] operand_d;
  logic [3:0][12:0] save_sum;
  logic [3:0][12:0] save_major;
  logic [3:0][12:0] save_carry;
  logic [3:0][12:0] reduce_sum;
  logic [3:0][12:0] reduce_major;
  logic [3:0][12:0] reduce_carry;
  logic [3:0][12:0] difference;
  logic [3:0]       upper_zero;
  logic [3:0]       upper_one;
  logic [3:0][1:0]  correction;
  logic [3:0][11:0] result;
  logic             rescale;
  logic [3:0][11:0] next_metric;

  assign state = first ? init : metric;

  // branch wiring, branch index 2 s + u
  for (genvar target = 0; target < 4; target++) begin : g_target
    if (BACKWARD) begin : g_backward
      assign state0[target] = state[target / 2];
      assign state1[target] = state[2 + target / 2];
      assign branch0[target] = branch[2 * target];
      assign branch1[target] = branch[2 * target + 1];
    end else begin : g_forward
      assign state0[target] = state[2 * (target % 2)];
      assign state1[target] = state[2 * (target % 2) + 1];
      assign branch0[target] = branch[4 * (target % 2) + target / 2];
      assign branch1[target] = branch[4 * (target % 2) + 2 + target / 2];
    end

    // candidates with their corrected values; 12 bits cannot wrap, because
    // the metric width bound keeps every new metric below 4096
    assign candidate0[target] = state0[target] + 12'(branch0[target]);
    assign candidate1[target] = state1[target] + 12'(branch1[target]);
    assign candidate0_plus1[target] = candidate0[target] + 12'd1;
    assign candidate0_plus2[target] = candidate0[target] + 12'd2;
    assign candidate1_plus1[target] = candidate1[target] + 12'd1;
    assign candidate1_plus2[target] = candidate1[target] + 12'd2;

    // the compare difference is reduced from the four operands in carry-save
    // form so that it runs beside the candidate adders; the two ones of the
    // subtractions sit in the free carry bit 0
    assign operand_a[target] = 13'(state0[target]);
    assign operand_b[target] = ~13'(state1[target]);
    assign operand_c[target] = 13'(branch0[target]);
    assign operand_d[target] = ~13'(branch1[target]);
    assign save_sum[target] = operand_a[target] ^ operand_b[target] ^ operand_c[target];
    assign save_major[target] = (operand_a[target] & operand_b[target]) | (operand_a[target] & operand_c[target]) | (operand_b[target] & operand_c[target]);
    assign save_carry[target] = {save_major[target][11:0], 1'b1};
    assign reduce_sum[target] = save_sum[target] ^ save_carry[target] ^ operand_d[target];
    assign reduce_major[target] = (save_sum[target] & save_carry[target]) | (save_sum[target] & operand_d[target]) | (save_carry[target] & operand_d[target]);
    assign reduce_carry[target] = {reduce_major[target][11:0], 1'b1};
    assign difference[target] = reduce_sum[target] + reduce_carry[target];

    // correction table read from the signed difference, not from |difference|
    assign upper_zero[target] = ~|difference[target][12:4];
    assign upper_one[target] = &difference[target][12:4];

    always_comb begin
      if ((upper_zero[target] && difference[target][3:0] <= 4'd3) || (upper_one[target] && difference[target][3:0] >= 4'd13)) begin
        correction[target] = 2'd2;
      end else if ((upper_zero[target] && difference[target][3:0] <= 4'd9) || (upper_one[target] && difference[target][3:0] >= 4'd7)) begin
        correction[target] = 2'd1;
      end else begin
        correction[target] = 2'd0;
      end
    end

    always_comb begin
      case ({difference[target][12], correction[target]})
        3'b001: result[target] = candidate0_plus1[target];
        3'b010: result[target] = candidate0_plus2[target];
        3'b100: result[target] = candidate1[target];
        3'b101: result[target] = candidate1_plus1[target];
        3'b110: result[target] = candidate1_plus2[target];
        default: result[target] = candidate0[target];
      endcase
    end
  end

  // msb clear when every state has it set
  assign rescale = result[0][11] & result[1][11] & result[2][11] & result[3][11];

  for (genvar target = 0; target < 4; target++) begin : g_rescale
    assign next_metric[target] = {result[target][11] & ~rescale, result[target][10:0]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      metric <= next_metric;
    end
  end

endmodule
