// Cycle-exact testbench of the register block (bru_regs) on its own
`timescale 1ns/1ps

module regs_tb;

  // register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SLOT_LIMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] NODES = 12'h00C;
  localparam logic [11:0] ERR_SLOT = 12'h010;
  localparam logic [11:0] ERR_CLOSED = 12'h014;
  localparam logic [11:0] ERR_CHILD = 12'h018;
  localparam logic [11:0] ERR_REF = 12'h01C;

  // event inputs, as bits of the schedule
  localparam int EV_L1 = 0;
  localparam int EV_INGRESS = 1;
  localparam int EV_NODE = 2;
  localparam int EV_SLOT = 3;
  localparam int EV_CLOSED = 4;
  localparam int EV_CHILD = 5;
  localparam int EV_REF = 6;

  localparam int FLAG_L1 = 26;
  localparam int FLAG_INGRESS = 27;

  // event offsets from the served cycle
  localparam int OFFSET_FIRST = -4;
  localparam int OFFSET_LAST = 4;

  localparam int TIMEOUT = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req = 1'b0;
  logic [11:0] addr_hold = 12'h0;
  logic        write_hold = 1'b0;
  logic [31:0] wdata_hold = 32'h0;
  logic        busy = 1'b0;
  logic        hdr_wait = 1'b0;
  logic [6:0]  hdr_wait_slot = 7'h0;
  logic [7:0]  open_count = 8'h0;
  logic        node_done = 1'b0;
  logic        err_slot = 1'b0;
  logic [6:0]  drop_slot = 7'h0;
  logic        err_closed = 1'b0;
  logic        err_child = 1'b0;
  logic        err_ref = 1'b0;
  logic        l1_stall = 1'b0;
  logic        ingress_full = 1'b0;
  wire         ack;
  wire  [31:0] rdata_core;
  wire         slverr_core;
  wire         enable;
  wire  [7:0]  limit_active;

  bru_regs dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .req(req),
      .addr_hold(addr_hold),
      .write_hold(write_hold),
      .wdata_hold(wdata_hold),
      .busy(busy),
      .hdr_wait(hdr_wait),
      .hdr_wait_slot(hdr_wait_slot),
      .open_count(open_count),
      .node_done(node_done),
      .err_slot(err_slot),
      .drop_slot(drop_slot),
      .err_closed(err_closed),
      .err_child(err_child),
      .err_ref(err_ref),
      .l1_stall(l1_stall),
      .ingress_full(ingress_full),
      .ack(ack),
      .rdata_core(rdata_core),
      .slverr_core(slverr_core),
      .enable(enable),
      .limit_active(limit_active)
  );

  always #0.5 clk = ~clk;

  // Cycle n runs from the n-th rising edge to the next one. The bench drives and samples
  // on the falling edge, so what it drives in cycle n is taken at the closing edge of n,
  // and what it sees in cycle n is what that edge of cycle n - 1 produced.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // event schedule, by cycle
  logic [6:0] schedule[int];
  logic [6:0] schedule_slot[int];

  always @(negedge clk) begin
    logic [6:0] events;
    events = schedule.exists(cycle) ? schedule[cycle] : 7'd0;
    l1_stall = events[EV_L1];
    ingress_full = events[EV_INGRESS];
    node_done = events[EV_NODE];
    err_slot = events[EV_SLOT];
    err_closed = events[EV_CLOSED];
    err_child = events[EV_CHILD];
    err_ref = events[EV_REF];
    // drop_slot is only meaningful with err_slot, so it carries other values in between
    drop_slot = events[EV_SLOT] ? schedule_slot[cycle] : 7'(cycle * 37 + 5);
  end

  // outputs seen in each cycle
  logic       enable_seen[256];
  logic [7:0] limit_seen[256];

  always @(negedge clk) begin
    enable_seen[cycle % 256] = enable;
    limit_seen[cycle % 256] = limit_active;
  end

  int  latency = -1;
  int  served_last;
  bit  expect_own_cycle = 1'b0;
  int  accesses = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1);
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic add_event(input int at, input int bit_index, input logic [6:0] slot = 7'd0);
    logic [6:0] events;
    if (at <= cycle)
      fail($sformatf("event for cycle %0d scheduled in cycle %0d", at, cycle));
    events = schedule.exists(at) ? schedule[at] : 7'd0;
    events[bit_index] = 1'b1;
    schedule[at] = events;
    if (bit_index == EV_SLOT)
      schedule_slot[at] = slot;
  endtask

  function automatic string name_of(input logic [11:0] addr);
    case (addr)
      CTRL: return "CTRL";
      SLOT_LIMIT: return "SLOT_LIMIT";
      STATUS: return "STATUS";
      NODES: return "NODES";
      ERR_SLOT: return "ERR_SLOT";
      ERR_CLOSED: return "ERR_CLOSED";
      ERR_CHILD: return "ERR_CHILD";
      ERR_REF: return "ERR_REF";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic logic [31:0] used_bits(input logic [11:0] addr);
    case (addr)
      CTRL: return 32'h0000_0001;
      SLOT_LIMIT: return 32'h0000_00ff;
      STATUS: return 32'h0fff_ffff;
      NODES: return 32'hffff_ffff;
      ERR_SLOT: return 32'h007f_ffff;
      default: return 32'h0000_ffff;
    endcase
  endfunction

  // One four-phase access, with the request raised in this cycle. The access is served in
  // the cycle whose closing edge raises ack. The first access after the start fixes the
  // latency from request to served cycle, and every later one must keep it, since the
  // offsets of the events below are placed by it.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic slverr);
    int raised;
    if (ack !== 1'b0)
      fail($sformatf("ack is %b before a request to %s", ack, name_of(addr)));
    addr_hold = addr;
    write_hold = write;
    wdata_hold = data;
    req = 1'b1;
    raised = cycle;

    do begin
      tick();
      if (cycle - raised > TIMEOUT)
        fail($sformatf("no ack within %0d cycles of a request to %s", TIMEOUT, name_of(addr)));
    end while (ack !== 1'b1);
    served_last = cycle - 1;
    rdata = rdata_core;
    slverr = slverr_core;
    if (latency < 0) begin
      latency = served_last - raised;
      $display("request in cycle n is served in cycle n + %0d", latency);
    end else if (served_last - raised != latency) begin
      fail($sformatf("request to %s in cycle %0d served in cycle %0d, %0d cycles later, not %0d",
                     name_of(addr), raised, served_last, served_last - raised, latency));
    end
    if ((^rdata === 1'bx) || (slverr === 1'bx))
      fail($sformatf("unknown answer from %s: %h %b", name_of(addr), rdata, slverr));

    req = 1'b0;
    do begin
      tick();
      if (cycle - served_last > TIMEOUT)
        fail($sformatf("ack still high %0d cycles after the access to %s", TIMEOUT, name_of(addr)));
    end while (ack !== 1'b0);

    // The hold ends once ack has fallen, and the block must ignore what follows, so the
    // bench offers a write of all ones to NODES in between.
    addr_hold = NODES;
    write_hold = 1'b1;
    wdata_hold = 32'hffff_ffff;
    if (rdata_core !== rdata || slverr_core !== slverr)
      fail($sformatf("answer of %s changed before the next access", name_of(addr)));
    accesses++;
  endtask

  // An access whose served cycle is placed so that events can precede it
  task automatic access_ahead(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output logic slverr, output int served);
    tick(1 - OFFSET_FIRST);
    access(write, addr, data, rdata, slverr);
    served = served_last;
    tick(OFFSET_LAST + 2);
  endtask

  // Cycle in which access_ahead, called now, has its access served (it waits 1 - OFFSET_FIRST
  // cycles before it raises req)
  function automatic int served_ahead();
    return cycle + 1 - OFFSET_FIRST + latency;
  endfunction

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    logic slverr;
    access(1'b0, addr, 32'h0, value, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of %s refused", name_of(addr)));
    if ((value & ~used_bits(addr)) != 32'h0)
      fail($sformatf("%s reads 0x%08h, unused bits set", name_of(addr), value));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    access(1'b1, addr, value, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write of 0x%08h to %s refused", value, name_of(addr)));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                            input string context_text);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text, name_of(addr), value,
                     expected));
  endtask

  task automatic expect_flags(input logic l1_expected, input logic ingress_expected,
                              input string context_text);
    logic [31:0] value;
    read_reg(STATUS, value);
    if (value[FLAG_L1] !== l1_expected || value[FLAG_INGRESS] !== ingress_expected)
      fail($sformatf("%s: STATUS[27:26] reads %b%b, expected %b%b", context_text,
                     value[FLAG_INGRESS], value[FLAG_L1], ingress_expected, l1_expected));
  endtask

  task automatic set_flags();
    add_event(cycle + 2, EV_L1);
    add_event(cycle + 3, EV_INGRESS);
    tick(4);
    expect_flags(1'b1, 1'b1, "after an event on each flag");
  endtask

  // A core reset. The documents give no wait between the end of a core reset and the
  // first request at this block (the APB side holds off for four pclk cycles behind its own
  // synchronizer of the reset), so the bench waits 40 core cycles with req low.
  task automatic reset_core();
    rst = 1'b1;
    req = 1'b0;
    tick(3);
    rst = 1'b0;
    if (enable !== 1'b1 || limit_active !== 8'd128 || ack !== 1'b0)
      fail($sformatf("first cycle after reset: enable %b, limit %0d, ack %b", enable, limit_active,
                     ack));
    tick(40);
  endtask

  task automatic expect_reset_values(input string context_text);
    expect_reg(CTRL, 32'h1, context_text);
    expect_reg(SLOT_LIMIT, 32'd128, context_text);
    expect_reg(STATUS, {4'd0, 2'b00, 1'b0, 8'd128, 8'd0, 7'd0, 1'b0, 1'b0}, context_text);
    expect_reg(NODES, 32'h0, context_text);
    expect_reg(ERR_SLOT, 32'h0, context_text);
    expect_reg(ERR_CLOSED, 32'h0, context_text);
    expect_reg(ERR_CHILD, 32'h0, context_text);
    expect_reg(ERR_REF, 32'h0, context_text);
  endtask

  function automatic logic [11:0] counter_addr(input int event_bit);
    case (event_bit)
      EV_NODE: return NODES;
      EV_SLOT: return ERR_SLOT;
      EV_CLOSED: return ERR_CLOSED;
      EV_CHILD: return ERR_CHILD;
      default: return ERR_REF;
    endcase
  endfunction

  // count and slot field as a counter reads
  function automatic logic [31:0] counter_value(input int event_bit, input int count,
                                                input logic [6:0] slot);
    if (event_bit == EV_SLOT)
      return {9'd0, count == 0 ? 7'd0 : slot, 16'(count)};
    return 32'(count);
  endfunction

  function automatic string mask_name(input int mask);
    case (mask)
      1: return "L1 stall";
      2: return "ingress full";
      default: return "both events";
    endcase
  endfunction

  // Live STATUS fields
  task automatic check_status_fields();
    logic [31:0] expected;
    logic [31:0] value;
    busy = 1'b1;
    hdr_wait = 1'b1;
    hdr_wait_slot = 7'h5a;
    open_count = 8'ha5;
    expected = {4'd0, 3'b000, 8'd128, 8'ha5, 7'h5a, 1'b1, 1'b1};
    expect_reg(STATUS, expected, "live fields");
    busy = 1'b0;
    hdr_wait = 1'b1;
    hdr_wait_slot = 7'h25;
    open_count = 8'h5a;
    expected = {4'd0, 3'b000, 8'd128, 8'h5a, 7'h25, 1'b1, 1'b0};
    expect_reg(STATUS, expected, "live fields");

    // The interface leaves the slot field open while no header waits, so it is masked here
    hdr_wait = 1'b0;
    read_reg(STATUS, value);
    if ((value & ~32'h0000_01fc) !== {4'd0, 3'b000, 8'd128, 8'h5a, 7'h0, 1'b0, 1'b0})
      fail($sformatf("live fields: STATUS reads 0x%08h with no header waiting", value));
    hdr_wait_slot = 7'h0;
    open_count = 8'h0;
  endtask

  // A back-pressure event in the cycle in which a read of STATUS is served: the read returns
  // the flags as they were before that cycle, and the next read sees the event.
  task automatic check_read_meets_flag();
    logic [31:0] rdata;
    logic slverr;
    int served;
    for (int mask = 1; mask <= 3; mask++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        string context_text;
        logic seen;
        context_text = $sformatf("%s at offset %0d of a STATUS read", mask_name(mask), offset);
        write_reg(NODES, 32'h0);
        expect_flags(1'b0, 1'b0, "after a write to NODES");

        if (mask[0])
          add_event(served_ahead() + offset, EV_L1);
        if (mask[1])
          add_event(served_ahead() + offset, EV_INGRESS);
        access_ahead(1'b0, STATUS, 32'h0, rdata, slverr, served);
        seen = expect_own_cycle ? (offset <= 0) : (offset < 0);
        if (rdata[FLAG_L1] !== (mask[0] & seen) || rdata[FLAG_INGRESS] !== (mask[1] & seen))
          fail($sformatf("%s: STATUS[27:26] reads %b%b", context_text, rdata[FLAG_INGRESS],
                         rdata[FLAG_L1]));
        expect_flags(mask[0], mask[1], {context_text, ", next read"});
      end
    end
  endtask

  // A back-pressure event in the cycle in which a write to NODES takes effect: the write
  // wins, and an event in the next cycle sets the flag again.
  task automatic check_clear_meets_flag();
    logic [31:0] rdata;
    logic slverr;
    int served;
    for (int mask = 1; mask <= 3; mask++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        string context_text;
        logic after;
        context_text = $sformatf("%s at offset %0d of a NODES write", mask_name(mask), offset);
        set_flags();

        if (mask[0])
          add_event(served_ahead() + offset, EV_L1);
        if (mask[1])
          add_event(served_ahead() + offset, EV_INGRESS);
        access_ahead(1'b1, NODES, 32'h0, rdata, slverr, served);
        if (slverr !== 1'b0)
          fail({context_text, ": write refused"});
        after = offset > 0;
        expect_flags(mask[0] & after, mask[1] & after, context_text);
        expect_reg(NODES, 32'h0, context_text);
      end
    end
  endtask

  // Counter events that meet a write or a read of their counter. Writes carry non-zero data,
  // since any write clears.
  task automatic check_counter(input int event_bit);
    logic [11:0] addr;
    logic [31:0] rdata;
    logic slverr;
    int served;
    int run_count;
    addr = counter_addr(event_bit);

    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      string context_text;
      logic [6:0] slot;
      int count;
      slot = 7'(offset - OFFSET_FIRST + 96);

      // meets a write
      context_text = $sformatf("%s event at offset %0d of a write to it", name_of(addr), offset);
      write_reg(addr, 32'h0);
      add_event(cycle + 2, event_bit, 7'h11);
      add_event(cycle + 4, event_bit, 7'h22);
      add_event(cycle + 5, event_bit, 7'h33);
      tick(6);
      expect_reg(addr, counter_value(event_bit, 3, 7'h33), {context_text, ", before"});
      add_event(served_ahead() + offset, event_bit, slot);
      access_ahead(1'b1, addr, 32'ha5a5_5a5a, rdata, slverr, served);
      if (slverr !== 1'b0)
        fail({context_text, ": write refused"});
      count = offset > 0 ? 1 : 0;
      expect_reg(addr, counter_value(event_bit, count, slot), context_text);

      // meets a read
      context_text = $sformatf("%s event at offset %0d of a read of it", name_of(addr), offset);
      write_reg(addr, 32'hffff_ffff);
      add_event(cycle + 2, event_bit, 7'h44);
      add_event(cycle + 3, event_bit, 7'h55);
      tick(4);
      add_event(served_ahead() + offset, event_bit, slot);
      access_ahead(1'b0, addr, 32'h0, rdata, slverr, served);
      if (offset < 0)
        count = 3;
      else
        count = 2;
      if (rdata !== counter_value(event_bit, count, count == 3 ? slot : 7'h55))
        fail($sformatf("%s: reads 0x%08h, expected 0x%08h", context_text, rdata,
                       counter_value(event_bit, count, count == 3 ? slot : 7'h55)));
      expect_reg(addr, counter_value(event_bit, 3, slot), {context_text, ", next read"});
    end

    // A run of events across a write, then across a read. The write keeps those after its
    // served cycle, and the read returns those before its own.
    write_reg(addr, 32'h0);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      add_event(served_ahead() + offset, event_bit, 7'(offset - OFFSET_FIRST + 1));
    access_ahead(1'b1, addr, 32'h1, rdata, slverr, served);
    run_count = OFFSET_LAST;
    expect_reg(addr, counter_value(event_bit, run_count, 7'(OFFSET_LAST - OFFSET_FIRST + 1)),
               $sformatf("%s events in every cycle around a write", name_of(addr)));

    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      add_event(served_ahead() + offset, event_bit, 7'(offset - OFFSET_FIRST + 20));
    access_ahead(1'b0, addr, 32'h0, rdata, slverr, served);
    if (rdata !== counter_value(event_bit, run_count - OFFSET_FIRST, 7'(-1 - OFFSET_FIRST + 20)))
      fail($sformatf("%s events in every cycle around a read: reads 0x%08h", name_of(addr), rdata));
    run_count += OFFSET_LAST - OFFSET_FIRST + 1;
    expect_reg(addr, counter_value(event_bit, run_count, 7'(OFFSET_LAST - OFFSET_FIRST + 20)),
               $sformatf("%s events in every cycle around a read, next read", name_of(addr)));
  endtask

  // Each counter holds its own count, and the errors flag is the OR of the error registers
  task automatic check_counters_apart();
    logic [31:0] value;
    int event_bits[5] = '{EV_NODE, EV_SLOT, EV_CLOSED, EV_CHILD, EV_REF};
    for (int i = 0; i < 5; i++)
      write_reg(counter_addr(event_bits[i]), 32'h0);
    for (int i = 0; i < 5; i++)
      for (int n = 0; n <= i; n++)
        add_event(cycle + 2 + n, event_bits[i], 7'(i + 1));
    tick(8);
    for (int i = 0; i < 5; i++)
      expect_reg(counter_addr(event_bits[i]), counter_value(event_bits[i], i + 1, 7'(i + 1)),
                 "counts of their own");

    for (int i = 1; i < 5; i++) begin
      read_reg(STATUS, value);
      if (value[25] !== 1'b1)
        fail($sformatf("errors flag reads 0 while %s is non-zero",
                       name_of(counter_addr(event_bits[i]))));
      write_reg(counter_addr(event_bits[i]), 32'h0);
      for (int j = 0; j < 5; j++)
        expect_reg(counter_addr(event_bits[j]),
                   j <= i && j > 0 ? 32'h0 : counter_value(event_bits[j], j + 1, 7'(j + 1)),
                   $sformatf("after a write to %s", name_of(counter_addr(event_bits[i]))));
    end
    read_reg(STATUS, value);
    if (value[25] !== 1'b0)
      fail("errors flag reads 1 with every error register clear");
    write_reg(NODES, 32'h0);
  endtask

  // Flags stay set through time, reads and writes other than to NODES. A write to STATUS is
  // refused and changes neither flag.
  task automatic check_sticky();
    logic [31:0] rdata;
    logic slverr;
    write_reg(NODES, 32'h0);
    set_flags();
    tick(200);
    expect_flags(1'b1, 1'b1, "200 cycles after the events");
    expect_flags(1'b1, 1'b1, "second read");
    write_reg(CTRL, 32'h1);
    write_reg(SLOT_LIMIT, 32'd128);
    write_reg(ERR_SLOT, 32'h0);
    write_reg(ERR_CLOSED, 32'h0);
    write_reg(ERR_CHILD, 32'h0);
    write_reg(ERR_REF, 32'h0);
    expect_flags(1'b1, 1'b1, "after writes to the other registers");

    access(1'b1, STATUS, 32'h0, rdata, slverr);
    if (slverr !== 1'b1)
      fail("write of 0 to STATUS not refused");
    expect_flags(1'b1, 1'b1, "after a write of 0 to STATUS");
    write_reg(NODES, 32'h0);
    access(1'b1, STATUS, 32'hffff_ffff, rdata, slverr);
    if (slverr !== 1'b1)
      fail("write of all ones to STATUS not refused");
    expect_flags(1'b0, 1'b0, "after a write of all ones to STATUS");
  endtask

  // Refused accesses
  task automatic check_refused();
    logic [31:0] rdata;
    logic slverr;
    logic [11:0] refused[3] = '{12'h020, 12'h002, 12'hffc};
    foreach (refused[i]) begin
      access(1'b0, refused[i], 32'h0, rdata, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("read of %s not refused", name_of(refused[i])));
      access(1'b1, refused[i], 32'h0, rdata, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("write to %s not refused", name_of(refused[i])));
    end
  endtask

  // enable or limit_active must change at the closing edge of the served cycle, no sooner.
  // The current cycle is left out, since its entry may not be recorded yet.
  task automatic expect_change(input logic [7:0] old_value, input logic [7:0] new_value,
                               input int start_cycle, input int end_cycle, input logic is_limit,
                               input string context_text);
    for (int c = start_cycle; c < end_cycle; c++) begin
      logic [7:0] seen;
      logic [7:0] expected;
      seen = is_limit ? limit_seen[c % 256] : 8'(enable_seen[c % 256]);
      expected = c <= served_last ? old_value : new_value;
      if (seen !== expected)
        fail($sformatf("%s: %0d in cycle %0d, expected %0d (served in cycle %0d)", context_text,
                       seen, c, expected, served_last));
    end
  endtask

  task automatic check_ctrl();
    int start;
    start = cycle;
    write_reg(CTRL, 32'h0);
    expect_change(8'd1, 8'd0, start, cycle, 1'b0, "enable after a write of 0 to CTRL");
    expect_reg(CTRL, 32'h0, "after a write of 0");

    start = cycle;
    write_reg(CTRL, 32'h1);
    expect_change(8'd0, 8'd1, start, cycle, 1'b0, "enable after a write of 1 to CTRL");
    expect_reg(CTRL, 32'h1, "after a write of 1");

    start = cycle;
    write_reg(CTRL, 32'hffff_fffe);
    expect_change(8'd1, 8'd0, start, cycle, 1'b0, "enable after a write of 0xfffffffe to CTRL");
    expect_reg(CTRL, 32'h0, "after a write of 0xfffffffe");
    write_reg(CTRL, 32'h1);
  endtask

  task automatic wait_for_limit(input logic [7:0] value, input string context_text);
    int start;
    start = cycle;
    while (limit_active !== value) begin
      tick();
      if (cycle - start > TIMEOUT)
        fail($sformatf("%s: limit in force still %0d after %0d idle cycles", context_text,
                       limit_active, TIMEOUT));
    end
  endtask

  task automatic expect_limit(input logic [7:0] in_force, input logic [7:0] requested,
                              input string context_text);
    logic [31:0] value;
    expect_reg(SLOT_LIMIT, 32'(requested), context_text);
    read_reg(STATUS, value);
    if (value[24:17] !== in_force)
      fail($sformatf("%s: STATUS shows limit %0d, expected %0d", context_text, value[24:17],
                     in_force));
    if (limit_active !== in_force)
      fail($sformatf("%s: limit in force %0d, expected %0d", context_text, limit_active,
                     in_force));
  endtask

  task automatic check_slot_limit();
    logic [31:0] rdata;
    logic slverr;
    int start;
    logic [31:0] refused[4] = '{32'd0, 32'd129, 32'd255, 32'h0000_0100};

    // lowered while idle
    busy = 1'b0;
    write_reg(SLOT_LIMIT, 32'd40);
    wait_for_limit(8'd40, "lowered to 40 while idle");
    expect_limit(8'd40, 8'd40, "lowered to 40 while idle");

    // raised while busy, at once
    busy = 1'b1;
    tick(2);
    start = cycle;
    write_reg(SLOT_LIMIT, 32'd100);
    expect_change(8'd40, 8'd100, start, cycle, 1'b1, "raised from 40 to 100 while busy");
    expect_limit(8'd100, 8'd100, "raised to 100 while busy");

    // lowered while busy, held until idle
    start = cycle;
    write_reg(SLOT_LIMIT, 32'd20);
    tick(30);
    expect_change(8'd100, 8'd100, start, cycle, 1'b1, "lowered to 20 while busy");
    expect_limit(8'd100, 8'd20, "lowered to 20 while busy");
    busy = 1'b0;
    wait_for_limit(8'd20, "lowered to 20, then idle");
    expect_limit(8'd20, 8'd20, "lowered to 20, then idle");

    // raised while idle, at once
    start = cycle;
    write_reg(SLOT_LIMIT, 32'd128);
    expect_change(8'd20, 8'd128, start, cycle, 1'b1, "raised from 20 to 128 while idle");

    foreach (refused[i]) begin
      access(1'b1, SLOT_LIMIT, refused[i], rdata, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("write of %0d to SLOT_LIMIT not refused", refused[i]));
    end
    tick(4);
    expect_limit(8'd128, 8'd128, "after refused writes");

    write_reg(SLOT_LIMIT, 32'd1);
    wait_for_limit(8'd1, "lowered to 1 while idle");
    start = cycle;
    busy = 1'b1;
    write_reg(SLOT_LIMIT, 32'd128);
    expect_change(8'd1, 8'd128, start, cycle, 1'b1, "raised from 1 to 128 while busy");
    busy = 1'b0;
  endtask

  task automatic check_reset();
    write_reg(CTRL, 32'h0);
    write_reg(SLOT_LIMIT, 32'd10);
    wait_for_limit(8'd10, "lowered to 10 before a reset");
    set_flags();
    add_event(cycle + 2, EV_NODE);
    add_event(cycle + 2, EV_SLOT, 7'h12);
    add_event(cycle + 3, EV_CLOSED);
    add_event(cycle + 3, EV_CHILD);
    add_event(cycle + 4, EV_REF);
    tick(6);
    expect_reg(STATUS, {4'd0, 3'b111, 8'd10, 8'd0, 7'd0, 1'b0, 1'b0}, "before a reset");
    reset_core();
    expect_reset_values("after a core reset");
  endtask

  initial begin
    expect_own_cycle = $test$plusargs("expect_own_cycle");
    if (expect_own_cycle)
      $display("expecting a read to see an event of its own served cycle (wrong on purpose)");

    tick(2);
    reset_core();
    expect_reset_values("after the first core reset");
    check_status_fields();
    check_refused();

    check_read_meets_flag();
    check_clear_meets_flag();
    check_counter(EV_NODE);
    check_counter(EV_SLOT);
    check_counter(EV_CLOSED);
    check_counter(EV_CHILD);
    check_counter(EV_REF);
    check_counters_apart();
    check_sticky();
    check_ctrl();
    check_slot_limit();
    check_reset();

    $display("%0d accesses in %0d cycles", accesses, cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog: the run did not end within 100000 ns");
  end

endmodule
