module tdec_inner_siso #(
  parameter int RD_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        first_pass,
  output logic        rd_en,
  output logic        rd_pages,
  output logic [9:0]  rd_addr,
  input  logic [5:0]  rd_symbol,
  input  logic [7:0]  rd_prior2,
  input  logic [7:0]  rd_prior1,
  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [7:0]  wr_ext2,
  output logic [7:0]  wr_ext1,
  output logic        busy,
  output logic        done
);

  // pass control
  logic                  accept;
  logic                  first;
  logic [RD_LATENCY+1:0] start_delay;
  logic                  write_last;

  assign accept = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      first <= 1'b0;
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[RD_LATENCY:0], accept};
      done <= write_last;
      if (accept) begin
        busy <= 1'b1;
        first <= first_pass;
      end else if (write_last) begin
        busy <= 1'b0;
      end
    end
  end

  // the data path from the input word to the extrinsic outputs loads only while
  // busy, which starts before the first read and ends with the last write
  logic step_clock;

  tdec_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  // read requests, one window ahead of the data stage
  logic       read_valid;
  logic [9:0] read_position;

  tdec_inner_order #(.WINDOWS(36)) u_read_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (accept),
    .active   (),
    .valid    (read_valid),
    .last     (),
    .slot     (),
    .window   (),
    .stream   (),
    .position (read_position)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_pages <= 1'b0;
      rd_addr <= 10'd0;
    end else begin
      rd_en <= read_valid;
      rd_pages <= read_valid && !first;
      rd_addr <= read_position;
    end
  end

  // input register, a priori forced to 0 in the first pass
  logic [21:0] input_word;

  always_ff @(posedge step_clock) begin
    input_word <= {rd_symbol, first ? 8'd0 : rd_prior2, first ? 8'd0 : rd_prior1};
  end

  // data stage 0: window W is read in, W - 1 runs forward and W - 2 backward.
  // The forward recursion runs in stage 2, the warm-up in stage 3 and the backward in stage 4.
  logic       data_active;
  logic [4:0] slot;
  logic [1:0] data_window;
  logic [3:0] data_stream;

  tdec_inner_order #(.WINDOWS(38)) u_data_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_delay[RD_LATENCY+1]),
    .active   (data_active),
    .valid    (),
    .last     (),
    .slot     (slot),
    .window   (data_window),
    .stream   (data_stream),
    .position ()
  );

  logic forward_exists;
  logic forward_last;
  logic forward_short;
  logic backward_exists;
  logic backward_last;
  logic backward_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_exists <= 1'b0;
      forward_last <= 1'b0;
      forward_short <= 1'b0;
      backward_exists <= 1'b0;
      backward_last <= 1'b0;
      backward_short <= 1'b0;
    end else if (start_delay[RD_LATENCY+1]) begin
      forward_exists <= 1'b0;
      backward_exists <= 1'b0;
    end else if (data_active && slot == 5'd31) begin
      forward_exists <= data_stream < 4'd12;
      forward_last <= data_window == 2'd2;
      forward_short <= data_stream >= 4'd4;
      backward_exists <= forward_exists;
      backward_last <= forward_last;
      backward_short <= forward_short;
    end
  end

  logic       parity;
  logic [4:0] reverse_slot;
  logic       warm_clear;
  logic       forward_valid;
  logic       backward_valid;
  logic [4:0] alpha_address;

  // short windows lead with bubbles in reverse order and end with them in forward order
  assign parity = data_stream[0] ^ data_window[0];
  assign reverse_slot = ~slot;
  assign warm_clear = data_window == 2'd2 ? slot <= (data_stream < 4'd4 ? 5'd10 : 5'd11) : slot == 5'd0;
  assign forward_valid = forward_exists && (!forward_last || slot < (forward_short ? 5'd21 : 5'd22));
  assign backward_valid = backward_exists && (!backward_last || slot >= (backward_short ? 5'd11 : 5'd10));

  // alpha slots alternate direction by period, so a window's alphas are read back in
  // reverse from the slots that the next window's alphas then take
  assign alpha_address = parity ? reverse_slot : slot;

  logic       stage1_warm_clear;
  logic       stage1_forward_valid;
  logic       stage1_backward_valid;
  logic       stage1_load;
  logic [4:0] stage1_alpha_address;
  logic       stage2_warm_clear;
  logic       stage2_forward_valid;
  logic       stage2_backward_valid;
  logic       stage2_load;
  logic [4:0] stage2_alpha_address;
  logic       stage3_backward_valid;
  logic       stage3_load;
  logic [4:0] stage3_alpha_address;
  logic       stage4_backward_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_warm_clear <= 1'b0;
      stage1_forward_valid <= 1'b0;
      stage1_backward_valid <= 1'b0;
      stage1_load <= 1'b0;
      stage1_alpha_address <= 5'd0;
      stage2_warm_clear <= 1'b0;
      stage2_forward_valid <= 1'b0;
      stage2_backward_valid <= 1'b0;
      stage2_load <= 1'b0;
      stage2_alpha_address <= 5'd0;
      stage3_backward_valid <= 1'b0;
      stage3_load <= 1'b0;
      stage3_alpha_address <= 5'd0;
      stage4_backward_step <= 1'b0;
    end else begin
      stage1_warm_clear <= warm_clear;
      stage1_forward_valid <= forward_valid;
      stage1_backward_valid <= backward_valid;
      stage1_load <= slot == 5'd0;
      stage1_alpha_address <= alpha_address;
      stage2_warm_clear <= stage1_warm_clear;
      stage2_forward_valid <= stage1_forward_valid;
      stage2_backward_valid <= stage1_backward_valid;
      stage2_load <= stage1_load;
      stage2_alpha_address <= stage1_alpha_address;
      stage3_backward_valid <= stage2_backward_valid;
      stage3_load <= stage2_load;
      stage3_alpha_address <= stage2_alpha_address;
      stage4_backward_step <= stage3_backward_valid && !stage2_load;
    end
  end

  // input history: window W - 1 step c entered 2 c + 1 cycles ago and window W - 2
  // step 31 - c entered 64 cycles ago. The rows are written in turn, history_row
  // being the row that the next edge writes.
  logic [63:0][21:0] history;
  logic [63:0]       history_write;
  logic [63:0]       history_clock;
  logic [5:0]        history_row;
  logic [5:0]        forward_row;
  logic [1:0][21:0]  warm_word;
  logic [21:0]       forward_word;
  logic [2:0][21:0]  backward_word;

  // forward_row stays at history_row - 1 - 2 slot: it counts down while the slot
  // advances, loads at the data start and counts up while the slot holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_write <= 64'd1;
      history_row <= 6'd0;
      forward_row <= 6'd63;
    end else begin
      history_write <= {history_write[62:0], history_write[63]};
      history_row <= history_row + 6'd1;
      if (start_delay[RD_LATENCY+1]) begin
        forward_row <= history_row;
      end else if (data_active) begin
        forward_row <= forward_row - 6'd1;
      end else begin
        forward_row <= forward_row + 6'd1;
      end
    end
  end

  for (genvar row = 0; row < 64; row++) begin : g_history_row
    logic [21:0] word;

    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (history_write[row]),
      .scan_en   (scan_en),
      .gated_clk (history_clock[row])
    );

    always_ff @(posedge history_clock[row]) begin
      word <= input_word;
    end

    assign history[row] = word;
  end

  // the backward tap reads the oldest row, which the same edge overwrites
  always_ff @(posedge step_clock) begin
    warm_word <= {warm_word[0], input_word};
    forward_word <= history[forward_row];
    backward_word <= {backward_word[1:0], history[history_row]};
  end

  // branch metrics
  logic [15:0][8:0] warm_branch_next;
  logic [15:0][8:0] forward_branch_next;
  logic [15:0][8:0] backward_branch_next;
  logic [15:0][8:0] warm_branch;
  logic [15:0][8:0] forward_branch;
  logic [15:0][8:0] backward_branch;
  logic [15:0]      backward_prior;

  tdec_inner_branch u_warm_branch (
    .symbol (warm_word[1][21:16]),
    .prior2 (warm_word[1][15:8]),
    .prior1 (warm_word[1][7:0]),
    .branch (warm_branch_next)
  );

  tdec_inner_branch u_forward_branch (
    .symbol (forward_word[21:16]),
    .prior2 (forward_word[15:8]),
    .prior1 (forward_word[7:0]),
    .branch (forward_branch_next)
  );

  tdec_inner_branch u_backward_branch (
    .symbol (backward_word[2][21:16]),
    .prior2 (backward_word[2][15:8]),
    .prior1 (backward_word[2][7:0]),
    .branch (backward_branch_next)
  );

  always_ff @(posedge step_clock) begin
    warm_branch <= warm_branch_next;
    forward_branch <= forward_branch_next;
    backward_branch <= backward_branch_next;
    backward_prior <= backward_word[2][15:0];
  end

  // warm-up recursion, cleared before the first step of each window. Its result is
  // kept aside, so the clear sits behind the recursion and not in front of it.
  logic [7:0][11:0] warm_metric;
  logic [7:0][11:0] warm_next;
  logic [7:0][11:0] warm_result;

  tdec_inner_acs #(.BACKWARD(1'b1)) u_warm_acs (
    .metric      (warm_metric),
    .branch      (warm_branch),
    .next_metric (warm_next),
    .branch_sum  ()
  );

  always_ff @(posedge clk) begin
    warm_metric <= stage2_warm_clear ? '0 : warm_next;
    if (stage2_load) begin
      warm_result <= warm_next;
    end
  end

  // forward recursion, cleared in the bubbles that end every stream
  logic [7:0][11:0]  alpha;
  logic [7:0][11:0]  alpha_next;
  logic [7:0][11:0]  alpha_delayed;
  logic [31:0][95:0] alpha_entry;
  logic [7:0][11:0]  alpha_stored;
  logic [31:0]       alpha_write;
  logic [31:0]       alpha_clock;

  tdec_inner_acs #(.BACKWARD(1'b0)) u_forward_acs (
    .metric      (alpha),
    .branch      (forward_branch),
    .next_metric (alpha_next),
    .branch_sum  ()
  );

  always_ff @(posedge clk) begin
    alpha <= stage2_forward_valid ? alpha_next : '0;
  end

  // the store takes a delayed copy, which keeps its 32 rows off the recursion
  always_ff @(posedge step_clock) begin
    alpha_delayed <= alpha;
    alpha_stored <= alpha_entry[stage3_alpha_address];
  end

  // row enables are decoded a stage early, so that each row gate sees a flop
  // and the row loads at the edge that ends stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_write <= '0;
    end else begin
      for (int row = 0; row < 32; row++) begin
        alpha_write[row] <= stage2_forward_valid && stage2_alpha_address == 5'(row);
      end
    end
  end

  for (genvar row = 0; row < 32; row++) begin : g_alpha_row
    logic [95:0] entry;

    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (alpha_write[row]),
      .scan_en   (scan_en),
      .gated_clk (alpha_clock[row])
    );

    always_ff @(posedge alpha_clock[row]) begin
      entry <= alpha_delayed;
    end

    assign alpha_entry[row] = entry;
  end

  // backward recursion: the warm-up result replaces the result of the previous window's
  // last step, which no output needs, and the bubbles that lead a stream's last window clear it
  logic [7:0][11:0]  beta;
  logic [7:0][11:0]  beta_next;
  logic [31:0][11:0] backward_sum;

  tdec_inner_acs #(.BACKWARD(1'b1)) u_backward_acs (
    .metric      (beta),
    .branch      (backward_branch),
    .next_metric (beta_next),
    .branch_sum  (backward_sum)
  );

  // one-hot selects from flops keep the choice to one gate after the recursion
  always_ff @(posedge clk) begin
    beta <= ({96{stage3_load}} & warm_result) | ({96{stage4_backward_step}} & beta_next);
  end

  // outputs of each step
  logic [7:0] extrinsic2;
  logic [7:0] extrinsic1;

  tdec_inner_llr u_llr (
    .clk        (step_clock),
    .alpha      (alpha_stored),
    .branch_sum (backward_sum),
    .prior2     (backward_prior[15:8]),
    .prior1     (backward_prior[7:0]),
    .ext2       (extrinsic2),
    .ext1       (extrinsic1)
  );

  // scaled by 3/4 ahead of the fork to the pages
  tdec_extrinsic_scale u_scale2 (
    .extrinsic (extrinsic2),
    .scaled    (wr_ext2)
  );

  tdec_extrinsic_scale u_scale1 (
    .extrinsic (extrinsic1),
    .scaled    (wr_ext1)
  );

  // write-back follows the read order of the same window
  logic write_start;

  assign write_start = data_active && data_stream == 4'd0 && data_window == 2'd2 && slot == 5'd9;

  tdec_inner_order #(.WINDOWS(36)) u_write_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (write_start),
    .active   (),
    .valid    (wr_en),
    .last     (write_last),
    .slot     (),
    .window   (),
    .stream   (),
    .position (wr_addr)
  );

endmodule
