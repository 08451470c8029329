// Self-checking top-level testbench of the BRU
`timescale 1ns/1ps

module bru_tb;

  // command codes, as written by the case generator
  localparam int OP_END = 0;
  localparam int OP_XFER = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_APB = 4;
  localparam int OP_APB_WAIT = 5;
  localparam int OP_L1 = 6;
  localparam int OP_MEASURE_START = 7;
  localparam int OP_MEASURE_END = 8;
  localparam int OP_REPORT = 9;
  localparam int OP_CORE_RESET = 10;
  localparam int OP_APB_RESET = 11;
  localparam int OP_INREADY_CHECK = 12;
  localparam int OP_LATENCY = 13;
  localparam int OP_CONFIG = 14;
  localparam int OP_LOST = 15;

  // classes of lost arrival-stage cycles in OP_LOST
  localparam int LOST_INTERNAL = 1;
  localparam int LOST_READ = 2;
  localparam int LOST_LANE_WAIT = 3;

  localparam logic [7:0] XFER_COMPLETES = 8'd1;
  localparam logic [7:0] APB_WRITE = 8'd1;
  localparam logic [7:0] APB_EXPECT_ERROR = 8'd2;
  localparam logic [7:0] APB_EITHER = 8'd4;
  localparam logic [7:0] APB_BLOCKING = 8'd8;
  localparam logic [7:0] APB_DELAY = 8'd16;
  localparam logic [7:0] APB_IN_RESET = 8'd32;
  localparam logic [7:0] APB_RESET_OP = 8'd64;
  localparam logic [7:0] APB_RESET_READ = 8'd128;

  // The RTL sets the default lane count, and the bench script may define it ahead of the RTL.
`ifdef BRU_LANES
  localparam int LANES = `BRU_LANES;
`else
  localparam int LANES = 0;
