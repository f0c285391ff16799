module tdec_dfe_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sum_ready,
  input  logic signed [29:0] ff_sum,
  input  logic signed [25:0] fb_sum,
  input  logic               symbol_parity,
  input  logic               symbol_in_block,
  input  logic [9:0]         symbol_position,
  input  logic [1:0]         symbol_buffer_in,
  input  logic               symbol_training,
  input  logic               symbol_adapt,
  input  logic [3:0]         symbol_ff_step,
  input  logic [3:0]         symbol_fb_step,
  input  logic               parity,
  input  logic               update_select,
  output logic               decision_valid,
  output logic signed [2:0]  decision,
  output logic signed [9:0]  update_error,
  output logic [3:0]         ff_step,
  output logic [3:0]         fb_step,
  output logic               symbol_write,
  output logic [1:0]         symbol_buffer,
  output logic [9:0]         symbol_address,
  output logic [5:0]         symbol_data,
  output logic               energy_valid,
  output logic [1:0]         energy_buffer,
  output logic [15:0]        energy
);

  logic signed [18:0] difference;
  logic signed [11:0] y_next;
  logic position_first;
  logic position_last;
  logic signed [12:0] coarse;
  logic signed [2:0] slice_next;
  logic y_valid;
  logic signed [11:0] y;
  logic signed [2:0] slice;
  logic [10:0] lfsr;
  logic [10:0] lfsr_now;
  logic signed [2:0] training_level;
  logic signed [2:0] reference;
  logic signed [12:0] error_wide;
  logic signed [9:0] error_next;
  logic signed [9:0] soft_wide;
  logic signed [5:0] soft_next;
  logic error_valid;
  logic signed [9:0] error;
  logic signed [5:0] soft_symbol;
  logic square_valid;
  logic square_first;
  logic signed [10:0] square_low;
  logic signed [10:0] square_cross;
  logic signed [10:0] square_high;
  logic signed [5:0] soft_delayed;
  logic [28:0] energy_sum;
  logic [28:0] energy_total;
  logic signed [9:0] error_store [2];
  logic update_store [2];
  logic [3:0] ff_step_store [2];
  logic [3:0] fb_step_store [2];
  logic signed [2:0] decision_store [2];
  logic decision_store_valid [2];

  // output and decision
  // the slicer clamps the unsaturated difference, which gives the same level as y
  assign difference = 19'(ff_sum >>> 14) - 19'(fb_sum >>> 8);
  assign y_next = (difference > 19'sd2047) ? 12'sd2047 : (difference < -19'sd2048) ? -12'sd2048 : difference[11:0];
  assign coarse = difference[18:6];
  assign slice_next = (coarse > 13'sd3) ? 3'sd3 : (coarse < -13'sd4) ? -3'sd4 : coarse[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= sum_ready;
    end
  end

  always_ff @(posedge clk) begin
    y <= y_next;
    slice <= slice_next;
  end

  // the symbol tag holds for eight clocks, so its position is decoded a clock ahead
  always_ff @(posedge clk) begin
    position_first <= symbol_position == 10'd0;
    position_last <= symbol_position == 10'd1023;
  end

  // training level from the LFSR, reloaded with all ones at position 0
  assign lfsr_now = position_first ? 11'h7ff : lfsr;
  assign training_level = $signed({~lfsr_now[10], lfsr_now[9], lfsr_now[8]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 11'h7ff;
    end else if (y_valid && symbol_in_block) begin
      lfsr <= {lfsr_now[7:0], lfsr_now[10] ^ lfsr_now[8], lfsr_now[9] ^ lfsr_now[7], lfsr_now[8] ^ lfsr_now[6]};
    end
  end

  // reference, error and soft symbol
  assign reference = (symbol_in_block && symbol_training) ? training_level : slice;
  assign error_wide = 13'($signed({reference, 6'b100000})) - 13'(y);
  assign error_next = (error_wide > 13'sd511) ? 10'sd511 : (error_wide < -13'sd512) ? -10'sd512 : error_wide[9:0];
  assign soft_wide = 10'((13'(y) + 13'sd4) >>> 3);
  assign soft_next = (soft_wide > 10'sd31) ? 6'sd31 : (soft_wide < -10'sd32) ? -6'sd32 : soft_wide[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    error <= error_next;
    soft_symbol <= soft_next;
  end

  // results kept by symbol parity for the sequence two symbols later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        update_store[i] <= 1'b0;
        ff_step_store[i] <= '0;
        fb_step_store[i] <= '0;
        decision_store_valid[i] <= 1'b0;
      end
    end else if (y_valid) begin
      update_store[symbol_parity] <= symbol_in_block && symbol_adapt;
      ff_step_store[symbol_parity] <= symbol_in_block ? symbol_ff_step : 4'd0;
      fb_step_store[symbol_parity] <= symbol_in_block ? symbol_fb_step : 4'd0;
      decision_store_valid[symbol_parity] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      error_store[symbol_parity] <= error_next;
      decision_store[symbol_parity] <= reference;
    end
  end

  assign update_error = update_store[update_select] ? error_store[update_select] : 10'sd0;
  // steps outside blocks are stored as 0: their update is zero anyway, and an
  // unfilled tag would otherwise turn it into an unknown in four-state simulation
  assign ff_step = ff_step_store[update_select];
  assign fb_step = fb_step_store[update_select];
  assign decision = decision_store[~parity];
  assign decision_valid = decision_store_valid[~parity];

  // block energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid;
    end
  end

  // e = 32 h + l gives e^2 = 1024 h^2 + 64 h l + l^2, three small products added in the accumulation
  always_ff @(posedge clk) begin
    square_first <= position_first;
    square_low <= $signed({1'b0, error[4:0]}) * $signed({1'b0, error[4:0]});
    square_cross <= $signed(error[9:5]) * $signed({1'b0, error[4:0]});
    square_high <= $signed(error[9:5]) * $signed(error[9:5]);
    soft_delayed <= soft_symbol;
  end

  assign energy_total = (square_first ? 29'd0 : energy_sum) + 29'(square_low) + (29'(square_cross) <<< 6)
    + (29'(square_high) <<< 10);

  always_ff @(posedge clk) begin
    if (square_valid && symbol_in_block) begin
      energy_sum <= energy_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      symbol_write <= square_valid && symbol_in_block;
      energy_valid <= square_valid && symbol_in_block && position_last;
    end
  end

  always_ff @(posedge clk) begin
    symbol_buffer <= symbol_buffer_in;
    symbol_address <= symbol_position;
    symbol_data <= soft_delayed;
    energy_buffer <= symbol_buffer_in;
    energy <= (energy_total[28:12] > 17'd65535) ? 16'hffff : energy_total[27:12];
  end

endmodule
