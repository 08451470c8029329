// Node writer and egress queue.
// In S5 we capture the node's address, origin, codes and child count, and turn the child
// references into the metadata block. Beat 0 is formed from children 0 and 1 while the
// lanes finish their last pass and beat 1 from the rest in the next stage, and each is
// pushed into a four-beat queue. The queue is a head
// register that drives the L1 ports plus three entries behind it, so l1_ready, which comes
// late, only steers clock gate enables, pointers and a few control flops.
module bru_node_writer (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            en_s5,
    input  wire [39:0]     node_addr,
    input  wire [95:0]     origin,
    input  wire [23:0]     codes,
    input  wire            eight,
    input  wire [8*40-1:0] refs,
    input  wire            en_beat0,
    input  wire            en_beat1,
    input  wire [8*48-1:0] quantized,
    input  wire            l1_ready,
    output wire            l1_valid_q,
    output wire            l1_last,
    output wire [39:0]     l1_addr,
    output wire [319:0]    l1_data,
    output reg             freeze_q,
    output wire [2:0]      egress_count,
    output reg             node_done,
    output reg             err_ref
);

    localparam [47:0] ABSENT_CHILD = 48'h000000_FFFFFF;

    // child metadata
    wire [39:0] base = refs[39:0];
    wire [87:0] offsets;
    wire [6:0]  borrow;

    assign offsets[10:0] = 11'd0;

    genvar k;
    generate
        for (k = 1; k < 8; k = k + 1) begin : g_offset
            wire        present = (k < 6) ? 1'b1 : eight;
            wire [11:0] low_distance = {1'b0, refs[40*k+10:40*k]} - {1'b0, base[10:0]};

            assign offsets[11*k+10:11*k] = present ? low_distance[10:0] : 11'd0;
            assign borrow[k-1] = low_distance[11];
        end
    endgenerate

    // Reference window check without a 40-bit subtractor. A reference lies in
    // base..base+2047 exactly when its upper 29 bits equal those of the base, or those of
    // the base plus one when its low 11 bits are below the base's. The carry mask marks the
    // bits in which base_high + 1 differs from base_high, so both tests are equality checks.
    wire [28:0] base_high = base[39:11];
    wire        base_high_full = &base_high;
    wire [28:0] carry_mask;
    wire [6:0]  outside;

    assign carry_mask[0] = 1'b1;

    genvar i;
    generate
        for (i = 1; i < 29; i = i + 1) begin : g_carry
            assign carry_mask[i] = &base_high[i-1:0];
        end
    endgenerate

    generate
        for (k = 1; k < 8; k = k + 1) begin : g_window
            wire        present = (k < 6) ? 1'b1 : eight;
            wire [28:0] high_difference = refs[40*k+39:40*k+11] ^ base_high;
            wire        same_high = ~|high_difference;
            wire        next_high = (~|(high_difference ^ carry_mask)) & ~base_high_full;

            assign outside[k-1] = present & ~(borrow[k-1] ? next_high : same_high);
        end
    endgenerate

    // node capture
    wire capture_clk;

    bru_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (en_s5),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    reg [39:0]  addr_q;
    reg [95:0]  origin_q;
    reg [23:0]  codes_q;
    reg         eight_q;
    reg [127:0] metadata_q;

    always @(posedge capture_clk) begin
        addr_q <= node_addr;
        origin_q <= origin;
        codes_q <= codes;
        eight_q <= eight;
        metadata_q <= {offsets, base};
    end

    always @(posedge clk) begin
        if (rst)
            err_ref <= 1'b0;
        else
            err_ref <= en_s5 & (|outside);
    end

    // beat assembly
    wire [47:0] child0 = quantized[47:0];
    wire [47:0] child1 = quantized[95:48];
    wire [47:0] child2 = quantized[143:96];
    wire [47:0] child3 = quantized[191:144];
    wire [47:0] child4 = quantized[239:192];
    wire [47:0] child5 = quantized[287:240];
    wire [47:0] child6 = eight_q ? quantized[335:288] : ABSENT_CHILD;
    wire [47:0] child7 = eight_q ? quantized[383:336] : ABSENT_CHILD;
    wire [7:0]  valid_mask = eight_q ? 8'hFF : 8'h3F;

    wire [319:0] beat0 = {child1[15:0], child0, metadata_q, valid_mask, codes_q, origin_q};
    wire [319:0] beat1 = {child7, child6, child5, child4, child3, child2, child1[47:16]};

    wire         push = en_beat0 | en_beat1;
    wire [319:0] push_data = en_beat1 ? beat1 : beat0;
    wire [39:0]  push_addr = en_beat1 ? addr_q + 40'd40 : addr_q;
    wire [360:0] push_entry = {en_beat1, push_addr, push_data};

    // egress queue state
    reg         head_valid_q;
    reg         head_last_q;
    reg [39:0]  head_addr_q;
    reg [319:0] head_data_q;
    reg [1:0]   tail_count_q;
    reg [1:0]   read_ptr_q;
    reg [1:0]   write_ptr_q;

    wire tail_any = tail_count_q != 2'd0;
    wire pop = head_valid_q & l1_ready;
    wire refill = pop & tail_any;
    wire push_to_head = push & ~tail_any & (~head_valid_q | pop);
    wire push_to_tail = push & ~push_to_head;
    wire head_load = push_to_head | refill;

    assign egress_count = {1'b0, tail_count_q} + {2'b00, head_valid_q};

    // tail entries
    wire         tail0_clk;
    wire         tail1_clk;
    wire         tail2_clk;
    reg  [360:0] tail0_q;
    reg  [360:0] tail1_q;
    reg  [360:0] tail2_q;

    bru_clock_gate u_tail0_gate (
        .clk     (clk),
        .enable  (push_to_tail & (write_ptr_q == 2'd0)),
        .scan_en (scan_en),
        .gclk    (tail0_clk)
    );

    bru_clock_gate u_tail1_gate (
        .clk     (clk),
        .enable  (push_to_tail & (write_ptr_q == 2'd1)),
        .scan_en (scan_en),
        .gclk    (tail1_clk)
    );

    bru_clock_gate u_tail2_gate (
        .clk     (clk),
        .enable  (push_to_tail & (write_ptr_q == 2'd2)),
        .scan_en (scan_en),
        .gclk    (tail2_clk)
    );

    always @(posedge tail0_clk) begin
        tail0_q <= push_entry;
    end

    always @(posedge tail1_clk) begin
        tail1_q <= push_entry;
    end

    always @(posedge tail2_clk) begin
        tail2_q <= push_entry;
    end

    reg [360:0] tail_head;

    always @(*) begin
        case (read_ptr_q)
            2'd0: tail_head = tail0_q;
            2'd1: tail_head = tail1_q;
            default: tail_head = tail2_q;
        endcase
    end

    // head register
    wire         head_clk;
    wire [360:0] head_next = tail_any ? tail_head : push_entry;

    bru_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_addr_q <= head_next[359:320];
        head_data_q <= head_next[319:0];
    end

    // Last flag sits outside the gated head so that it is known from reset on.
    always @(posedge clk) begin
        if (rst)
            head_last_q <= 1'b0;
        else if (head_load)
            head_last_q <= head_next[360];
    end

    // queue control
    always @(posedge clk) begin
        if (rst) begin
            head_valid_q <= 1'b0;
            tail_count_q <= 2'd0;
            read_ptr_q <= 2'd0;
            write_ptr_q <= 2'd0;
            freeze_q <= 1'b0;
            node_done <= 1'b0;
        end else begin
            head_valid_q <= head_load | (head_valid_q & ~pop);
            tail_count_q <= tail_count_q + {1'b0, push_to_tail} - {1'b0, refill};
            if (refill)
                read_ptr_q <= (read_ptr_q == 2'd2) ? 2'd0 : read_ptr_q + 2'd1;
            if (push_to_tail)
                write_ptr_q <= (write_ptr_q == 2'd2) ? 2'd0 : write_ptr_q + 2'd1;
            freeze_q <= ~pop & ((egress_count == 3'd4) | ((egress_count == 3'd3) & push));
            // Registered to keep l1_ready away from the node counter, so it counts a cycle late.
            node_done <= pop & head_last_q;
        end
    end

    assign l1_valid_q = head_valid_q;
    assign l1_last = head_last_q;
    assign l1_addr = head_addr_q;
    assign l1_data = head_data_q;

    // The pipeline pushes only in unfrozen cycles, and freeze_q is set whenever the queue is full.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && egress_count == 3'd4)) else $error("egress queue overflow");
            assert (!(en_beat0 && en_beat1)) else $error("beats 0 and 1 pushed in one cycle");
        end
    end

endmodule
