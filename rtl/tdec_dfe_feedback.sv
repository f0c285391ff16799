module tdec_dfe_feedback #(
  parameter int FB_TAPS = 64,
  parameter bit ROUNDING = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic               decision_valid,
  input  logic signed [2:0]  decision,
  input  logic               active,
  input  logic [2:0]         phase,
  input  logic [7:0]         fetch_select,
  input  logic               restart,
  input  logic               drop,
  input  logic signed [9:0]  update_error,
  input  logic [3:0]         step,
  output logic signed [25:0] sum
);

  localparam int LANES = FB_TAPS / 8;
  localparam int GROUPS = 8;

  logic line_clk;
  logic ring_clk;
  logic signed [2:0] line_data [FB_TAPS];
  logic [FB_TAPS-1:0] line_valid;
  logic signed [3:0] fetch_product [LANES];
  logic signed [3:0] fetch_update [LANES];
  logic signed [3:0] decision_operand [LANES];
  logic signed [3:0] update_operand [LANES];
  logic signed [9:0] update_factor;
  logic signed [13:0] update_product [LANES];
  logic signed [13:0] update_delta [LANES];
  logic update_round [LANES];
  logic pending_restart;
  logic pending_drop;
  logic signed [15:0] ring [GROUPS][LANES];
  logic signed [15:0] tap_read [LANES];
  logic signed [15:0] tap_next [LANES];
  logic signed [14:0] update_shifted [LANES];
  logic signed [17:0] tap_sum [LANES];
  logic signed [19:0] product [LANES];
  logic signed [25:0] group_sum;
  logic product_valid;
  logic product_first;

  // tap j of lane l in group g is (7 - g) * LANES + l + 1, so tap 1 is read last
  function automatic int tap(int g, int l);
    return (GROUPS - 1 - g) * LANES + l + 1;
  endfunction

  // a decision d = 2 h + 1 is kept as h, an empty entry reads as 0
  function automatic logic signed [3:0] level(logic valid, logic signed [2:0] h);
    return valid ? $signed({h, 1'b1}) : 4'sd0;
  endfunction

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

  // decision line, d[m - 2 - i] at entry i once shifted for symbol m
  always_ff @(posedge line_clk) begin
    line_data[0] <= decision;
    for (int i = 1; i < FB_TAPS; i++) begin
      line_data[i] <= line_data[i-1];
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[FB_TAPS-2:0], decision_valid};
    end
  end

  // operands of the next clock's group
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fetch_product[l] = '0;
      fetch_update[l] = '0;
      if (fetch_select[0]) begin
        // group 0 is fetched before the line shifts
        fetch_product[l] = level(line_valid[tap(0, l) - 3], line_data[tap(0, l) - 3]);
        fetch_update[l] = level(line_valid[tap(0, l) - 1], line_data[tap(0, l) - 1]);
      end else begin
        for (int g = 1; g < GROUPS; g++) begin
          if (fetch_select[g]) begin
            if (tap(g, l) == 1) begin
              fetch_product[l] = level(decision_valid, decision);
            end else begin
              fetch_product[l] = level(line_valid[tap(g, l) - 2], line_data[tap(g, l) - 2]);
            end
            fetch_update[l] = level(line_valid[tap(g, l)], line_data[tap(g, l)]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    update_factor <= update_error;
    for (int l = 0; l < LANES; l++) begin
      decision_operand[l] <= fetch_product[l];
      update_operand[l] <= fetch_update[l];
    end
  end

  // read of the head group
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_read[l] = restart ? 16'sd0 : ring[0][l];
      update_product[l] = update_factor * update_operand[l];
      update_shifted[l] = $signed({update_product[l], 1'b0}) >>> step;
    end
  end

  // the update of the group read in one clock is written back in the next active clock
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_restart <= 1'b0;
      pending_drop <= 1'b1;
    end else begin
      pending_restart <= restart;
      pending_drop <= drop;
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < LANES; l++) begin
      update_delta[l] <= update_shifted[l][14:1];
      update_round[l] <= ROUNDING && update_shifted[l][0];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_sum[l] = 18'(ring[GROUPS-1][l]) - 18'(update_delta[l]) - 18'(update_round[l]);
      if (pending_restart) begin
        tap_next[l] = 16'sd0;
      end else if (pending_drop) begin
        tap_next[l] = ring[GROUPS-1][l];
      end else if (tap_sum[l] > 18'sd32767) begin
        tap_next[l] = 16'sh7fff;
      end else if (tap_sum[l] < -18'sd32768) begin
        tap_next[l] = 16'sh8000;
      end else begin
        tap_next[l] = tap_sum[l][15:0];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LANES; l++) begin
          ring[g][l] <= 16'sd0;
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
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product[l] <= tap_read[l] * decision_operand[l];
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

  always_comb begin
    group_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      group_sum = group_sum + 26'(product[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum <= (product_first ? 26'sd0 : sum) + group_sum;
    end
  end

endmodule
