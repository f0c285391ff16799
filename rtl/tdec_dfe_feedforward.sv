module tdec_dfe_feedforward (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [9:0]  sample_in,
  input  logic               active,
  input  logic [2:0]         phase,
  input  logic [7:0]         fetch_select,
  input  logic [6:0]         filled,
  input  logic               startup,
  input  logic               restart_next,
  input  logic               drop,
  input  logic signed [9:0]  update_error,
  input  logic [3:0]         step,
  output logic signed [29:0] sum
);

  localparam int LANES = 3;
  localparam int GROUPS = 8;
  localparam int LENGTH = 26;
  localparam int CURSOR_LANE = 1;
  localparam logic [2:0] CURSOR_WRITE_PHASE = 3'd5;
  localparam logic signed [15:0] CURSOR_INITIAL = 16'sd16384;

  // a sample as radix-4 digits, each a one-hot pick of 1, 2 or 3 times the other factor
  typedef struct packed {
    logic       sign;
    logic [2:0] digit4;
    logic [2:0] digit3;
    logic       digit2;
    logic [2:0] digit1;
    logic [2:0] digit0;
  } digits_t;

  logic line_clk;
  logic ring_clk;
  logic signed [9:0] line_data [LENGTH];
  logic [LENGTH-1:0] line_valid;
  logic signed [9:0] fetch_sample [LANES];
  logic signed [9:0] fetch_update [LANES];
  digits_t sample_digits [LANES];
  digits_t update_digits [LANES];
  logic signed [17:0] error_wide;
  logic signed [17:0] update_factor;
  logic signed [17:0] update_triple;
  logic [3:0] update_step;
  logic signed [14:0] update_low [LANES];
  logic signed [14:0] update_high [LANES];
  logic [3:0] product_step;
  logic signed [19:0] update_product [LANES];
  logic signed [20:0] update_shifted [LANES];
  logic signed [19:0] update_delta [LANES];
  logic update_round [LANES];
  logic write_initial [2];
  logic write_keep [2];
  logic signed [15:0] ring [GROUPS][LANES];
  logic signed [17:0] ring_single [LANES];
  logic signed [17:0] ring_negative [LANES];
  logic signed [17:0] ring_triple [LANES];
  logic signed [20:0] tap_sum [LANES];
  logic signed [15:0] tap_next [LANES];
  logic signed [20:0] product_low [LANES];
  logic signed [20:0] product_high [LANES];
  logic signed [26:0] group_sum;
  logic product_valid;
  logic product_first;
  logic group_valid;
  logic group_first;

  function automatic logic [2:0] one_hot(logic [1:0] value);
    return {value == 2'd3, value == 2'd2, value == 2'd1};
  endfunction

  function automatic digits_t decode(logic [9:0] sample);
    decode.digit0 = one_hot(sample[1:0]);
    decode.digit1 = one_hot(sample[3:2]);
    decode.digit2 = sample[4];
    decode.digit3 = one_hot(sample[6:5]);
    decode.digit4 = one_hot(sample[8:7]);
    decode.sign = sample[9];
  endfunction

  function automatic logic signed [17:0] pick(logic [2:0] select, logic signed [17:0] single, logic signed [17:0] triple);
    return ({18{select[0]}} & single) | ({18{select[1]}} & (single << 1)) | ({18{select[2]}} & triple);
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

  // sample line, x[n - i] at entry i once shifted
  always_ff @(posedge line_clk) begin
    line_data[0] <= sample_in;
    for (int i = 1; i < LENGTH; i++) begin
      line_data[i] <= line_data[i-1];
    end
  end

  // entries not yet written since reset read as zero samples
  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      line_valid[i] = filled > 7'(i);
    end
  end

  // operands of the next clock's group
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fetch_sample[l] = '0;
      fetch_update[l] = '0;
      if (fetch_select[0]) begin
        // group 0 is fetched before the line shifts
        // the first sequence after reset reads coefficients not yet written, so its only
        // sample, x[n] on c[0], is taken as zero, which is the product with c[0]'s initial value
        if (l == 0) begin
          if (filled != '0) begin
            fetch_sample[l] = sample_in;
          end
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

  assign error_wide = 18'(update_error);

  always_ff @(posedge clk) begin
    update_factor <= error_wide;
    update_triple <= error_wide + (error_wide <<< 1);
    update_step <= step;
    for (int l = 0; l < LANES; l++) begin
      sample_digits[l] <= decode(fetch_sample[l]);
      update_digits[l] <= decode(fetch_update[l]);
    end
  end

  // update pipeline: product halves, shift, write-back, one stage per active clock
  // the top bit of the sample weighs -16 in the high half, so it adds ~e + 1
  always_ff @(posedge ring_clk) begin
    product_step <= update_step;
    for (int l = 0; l < LANES; l++) begin
      update_low[l] <= 15'(pick(update_digits[l].digit0, update_factor, update_triple))
        + (15'(pick(update_digits[l].digit1, update_factor, update_triple)) <<< 2)
        + (15'(update_digits[l].digit2 ? update_factor : 18'sd0) <<< 4);
      update_high[l] <= 15'(pick(update_digits[l].digit3, update_factor, update_triple))
        + (15'(pick(update_digits[l].digit4, update_factor, update_triple)) <<< 2)
        + (15'(update_digits[l].sign ? ~update_factor : 18'sd0) <<< 4)
        + (15'(update_digits[l].sign) <<< 4);
    end
  end

  // the low bit of the shifted value is the rounding bit, v[step - 1]
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      update_product[l] = 20'(update_low[l]) + (20'(update_high[l]) <<< 5);
      update_shifted[l] = $signed({update_product[l], 1'b0}) >>> product_step;
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < LANES; l++) begin
      update_delta[l] <= update_shifted[l][20:1];
      update_round[l] <= update_shifted[l][0];
    end
  end

  always_ff @(posedge ring_clk) begin
    write_initial[0] <= restart_next;
    write_initial[1] <= write_initial[0];
    write_keep[0] <= drop;
    write_keep[1] <= write_keep[0];
  end

  // before a restart the initial values are written back, so that the restart reads them
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tap_sum[l] = 21'(ring[GROUPS-2][l]) + 21'(update_delta[l]) + 21'(update_round[l]);
      if (write_initial[1] || startup) begin
        tap_next[l] = (phase == CURSOR_WRITE_PHASE && l == CURSOR_LANE) ? CURSOR_INITIAL : 16'sd0;
      end else if (write_keep[1]) begin
        tap_next[l] = ring[GROUPS-2][l];
      end else if (tap_sum[l] > 21'sd32767) begin
        tap_next[l] = 16'sh7fff;
      end else if (tap_sum[l] < -21'sd32768) begin
        tap_next[l] = 16'sh8000;
      end else begin
        tap_next[l] = tap_sum[l][15:0];
      end
    end
  end

  // coefficient ring, group s at the head in clock s, written back two clocks after its read
  always_ff @(posedge ring_clk) begin
    for (int g = 0; g < GROUPS - 3; g++) begin
      ring[g] <= ring[g+1];
    end
    ring[GROUPS-3] <= tap_next;
    ring[GROUPS-2] <= ring[GROUPS-1];
    ring[GROUPS-1] <= ring[0];
  end

  // three times the head group, formed one active clock ahead
  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < LANES; l++) begin
      ring_triple[l] <= 18'(ring[1][l]) + (18'(ring[1][l]) <<< 1);
    end
  end

  // products in two halves of the sample
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ring_single[l] = 18'(ring[0][l]);
      ring_negative[l] = sample_digits[l].sign ? ~ring_single[l] : 18'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product_low[l] <= 21'(pick(sample_digits[l].digit0, ring_single[l], ring_triple[l]))
        + (21'(pick(sample_digits[l].digit1, ring_single[l], ring_triple[l])) <<< 2)
        + (21'(sample_digits[l].digit2 ? ring_single[l] : 18'sd0) <<< 4);
      product_high[l] <= 21'(pick(sample_digits[l].digit3, ring_single[l], ring_triple[l]))
        + (21'(pick(sample_digits[l].digit4, ring_single[l], ring_triple[l])) <<< 2)
        + (21'(ring_negative[l]) <<< 4)
        + (21'(sample_digits[l].sign) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= 27'(product_low[0]) + 27'(product_low[1]) + 27'(product_low[2])
      + (27'(product_high[0]) <<< 5) + (27'(product_high[1]) <<< 5) + (27'(product_high[2]) <<< 5);
  end

  // accumulation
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
      sum <= (group_first ? 30'sd0 : sum) + 30'(group_sum);
    end
  end

endmodule