`endif

  localparam int MAX_COMMANDS = 131072;
  localparam int MAX_NODES = 16384;
  localparam int LATENCY_LIMIT = 16;
  localparam int WAIT_LIMIT = 40000;
  localparam longint ENABLE_SETTLE = 8;
  localparam int ENABLE_UNKNOWN = 2;
  localparam int ENABLE_MARGIN = 4;
  localparam int RESET_READ_TRIES = 20;
  // in the data field of a STATUS read: the case rules out any back-pressure event
  localparam int FLAG_QUIET_BIT = 0;

  // Inputs change this long after a clock edge. Verilator lets a nonblocking assignment from
  // a timed process reach the design in the same edge, so the bench drives after a delay.
  localparam realtime SKEW = 0.1ns;
  localparam realtime APB_SKEW = 0.5ns;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_kind = 1'b0;
  logic [6:0] in_slot = '0;
  logic [2:0] in_child = '0;
  logic [255:0] in_data = '0;
  logic l1_valid;
  logic l1_ready = 1'b1;
  logic l1_last;
  logic [39:0] l1_addr;
  logic [319:0] l1_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  bru dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_slot(in_slot),
    .in_child(in_child),
    .in_data(in_data),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_last(l1_last),
    .l1_addr(l1_addr),
    .l1_data(l1_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.941;
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string run_name;
  int seed = 1;
  bit seed_given = 1'b0;

  logic [383:0] commands [0:MAX_COMMANDS-1];
  logic [767:0] nodes [0:MAX_NODES-1];
  int node_count = 0;
  longint cycle_limit = 200000;

  longint cycle = 0;
  int pc = 0;
  bit started = 1'b0;
  bit finished = 1'b0;

  // failure

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (run %s, command %0d, cycle %0d, time %0t)",
             reason, run_name, pc, cycle, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // random numbers of our own, so that every simulator gives the same sequence
  logic [31:0] l1_random = 32'h1234_5678;
  logic [31:0] apb_random = 32'h8765_4321;

  function automatic logic [31:0] random_next(inout logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  // clocks
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // APB clock, 4 ns, started off the core clock's phase
  initial begin : apb_clock
    #1.37ns;
    forever #2ns pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // expected nodes and what arrived
  int node_by_address [longint];
  bit received [0:MAX_NODES-1];
  longint accept_cycle [0:MAX_NODES-1];
  int received_mandatory = 0;
  int received_optional = 0;
  int received_total = 0;
  int last_sequence = -1;
  int last_sequence_node = -1;

  // egress state
  bit beat0_pending = 1'b0;
  logic [39:0] beat0_address;
  logic [319:0] beat0_data;
  bit beat_held = 1'b0;
  logic [39:0] held_address;
  logic [319:0] held_data;
  logic held_last;

  // ingress and window counts
  bit window_armed = 1'b0;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  longint window_armed_at = 0;
  longint window_closed_at = 0;
  longint window_first = 0;
  longint window_last = 0;
  int window_accepted = 0;
  int window_low = 0;
  int window_gap = 0;
  int window_low_at_last = 0;
  int window_gap_at_last = 0;
  // cycles with in_ready low inside the window, and the model's schedule of them
  longint window_low_cycles [$];
  int lost_expected [int];
  int inready_low_seen = 0;
  int transfers_accepted = 0;

  // latency, with the model's figure for this lane count from the completing transfer
  int expected_latency [0:MAX_NODES-1];
  bit latency_contended [0:MAX_NODES-1];
  bit latency_on = 1'b0;
  int latency_max = -1;
  int latency_samples = 0;
  int contended_max = -1;
  int contended_samples = 0;

  // CTRL.enable as last written
  bit enable_expected = 1'b1;
  longint enable_changed = 0;

  // Back-pressure flags as the ports show them, bit 0 for STATUS[26] and bit 1 for
  // STATUS[27]. flag_must is set once an event is certain since the last clear, flag_may
  // once one is possible. An APB access lands in an unknown core cycle, so a NODES write
  // or a CTRL write leaves its span uncertain.
  logic [1:0] flag_must = 2'b00;
  logic [1:0] flag_may = 2'b00;
  bit clear_open = 1'b0;
  bit clear_certain = 1'b0;
  bit clear_done = 1'b0;
  logic [1:0] clear_may = 2'b00;
  int enable_state = 1;
  int enable_previous = 1;
  int enable_before = 1;
  int enable_target = 1;
  int enable_settle = 0;
  bit ctrl_open = 1'b0;
  bit after_core_reset = 1'b1;
  bit flag_read_open = 1'b0;
  logic [1:0] read_must;
  logic [1:0] read_may;
  int flag_reads = 0;
  int flag_fixed [0:1] = '{0, 0};
  int flag_fixed_set [0:1] = '{0, 0};
  int flag_expected [0:1] = '{0, 0};
  int flag_beyond_ports [0:1] = '{0, 0};
  int flag_quiet_reads = 0;
  int reset_reads_served = 0;
  int reset_reads_refused = 0;

  // L1 back-pressure
  int l1_mode = 0;
  int l1_percent = 100;
  longint l1_stall_until = 0;

  // APB requests
  typedef struct packed {
    logic [7:0] flags;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [255:0] extra;
    logic [31:0] hold;
    logic [31:0] offset_assert;
    logic [31:0] offset_release;
  } apb_request_t;

  apb_request_t apb_queue [$];
  int apb_posted = 0;
  int apb_done = 0;
  bit apb_busy = 1'b0;

  // node checks

  function automatic string field_name(input int index);
    if (index < 12)
      return $sformatf("origin %s", index < 4 ? "x" : index < 8 ? "y" : "z");
    if (index < 15)
      return "exponent code";
    if (index == 15)
      return "valid mask";
    if (index < 32)
      return "child metadata";
    return $sformatf("child %0d %s", (index - 32) / 6,
                     ((index - 32) % 6) < 3 ? "qlo" : "qhi");
  endfunction

  task automatic check_node(input logic [39:0] address, input logic [639:0] image);
    int index;
    logic [639:0] expected;
    int shown;
    if (!node_by_address.exists(longint'(address)))
      fail($sformatf("node written at unexpected address %h", address));
    index = node_by_address[longint'(address)];
    if (received[index])
      fail($sformatf("node %0d at %h written twice", index, address));
    expected = nodes[index][639:0];
    if (image !== expected) begin
      shown = 0;
      for (int b = 0; b < 80; b++) begin
        if (image[8*b +: 8] !== expected[8*b +: 8] && shown < 12) begin
          $display("  node %0d at %h byte %0d (%s): expected %h, got %h", index, address, b,
                   field_name(b), expected[8*b +: 8], image[8*b +: 8]);
          shown++;
        end
      end
      $display("  expected %h", expected);
      $display("  got      %h", image);
      fail($sformatf("node %0d at %h differs from the model", index, address));
    end
    if (nodes[index][681] && received[nodes[index][703:688]])
      fail($sformatf("node %0d at %h written after its parent", index, address));
    if (nodes[index][682]) begin
      if (int'(nodes[index][735:704]) <= last_sequence)
        fail($sformatf("node %0d at %h written after node %0d, out of completion order", index,
                       address, last_sequence_node));
      last_sequence = int'(nodes[index][735:704]);
      last_sequence_node = index;
    end
    received[index] = 1'b1;
    received_total++;
    if (nodes[index][680])
      received_optional++;
    else
      received_mandatory++;
  endtask

  // egress monitor
  always @(posedge clk) begin
    if (started && !finished) begin
      if (!rst_n) begin
        beat0_pending = 1'b0;
        beat_held = 1'b0;
        if (l1_valid !== 1'b0 || in_ready !== 1'b0)
          fail("in_ready or l1_valid high during core reset");
      end else begin
        if ($isunknown(l1_valid) || $isunknown(in_ready))
          fail("in_ready or l1_valid unknown");
        if (beat_held && (l1_valid !== 1'b1 || l1_address_changed()))
          fail("egress beat changed while l1_ready was low");
        beat_held = l1_valid && !l1_ready;
        held_address = l1_addr;
        held_data = l1_data;
        held_last = l1_last;
        if (l1_valid && l1_ready)
          take_beat();
      end
    end
  end

  function automatic bit l1_address_changed();
    return l1_addr !== held_address || l1_data !== held_data || l1_last !== held_last;
  endfunction

  task automatic take_beat();
    int index;
    int latency;
    if ($isunknown({l1_last, l1_addr}))
      fail("egress beat with unknown address or last");
    if (!l1_last) begin
      if (beat0_pending)
        fail($sformatf("beat 0 at %h follows beat 0 at %h", l1_addr, beat0_address));
      beat0_pending = 1'b1;
      beat0_address = l1_addr;
      beat0_data = l1_data;
      if (node_by_address.exists(longint'(l1_addr))) begin
        index = node_by_address[longint'(l1_addr)];
        if (accept_cycle[index] >= 0) begin
          latency = int'(cycle - accept_cycle[index]);
          if (expected_latency[index] != 0 && latency != expected_latency[index])
            fail($sformatf("node %0d at %h: latency %0d cycles, the model gives %0d with %0d lanes",
                           index, l1_addr, latency, expected_latency[index], LANES));
          // A node with contention (its transfer taken later than the cycle after acceptance,
          // or another node waiting for admission or S0 meanwhile) is left out of the
          // figure and its limit, and is held to the model's cycle alone.
          if (latency_on && latency_contended[index]) begin
            if (latency > contended_max)
              contended_max = latency;
            contended_samples++;
          end else if (latency_on) begin
            if (latency > latency_max)
              latency_max = latency;
            latency_samples++;
          end
        end
      end
    end else begin
      if (!beat0_pending)
        fail($sformatf("beat 1 at %h without beat 0", l1_addr));
      if (l1_addr !== beat0_address + 40'd40)
        fail($sformatf("beat 1 at %h after beat 0 at %h", l1_addr, beat0_address));
      beat0_pending = 1'b0;
      check_node(beat0_address, {l1_data, beat0_data});
    end
  endtask

  // ingress monitor
  always @(posedge clk) begin
    if (started && !finished && rst_n) begin
      if (in_valid && !in_ready)
        inready_low_seen++;
      if (!enable_expected && cycle > enable_changed + ENABLE_SETTLE && in_ready)
        fail("in_ready high while CTRL.enable is 0");
      if (in_valid && in_ready)
        transfers_accepted++;
      // the interpreter sets these just after an edge, when the count has already moved on
      if (window_armed && cycle >= window_armed_at
          && !(window_closed && cycle >= window_closed_at)) begin
        if (in_valid && in_ready) begin
          if (!window_open) begin
            window_open = 1'b1;
            window_first = cycle;
          end
          window_accepted++;
          window_last = cycle;
          window_low_at_last = window_low;
          window_gap_at_last = window_gap;
        end else if (window_open) begin
          if (in_valid) begin
            window_low++;
            window_low_cycles.push_back(cycle);
          end else
            window_gap++;
        end
      end
    end
    if (started && !finished && cycle > cycle_limit)
      fail($sformatf("watchdog: more than %0d cycles", cycle_limit));
  end

  // L1 back-pressure
  always @(posedge clk) begin
    if (cycle < l1_stall_until)
      l1_ready <= 1'b0;
    else if (l1_mode == 1)
      l1_ready <= (random_next(l1_random) % 100) < l1_percent;
    else
      l1_ready <= 1'b1;
  end

  // back-pressure flag bounds
  always @(posedge clk) begin : flag_monitor
    logic [1:0] definite;
    logic [1:0] possible;
    if (!rst_n) begin
      flag_must = 2'b00;
      flag_may = 2'b00;
      clear_may = 2'b00;
      after_core_reset = 1'b1;
      enable_before = 1;
      if (enable_settle > 0)
        enable_target = 1;
      else if (!ctrl_open)
        enable_state = 1;
      enable_previous = enable_state;
    end else begin
      definite = 2'b00;
      possible = 2'b00;
      if (l1_valid === 1'b1 && l1_ready === 1'b0) begin
        definite[0] = 1'b1;
        possible[0] = 1'b1;
      end
      // in_ready is 0 until the third cycle after a core reset with the buffer empty
      if (after_core_reset) begin
        if (in_ready === 1'b1)
          after_core_reset = 1'b0;
      end else if (in_ready !== 1'b1) begin
        if (enable_state == 1 && enable_previous == 1)
          definite[1] = 1'b1;
        if (enable_state != 0)
          possible[1] = 1'b1;
      end
      if (clear_open) begin
        clear_may |= possible;
        flag_must = 2'b00;
        flag_may |= possible;
      end else begin
        flag_must |= definite;
        flag_may |= possible;
      end
      enable_previous = enable_state;
    end
    if (clear_done) begin
      clear_done = 1'b0;
      clear_open = 1'b0;
      if (clear_certain)
        flag_may = clear_may;
    end
    if (enable_settle > 0) begin
      enable_settle--;
      if (enable_settle == 0)
        enable_state = enable_target;
    end
    if (flag_read_open) begin
      read_must &= flag_must;
      read_may |= flag_may;
    end
  end

  // A core reset clears both flags without a clock, and may be shorter than a cycle.
  always @(negedge rst_n) begin
    flag_must = 2'b00;
    flag_may = 2'b00;
    clear_may = 2'b00;
    after_core_reset = 1'b1;
  end

  task automatic clear_start(input bit certain);
    clear_open = 1'b1;
    clear_certain = certain;
    clear_may = 2'b00;
  endtask

  task automatic enable_start();
    if (enable_settle > 0) begin
      enable_before = enable_target;
      enable_settle = 0;
    end else
      enable_before = enable_state;
    enable_state = ENABLE_UNKNOWN;
    ctrl_open = 1'b1;
  endtask

  task automatic enable_end(input int value);
    enable_target = value;
    enable_settle = ENABLE_MARGIN;
    ctrl_open = 1'b0;
  endtask

  // A flag read must lie within the bounds that the ports give, and so must the case's
  // own expectation where it compares the flag.
  task automatic check_flags(input logic [31:0] rdata, input apb_request_t request);
    flag_reads++;
    if (request.extra[FLAG_QUIET_BIT])
      flag_quiet_reads++;
    for (int f = 0; f < 2; f++) begin
      if (request.mask[26 + f]) begin
        flag_expected[f]++;
        if ((request.data[26 + f] && !read_may[f]) || (!request.data[26 + f] && read_must[f]))
          fail($sformatf("the case expects STATUS[%0d] = %b, the ports give %b", 26 + f,
                         request.data[26 + f], read_must[f]));
        // where the case rules out back-pressure, no event may even be possible
        if (request.extra[FLAG_QUIET_BIT] && !request.data[26 + f] && read_may[f])
          fail($sformatf("back-pressure for STATUS[%0d] at the ports where the case has none",
                         26 + f));
        if (!request.data[26 + f] && read_may[f])
          flag_beyond_ports[f]++;
      end
      if (read_must[f] == read_may[f]) begin
        flag_fixed[f]++;
        if (read_must[f])
          flag_fixed_set[f]++;
      end
      if ((rdata[26 + f] && !read_may[f]) || (!rdata[26 + f] && read_must[f]))
        fail($sformatf("STATUS[%0d] read %b, the ports give %b since the last clear", 26 + f,
                       rdata[26 + f], read_must[f]));
    end
  endtask

  // APB monitor
  always @(posedge pclk) begin
    if (started && !finished) begin
      if (!presetn && apb_ready !== 1'b0)
        fail("apb_ready high during APB reset");
    end
  end

  // APB driver

  task automatic apb_post(input apb_request_t request);
    apb_queue.push_back(request);
    apb_posted++;
  endtask

  task automatic apb_access(input apb_request_t request);
    bit write;
    int waited;
    logic [31:0] rdata;
    logic slverr;
    string what;
    write = request.flags[0];
    if (write)
      what = $sformatf("APB write of %h", request.address[11:0]);
    else
      what = $sformatf("APB read of %h", request.address[11:0]);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = request.address[11:0];
    apb_wdata = write ? request.data : random_next(apb_random);
    if (write && request.address[11:0] == 12'h000 && request.data[0])
      enable_expected = 1'b1;
    if (write && request.address[11:0] == 12'h00C)
      clear_start(1'b1);
    if (write && request.address[11:0] == 12'h000)
      enable_start();
    if (!write && request.address[11:0] == 12'h008) begin
      read_must = flag_must;
      read_may = flag_may;
      flag_read_open = 1'b1;
    end
    @(posedge pclk);
    #APB_SKEW;
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      rdata = apb_rdata;
      slverr = apb_slverr;
      waited++;
      if (waited > 200)
        fail($sformatf("%s never completed", what));
    end while (apb_ready !== 1'b1);
    #APB_SKEW;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if ($isunknown(slverr))
      fail($sformatf("%s: unknown apb_slverr", what));

    if (write && request.address[11:0] == 12'h00C) begin
      clear_certain = slverr !== 1'b1;
      clear_done = 1'b1;
    end
    if (write && request.address[11:0] == 12'h000)
      enable_end(slverr === 1'b1 ? enable_before : int'(request.data[0]));
    if (!write && request.address[11:0] == 12'h008) begin
      flag_read_open = 1'b0;
      if (slverr === 1'b0 && (request.flags & APB_IN_RESET) == 0)
        check_flags(rdata, request);
    end
    // The read after a core reset may meet its end and be refused; it is then repeated
    // until it is served, ahead of the other queued accesses.
    if ((request.flags & APB_RESET_READ) != 0) begin
      if (slverr === 1'b1) begin
        reset_reads_refused++;
        if (request.hold >= RESET_READ_TRIES)
          fail("STATUS never served after the core reset");
        request.hold++;
        apb_queue.push_front(request);
        apb_posted++;
      end else
        reset_reads_served++;
    end

    if ((request.flags & APB_IN_RESET) != 0) begin
      if (slverr !== 1'b1 || rdata !== 32'h0)
        fail($sformatf("%s during core reset: slverr %b rdata %h", what, slverr, rdata));
    end else if ((request.flags & APB_EXPECT_ERROR) != 0) begin
      if (slverr !== 1'b1)
        fail($sformatf("%s: expected apb_slverr", what));
    end else if (slverr === 1'b1) begin
      if ((request.flags & APB_EITHER) == 0)
        fail($sformatf("%s: unexpected apb_slverr", what));
    end else if (!write && ((rdata ^ request.data) & request.mask) !== 32'h0) begin
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, rdata, request.data,
                     request.mask));
    end

    if (write && slverr !== 1'b1 && request.address[11:0] == 12'h000 && !request.data[0]) begin
      enable_expected = 1'b0;
      enable_changed = cycle;
    end
  endtask

  task automatic apb_reset_sequence(input apb_request_t request);
    bit cut;
    bit cut_in_setup;
    bit cut_write;
    apb_request_t after;
    cut = !request.flags[1];
    cut_in_setup = request.flags[0];
    cut_write = request.flags[2];
    if (cut) begin
      // a cut write may or may not take effect
      if (cut_write && request.extra[11:0] == 12'h00C)
        clear_start(1'b0);
      if (cut_write && request.extra[11:0] == 12'h000)
        enable_start();
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = cut_write;
      apb_addr = request.extra[11:0];
      apb_wdata = request.extra[63:32];
      if (!cut_in_setup) begin
        @(posedge pclk);
        #APB_SKEW;
        apb_enable = 1'b1;
      end
    end
    #((request.offset_assert % 3000) * 1ps);
    presetn = 1'b0;
    #10ps;
    if (apb_ready !== 1'b0)
      fail("apb_ready did not fall at once with presetn");
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (request.hold) @(posedge pclk);
    #(request.offset_release * 1ps);
    presetn = 1'b1;

    // an access in the first cycle after the reset
    @(posedge pclk);
    #APB_SKEW;
    after = '0;
    after.address = request.extra[95:64];
    after.data = request.extra[127:96];
    after.mask = request.extra[159:128];
    apb_access(after);
    if (cut && cut_write && request.extra[11:0] == 12'h00C)
      clear_done = 1'b1;
    if (cut && cut_write && request.extra[11:0] == 12'h000)
      enable_end(ENABLE_UNKNOWN);
  endtask

  initial begin : apb_driver
    apb_request_t request;
    forever begin
      @(posedge pclk);
      #APB_SKEW;
      if (apb_queue.size() != 0) begin
        request = apb_queue.pop_front();
        apb_busy = 1'b1;
        if ((request.flags & APB_DELAY) != 0)
          repeat (request.address) @(posedge pclk);
        else if ((request.flags & APB_RESET_OP) != 0)
          apb_reset_sequence(request);
        else
          apb_access(request);
        apb_done++;
        apb_busy = 1'b0;
        repeat (random_next(apb_random) % 3) @(posedge pclk);
      end
    end
  end

  task automatic wait_apb_idle();
    int waited = 0;
    while (apb_queue.size() != 0 || apb_busy || apb_done != apb_posted) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("APB requests never finished");
    end
  endtask

  // core reset

  task automatic check_reset_release();
    // in_ready must rise in the third cycle after the first edge that sees rst_n high
    int rose = 0;
    @(posedge clk);
    for (int k = 1; k <= 40 && rose == 0; k++) begin
      @(posedge clk);
      if (in_ready === 1'b1)
        rose = k;
    end
    if (rose != 3)
      fail($sformatf("in_ready rose in cycle %0d after the core reset ended, not in the third",
                     rose));
  endtask

  task automatic core_reset(input int hold, input bit with_apb, input int assert_ps,
                            input int release_ps);
    apb_request_t request;
    int period_ps;
    // the interpreter asked for the reset at SKEW after an edge; stay inside that cycle
    period_ps = int'(period_ns * 1000.0);
    #((assert_ps % (period_ps - 140) + 10) * 1ps);
    $display("core reset at cycle %0d: in_valid %b, l1_valid %b, l1_ready %b, APB busy %b",
             cycle, in_valid, l1_valid, l1_ready, apb_busy);
    rst_n = 1'b0;
    #10ps;
    if (in_ready !== 1'b0 || l1_valid !== 1'b0)
      fail("in_ready or l1_valid did not fall at once with rst_n");
    enable_expected = 1'b1;
    if (with_apb) begin
      repeat (3) @(posedge pclk);
      request = '0;
      request.flags = APB_IN_RESET;
      request.address = 32'h000;
      apb_post(request);
      // writes that must not reach the core: the checks after the reset would see them
      request.flags = APB_IN_RESET | APB_WRITE;
      request.address = 32'h000;
      request.data = 32'h0;
      apb_post(request);
      request.address = 32'h004;
      request.data = 32'h5;
      apb_post(request);
      request.data = 32'h0;
      request.flags = APB_IN_RESET;
      request.address = 32'h030;
      apb_post(request);
      wait_apb_idle();
    end
    repeat (hold) @(posedge clk);
    #((release_ps % (period_ps - 20) + 10) * 1ps);
    rst_n = 1'b1;
    // STATUS right after the release: limit 128, no errors and both flags 0, because the
    // case sends nothing past one header until this read is done
    if (with_apb) begin
      request = '0;
      request.flags = APB_EITHER | APB_RESET_READ;
      request.address = 32'h008;
      request.data = 32'h0100_0000;
      request.mask = 32'hFFFE_0000;
      apb_post(request);
    end
    check_reset_release();
  endtask

  bit reset_request = 1'b0;
  int reset_hold;
  bit reset_with_apb;
  int reset_assert_ps;
  int reset_release_ps;

  // Started by the interpreter right after an edge, so the reset falls inside the cycle in
  // which the next transfer is offered.
  initial begin : core_reset_thread
    forever begin
      wait (reset_request);
      reset_request = 1'b0;
      core_reset(reset_hold, reset_with_apb, reset_assert_ps, reset_release_ps);
    end
  end

  // command interpreter

  task automatic wait_accept(input bit completes, input int node_index, input logic [31:0] timing);
    int waited = 0;
    bit accepted;
    do begin
      @(posedge clk);
      accepted = in_valid && in_ready && rst_n;
      if (accepted && completes) begin
        accept_cycle[node_index] = cycle;
        expected_latency[node_index] = LANES == 2 ? int'(timing[15:8]) : int'(timing[7:0]);
        latency_contended[node_index] = LANES == 2 ? timing[17] : timing[16];
      end
      #SKEW;
      waited++;
      if (waited > WAIT_LIMIT)
        fail("transfer never accepted");
    end while (!accepted);
    in_valid = 1'b0;
  endtask

  task automatic list_missing(input int count);
    int shown = 0;
    for (int i = 0; i < node_count && shown < 8; i++) begin
      if (!received[i] && !nodes[i][680] && i < count + received_optional + 64) begin
        $display("  node %0d at %h not written", i, nodes[i][679:640]);
        shown++;
      end
    end
  endtask

  task automatic drain(input int mandatory, input int extra);
    int waited = 0;
    in_valid = 1'b0;
    while (received_mandatory < mandatory) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        list_missing(mandatory);
        fail($sformatf("drain: %0d of %0d nodes written (%0d in all)", received_mandatory,
                       mandatory, received_total));
      end
    end
    repeat (extra) @(posedge clk);
    if (longint'(extra) >= ENABLE_SETTLE && enable_expected && in_ready !== 1'b1)
      fail("in_ready low on an idle core");
    #SKEW;
  endtask

  function automatic string lost_name(input int class_code);
    case (class_code)
      LOST_INTERNAL: return "internal arrival";
      LOST_READ: return "completion read";
      LOST_LANE_WAIT: return "lane wait";
      default: return $sformatf("unknown class %0d", class_code);
    endcase
  endfunction

  // Every cycle with in_ready low inside the window must be one that the model's
  // schedule predicts and classes, and every predicted one must be seen. The lane
  // waits come from the model's schedule, never from what the design did.
  task automatic report();
    logic [127:0] totals;
    int window;
    int offset;
    int counts [1:3];
    int unpredicted = 0;
    int missed = 0;
    int numerator;
    real figure;
    bit seen [int];
    totals = LANES == 2 ? commands[pc][255:128] : commands[pc][127:0];
    window = int'(window_last - window_first) + 1;
    for (int k = 1; k <= 3; k++)
      counts[k] = 0;
    foreach (window_low_cycles[i]) begin
      if (window_low_cycles[i] > window_last)
        continue;
      offset = int'(window_low_cycles[i] - window_first);
      seen[offset] = 1'b1;
      if (lost_expected.exists(offset) && lost_expected[offset] >= LOST_INTERNAL
          && lost_expected[offset] <= LOST_LANE_WAIT) begin
        counts[lost_expected[offset]]++;
      end else begin
        if (unpredicted < 8)
          $display("  in_ready low in window cycle %0d (cycle %0d), not in the model's schedule",
                   offset, window_low_cycles[i]);
        unpredicted++;
      end
    end
    foreach (lost_expected[o]) begin
      if (!seen.exists(o)) begin
        if (missed < 8)
          $display("  the model's schedule loses window cycle %0d (cycle %0d, %s), in_ready was high",
                   o, window_first + longint'(o), lost_name(lost_expected[o]));
        missed++;
      end
    end
    numerator = window_accepted + counts[LOST_INTERNAL] + counts[LOST_READ]
                + counts[LOST_LANE_WAIT];
    figure = 100.0 * numerator / window;
    $display("throughput: window %0d cycles (model %0d), %0d transfers (model %0d)", window,
             int'(totals[31:0]), window_accepted, int'(commands[pc][383:352]));
    $display("throughput: lost cycles %0d internal arrivals, %0d completion reads, %0d lane waits with %0d lanes (model %0d, %0d, %0d)",
             counts[LOST_INTERNAL], counts[LOST_READ], counts[LOST_LANE_WAIT], LANES,
             int'(totals[63:32]), int'(totals[95:64]), int'(totals[127:96]));
    $display("throughput: in_ready low %0d cycles, %0d of them not predicted, %0d predicted but not seen, in_valid low %0d cycles",
             window_low_at_last, unpredicted, missed, window_gap_at_last);
    $display("throughput: numerator %0d", numerator);
    if (commands[pc][280])
      $display("FIGURE throughput_pct %0.2f", figure);
    else
      $display("throughput_pct %0.2f", figure);
    if (window_accepted + window_low_at_last + window_gap_at_last != window)
      fail("window cycles do not add up");
    if (window_gap_at_last != 0)
      fail("in_valid fell inside the throughput window");
    if (unpredicted != 0)
      fail($sformatf("in_ready low in %0d window cycles that the model's schedule does not predict",
                     unpredicted));
    if (missed != 0)
      fail($sformatf("%0d lost cycles of the model's schedule not seen on in_ready", missed));
    if (window_accepted != int'(commands[pc][383:352]))
      fail($sformatf("window holds %0d transfers, the model sent %0d", window_accepted,
                     int'(commands[pc][383:352])));
    if (window != int'(totals[31:0]) || counts[LOST_INTERNAL] != int'(totals[63:32])
        || counts[LOST_READ] != int'(totals[95:64]) || counts[LOST_LANE_WAIT] != int'(totals[127:96]))
      fail("window length or lost cycle counts differ from the model's totals");
    if (numerator != window)
      fail($sformatf("throughput %0.2f%%, not 100%%", figure));
  endtask

  task automatic run_commands();
    logic [383:0] command;
    int op;
    int flags;
    int a;
    int b;
    int c;
    apb_request_t request;
    int ticket;
    int waited;
    forever begin
      command = commands[pc];
      op = int'(command[279:272]);
      flags = int'(command[287:280]);
      a = int'(command[319:288]);
      b = int'(command[351:320]);
      c = int'(command[383:352]);
      case (op)
        OP_END:
          return;
        OP_XFER: begin
          in_kind = command[266];
          in_slot = command[265:259];
          in_child = command[258:256];
          in_data = command[255:0];
          for (int i = 0; i < (b > 1 ? b : 1); i++) begin
            in_valid = 1'b1;
            wait_accept((flags[7:0] & XFER_COMPLETES) != 0, a, command[383:352]);
          end
        end
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (a) @(posedge clk);
          #SKEW;
        end
        OP_DRAIN:
          drain(a, b);
        OP_APB: begin
          request = '0;
          request.flags = flags[7:0];
          request.address = a;
          request.data = b;
          request.mask = c;
          request.extra = command[255:0];
          apb_post(request);
          if ((flags[7:0] & APB_BLOCKING) != 0) begin
            ticket = apb_posted;
            waited = 0;
            in_valid = 1'b0;
            while (apb_done < ticket) begin
              @(posedge clk);
              waited++;
              if (waited > WAIT_LIMIT)
                fail("APB access never finished");
            end
            #SKEW;
          end
        end
        OP_APB_WAIT: begin
          in_valid = 1'b0;
          wait_apb_idle();
          #SKEW;
        end
        OP_L1: begin
          if (a == 2)
            l1_stall_until = cycle + longint'(c);
          else begin
            l1_mode = a;
            l1_percent = b;
          end
        end
        OP_MEASURE_START: begin
          window_open = 1'b0;
          window_closed = 1'b0;
          window_accepted = 0;
          window_low = 0;
          window_gap = 0;
          window_low_at_last = 0;
          window_gap_at_last = 0;
          window_armed = 1'b1;
          window_armed_at = cycle;
          window_low_cycles.delete();
          lost_expected.delete();
        end
        OP_MEASURE_END: begin
          window_closed = 1'b1;
          window_closed_at = cycle;
        end
        OP_LOST: begin
          if (flags == LANES)
            lost_expected[a] = b;
        end
        OP_REPORT:
          report();
        OP_CORE_RESET: begin
          reset_hold = a;
          reset_with_apb = flags[0];
          reset_assert_ps = b;
          reset_release_ps = c;
          reset_request = 1'b1;
        end
        OP_APB_RESET: begin
          request = '0;
          request.flags = APB_RESET_OP | {5'd0, flags[2:0]};
          request.extra = command[255:0];
          request.hold = a;
          request.offset_assert = b;
          request.offset_release = c;
          apb_post(request);
        end
        OP_INREADY_CHECK: begin
          if (a == 0)
            inready_low_seen = 0;
          else if (inready_low_seen == 0)
            fail("in_ready never fell");
        end
        OP_LATENCY: begin
          if (a == 1)
            latency_on = 1'b1;
          else begin
            latency_on = 1'b0;
            if (latency_samples == 0)
              fail("no latency measured");
            $display("latency: %0d nodes, largest %0d cycles with %0d lanes", latency_samples,
                     latency_max, LANES);
            if (contended_samples != 0)
              $display("latency with contention: %0d nodes, largest %0d cycles",
                       contended_samples, contended_max);
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_max > LATENCY_LIMIT)
              fail($sformatf("latency %0d cycles, more than %0d", latency_max, LATENCY_LIMIT));
            if (latency_max != (LANES == 2 ? int'(command[15:8]) : int'(command[7:0])))
              fail($sformatf("largest latency %0d cycles, the model gives %0d with %0d lanes",
                             latency_max, LANES == 2 ? int'(command[15:8]) : int'(command[7:0]),
                             LANES));
          end
        end
        OP_CONFIG: begin
          cycle_limit = longint'(a);
          node_count = b;
        end
        default:
          fail($sformatf("unknown command %0d", op));
      endcase
      pc++;
    end
  endtask

  // files

  task automatic load_cases();
    string command_file;
    string node_file;
    int handle;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    seed_given = $value$plusargs("seed=%d", seed) != 0;
    run_name = seed_given ? $sformatf("%s_s%0d", test_name, seed) : test_name;
    l1_random = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    apb_random = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
    command_file = {cases_dir, "/", run_name, ".cmd.hex"};
    node_file = {cases_dir, "/", run_name, ".node.hex"};
    foreach (commands[i])
      commands[i] = '0;
    handle = $fopen(command_file, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", command_file));
    $fclose(handle);
    handle = $fopen(node_file, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", node_file));
    $fclose(handle);
    $readmemh(command_file, commands);
    $readmemh(node_file, nodes);
    if (int'(commands[0][279:272]) != OP_CONFIG)
      fail($sformatf("%s does not start with its settings", command_file));
    node_count = int'(commands[0][351:320]);
    for (int i = 0; i < node_count; i++) begin
      if (int'(nodes[i][767:736]) != i)
        fail($sformatf("%s: record %0d is out of place", node_file, i));
      if (node_by_address.exists(longint'(nodes[i][679:640])))
        fail($sformatf("%s: address %h appears twice", node_file, nodes[i][679:640]));
      node_by_address[longint'(nodes[i][679:640])] = i;
      received[i] = 1'b0;
      accept_cycle[i] = -1;
      expected_latency[i] = 0;
      latency_contended[i] = 1'b0;
    end
    $display("run %s: %0d expected nodes", run_name, node_count);
  endtask

  task automatic finish_run();
    int missing = 0;
    int waited = 0;
    in_valid = 1'b0;
    l1_mode = 0;
    l1_stall_until = 0;
    wait_apb_idle();
    repeat (100) @(posedge clk);
    if ((enable_expected && in_ready !== 1'b1) || l1_valid !== 1'b0)
      fail("in_ready low or l1_valid high at the end");
    if (beat0_pending)
      fail($sformatf("beat 0 at %h never followed by beat 1", beat0_address));
    for (int i = 0; i < node_count; i++) begin
      if (!received[i] && !nodes[i][680]) begin
        if (missing < 8)
          $display("  node %0d at %h never written", i, nodes[i][679:640]);
        missing++;
      end
    end
    if (missing != 0)
      fail($sformatf("%0d expected nodes never written", missing));
    $display("run %s: %0d transfers, %0d nodes (%0d of them optional), %0d cycles",
             run_name, transfers_accepted, received_total, received_optional, cycle);
    $display("flags: %0d STATUS reads, STATUS[26] fixed by the ports in %0d (set in %0d), STATUS[27] in %0d (set in %0d), compared with the case in %0d and %0d",
             flag_reads, flag_fixed[0], flag_fixed_set[0], flag_fixed[1], flag_fixed_set[1],
             flag_expected[0], flag_expected[1]);
    $display("flags: %0d reads with no back-pressure at the ports, %0d and %0d reads of 0 that the ports leave open",
             flag_quiet_reads, flag_beyond_ports[0], flag_beyond_ports[1]);
    if (reset_reads_served + reset_reads_refused != 0)
      $display("flags: STATUS after a core reset served %0d times, refused %0d times",
               reset_reads_served, reset_reads_refused);
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    if (LANES != 2 && LANES != 4)
      fail($sformatf("BRU_LANES is undefined or %0d, not 2 or 4", LANES));
    $display("bench for %0d requantizer lanes", LANES);
    load_cases();

    // power-on reset of both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    #5ns;
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    started = 1'b1;
    check_reset_release();

    // The APB side may still answer with an error right after the core reset ends.
    repeat (12) @(posedge pclk);
    @(posedge clk);
    #SKEW;

    run_commands();
    finish_run();
  end

endmodule
