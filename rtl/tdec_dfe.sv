module tdec_dfe #(
  parameter int FB_TAPS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [9:0]  sample_data,
  input  logic        sample_in_block,
  input  logic [9:0]  sample_position,
  input  logic [1:0]  sample_buffer,
  input  logic        sample_training,
  input  logic        sample_adapt,
  input  logic [3:0]  sample_ff_step,
  input  logic [3:0]  sample_fb_step,
  input  logic        sample_restart,
  input  logic        flush,
  output logic        hold_waiting,
  output logic        symbol_write,
  output logic [1:0]  symbol_buffer,
  output logic [9:0]  symbol_address,
  output logic [5:0]  symbol_data,
  output logic        energy_valid,
  output logic [1:0]  energy_buffer,
  output logic [15:0] energy
);

  localparam int CURSOR = 10;
  localparam logic [6:0] FILL_LIMIT = 7'(FB_TAPS + 2);

  typedef struct packed {
    logic       in_block;
    logic [9:0] position;
    logic [1:0] buffer;
    logic       training;
    logic       adapt;
    logic [3:0] ff_step;
    logic [3:0] fb_step;
    logic       restart;
  } tag_t;

  logic active;
  logic [2:0] phase;
  logic parity;
  logic update_select;
  logic free;
  logic zero_start;
  logic shift;
  logic active_next;
  logic [2:0] phase_next;
  logic [7:0] fetch_select;
  logic [3:0] follow;
  logic hold_valid;
  logic hold_load;
  logic hold_next;
  logic [9:0] hold_data;
  tag_t hold_tag;
  tag_t input_tag;
  tag_t next_tag;
  logic [9:0] next_data;
  logic line_clk;
  tag_t tag_line [CURSOR];
  tag_t symbol_tag;
  logic [6:0] filled;
  logic startup;
  logic symbol_in_block;
  logic restart_next;
  logic restart;
  logic drop;
  logic done_first;
  logic done_second;
  logic sum_ready;
  logic output_parity;
  tag_t output_tag;
  logic output_in_block;
  logic signed [29:0] ff_sum;
  logic signed [25:0] fb_sum;
  logic decision_valid;
  logic signed [2:0] decision;
  logic signed [9:0] update_error;
  logic [3:0] ff_step;
  logic [3:0] fb_step;

  assign input_tag.in_block = sample_in_block;
  assign input_tag.position = sample_position;
  assign input_tag.buffer = sample_buffer;
  assign input_tag.training = sample_training;
  assign input_tag.adapt = sample_adapt;
  assign input_tag.ff_step = sample_ff_step;
  assign input_tag.fb_step = sample_fb_step;
  assign input_tag.restart = sample_restart && sample_position == 10'd0;

  // sequence start
  assign free = !active || phase == 3'd7;
  assign zero_start = flush && follow != 4'(CURSOR) && !sample_valid;
  assign shift = free && (hold_valid || sample_valid || zero_start);

  always_comb begin
    if (hold_valid) begin
      next_data = hold_data;
      next_tag = hold_tag;
    end else if (sample_valid) begin
      next_data = sample_data;
      next_tag = input_tag;
    end else begin
      next_data = '0;
      next_tag = '0;
    end
  end

  always_comb begin
    active_next = active;
    phase_next = phase;
    if (shift) begin
      active_next = 1'b1;
      phase_next = '0;
    end else if (active) begin
      active_next = phase != 3'd7;
      phase_next = phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      parity <= 1'b0;
    end else begin
      active <= active_next;
      phase <= phase_next;
      parity <= parity ^ shift;
    end
  end

  // one-hot group of the operands fetched in each clock, bit 0 before a sequence starts
  // the error and steps of a sequence sit at its own parity, so the fetch before it takes the other one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select <= 8'd1;
      update_select <= 1'b1;
    end else begin
      fetch_select[0] <= !active_next || phase_next == 3'd7;
      for (int g = 1; g < 8; g++) begin
        fetch_select[g] <= active_next && phase_next == 3'(g - 1);
      end
      update_select <= (parity ^ shift) ^ (!active_next || phase_next == 3'd7);
    end
  end

  // holding register, at most eight cycles
  // a sample that arrives in the clock that releases the held one takes its place
  assign hold_load = sample_valid && (hold_valid || !free);
  assign hold_next = hold_load || (hold_valid && !shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= sample_data;
      hold_tag <= input_tag;
    end
  end

  // set while a held sample starts neither in this clock nor in the next one
  // the ingress reads it one clock before its sample reaches this unit, so it refuses a sample
  // exactly when the previous one starts after the new one's pin edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_waiting <= 1'b0;
    end else begin
      hold_waiting <= hold_next && active_next && phase_next < 3'd6;
    end
  end

  // sequences since a block's 1,024th sample, the flush ends at CURSOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow <= 4'(CURSOR);
    end else if (shift) begin
      if (next_tag.in_block && next_tag.position == 10'd1023) begin
        follow <= '0;
      end else if (follow != 4'(CURSOR)) begin
        follow <= follow + 4'd1;
      end
    end
  end

  // samples shifted in since reset
  // registers behind the gated clocks have no reset and start with any value, so a line
  // entry reads as empty until this count shows it written (entry i once filled > i)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (shift && filled != FILL_LIMIT) begin
      filled <= filled + 7'd1;
    end
  end

  // the first sequence after reset writes the initial coefficients back in its eight clocks,
  // as before a restart, and the update pipeline carries only zero errors until a symbol of a
  // block has been sliced
  assign startup = filled < 7'd2;

  // tags wait CURSOR samples for their symbol
  tdec_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    tag_line[0] <= next_tag;
    for (int i = 1; i < CURSOR; i++) begin
      tag_line[i] <= tag_line[i-1];
    end
    symbol_tag <= tag_line[CURSOR-1];
  end

  assign symbol_in_block = symbol_tag.in_block && filled > 7'(CURSOR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_next <= 1'b0;
      restart <= 1'b0;
      drop <= 1'b0;
    end else if (shift) begin
      // the mask keeps an unknown start value of the tag line away from the coefficient writes
      restart_next <= tag_line[CURSOR-2].in_block && tag_line[CURSOR-2].restart && filled > 7'(CURSOR - 2);
      restart <= restart_next;
      drop <= restart_next || restart;
    end
  end

  // symbol tag for the slicer, taken in the last clock of the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_first <= 1'b0;
      done_second <= 1'b0;
      sum_ready <= 1'b0;
      output_in_block <= 1'b0;
    end else begin
      done_first <= active && phase == 3'd7;
      done_second <= done_first;
      sum_ready <= done_second;
      if (active && phase == 3'd7) begin
        output_in_block <= symbol_in_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && phase == 3'd7) begin
      output_tag <= symbol_tag;
      output_parity <= parity;
    end
  end

  tdec_dfe_feedforward u_feedforward (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .shift        (shift),
    .sample_in    (next_data),
    .active       (active),
    .phase        (phase),
    .fetch_select (fetch_select),
    .filled       (filled),
    .startup      (startup),
    .restart_next (restart_next),
    .drop         (drop),
    .update_error (update_error),
    .step         (ff_step),
    .sum          (ff_sum)
  );

  tdec_dfe_feedback #(
    .FB_TAPS (FB_TAPS)
  ) u_feedback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shift          (shift),
    .decision_valid (decision_valid),
    .decision       (decision),
    .active         (active),
    .phase          (phase),
    .fetch_select   (fetch_select),
    .filled         (filled),
    .startup        (startup),
    .restart_next   (restart_next),
    .drop           (drop),
    .update_error   (update_error),
    .step           (fb_step),
    .sum            (fb_sum)
  );

  tdec_dfe_slicer u_slicer (
    .clk              (clk),
    .rst_n            (rst_n),
    .sum_ready        (sum_ready),
    .ff_sum           (ff_sum),
    .fb_sum           (fb_sum),
    .symbol_parity    (output_parity),
    .symbol_in_block  (output_in_block),
    .symbol_position  (output_tag.position),
    .symbol_buffer_in (output_tag.buffer),
    .symbol_training  (output_tag.training),
    .symbol_adapt     (output_tag.adapt),
    .symbol_ff_step   (output_tag.ff_step),
    .symbol_fb_step   (output_tag.fb_step),
    .parity           (parity),
    .update_select    (update_select),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .update_error     (update_error),
    .ff_step          (ff_step),
    .fb_step          (fb_step),
    .symbol_write     (symbol_write),
    .symbol_buffer    (symbol_buffer),
    .symbol_address   (symbol_address),
    .symbol_data      (symbol_data),
    .energy_valid     (energy_valid),
    .energy_buffer    (energy_buffer),
    .energy           (energy)
  );

endmodule
