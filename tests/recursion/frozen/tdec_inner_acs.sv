module tdec_inner_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [7:0][11:0]  metric,
  input  logic [15:0][8:0]  branch,
  output logic [7:0][11:0]  next_metric,
  output logic [31:0][11:0] branch_sum
);

  // branch n = 4 s + 2 x2 + x1 with state s = 4 p + 2 a + b
  function automatic int successor(int n);
    int state;
    int x2;
    int x1;
    state = n / 4;
    x2 = (n / 2) % 2;
    x1 = n % 2;
    return 4 * (x2 ^ (state / 4)) + 2 * (x1 ^ (state % 2)) + (state / 2) % 2;
  endfunction

  // branch metric index 8 x2 + level index
  function automatic int metric_index(int n);
    int state;
    int x2;
    int x1;
    state = n / 4;
    x2 = (n / 2) % 2;
    x1 = n % 2;
    return 8 * x2 + 4 * (x2 ^ (state / 4)) + 2 * x1 + (state / 2) % 2;
  endfunction

  // k-th branch into a state, by increasing branch number
  function automatic int predecessor(int target, int k);
    int found;
    int result;
    found = 0;
    result = 0;
    for (int n = 0; n < 32; n++) begin
      if (successor(n) == target) begin
        if (found == k) begin
          result = n;
        end
        found++;
      end
    end
    return result;
  endfunction

  logic [7:0][10:0] survivor;
  logic [7:0] msb;
  logic rescale;

  for (genvar n = 0; n < 32; n++) begin : g_branch
    localparam int SOURCE = BACKWARD ? successor(n) : n / 4;
    assign branch_sum[n] = metric[SOURCE] + 12'(branch[metric_index(n)]);
  end

  // compare all pairs at once, then select the one winner
  for (genvar state = 0; state < 8; state++) begin : g_state
    logic [3:0][11:0] candidate;
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    logic [3:0] win;

    for (genvar k = 0; k < 4; k++) begin : g_candidate
      localparam int BRANCH = BACKWARD ? 4 * state + k : predecessor(state, k);
      assign candidate[k] = branch_sum[BRANCH];
    end

    assign ge01 = candidate[0] >= candidate[1];
    assign ge02 = candidate[0] >= candidate[2];
    assign ge03 = candidate[0] >= candidate[3];
    assign ge12 = candidate[1] >= candidate[2];
    assign ge13 = candidate[1] >= candidate[3];
    assign ge23 = candidate[2] >= candidate[3];

    assign win[0] = ge01 & ge02 & ge03;
    assign win[1] = !ge01 & ge12 & ge13;
    assign win[2] = !ge02 & !ge12 & ge23;
    assign win[3] = !ge03 & !ge13 & !ge23;

    assign survivor[state] = ({11{win[0]}} & candidate[0][10:0])
                           | ({11{win[1]}} & candidate[1][10:0])
                           | ({11{win[2]}} & candidate[2][10:0])
                           | ({11{win[3]}} & candidate[3][10:0]);

    // sums stay below 4,096, so the maximum has bit 11 set when any candidate has it,
    // which takes the rescale decision off the compare path
    assign msb[state] = candidate[0][11] | candidate[1][11] | candidate[2][11] | candidate[3][11];
  end

  assign rescale = &msb;

  for (genvar state = 0; state < 8; state++) begin : g_rescale
    assign next_metric[state] = {msb[state] & !rescale, survivor[state]};
  end

endmodule
