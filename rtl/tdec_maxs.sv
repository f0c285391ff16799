module tdec_maxs #(
  parameter int WIDTH = 14
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [WIDTH-1:0] y
);

  logic signed [WIDTH:0] difference;
  logic [WIDTH:0] distance;
  logic [1:0] correction;

  assign difference = a - b;
  assign distance = difference[WIDTH] ? -difference : difference;

  // ln(1 + exp(-d)) in metric units
  always_comb begin
    if (distance <= 3) begin
      correction = 2'd2;
    end else if (distance <= 9) begin
      correction = 2'd1;
    end else begin
      correction = 2'd0;
    end
  end

  assign y = (difference[WIDTH] ? b : a) + WIDTH'(correction);

endmodule
