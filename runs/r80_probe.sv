// Counter timing probe of run R80: the whole block in Verilator, headers
// dropped one a cycle, ERR_SLOT read and written in the stream
`timescale 1ns/1ps

module r80_probe;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic in_valid = 0;
  logic [6:0] in_slot = 0;
  logic [255:0] in_data = 0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = 0;
  logic [31:0] apb_wdata = 0;
  wire in_ready;
  wire l1_valid;
  wire l1_last;
  wire [39:0] l1_addr;
  wire [319:0] l1_data;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [16:0] scan_out;

  bru dut (
      .clk, .rst_n, .pclk, .presetn,
      .in_valid, .in_ready, .in_kind(1'b0), .in_slot, .in_child(3'd0), .in_data,
      .l1_valid, .l1_ready(1'b1), .l1_last, .l1_addr, .l1_data,
      .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata, .apb_rdata, .apb_ready,
      .apb_slverr, .scan_en(1'b0), .scan_in(17'd0), .scan_out);

  always #0.5 clk = ~clk;
  always #2 pclk = ~pclk;

  // cycle t ends at the clk edge that makes cycle = t + 1
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_arrival.offer_header && !dut.u_arrival.sel_open && !dut.u_arrival.below_limit)
      $display("cycle %0d: drop checked, slot %0d", cycle, dut.u_arrival.arr_slot);
    if (dut.u_regs.err_slot)
      $display("cycle %0d: ERR_SLOT takes a drop, count before %0d", cycle, dut.u_regs.err_slot_count);
    if (dut.u_regs.access)
      $display("cycle %0d: served %s 0x%03h, read value 0x%08h", cycle,
               dut.u_regs.write_hold ? "write" : "read", dut.u_regs.addr_hold, dut.u_regs.read_value);
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1;
    do @(posedge pclk); while (!apb_ready);
    #0.1 $display("APB %s 0x%03h: rdata 0x%08h, slverr %0d", write ? "write" : "read", address,
                  apb_rdata, apb_slverr);
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  initial begin
    repeat (5) @(posedge pclk);
    rst_n = 1;
    presetn = 1;
    repeat (10) @(posedge pclk);
    apb(1, 12'h004, 32'h105);
    apb(1, 12'h004, 32'd1);
    repeat (5) @(posedge pclk);

    // headers to slots 1 to 127 and round again, all at or above the limit
    fork
      begin
        @(posedge clk);
        for (int sent = 0; sent < 300; ) begin
          in_valid <= 1;
          in_slot <= 7'(1 + sent % 127);
          in_data <= 256'(1) << 51;
          @(posedge clk);
          if (in_ready)
            sent++;
        end
        in_valid <= 0;
      end
      begin
        repeat (5) @(posedge pclk);
        apb(0, 12'h010, 0);
        apb(1, 12'h010, 32'hFFFFFFFF);
      end
    join
    repeat (20) @(posedge clk);
    apb(0, 12'h010, 0);
    $finish;
  end

endmodule
