// Bad input for the scan shift check: chain 1 has an extra inverter between its flops
module bru (clk, pclk, rst_n, presetn, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire c0_q0, c0_q1, c1_q0, c1_q0_n;
  wire core_sync, core_ready, apb_sync, apb_ready;

  SDFHx1_ASAP7_75t_R \c0[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
  SDFHx1_ASAP7_75t_L \c0[1]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
  SDFHx1_ASAP7_75t_SL \c0[2]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_q1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R \c1[0]  (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  INVx1_ASAP7_75t_R extra (.A(c1_q0), .Y(c1_q0_n));
  SDFHx1_ASAP7_75t_R \c1[1]  (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(c1_q0_n), .QN(scan_out[1]));

  DFFASRHQNx1_ASAP7_75t_R \u_rst_core.stage1  (.CLK(clk), .D(1'b0), .RESETN(rst_n), .SETN(1'b1), .QN(core_sync));
  DFFASRHQNx1_ASAP7_75t_R \u_rst_core.stage2  (.CLK(clk), .D(core_sync), .RESETN(rst_n), .SETN(1'b1), .QN(core_ready));
  DFFASRHQNx1_ASAP7_75t_R \u_rst_apb.stage1  (.CLK(pclk), .D(1'b0), .RESETN(presetn), .SETN(1'b1), .QN(apb_sync));
  DFFASRHQNx1_ASAP7_75t_R \u_rst_apb.stage2  (.CLK(pclk), .D(apb_sync), .RESETN(presetn), .SETN(1'b1), .QN(apb_ready));
endmodule
