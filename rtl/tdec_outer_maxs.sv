module tdec_outer_maxs #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

  logic [WIDTH:0]   difference;
  logic             upper_zero;
  logic             upper_one;
  logic [1:0]       correction;
  logic [WIDTH-1:0] a_plus1;
  logic [WIDTH-1:0] a_plus2;
  logic [WIDTH-1:0] b_plus1;
  logic [WIDTH-1:0] b_plus2;

  assign difference = {1'b0, a} - {1'b0, b};

  // correction table read from the signed difference, not from |difference|
  assign upper_zero = ~|difference[WIDTH:4];
  assign upper_one = &difference[WIDTH:4];

  always_comb begin
    if ((upper_zero && difference[3:0] <= 4'd3) || (upper_one && difference[3:0] >= 4'd13)) begin
      correction = 2'd2;
    end else if ((upper_zero && difference[3:0] <= 4'd9) || (upper_one && difference[3:0] >= 4'd7)) begin
      correction = 2'd1;
    end else begin
      correction = 2'd0;
    end
  end

  // corrected operands are formed beside the compare, not after it
  assign a_plus1 = a + WIDTH'(1);
  assign a_plus2 = a + WIDTH'(2);
  assign b_plus1 = b + WIDTH'(1);
  assign b_plus2 = b + WIDTH'(2);

  always_comb begin
    case ({difference[WIDTH], correction})
      3'b001: y = a_plus1;
      3'b010: y = a_plus2;
      3'b100: y = b;
      3'b101: y = b_plus1;
      3'b110: y = b_plus2;
      default: y = a;
    endcase
  end

endmodule
