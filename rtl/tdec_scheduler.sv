module tdec_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_end,
  input  logic        block_offered,
  input  logic        block_early,
  input  logic        block_spacing,
  input  logic        block_rate,
  input  logic        block_training,
  input  logic        outside_seen,
  output logic [1:0]  next_buffer,

  input  logic        energy_valid,
  input  logic [1:0]  energy_buffer,
  input  logic [15:0] energy,

  output logic        inner_start,
  output logic        inner_first_pass,
  output logic [1:0]  inner_buffer,
  output logic        inner_pages,
  output logic        outer_start,
  output logic        outer_rate,
  output logic        outer_last_pass,
  output logic        outer_pages,

  output logic [7:0]  packet_sequence,
  output logic        packet_rate,
  output logic        packet_training,
  output logic        packet_discarded,
  output logic        packet_early,
  output logic        packet_spacing,
  output logic        packet_late,
  output logic        packet_outside,
  output logic [7:0]  packet_discards,
  output logic [15:0] packet_energy
);

  // block end is seen one edge after the pin edge t of the last sample, and
  // elapsed holds (edge - t) for the last accepted block, saturating at RESUME_ELAPSED
  localparam logic [14:0] WINDOW_ELAPSED = 15'd8321;
  localparam logic [14:0] RESUME_ELAPSED = 15'd14746;
  localparam logic [10:0] DELAY_LOAD = 11'd189;
  localparam logic [10:0] SHORT_LOAD = 11'd1637;
  localparam logic [10:0] LONG_LOAD = 11'd1638;

  // block acceptance, reset starts as if the last block had ended long ago
  logic [14:0] elapsed;
  logic        in_window;
  logic        resumed;
  logic        accept;
  logic        late;

  assign in_window = (elapsed <= WINDOW_ELAPSED);
  assign resumed = (elapsed == RESUME_ELAPSED);
  assign accept = block_end & block_offered & (in_window | resumed);
  assign late = block_end & block_offered & ~(in_window | resumed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= RESUME_ELAPSED;
    end else if (accept) begin
      elapsed <= 15'd2;
    end else if (!resumed) begin
      elapsed <= elapsed + 15'd1;
    end
  end

  // discards since the last acceptance
  logic       discard;
  logic       seen_discard;
  logic       seen_early;
  logic       seen_spacing;
  logic       seen_late;
  logic       seen_outside;
  logic [7:0] discard_count;

  assign discard = block_end & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_discard <= 1'b0;
      seen_early <= 1'b0;
      seen_spacing <= 1'b0;
      seen_late <= 1'b0;
      seen_outside <= 1'b0;
      discard_count <= 8'd0;
    end else if (accept) begin
      seen_discard <= 1'b0;
      seen_early <= 1'b0;
      seen_spacing <= 1'b0;
      seen_late <= 1'b0;
      seen_outside <= 1'b0;
      discard_count <= 8'd0;
    end else begin
      seen_discard <= seen_discard | discard;
      seen_early <= seen_early | (discard & block_early);
      seen_spacing <= seen_spacing | (discard & block_spacing);
      seen_late <= seen_late | late;
      seen_outside <= seen_outside | outside_seen;
      if (discard && discard_count != 8'hff) begin
        discard_count <= discard_count + 8'd1;
      end
    end
  end

  // buffer rotation, page sets follow the descriptor
  logic [7:0] sequence_number;
  logic       next_descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer <= 2'd0;
      next_descriptor <= 1'b0;
      sequence_number <= 8'd0;
    end else if (accept) begin
      next_buffer <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 2'd1;
      next_descriptor <= ~next_descriptor;
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // block descriptors
  logic [1:0]  active;
  logic [1:0]  waiting;
  logic [3:0]  slot [2];
  logic [10:0] remaining [2];
  logic [1:0]  load;
  logic [1:0]  expire;
  logic [1:0]  last_slot;
  logic [1:0]  long_slot;
  logic [3:0]  next_slot [2];
  logic [1:0]  inner_due;
  logic [1:0]  outer_due;

  logic [7:0]  descriptor_sequence [2];
  logic [1:0]  descriptor_buffer [2];
  logic [1:0]  descriptor_rate;
  logic [1:0]  descriptor_training;
  logic [1:0]  descriptor_discarded;
  logic [1:0]  descriptor_early;
  logic [1:0]  descriptor_spacing;
  logic [1:0]  descriptor_late;
  logic [1:0]  descriptor_outside;
  logic [7:0]  descriptor_discards [2];
  logic [15:0] descriptor_energy [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      load[d] = accept & (next_descriptor == d[0]);
      expire[d] = active[d] & (remaining[d] == 11'd0);
      last_slot[d] = ~waiting[d] & (slot[d] == 4'd9);
      next_slot[d] = waiting[d] ? 4'd0 : slot[d] + 4'd1;
      long_slot[d] = (next_slot[d] == 4'd3) | (next_slot[d] == 4'd4) | (next_slot[d] == 4'd8) | (next_slot[d] == 4'd9);
      inner_due[d] = expire[d] & ~last_slot[d] & ~next_slot[d][0];
      outer_due[d] = expire[d] & ~last_slot[d] & next_slot[d][0];
    end
  end

  // slot timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 2'b00;
      waiting <= 2'b00;
      for (int d = 0; d < 2; d++) begin
        slot[d] <= 4'd0;
        remaining[d] <= 11'd0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (load[d]) begin
          active[d] <= 1'b1;
          waiting[d] <= 1'b1;
          slot[d] <= 4'd0;
          remaining[d] <= DELAY_LOAD;
        end else if (expire[d]) begin
          active[d] <= ~last_slot[d];
          waiting[d] <= 1'b0;
          slot[d] <= next_slot[d];
          remaining[d] <= long_slot[d] ? LONG_LOAD : SHORT_LOAD;
        end else if (active[d]) begin
          remaining[d] <= remaining[d] - 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (load[d]) begin
        descriptor_sequence[d] <= sequence_number;
        descriptor_buffer[d] <= next_buffer;
        descriptor_rate[d] <= block_rate;
        descriptor_training[d] <= block_training;
        descriptor_discarded[d] <= seen_discard;
        descriptor_early[d] <= seen_early;
        descriptor_spacing[d] <= seen_spacing;
        descriptor_late[d] <= seen_late;
        descriptor_outside[d] <= seen_outside;
        descriptor_discards[d] <= discard_count;
      end
    end
  end

  // energy arrives after the acceptance, tagged by the block's buffer
  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (energy_valid && energy_buffer == descriptor_buffer[d]) begin
        descriptor_energy[d] <= energy;
      end
    end
  end

  // pass starts, the two descriptors never expire into passes of one SISO together
  logic inner_from;
  logic outer_from;

  assign inner_from = inner_due[1];
  assign outer_from = outer_due[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_start <= 1'b0;
      inner_first_pass <= 1'b0;
      outer_start <= 1'b0;
      outer_last_pass <= 1'b0;
    end else begin
      inner_start <= |inner_due;
      inner_first_pass <= |inner_due & (next_slot[inner_from] == 4'd0);
      outer_start <= |outer_due;
      outer_last_pass <= |outer_due & (next_slot[outer_from] == 4'd9);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_buffer <= 2'd0;
      inner_pages <= 1'b0;
    end else if (|inner_due) begin
      inner_buffer <= descriptor_buffer[inner_from];
      inner_pages <= inner_from;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_rate <= 1'b0;
      outer_pages <= 1'b0;
    end else if (|outer_due) begin
      outer_rate <= descriptor_rate[outer_from];
      outer_pages <= outer_from;
    end
  end

  // status fields for the byte packer, held from the last outer pass on
  always_ff @(posedge clk) begin
    if (|outer_due && next_slot[outer_from] == 4'd9) begin
      packet_sequence <= descriptor_sequence[outer_from];
      packet_rate <= descriptor_rate[outer_from];
      packet_training <= descriptor_training[outer_from];
      packet_discarded <= descriptor_discarded[outer_from];
      packet_early <= descriptor_early[outer_from];
      packet_spacing <= descriptor_spacing[outer_from];
      packet_late <= descriptor_late[outer_from];
      packet_outside <= descriptor_outside[outer_from];
      packet_discards <= descriptor_discards[outer_from];
      packet_energy <= descriptor_energy[outer_from];
    end
  end

endmodule
