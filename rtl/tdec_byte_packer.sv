module tdec_byte_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        outer_start,
  input  logic        outer_last_pass,
  input  logic        outer_done,
  input  logic [7:0]  packet_sequence,
  input  logic        packet_rate,
  input  logic        packet_training,
  input  logic        packet_discarded,
  input  logic        packet_early,
  input  logic        packet_spacing,
  input  logic        packet_late,
  input  logic        packet_outside,
  input  logic [7:0]  packet_discards,
  input  logic [15:0] packet_energy,

  input  logic        decision_valid,
  input  logic [9:0]  decision_index,
  input  logic        decision_bit,
  input  logic [10:0] weak_count,
  input  logic [7:0]  marginal_count,

  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_status
);

  // a decision is written one cycle after it arrives, through the clock gate
  // of its byte row
  logic [127:0] row_write;
  logic [2:0]   write_bit;
  logic         write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= '0;
    end else begin
      for (int row = 0; row < 128; row++) begin
        row_write[row] <= decision_valid & (decision_index[9:3] == 7'(row));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bit <= ~decision_index[2:0];
    write_value <= decision_bit;
  end

  // decisions, first information bit of a byte in bit 7
  logic [7:0]   store [128];
  logic [127:0] row_clock;

  for (genvar row = 0; row < 128; row++) begin : g_store
    logic [7:0] byte_bits;

    tdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clock[row])
    );

    // the other bits of the row hold
    always_ff @(posedge row_clock[row]) begin
      for (int column = 0; column < 8; column++) begin
        if (write_bit == 3'(column)) begin
          byte_bits[column] <= write_value;
        end
      end
    end

    assign store[row] = byte_bits;
  end

  // packet time is -253 after the edge that follows the last pass start, so it
  // reaches 0 just before the edge that presents the first data byte, 256
  // cycles after the slot start
  localparam logic [11:0] TIME_LOAD = 12'hf03;
  localparam logic [11:0] STATUS_LAST = 12'd1080;

  logic        last_start;
  logic        running;
  logic [11:0] packet_time;
  logic        data_time;
  logic        status_time;
  logic        byte_time;
  logic [6:0]  byte_index;

  assign last_start = outer_start & outer_last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      packet_time <= 12'd0;
    end else if (last_start) begin
      running <= 1'b1;
      packet_time <= TIME_LOAD;
    end else if (running) begin
      running <= (packet_time != STATUS_LAST);
      packet_time <= packet_time + 12'd1;
    end
  end

  assign data_time = running & ~packet_time[11] & ~packet_time[10] & (packet_time[2:0] == 3'd0) & (~packet_rate | ~packet_time[3]);
  assign status_time = running & (packet_time[11:6] == 6'b010000) & (packet_time[2:0] == 3'd0);
  assign byte_time = data_time | status_time;
  assign byte_index = packet_rate ? {1'b0, packet_time[9:4]} : packet_time[9:3];

  // status fields stay in the scheduler until the next last pass starts
  logic [6:0]  flags;
  logic [10:0] weak_total;
  logic [7:0]  marginal_total;
  logic        counting;

  assign flags = {packet_outside, packet_late, packet_spacing, packet_early, packet_discarded, packet_training, packet_rate};

  // counts are taken when the last pass reports done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (last_start) begin
      counting <= 1'b1;
    end else if (outer_done) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counting && outer_done) begin
      weak_total <= weak_count;
      marginal_total <= marginal_count;
    end
  end

  logic [7:0] status_byte;

  always_comb begin
    case (packet_time[5:3])
      3'd0: status_byte = packet_sequence;
      3'd1: status_byte = {1'b0, flags};
      3'd2: status_byte = packet_discards;
      3'd3: status_byte = packet_energy[15:8];
      3'd4: status_byte = packet_energy[7:0];
      3'd5: status_byte = {5'd0, weak_total[10:8]};
      3'd6: status_byte = weak_total[7:0];
      default: status_byte = marginal_total;
    endcase
  end

  // a byte must not be read at the edge that writes its row
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(data_time && row_write[byte_index])) else $error("byte %0d read at the edge that writes it", byte_index);
    end
  end
`endif

  // output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_status <= 1'b0;
    end else begin
      out_data <= data_time ? store[byte_index] : (status_time ? status_byte : 8'd0);
      out_valid <= byte_time;
      out_start <= byte_time & (packet_time[9:0] == 10'd0);
      out_status <= status_time;
    end
  end

endmodule
