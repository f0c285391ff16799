module tdec_outer_siso #(
  parameter int RD_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        rate,
  input  logic        last_pass,
  output logic        rd_en,
  output logic [9:0]  rd_position,
  input  logic [7:0]  rd_ext2,
  input  logic [7:0]  rd_ext1,
  output logic        wr_en,
  output logic [9:0]  wr_position,
  output logic [7:0]  wr_ext2,
  output logic [7:0]  wr_ext1,
  output logic        decision_valid,
  output logic [9:0]  decision_index,
  output logic        decision_bit,
  output logic [10:0] weak_count,
  output logic [7:0]  marginal_count,
  output logic        busy,
  output logic        done
);

  localparam logic [3:0][11:0] START_METRICS = {12'd0, 12'd0, 12'd0, 12'd512};
  localparam logic [3:0][11:0] ZERO_METRICS = '0;

  // pass settings
  logic pass_rate;
  logic pass_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_rate <= 1'b0;
      pass_last <= 1'b0;
    end else if (start) begin
      pass_rate <= rate;
      pass_last <= last_pass;
    end
  end

  // read requests, each window in reverse step order
  logic       request_rate;
  logic [9:0] request_index;
  logic [9:0] request_count;

  assign request_rate = start ? rate : pass_rate;
  assign request_index = start ? 10'd0 : request_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      request_count <= 10'd0;
    end else if (start) begin
      rd_en <= 1'b1;
      request_count <= 10'd1;
    end else if (rd_en) begin
      request_count <= request_count + 10'd1;
      if (request_count == 10'd0) begin
        rd_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || rd_en) begin
      if (request_rate) begin
        rd_position <= {request_index[9:6], ~request_index[5:1], request_index[0]};
      end else begin
        rd_position <= {request_index[9:5], ~request_index[4:0]};
      end
    end
  end

  // step timeline, one step per clock at rate 1/2 and per two clocks at rate 1/4
  logic [RD_LATENCY:0] start_delay;
  logic                data_run;
  logic                phase;
  logic [10:0]         step;
  logic                step_enable;
  logic                half;
  logic                finishing;

  assign step_enable = data_run & (~pass_rate | phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      data_run <= 1'b0;
      phase <= 1'b0;
      half <= 1'b0;
      step <= 11'd0;
    end else begin
      start_delay <= {start_delay[RD_LATENCY-1:0], start};
      half <= 1'b0;
      if (start) begin
        data_run <= 1'b0;
      end else if (start_delay[RD_LATENCY]) begin
        data_run <= 1'b1;
        phase <= 1'b0;
        step <= 11'd0;
      end else if (data_run) begin
        phase <= ~phase;
        half <= pass_rate & ~phase & ~finishing;
        if (step_enable) begin
          step <= step + 11'd1;
        end
        if (finishing) begin
          data_run <= 1'b0;
        end
      end
    end
  end

  // pipeline clocks, stopped between passes
  logic running;
  logic front_clock;
  logic backward_clock;
  logic tree_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start | busy;
    end
  end

  tdec_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (front_clock)
  );

  tdec_clock_gate u_backward_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (backward_clock)
  );

  tdec_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (tree_clock)
  );

  // step decode: period p receives window p, runs the forward over window p-1
  // and the backward over window p-2
  logic [5:0] period;
  logic [4:0] offset;
  logic [5:0] windows;
  logic       input_valid;
  logic       forward_valid;
  logic       backward_valid;
  logic       forward_odd;
  logic [4:0] backward_window;

  assign period = step[10:5];
  assign offset = step[4:0];
  assign windows = pass_rate ? 6'd16 : 6'd32;
  assign input_valid = period < windows;
  assign forward_valid = (period != 6'd0) && (period <= windows);
  assign backward_valid = (period >= 6'd2) && (period <= windows + 6'd1);
  assign forward_odd = ~period[0];
  assign backward_window = 5'(period - 6'd2);

  // input row, two positions per step at rate 1/4
  logic [7:0]      input_x2;
  logic [7:0]      input_x1;
  logic [7:0]      hold_x2;
  logic [7:0]      hold_x1;
  logic [3:0][7:0] row;

  always_ff @(posedge front_clock) begin
    input_x2 <= rd_ext2;
    input_x1 <= rd_ext1;
    if (!phase) begin
      hold_x2 <= input_x2;
      hold_x1 <= input_x1;
    end
  end

  assign row[0] = pass_rate ? hold_x2 : input_x2;
  assign row[1] = pass_rate ? hold_x1 : input_x1;
  assign row[2] = input_x2;
  assign row[3] = input_x1;

  // window storage: buffer p[0] takes window p in reverse order, and the
  // backward reads window p-2 from each entry in the step that overwrites it,
  // which still sees the old row; every row has its own clock gate, so the
  // row flops need no hold path
  logic [31:0][3:0][7:0] store0;
  logic [31:0][3:0][7:0] store1;
  logic                  store_write;
  logic [31:0]           row_write0;
  logic [31:0]           row_write1;
  logic [31:0]           row_clock0;
  logic [31:0]           row_clock1;
  logic [4:0]            address0;
  logic [4:0]            address1;
  logic [3:0][7:0]       data0;
  logic [3:0][7:0]       data1;
  logic [3:0][7:0]       forward_data;
  logic [3:0][7:0]       backward_data;

  assign store_write = step_enable & input_valid;

  for (genvar entry = 0; entry < 32; entry++) begin : g_store
    logic [3:0][7:0] row0;
    logic [3:0][7:0] row1;

    assign row_write0[entry] = store_write & ~period[0] & (~offset == 5'(entry));
    assign row_write1[entry] = store_write & period[0] & (~offset == 5'(entry));

    tdec_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (row_write0[entry]),
      .scan_en   (scan_en),
      .gated_clk (row_clock0[entry])
    );

    tdec_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (row_write1[entry]),
      .scan_en   (scan_en),
      .gated_clk (row_clock1[entry])
    );

    always_ff @(posedge row_clock0[entry]) begin
      row0 <= row;
    end

    always_ff @(posedge row_clock1[entry]) begin
      row1 <= row;
    end

    assign store0[entry] = row0;
    assign store1[entry] = row1;
  end

  assign address0 = period[0] ? offset : ~offset;
  assign address1 = period[0] ? ~offset : offset;
  assign data0 = store0[address0];
  assign data1 = store1[address1];
  assign forward_data = period[0] ? data0 : data1;
  assign backward_data = period[0] ? data1 : data0;

  // forward recursion
  logic [7:0][9:0]  forward_branch_next;
  logic [7:0][9:0]  forward_branch;
  logic             forward_go;
  logic             forward_first;
  logic [4:0]       forward_address;
  logic [3:0][11:0] forward_metric;
  logic [3:0][11:0] forward_state;

  tdec_outer_branch u_forward_branch (
    .rate   (pass_rate),
    .prior  (forward_data),
    .branch (forward_branch_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_go <= 1'b0;
    end else if (start) begin
      forward_go <= 1'b0;
    end else if (step_enable) begin
      forward_go <= forward_valid;
    end
  end

  always_ff @(posedge front_clock) begin
    if (step_enable) begin
      forward_branch <= forward_branch_next;
      forward_first <= (period == 6'd1) && (offset == 5'd0);
      forward_address <= forward_odd ? ~offset : offset;
    end
  end

  tdec_outer_acs #(.BACKWARD(1'b0)) u_forward (
    .clk    (clk),
    .enable (step_enable & forward_go),
    .first  (forward_first),
    .init   (START_METRICS),
    .branch (forward_branch),
    .metric (forward_metric)
  );

  assign forward_state = forward_first ? START_METRICS : forward_metric;

  // alpha storage, one window; the address order flips every window so that
  // the forward writes each entry in the step the backward reads it
  logic [31:0][3:0][11:0] alpha_store;
  logic [31:0]            alpha_write;
  logic [31:0]            alpha_clock;

  for (genvar entry = 0; entry < 32; entry++) begin : g_alpha
    logic [3:0][11:0] alpha;

    assign alpha_write[entry] = step_enable & forward_go & (forward_address == 5'(entry));

    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (alpha_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (alpha_clock[entry])
    );

    always_ff @(posedge alpha_clock[entry]) begin
      alpha <= forward_state;
    end

    assign alpha_store[entry] = alpha;
  end

  // warm-up recursion over the window being received
  logic [3:0][7:0]  warmup_row;
  logic [7:0][9:0]  warmup_branch_next;
  logic [7:0][9:0]  warmup_branch;
  logic             warmup_go1;
  logic             warmup_go2;
  logic             warmup_first1;
  logic             warmup_first2;
  logic [3:0][11:0] warmup_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_go1 <= 1'b0;
      warmup_go2 <= 1'b0;
    end else if (start) begin
      warmup_go1 <= 1'b0;
      warmup_go2 <= 1'b0;
    end else if (step_enable) begin
      warmup_go1 <= input_valid;
      warmup_go2 <= warmup_go1;
    end
  end

  tdec_outer_branch u_warmup_branch (
    .rate   (pass_rate),
    .prior  (warmup_row),
    .branch (warmup_branch_next)
  );

  always_ff @(posedge front_clock) begin
    if (step_enable) begin
      warmup_row <= row;
      warmup_first1 <= offset == 5'd0;
      warmup_branch <= warmup_branch_next;
      warmup_first2 <= warmup_first1;
    end
  end

  tdec_outer_acs #(.BACKWARD(1'b1)) u_warmup (
    .clk    (clk),
    .enable (step_enable & warmup_go2),
    .first  (warmup_first2),
    .init   (ZERO_METRICS),
    .branch (warmup_branch),
    .metric (warmup_metric)
  );

  // backward recursion
  logic [3:0][7:0]  backward_row;
  logic [3:0][7:0]  backward_prior;
  logic [7:0][9:0]  backward_branch_next;
  logic [7:0][9:0]  backward_branch;
  logic [3:0][11:0] backward_alpha;
  logic             backward_go1;
  logic             backward_go2;
  logic             backward_first1;
  logic             backward_first2;
  logic             backward_end1;
  logic             backward_end2;
  logic [9:0]       backward_step1;
  logic [9:0]       backward_step2;
  logic [4:0]       backward_address;
  logic [3:0][11:0] backward_init;
  logic [3:0][11:0] backward_metric;
  logic [3:0][11:0] backward_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_go1 <= 1'b0;
      backward_go2 <= 1'b0;
    end else if (start) begin
      backward_go1 <= 1'b0;
      backward_go2 <= 1'b0;
    end else if (step_enable) begin
      backward_go1 <= backward_valid;
      backward_go2 <= backward_go1;
    end
  end

  tdec_outer_branch u_backward_branch (
    .rate   (pass_rate),
    .prior  (backward_row),
    .branch (backward_branch_next)
  );

  always_ff @(posedge backward_clock) begin
    if (step_enable) begin
      backward_row <= backward_data;
      backward_first1 <= offset == 5'd0;
      backward_end1 <= backward_window == 5'(windows - 6'd1);
      backward_step1 <= {backward_window, ~offset};
      backward_address <= backward_window[0] ? offset : ~offset;
      backward_branch <= backward_branch_next;
      backward_prior <= backward_row;
      backward_alpha <= alpha_store[backward_address];
      backward_first2 <= backward_first1;
      backward_end2 <= backward_end1;
      backward_step2 <= backward_step1;
    end
  end

  // beta at a window end is the warm-up result, taken in the step after the
  // warm-up's last update of that window; at the block end it is 0
  assign backward_init = backward_end2 ? ZERO_METRICS : warmup_metric;

  tdec_outer_acs #(.BACKWARD(1'b1)) u_backward (
    .clk    (clk),
    .enable (step_enable & backward_go2),
    .first  (backward_first2),
    .init   (backward_init),
    .branch (backward_branch),
    .metric (backward_metric)
  );

  assign backward_state = backward_first2 ? backward_init : backward_metric;

  // branch sums alpha + g + beta
  logic [7:0][13:0] sum;
  logic             sum_go;
  logic             sum_final;
  logic [3:0][7:0]  sum_prior;
  logic [9:0]       sum_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_go <= 1'b0;
    end else if (start) begin
      sum_go <= 1'b0;
    end else if (step_enable) begin
      sum_go <= backward_go2;
    end
  end

  always_ff @(posedge backward_clock) begin
    if (step_enable) begin
      for (int s = 0; s < 4; s++) begin
        for (int u = 0; u < 2; u++) begin
          sum[2 * s + u] <= 14'(backward_alpha[s]) + 14'(backward_branch[2 * s + u]) + 14'(backward_state[2 * u + s / 2]);
        end
      end
      sum_final <= backward_end2 && (backward_step2[4:0] == 5'd0);
      sum_prior <= backward_prior;
      sum_step <= backward_step2;
    end
  end

  // max* trees, two stages; at rate 1/4 each sum set is used twice, c0 and
  // c1 in the first half and c2 and c3 in the second, and half is a flop
  // copy of pass_rate & step_enable to keep the leaf select short
  logic [5:0][13:0] tree;
  logic             tree_go1;
  logic             tree_go2;
  logic             tree_half1;
  logic             tree_half2;
  logic             tree_final1;
  logic             tree_final2;
  logic [7:0]       tree_prior2_1;
  logic [7:0]       tree_prior1_1;
  logic [7:0]       tree_prior2_2;
  logic [7:0]       tree_prior1_2;
  logic [9:0]       tree_step1;
  logic [9:0]       tree_step2;
  logic [9:0]       tree_position1;
  logic [9:0]       tree_position2;

  tdec_outer_llr u_llr (
    .clk  (tree_clock),
    .half (half),
    .sum  (sum),
    .tree (tree)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_go1 <= 1'b0;
      tree_go2 <= 1'b0;
    end else begin
      tree_go1 <= sum_go & ~start;
      tree_go2 <= tree_go1 & ~start;
    end
  end

  always_ff @(posedge tree_clock) begin
    tree_half1 <= half;
    tree_final1 <= sum_final & (~pass_rate | half);
    tree_prior2_1 <= half ? sum_prior[2] : sum_prior[0];
    tree_prior1_1 <= half ? sum_prior[3] : sum_prior[1];
    tree_step1 <= sum_step;
    tree_position1 <= pass_rate ? {sum_step[8:0], half} : sum_step;
    tree_half2 <= tree_half1;
    tree_final2 <= tree_final1;
    tree_prior2_2 <= tree_prior2_1;
    tree_prior1_2 <= tree_prior1_1;
    tree_step2 <= tree_step1;
    tree_position2 <= tree_position1;
  end

  // extrinsic values and decisions
  logic signed [16:0] extrinsic2;
  logic signed [16:0] extrinsic1;
  logic signed [15:0] information;
  logic [7:0]         saturated2;
  logic [7:0]         saturated1;
  logic               decide;
  logic               weak_decision;
  logic               marginal_decision;

  assign extrinsic2 = $signed({3'b0, tree[0]}) - $signed({3'b0, tree[1]}) - $signed({{9{tree_prior2_2[7]}}, tree_prior2_2});
  assign extrinsic1 = $signed({3'b0, tree[2]}) - $signed({3'b0, tree[3]}) - $signed({{9{tree_prior1_2[7]}}, tree_prior1_2});
  assign information = $signed({2'b0, tree[4]}) - $signed({2'b0, tree[5]});

  always_comb begin
    if (extrinsic2 > 17'sd127) begin
      saturated2 = 8'd127;
    end else if (extrinsic2 < -17'sd127) begin
      saturated2 = 8'h81;
    end else begin
      saturated2 = extrinsic2[7:0];
    end
    if (extrinsic1 > 17'sd127) begin
      saturated1 = 8'd127;
    end else if (extrinsic1 < -17'sd127) begin
      saturated1 = 8'h81;
    end else begin
      saturated1 = extrinsic1[7:0];
    end
  end

  assign decide = tree_go2 & pass_last & ~tree_half2;
  assign weak_decision = (information > -16'sd16) && (information < 16'sd16);
  assign marginal_decision = ((information >= 16'sd16) && (information < 16'sd48)) || ((information <= -16'sd16) && (information > -16'sd48));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      decision_valid <= 1'b0;
      weak_count <= 11'd0;
      marginal_count <= 8'd0;
      finishing <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      wr_en <= tree_go2 & ~pass_last & ~start;
      decision_valid <= decide & ~start;
      finishing <= tree_go2 & tree_final2 & ~start;
      done <= finishing;
      if (start) begin
        weak_count <= 11'd0;
        marginal_count <= 8'd0;
      end else if (decide) begin
        if (weak_decision) begin
          weak_count <= weak_count + 11'd1;
        end
        if (marginal_decision && marginal_count != 8'd255) begin
          marginal_count <= marginal_count + 8'd1;
        end
      end
      if (start) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge tree_clock) begin
    wr_position <= tree_position2;
    wr_ext2 <= saturated2;
    wr_ext1 <= saturated1;
    decision_index <= tree_step2;
    decision_bit <= information > 16'sd0;
  end

endmodule
