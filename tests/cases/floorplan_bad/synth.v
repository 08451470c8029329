// Stand-in netlist with a few cells, so that the starting utilization is far too low
module bru (clk, pclk, in_valid);
  input clk;
  input pclk;
  input in_valid;
  wire held;
  DFFHQNx1_ASAP7_75t_L u_regs_req (.CLK(clk), .D(in_valid), .QN(held));
  DFFHQNx1_ASAP7_75t_L u_apb_ack (.CLK(pclk), .D(held), .QN());
  BUFx2_ASAP7_75t_R u_buffer (.A(held), .Y());
endmodule
