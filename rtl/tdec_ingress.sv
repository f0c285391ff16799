module tdec_ingress (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [9:0] in_data,
  input  logic       in_valid,
  input  logic       in_sync,
  input  logic       in_cfg,

  input  logic [1:0] next_buffer,
  input  logic       hold_waiting,

  output logic       sample_valid,
  output logic [9:0] sample_data,
  output logic       sample_in_block,
  output logic [9:0] sample_position,
  output logic [1:0] sample_buffer,
  output logic       sample_training,
  output logic       sample_adapt,
  output logic [3:0] sample_ff_step,
  output logic [3:0] sample_fb_step,
  output logic       sample_restart,
  output logic       flush,

  output logic       block_end,
  output logic       block_offered,
  output logic       block_early,
  output logic       block_spacing,
  output logic       block_rate,
  output logic       block_training,
  output logic       outside_seen
);

  localparam logic [3:0] DEFAULT_FF_STEP = 4'd9;
  localparam logic [3:0] DEFAULT_FB_STEP = 4'd5;
  localparam logic [3:0] CURSOR = 4'd10;
  localparam logic [7:0] FLUSH_LOAD = 8'd144;

  // pin flops
  logic [9:0] data_q;
  logic       valid_q;
  logic       sync_q;
  logic       cfg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
    sync_q <= in_sync;
    cfg_q <= in_cfg;
  end

  // word decode
  logic       sample_word;
  logic       config_word;
  logic [2:0] tag;
  logic       spaced;
  logic       accepted;
  logic       dropped;

  assign sample_word = valid_q & ~cfg_q;
  assign config_word = valid_q & cfg_q;
  assign tag = data_q[9:7];
  assign accepted = sample_word & spaced & ~hold_waiting;
  assign dropped = sample_word & ~accepted;

  // spacing check, spaced is set seven cycles after an accepted sample
  logic [2:0] gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd0;
      spaced <= 1'b1;
    end else if (accepted) begin
      gap <= 3'd0;
      spaced <= 1'b0;
    end else if (!spaced) begin
      gap <= gap + 3'd1;
      spaced <= (gap == 3'd5);
    end
  end

  // pending configuration
  logic [3:0] pending_ff_step;
  logic [3:0] pending_fb_step;
  logic       pending_rate;
  logic       pending_training;
  logic       pending_adapt;
  logic       pending_restart;
  logic       block_start;

  assign block_start = accepted & sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_ff_step <= DEFAULT_FF_STEP;
      pending_fb_step <= DEFAULT_FB_STEP;
      pending_rate <= 1'b0;
      pending_training <= 1'b0;
      pending_adapt <= 1'b1;
    end else if (config_word) begin
      if (tag == 3'd0) begin
        pending_ff_step <= data_q[3:0];
      end
      if (tag == 3'd1) begin
        pending_fb_step <= data_q[3:0];
      end
      if (tag == 3'd2) begin
        pending_rate <= data_q[0];
      end
      if (tag == 3'd3) begin
        pending_training <= data_q[0];
      end
      if (tag == 3'd4) begin
        pending_adapt <= data_q[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_restart <= 1'b0;
    end else if (config_word && tag == 3'd5) begin
      pending_restart <= 1'b1;
    end else if (block_start) begin
      pending_restart <= 1'b0;
    end
  end

  // block being received
  logic       in_block;
  logic [9:0] position;
  logic [9:0] next_position;
  logic       spacing_error;
  logic       last_sample;
  logic [1:0] current_buffer;
  logic [3:0] current_ff_step;
  logic [3:0] current_fb_step;
  logic       current_rate;
  logic       current_training;
  logic       current_adapt;

  assign next_position = position + 10'd1;
  assign last_sample = accepted & ~sync_q & in_block & (next_position == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      position <= 10'd0;
      spacing_error <= 1'b0;
    end else if (block_start) begin
      in_block <= 1'b1;
      position <= 10'd0;
      spacing_error <= 1'b0;
    end else if (accepted && in_block) begin
      in_block <= ~last_sample;
      position <= next_position;
    end else if (dropped && in_block) begin
      spacing_error <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_buffer <= 2'd0;
      current_ff_step <= DEFAULT_FF_STEP;
      current_fb_step <= DEFAULT_FB_STEP;
      current_rate <= 1'b0;
      current_training <= 1'b0;
      current_adapt <= 1'b1;
    end else if (block_start) begin
      current_buffer <= next_buffer;
      current_ff_step <= pending_ff_step;
      current_fb_step <= pending_fb_step;
      current_rate <= pending_rate;
      current_training <= pending_training;
      current_adapt <= pending_adapt;
    end
  end

  // sample and its tag to the equalizer
  logic block_sample;

  assign block_sample = block_start | in_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_in_block <= 1'b0;
      sample_restart <= 1'b0;
    end else begin
      sample_valid <= accepted;
      sample_in_block <= accepted & block_sample;
      sample_restart <= block_start & pending_restart;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= data_q;
    sample_position <= sync_q ? 10'd0 : next_position;
    sample_buffer <= sync_q ? next_buffer : current_buffer;
    sample_training <= block_sample & (sync_q ? pending_training : current_training);
    sample_adapt <= block_sample & (sync_q ? pending_adapt : current_adapt);
    sample_ff_step <= sync_q ? pending_ff_step : current_ff_step;
    sample_fb_step <= sync_q ? pending_fb_step : current_fb_step;
  end

  // flush deadline after a block's 1,024th sample
  // in the clock that decodes pin edge e, flush_timer holds t + 8 (f + 1) + 137 - e, with f the samples accepted before e,
  // so the flush starts at the first edge past the deadline at which it reads zero
  logic [7:0] flush_timer;
  logic [3:0] followers;
  logic       flush_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_timer <= 8'd0;
      followers <= 4'd0;
      flush_pending <= 1'b0;
      flush <= 1'b0;
    end else if (last_sample) begin
      flush_timer <= FLUSH_LOAD;
      followers <= 4'd0;
      flush_pending <= 1'b1;
      flush <= 1'b0;
    end else if (flush_pending) begin
      if (flush_timer == 8'd0) begin
        flush_pending <= 1'b0;
        flush <= 1'b1;
      end else if (accepted) begin
        flush_timer <= flush_timer + 8'd7;
        followers <= followers + 4'd1;
        flush_pending <= followers != CURSOR - 4'd1;
      end else begin
        flush_timer <= flush_timer - 8'd1;
      end
    end
  end

  // block end report, an early sync ends the block before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      block_offered <= 1'b0;
      block_early <= 1'b0;
      block_spacing <= 1'b0;
      outside_seen <= 1'b0;
    end else begin
      block_end <= (block_start & in_block) | last_sample;
      block_offered <= last_sample & ~spacing_error;
      block_early <= block_start & in_block;
      block_spacing <= spacing_error;
      outside_seen <= accepted & ~block_sample;
    end
  end

  always_ff @(posedge clk) begin
    block_rate <= current_rate;
    block_training <= current_training;
  end

endmodule
