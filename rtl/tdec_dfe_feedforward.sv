module tdec_dfe_feedforward #(
  parameter bit ROUNDING = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [9:0]  sample_in,
  input  logic               active,
  input  logic [2:0]         phase,
  input  logic [7:0]         fetch_select,
  input  logic               restart,
  input  logic               drop,
  input  logic signed [9:0]  update_error,
  input  logic [3:0]         step,
  output logic signed [29:0] sum
);

  localparam int LANES = 3;
  localparam int GROUPS = 8;
  localparam int LENGTH = 26;
  localparam int CURSOR_GROUP = 3;
  localparam int CURSOR_LANE = 1;
  localparam logic signed [15:0] CURSOR_INITIAL = 16'sd16384;

  logic line_clk;
  logic ring_clk;
  logic signed [9:0] line_data [LENGTH];
  logic [LENGTH-1:0] line_valid;
  logic signed [9:0] fetch_sample [LANES];
  logic signed [9:0] fetch_update [LANES];
  logic signed [9:0] sample_operand [LANES];
  logic signed [9:0] update_operand [LANES];
  logic signed [9:0] update_factor;
  logic signed [19:0] update_product [LANES];
  logic signed [19:0] update_delta [LANES];
  logic update_round [LANES];
  logic pending_restart;
  logic pending_drop;
  logic pending_cursor;
  logic signed [15:0] ring [GROUPS][LANES];
  logic signed [15:0] tap_read [LANES];
  logic signed [15:0] tap_next [LANES];
  logic signed [20:0] update_shifted [LANES];
  logic signed [20:0] tap_sum [LANES];
  logic signed [21:0] product_low [LANES];
  logic signed [20:0] product_high [LANES];
  logic product_valid;
  logic product_first;

  tdec_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  tdec_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // sample line, x[n - i] at entry i once shifted
  always_ff @(posedge line_clk) begin
    line_data[0] <= sample_in;
    for (int i = 1; i < LENGTH; i++) begin
      line_data[i] <= line_data[i-1];
    end
  end

  // entries not yet written since reset read as zero samples
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LENGTH-2:0], 1'b1};
    end
  end

  // operands of the next clock's group
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fetch_sample[l] = '0;
      fetch_update[l] = '0;
      if (fetch_select[0]) begin
        // group 0 is fetched before the line shifts
        if (l == 0) begin
          fetch_sample[l] = sample_in;
        end else if (line_valid[l-1]) begin
          fetch_sample[l] = line_data[l-1];
        end
        if (line_valid[l+1]) begin
          fetch_update[l] = line_data[l+1];
        end
      end else begin
        for (int g = 1; g < GROUPS; g++) begin
          if (fetch_select[g]) begin
            if (line_valid[3*g+l]) begin
              fetch_sample[l] = line_data[3*g+l];
            end
            if (line_valid[3*g+l+2]) begin
              fetch_update[l] = line_data[3*g+l+2];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    update_factor <= update_error;
    for (int l = 0; l < LANES; l++) begin
      sample_operand[l] <= fetch_sample[l];
      update_operand[l] <= fetch_update[l];
    end
  end

  // read of the head group
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (restart) begin
        tap_read[l] = (phase == 3'(CURSOR_GROUP) && l == CURSOR_LANE) ? CURSOR_INITIAL : 16'sd0;
      end else begin
        tap_read[l] = ring[0][l];
      end
      update_product[l] = update_factor * update_operand[l];
      update_shifted[l] = $signed({update_product[l], 1'b0}) >>> step;
    end
  end

  // the update of the group read in one clock is written back in the next active clock
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_restart <= 1'b0;
      pending_drop <= 1'b1;
      pending_cursor <= 1'b0;
    end else begin
      pending_restart <= restart;
      pending_drop <= drop;
      pending_cursor <= phase == 3'(CURSOR_GROUP);
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < LANES; l++) begin
      update_delta[l] <= update_shifted[l][20:1];
      update_round[l] <= ROUNDING && update_shifted[l][0];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_sum[l] = 21'(ring[GROUPS-1][l]) + 21'(update_delta[l]) + 21'(update_round[l]);
      if (pending_restart) begin
        tap_next[l] = (pending_cursor && l == CURSOR_LANE) ? CURSOR_INITIAL : 16'sd0;
      end else if (pending_drop) begin
        tap_next[l] = ring[GROUPS-1][l];
      end else if (tap_sum[l] > 21'sd32767) begin
        tap_next[l] = 16'sh7fff;
      end else if (tap_sum[l] < -21'sd32768) begin
        tap_next[l] = 16'sh8000;
      end else begin
        tap_next[l] = tap_sum[l][15:0];
      end
    end
  end

  // coefficient ring, group s at the head in clock s
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LANES; l++) begin
          ring[g][l] <= (g == CURSOR_GROUP && l == CURSOR_LANE) ? CURSOR_INITIAL : 16'sd0;
        end
      end
    end else begin
      for (int g = 0; g < GROUPS - 2; g++) begin
        ring[g] <= ring[g+1];
      end
      ring[GROUPS-2] <= tap_next;
      ring[GROUPS-1] <= ring[0];
    end
  end

  // products and accumulation
  // each product in two halves of the sample, added in the accumulation
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product_low[l] <= tap_read[l] * $signed({1'b0, sample_operand[l][4:0]});
      product_high[l] <= tap_read[l] * $signed(sample_operand[l][9:5]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= active;
      product_first <= active && phase == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum <= (product_first ? 30'sd0 : sum)
        + 30'(product_low[0]) + 30'(product_low[1]) + 30'(product_low[2])
        + (30'(product_high[0]) <<< 5) + (30'(product_high[1]) <<< 5) + (30'(product_high[2]) <<< 5);
    end
  end

endmodule
