module tdec_inner_order #(
  parameter int WINDOWS = 36
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active,
  output logic       valid,
  output logic       last,
  output logic [4:0] slot,
  output logic [1:0] window,
  output logic [3:0] stream,
  output logic [9:0] position
);

  localparam int LAST_STREAM = (WINDOWS - 1) / 3;
  localparam int LAST_WINDOW = (WINDOWS - 1) % 3;

  logic       final_slot;
  logic       active_next;
  logic [4:0] slot_next;
  logic [1:0] window_next;
  logic [3:0] stream_next;
  logic       valid_next;
  logic       last_next;
  logic [9:0] position_next;
  logic [4:0] step_next;

  assign final_slot = stream == 4'(LAST_STREAM) && window == 2'(LAST_WINDOW) && slot == 5'd31;

  // windows of a stream in turn, each window's slots in reverse step order
  always_comb begin
    active_next = active;
    slot_next = slot;
    window_next = window;
    stream_next = stream;
    if (start) begin
      active_next = 1'b1;
      slot_next = 5'd0;
      window_next = 2'd0;
      stream_next = 4'd0;
    end else if (active) begin
      slot_next = slot + 5'd1;
      if (final_slot) begin
        active_next = 1'b0;
      end else if (slot == 5'd31) begin
        if (window == 2'd2) begin
          window_next = 2'd0;
          stream_next = stream + 4'd1;
        end else begin
          window_next = window + 2'd1;
        end
      end
    end
  end

  // the last window of a stream has 22 steps in streams 0 to 3 and 21 in the others
  always_comb begin
    valid_next = active_next && stream_next < 4'd12;
    if (window_next == 2'd2) begin
      if (stream_next < 4'd4) begin
        valid_next = valid_next && slot_next >= 5'd10;
      end else begin
        valid_next = valid_next && slot_next >= 5'd11;
      end
    end
  end

  assign last_next = active_next && stream_next == 4'(LAST_STREAM) && window_next == 2'(LAST_WINDOW)
                     && slot_next == 5'd31;

  assign step_next = ~slot_next;
  assign position_next = 10'(stream_next) + 10'(window_next) * 10'd384 + 10'(step_next) * 10'd12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
      slot <= 5'd0;
      window <= 2'd0;
      stream <= 4'd0;
      position <= 10'd0;
    end else begin
      active <= active_next;
      valid <= valid_next;
      last <= last_next;
      slot <= slot_next;
      window <= window_next;
      stream <= stream_next;
      position <= position_next;
    end
  end

endmodule
