module tdec_extrinsic_scale (
  input  logic signed [7:0] extrinsic,
  output logic signed [7:0] scaled
);

  // 3 e / 4, ties away from zero
  logic signed [10:0] triple;
  logic signed [10:0] rounded;
  logic signed [8:0]  quarter;

  assign triple = 11'(extrinsic) + (11'(extrinsic) <<< 1);
  assign rounded = triple + 11'sd2 - 11'(extrinsic[7]);
  assign quarter = 9'(rounded >>> 2);

  always_comb begin
    if (quarter > 127) begin
      scaled = 8'sd127;
    end else if (quarter < -127) begin
      scaled = -8'sd127;
    end else begin
      scaled = 8'(quarter);
    end
  end

endmodule
