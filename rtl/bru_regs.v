// Core-side registers.
// A request from the APB side is synchronized, performed once while ack is low, and answered
// by raising ack with the read data and error flag held behind it. Ack falls once the
// synchronized request has fallen. The slot limit in force follows the requested one upwards
// at once and downwards only while the core is idle. ERR_SLOT also keeps the slot of the
// most recent dropped header, and STATUS flags any non-zero error register (ECO 1). Two
// sticky STATUS flags say whether L1 back-pressure or a full ingress occurred since the last
// core reset or write to NODES (ECO 2).
module bru_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        req,
    input  wire [11:0] addr_hold,
    input  wire        write_hold,
    input  wire [31:0] wdata_hold,
    input  wire        busy,
    input  wire        hdr_wait,
    input  wire [6:0]  hdr_wait_slot,
    input  wire [7:0]  open_count,
    input  wire        node_done,
    input  wire        err_slot,
    input  wire [6:0]  drop_slot,
    input  wire        err_closed,
    input  wire        err_child,
    input  wire        err_ref,
    input  wire        l1_stall,
    input  wire        ingress_full,
    output reg         ack,
    output reg  [31:0] rdata_core,
    output reg         slverr_core,
    output reg         enable,
    output reg  [7:0]  limit_active
);

    // handshake
    wire req_sync;

    bru_sync u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_sync)
    );

    // After a core reset we serve nothing until req has been seen low at least 15 cycles
    // after the release. The APB side can still see our reset up to about two pclk cycles
    // after the release and would refuse a request that is up then, so serving such a
    // request would apply an access that was answered with an error.
    localparam [3:0] SETTLE_CYCLES = 4'd15;

    reg [3:0] settle_q;
    reg       stale_q;

    always @(posedge clk) begin
        if (rst) begin
            settle_q <= 4'd0;
            stale_q <= 1'b1;
        end else begin
            if (settle_q != SETTLE_CYCLES)
                settle_q <= settle_q + 4'd1;
            if (settle_q == SETTLE_CYCLES && !req_sync)
                stale_q <= 1'b0;
        end
    end

    wire access = req_sync & ~ack & ~stale_q;

    always @(posedge clk) begin
        if (rst)
            ack <= 1'b0;
        else if (access)
            ack <= 1'b1;
        else if (!req_sync)
            ack <= 1'b0;
    end

    // address decode
    wire       aligned = addr_hold[1:0] == 2'b00;
    wire       mapped = aligned & (addr_hold[11:5] == 7'd0);
    wire [2:0] word = addr_hold[4:2];

    wire sel_ctrl = mapped & (word == 3'd0);
    wire sel_limit = mapped & (word == 3'd1);
    wire sel_status = mapped & (word == 3'd2);
    wire sel_nodes = mapped & (word == 3'd3);
    wire sel_err_slot = mapped & (word == 3'd4);
    wire sel_err_closed = mapped & (word == 3'd5);
    wire sel_err_child = mapped & (word == 3'd6);
    wire sel_err_ref = mapped & (word == 3'd7);

    wire limit_legal = (wdata_hold != 32'd0) & (wdata_hold <= 32'd128);
    wire refused = ~mapped | (write_hold & sel_status) | (write_hold & sel_limit & ~limit_legal);
    wire write_now = access & write_hold & ~refused;

    // CTRL and SLOT_LIMIT
    wire       config_clk;
    reg  [7:0] limit_request;

    bru_clock_gate u_config_gate (
        .clk     (clk),
        .enable  (rst | (write_now & (sel_ctrl | sel_limit))),
        .scan_en (scan_en),
        .gclk    (config_clk)
    );

    always @(posedge config_clk) begin
        if (rst) begin
            enable <= 1'b1;
            limit_request <= 8'd128;
        end else begin
            if (sel_ctrl)
                enable <= wdata_hold[0];
            if (sel_limit)
                limit_request <= wdata_hold[7:0];
        end
    end

    // slot limit in force
    wire [7:0] limit_next = (write_now & sel_limit) ? wdata_hold[7:0] : limit_request;

    always @(posedge clk) begin
        if (rst)
            limit_active <= 8'd128;
        else if (limit_next >= limit_active || !busy)
            limit_active <= limit_next;
    end

    // counters
    reg [31:0] nodes;
    reg [15:0] err_slot_count;
    reg [15:0] err_closed_count;
    reg [15:0] err_child_count;
    reg [15:0] err_ref_count;

    wire clear_nodes = write_now & sel_nodes;
    wire clear_err_slot = write_now & sel_err_slot;
    wire clear_err_closed = write_now & sel_err_closed;
    wire clear_err_child = write_now & sel_err_child;
    wire clear_err_ref = write_now & sel_err_ref;

    wire nodes_clk;
    wire err_slot_clk;
    wire err_closed_clk;
    wire err_child_clk;
    wire err_ref_clk;

    bru_clock_gate u_nodes_gate (
        .clk     (clk),
        .enable  (rst | clear_nodes | node_done),
        .scan_en (scan_en),
        .gclk    (nodes_clk)
    );

    bru_clock_gate u_err_slot_gate (
        .clk     (clk),
        .enable  (rst | clear_err_slot | err_slot),
        .scan_en (scan_en),
        .gclk    (err_slot_clk)
    );

    bru_clock_gate u_err_closed_gate (
        .clk     (clk),
        .enable  (rst | clear_err_closed | err_closed),
        .scan_en (scan_en),
        .gclk    (err_closed_clk)
    );

    bru_clock_gate u_err_child_gate (
        .clk     (clk),
        .enable  (rst | clear_err_child | err_child),
        .scan_en (scan_en),
        .gclk    (err_child_clk)
    );

    bru_clock_gate u_err_ref_gate (
        .clk     (clk),
        .enable  (rst | clear_err_ref | err_ref),
        .scan_en (scan_en),
        .gclk    (err_ref_clk)
    );

    // A write to a counter wins over an event in the same cycle.
    always @(posedge nodes_clk) begin
        if (rst || clear_nodes)
            nodes <= 32'd0;
        else if (node_done)
            nodes <= nodes + 32'd1;
    end

    always @(posedge err_slot_clk) begin
        if (rst || clear_err_slot)
            err_slot_count <= 16'd0;
        else if (err_slot && err_slot_count != 16'hFFFF)
            err_slot_count <= err_slot_count + 16'd1;
    end

    // Slot of the most recent dropped header: drop_slot is the slot of the header whose drop
    // raises err_slot in this cycle, taken by the arrival stage in the cycle before. It follows every drop, also once the count has
    // saturated, and a write to ERR_SLOT clears it with the count.
    reg [6:0] err_slot_last;

    always @(posedge err_slot_clk) begin
        if (rst || clear_err_slot)
            err_slot_last <= 7'd0;
        else if (err_slot)
            err_slot_last <= drop_slot;
    end

    always @(posedge err_closed_clk) begin
        if (rst || clear_err_closed)
            err_closed_count <= 16'd0;
        else if (err_closed && err_closed_count != 16'hFFFF)
            err_closed_count <= err_closed_count + 16'd1;
    end

    always @(posedge err_child_clk) begin
        if (rst || clear_err_child)
            err_child_count <= 16'd0;
        else if (err_child && err_child_count != 16'hFFFF)
            err_child_count <= err_child_count + 16'd1;
    end

    always @(posedge err_ref_clk) begin
        if (rst || clear_err_ref)
            err_ref_count <= 16'd0;
        else if (err_ref && err_ref_count != 16'hFFFF)
            err_ref_count <= err_ref_count + 16'd1;
    end

    // Back-pressure flags (ECO 2, in the RTL from release 3.0). Each is set from its event in
    // the same cycle, with no register stage between, and a write to NODES clears both with
    // the count and wins over an event in its cycle. They have no clock gate and the core
    // reset clears them through their data, as on release 2.2's spare flops of the ungated
    // tree.
    reg l1_stall_seen;
    reg ingress_full_seen;

    always @(posedge clk) begin
        l1_stall_seen <= ~(rst | clear_nodes) & (l1_stall_seen | l1_stall);
        ingress_full_seen <= ~(rst | clear_nodes) & (ingress_full_seen | ingress_full);
    end

    // read data
    wire [6:0]  wait_slot = hdr_wait ? hdr_wait_slot : 7'd0;
    // A slot field is written only by a drop, which also counts, and both clear together, so
    // ERR_SLOT is non-zero exactly when its count is
    wire        errors = (|err_slot_count) | (|err_closed_count) | (|err_child_count) | (|err_ref_count);
    wire [31:0] status = {4'd0, ingress_full_seen, l1_stall_seen, errors, limit_active, open_count, wait_slot,
                          hdr_wait, busy};
    reg  [31:0] read_value;

    always @(*) begin
        case (word)
            3'd0: read_value = {31'd0, enable};
            3'd1: read_value = {24'd0, limit_request};
            3'd2: read_value = status;
            3'd3: read_value = nodes;
            3'd4: read_value = {9'd0, err_slot_last, err_slot_count};
            3'd5: read_value = {16'd0, err_closed_count};
            3'd6: read_value = {16'd0, err_child_count};
            default: read_value = {16'd0, err_ref_count};
        endcase
    end

    // The answer is not reset, so an access answered just before a core reset still reads
    // back a stable value on the APB side.
    wire response_clk;

    bru_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (access),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always @(posedge response_clk) begin
        rdata_core <= (refused | write_hold) ? 32'd0 : read_value;
        slverr_core <= refused;
    end

endmodule
