module tdec_sram (
  input  logic       clk,
  input  logic       write_select_n,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_select_n,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] macro_data;

  // port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // data leaves the macro after the falling edge and is taken at the next rising edge
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
