module tdec_dfe_feedback #(
  parameter int FB_TAPS = 64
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
  input  logic [6:0]         filled,
  input  logic               startup,
  input  logic               restart_next,
  input  logic               drop,
  input  logic signed [9:0]  update_error,
  input  logic [3:0]         step,
  output logic signed [25:0] sum
);

  localparam int LANES = FB_TAPS / 8;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 19 + $clog2(LANES);
  localparam int SUM_BITS = 19 + $clog2(FB_TAPS);

  // a level as two radix-4 Booth digits, the low one is +1 or -1 for every decision
  typedef struct packed {
    logic valid;
    logic low_negative;
    logic high_one;
    logic high_two;
    logic high_negative;
  } booth_t;

  logic line_clk;
  logic ring_clk;
  logic signed [2:0] line_data [FB_TAPS];
  logic [FB_TAPS-1:0] line_valid;
  logic signed [3:0] fetch_product [LANES];
  logic signed [3:0] fetch_update [LANES];
  booth_t decision_digits [LANES];
  logic signed [17:0] ring_single [LANES];
  logic signed [17:0] booth_low [LANES];
  logic signed [17:0] booth_high [LANES];
  logic signed [17:0] booth_low_term [LANES];
  logic signed [17:0] booth_high_term [LANES];
  logic signed [3:0] update_operand [LANES];
  logic signed [12:0] error_wide;
  logic signed [12:0] multiple [4];
  logic [3:0] update_step;
  logic [3:0] update_level [LANES];
  logic signed [12:0] magnitude [LANES];
  logic signed [13:0] update_shifted [LANES];
  logic [15:0] below_half [LANES];
  logic signed [12:0] update_addend [LANES];
  logic update_carry [LANES];
  logic write_initial;
  logic write_keep;
  logic signed [15:0] ring [GROUPS][LANES];
  logic signed [17:0] tap_sum [LANES];
  logic signed [15:0] tap_next [LANES];
  logic signed [18:0] product [LANES];
  logic signed [GROUP_BITS-1:0] group_total;
  logic signed [GROUP_BITS-1:0] group_sum;
  logic signed [SUM_BITS-1:0] total;
  logic product_valid;
  logic product_first;
  logic group_valid;
  logic group_first;

  // tap j of lane l in group g is (7 - g) * LANES + l + 1, so tap 1 is read last
  function automatic int tap(int g, int l);
    return (GROUPS - 1 - g) * LANES + l + 1;
  endfunction

  // a decision d = 2 h + 1 is kept as h, an empty entry reads as 0
  function automatic logic signed [3:0] level(logic valid, logic signed [2:0] h);
    return valid ? $signed({h, 1'b1}) : 4'sd0;
  endfunction

  function automatic booth_t booth(logic [3:0] value);
    booth.valid = value[0];
    booth.low_negative = value[1];
    booth.high_one = value[2] ^ value[1];
    booth.high_two = value[3] ? !value[2] && !value[1] : value[2] && value[1];
    booth.high_negative = value[3];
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

  // entries not yet written read as empty, and the first two shifts after reset carry no decision
  always_comb begin
    for (int i = 0; i < FB_TAPS; i++) begin
      line_valid[i] = filled > 7'(i + 2);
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

  // e, 3 e, 5 e and 7 e serve every lane, the level picks one and its sign
  assign error_wide = 13'(update_error);

  always_ff @(posedge clk) begin
    multiple[0] <= error_wide;
    multiple[1] <= error_wide + (error_wide <<< 1);
    multiple[2] <= error_wide + (error_wide <<< 2);
    multiple[3] <= (error_wide <<< 3) - error_wide;
    update_step <= step;
    for (int l = 0; l < LANES; l++) begin
      decision_digits[l] <= booth(fetch_product[l]);
      update_operand[l] <= fetch_update[l];
    end
  end

  // a level 2 h + 1 has the magnitude 2 (h ^ sign) + 1, and level 0 is an empty entry
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      update_level[l] = update_operand[l];
      if (update_level[l][0]) begin
        magnitude[l] = multiple[update_level[l][2:1] ^ {2{update_level[l][3]}}];
      end else begin
        magnitude[l] = '0;
      end
      update_shifted[l] = $signed({magnitude[l], 1'b0}) >>> update_step;
      below_half[l] = 16'(magnitude[l]) & (((16'd1 << update_step) >> 1) - 16'd1);
    end
  end

  // b - round(M, s) is b + ~(M >>> s) + !M[s-1], and b - round(-M, s) is
  // b + (M >>> s) + (M[s-1] && the bits below it are not all zero)
  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (update_level[l][3]) begin
        update_addend[l] <= update_shifted[l][13:1];
        update_carry[l] <= update_shifted[l][0] && below_half[l] != '0;
      end else begin
        update_addend[l] <= ~update_shifted[l][13:1];
        update_carry[l] <= !update_shifted[l][0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    write_initial <= restart_next;
    write_keep <= drop;
  end

  // before a restart the initial values are written back, so that the restart reads them
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_sum[l] = 18'(ring[GROUPS-1][l]) + 18'(update_addend[l]) + 18'(update_carry[l]);
      if (write_initial || startup) begin
        tap_next[l] = 16'sd0;
      end else if (write_keep) begin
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

  // coefficient ring, group s at the head in clock s, written back one clock after its read
  always_ff @(posedge ring_clk) begin
    for (int g = 0; g < GROUPS - 2; g++) begin
      ring[g] <= ring[g+1];
    end
    ring[GROUPS-2] <= tap_next;
    ring[GROUPS-1] <= ring[0];
  end

  // products, group sums and accumulation
  // a negative digit adds ~b and its carry of 1
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ring_single[l] = 18'(ring[0][l]);
      booth_low[l] = decision_digits[l].valid ? ring_single[l] : '0;
      if (decision_digits[l].high_one) begin
        booth_high[l] = ring_single[l];
      end else if (decision_digits[l].high_two) begin
        booth_high[l] = ring_single[l] <<< 1;
      end else begin
        booth_high[l] = '0;
      end
      booth_low_term[l] = decision_digits[l].low_negative ? ~booth_low[l] : booth_low[l];
      booth_high_term[l] = decision_digits[l].high_negative ? ~booth_high[l] : booth_high[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product[l] <= 19'(booth_low_term[l]) + 19'(decision_digits[l].low_negative)
        + (19'(booth_high_term[l]) <<< 2) + (19'(decision_digits[l].high_negative) <<< 2);
    end
  end

  always_comb begin
    group_total = '0;
    for (int l = 0; l < LANES; l++) begin
      group_total = group_total + GROUP_BITS'(product[l]);
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
    end else begin
      product_valid <= active;
      product_first <= active && phase == 3'd0;
      group_valid <= product_valid;
      group_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      total <= (group_first ? SUM_BITS'(0) : total) + SUM_BITS'(group_sum);
    end
  end

  assign sum = 26'(total);

endmodule
