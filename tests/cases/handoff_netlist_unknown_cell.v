// Deliberately bad otu4_tx netlist: one instance of a cell the kit does not have and one of a module that is not defined

module otu4_tx (core_clk, odu_valid, odu_ready);
  input core_clk;
  input odu_valid;
  output odu_ready;
  wire valid_n;
  wire ready_n;

  DFFHQNx1_ASAP7_75t_R u_valid_q (.CLK(core_clk), .D(odu_valid), .QN(valid_n));
  INVx9_ASAP7_75t_R u_ready_inv (.A(valid_n), .Y(ready_n));
  BUFx2_ASAP7_75t_L u_ready_buf (.A(ready_n), .Y(odu_ready));
  otu4_tx_spare_bank u_spare (.clk(core_clk));
endmodule
