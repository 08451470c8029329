// Bad input for the utilization check: the synthesized cells fill far less than 56% of the core
module bru (in_valid, l1_valid);
  input in_valid;
  output l1_valid;
  fakeram7_256x256 bank0 ();
  fakeram7_256x256 bank1 ();
  fakeram7_256x256 bank2 ();
  fakeram7_256x256 bank3 ();
  fakeregfile_128x64 regfile ();
  INVx1_ASAP7_75t_SL fast0 (.A(in_valid), .Y(l1_valid));
  INVx1_ASAP7_75t_R slow0 ();
endmodule
