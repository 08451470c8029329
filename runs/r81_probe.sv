// Slot-limit drop probe of run R81: the whole block in Verilator, a root
// header and a child header dropped at the slot limit, and what a later
// header to each slot meets
`timescale 1ns/1ps

module r81_probe;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic in_valid = 0;
  logic in_kind = 0;
  logic [6:0] in_slot = 0;
  logic [2:0] in_child = 0;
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
      .in_valid, .in_ready, .in_kind, .in_slot, .in_child, .in_data,
      .l1_valid, .l1_ready(1'b1), .l1_last, .l1_addr, .l1_data,
      .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata, .apb_rdata, .apb_ready,
      .apb_slverr, .scan_en(1'b0), .scan_in(17'd0), .scan_out);

  always #0.5 clk = ~clk;
  always #2 pclk = ~pclk;

  // cycle t ends at the clk edge that makes cycle = t + 1
  int cycle = 0;
  logic waiting = 0;
  logic ready_before = 0;
  logic last_taken = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_arrival.offer_header && !dut.u_arrival.sel_open && !dut.u_arrival.below_limit)
      $display("cycle %0d: header to slot %0d dropped", cycle, dut.u_arrival.arr_slot);
    if (dut.u_arrival.opens)
      $display("cycle %0d: header to slot %0d opens it", cycle, dut.u_arrival.arr_slot);
    if (dut.u_arrival.offer_header && dut.u_arrival.sel_open && !waiting)
      $display("cycle %0d: header to slot %0d waits, slot open", cycle, dut.u_arrival.arr_slot);
    waiting <= dut.u_arrival.offer_header && dut.u_arrival.sel_open;
    if (in_ready && !ready_before)
      $display("cycle %0d: in_ready high", cycle);
    if (!in_ready && ready_before)
      $display("cycle %0d: in_ready low", cycle);
    ready_before <= in_ready;
    if (dut.u_arrival.completes)
      $display("cycle %0d: slot %0d completes", cycle, dut.u_arrival.arr_slot);
    if (l1_valid && l1_last)
      $display("cycle %0d: node 0x%0h written to L1", cycle, l1_addr);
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
    #0.1 $display("cycle %0d: APB %s 0x%03h: rdata 0x%08h, slverr %0d", cycle,
                  write ? "write" : "read", address, apb_rdata, apb_slverr);
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // One transfer, offered until it is taken or the bound runs out. Inputs
  // change at the falling edge, and in_ready, which comes from a flop, is
  // read there for the rising edge that follows.
  task automatic send(input logic kind, input logic [6:0] slot, input logic [2:0] child,
                      input logic [255:0] data, input int bound);
    int waited = 0;
    logic taken = 0;
    @(negedge clk);
    in_valid = 1;
    in_kind = kind;
    in_slot = slot;
    in_child = child;
    in_data = data;
    while (!taken && waited <= bound) begin
      taken = in_ready;
      if (taken)
        $display("cycle %0d: %s to slot %0d accepted", cycle, kind ? "box" : "header", slot);
      else
        waited++;
      @(negedge clk);
    end
    if (!taken)
      $display("cycle %0d: %s to slot %0d not accepted, in_ready low for %0d cycles", cycle,
               kind ? "box" : "header", slot, waited);
    in_valid = 0;
    last_taken = taken;
  endtask

  function automatic logic [255:0] root(input logic [39:0] address);
    return (256'(1) << 51) | 256'(address);
  endfunction

  function automatic logic [255:0] child_of(input logic [39:0] address, input logic [6:0] parent,
                                            input logic [2:0] index);
    return (256'(index) << 47) | (256'(parent) << 40) | 256'(address);
  endfunction

  task automatic boxes(input logic [6:0] slot, input int first, input int last);
    for (int child = first; child <= last; child++)
      send(1, slot, 3'(child), 256'(0), 50);
  endtask

  task automatic counters(input string label);
    $display("-- %s", label);
    apb(0, 12'h008, 0);
    apb(0, 12'h00C, 0);
    apb(0, 12'h010, 0);
    apb(0, 12'h014, 0);
  endtask

  initial begin
    repeat (5) @(posedge pclk);
    rst_n = 1;
    presetn = 1;
    repeat (10) @(posedge pclk);
    apb(1, 12'h004, 32'd64);
    @(posedge clk);

    // a root header dropped, its boxes, a second root header to its slot
    $display("-- root dropped at the limit");
    send(0, 7'd100, 0, root(40'h1000), 50);
    boxes(7'd100, 0, 5);
    send(0, 7'd100, 0, root(40'h1000), 50);
    send(0, 7'd3, 0, root(40'h2000), 50);
    boxes(7'd3, 0, 5);
    repeat (40) @(posedge clk);
    counters("after the root case");

    // a child header dropped under an open parent
    $display("-- child dropped at the limit");
    send(0, 7'd5, 0, root(40'h3000), 50);
    send(0, 7'd100, 0, child_of(40'h4000, 7'd5, 3'd0), 50);
    boxes(7'd5, 1, 5);
    send(0, 7'd100, 0, root(40'h5000), 50);
    repeat (40) @(posedge clk);
    apb(1, 12'h004, 32'd128);
    send(0, 7'd100, 0, root(40'h6000), 50);
    boxes(7'd100, 0, 5);
    repeat (40) @(posedge clk);
    counters("after the raised limit");

    // a header to the parent's slot
    $display("-- header to the parent's slot");
    send(0, 7'd5, 0, root(40'h7000), 50);
    for (int slot = 10; slot < 40 && last_taken; slot++)
      send(0, 7'(slot), 0, root(40'h10000 + 40'(slot) * 40'h100), 500);
    counters("behind the waiting header");
    rst_n = 0;
    repeat (5) @(posedge clk);
    rst_n = 1;
    send(0, 7'd7, 0, root(40'h8000), 50);
    boxes(7'd7, 0, 5);
    repeat (40) @(posedge clk);
    counters("after a core reset");
    $finish;
  end

endmodule
