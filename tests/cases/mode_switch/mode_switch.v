// Two-clock netlist for the mode-switch test (scripts/test_mode_switch.tcl)
// A clk_reg flop feeds a clk_core flop, as the register crossing does, and a
// scan output pin of the clk_core side stands for a partition's scan_out.
module mode_switch (
  input  clk_core,
  input  clk_reg,
  input  rst_core_n,
  input  scan_en,
  input  reg_in,
  input  scan_in,
  output core_out,
  output scan_out
);
  wire held, core_q, chain;
  sg13g2_dfrbp_1 hold_reg (.CLK(clk_reg), .D(reg_in), .RESET_B(rst_core_n), .Q(held), .Q_N());
  sg13g2_dfrbp_1 ctl_reg (.CLK(clk_core), .D(held), .RESET_B(rst_core_n), .Q(core_q), .Q_N());
  sg13g2_buf_1 out_buf (.A(core_q), .X(core_out));
  sg13g2_buf_1 chain_buf (.A(scan_in), .X(chain));
  sg13g2_buf_1 scan_buf (.A(chain), .X(scan_out));
endmodule
