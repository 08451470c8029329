// Bad input for the four-state check: in_ready comes from a flop that no reset reaches
module bru (clk, pclk, rst_n, presetn, l1_ready, scan_en, in_ready, l1_valid, l1_last, apb_ready, apb_slverr,
    scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input l1_ready;
  input scan_en;
  output in_ready;
  output l1_valid;
  output l1_last;
  output apb_ready;
  output apb_slverr;
  output [0:0] scan_out;
  wire toggle;

  DFFHQNx1_ASAP7_75t_R \ready_q  (.CLK(clk), .D(toggle), .QN(toggle));
  BUFx2_ASAP7_75t_R ready_buffer (.A(toggle), .Y(in_ready));
  TIELOx1_ASAP7_75t_R tie_valid (.L(l1_valid));
  TIELOx1_ASAP7_75t_R tie_last (.L(l1_last));
  TIELOx1_ASAP7_75t_R tie_ready (.L(apb_ready));
  TIELOx1_ASAP7_75t_R tie_slverr (.L(apb_slverr));
  TIELOx1_ASAP7_75t_R tie_scan (.L(scan_out[0]));
endmodule
