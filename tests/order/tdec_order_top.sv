bind tdec tdec_order_check u_order_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .buffer_clk     ({u_sym2.clk, u_sym1.clk, u_sym0.clk}),
  .write_select_n ({u_sym2.write_select_n, u_sym1.write_select_n, u_sym0.write_select_n}),
  .write_address  ({u_sym2.write_address, u_sym1.write_address, u_sym0.write_address}),
  .read_select_n  ({u_sym2.read_select_n, u_sym1.read_select_n, u_sym0.read_select_n}),
  .read_address   ({u_sym2.read_address, u_sym1.read_address, u_sym0.read_address})
);

module tdec_order_top;

  tdec_tb bench ();

  // the memory model prints every access unless told otherwise
  defparam bench.dut.u_sym0.u_macro.VERBOSE = 0;
  defparam bench.dut.u_sym1.u_macro.VERBOSE = 0;
  defparam bench.dut.u_sym2.u_macro.VERBOSE = 0;
  defparam bench.dut.u_ext0.u_macro.VERBOSE = 0;
  defparam bench.dut.u_ext1.u_macro.VERBOSE = 0;
  defparam bench.dut.u_ext2.u_macro.VERBOSE = 0;
  defparam bench.dut.u_ext3.u_macro.VERBOSE = 0;

endmodule
