// Gozo-BRU top: wide-BVH refit unit
// Arrivals are counted per node slot; a completed node is read from the box
// store into one of three child store entries and then flows through a fixed
// pipeline (union, exponents, four requantizer lanes, node writer) whose
// stages all stop together while the egress buffer is full.
module bru (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,

    input          in_valid,
    output         in_ready,
    input          in_kind,
    input  [6:0]   in_slot,
    input  [2:0]   in_child,
    input  [255:0] in_data,

    output         l1_valid,
    input          l1_ready,
    output         l1_last,
    output [39:0]  l1_addr,
    output [319:0] l1_data,

    input          apb_sel,
    input          apb_enable,
    input          apb_write,
    input  [11:0]  apb_addr,
    input  [31:0]  apb_wdata,
    output [31:0]  apb_rdata,
    output         apb_ready,
    output         apb_slverr,

    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out
);

    // Resets
    wire core_rst;
    wire apb_rst;

    bru_reset_sync u_rst_core (
        .clk(clk),
        .arst_n(rst_n),
        .rst(core_rst)
    );

    bru_reset_sync u_rst_apb (
        .clk(pclk),
        .arst_n(presetn),
        .rst(apb_rst)
    );

    // Chains are stitched in the layout
    assign scan_out = 17'b0;

    // Register interface signals
    wire        enable;
    wire [7:0]  limit_active;
    wire        apb_req;
    wire [11:0] apb_addr_hold;
    wire        apb_write_hold;
    wire [31:0] apb_wdata_hold;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire        core_slverr;
    wire        apb_ready_q;

    // Ingress and arrival signals
    wire         in_ready_q;
    wire         int_push;
    wire [6:0]   int_slot;
    wire [2:0]   int_child;
    wire [255:0] int_data;
    wire         arr_valid;
    wire         arr_internal;
    wire         arr_kind;
    wire [6:0]   arr_slot;
    wire [2:0]   arr_child;
    wire [255:0] arr_data;
    wire         arr_take;
    wire [1:0]   ext_count;
    wire [2:0]   int_count;
    wire         cb_room;

    wire         wr_box_valid;
    wire [1:0]   wr_box_bank;
    wire [7:0]   wr_box_addr;
    wire [255:0] wr_box_data;
    wire         wr_hdr_valid;
    wire [6:0]   wr_hdr_addr;
    wire [63:0]  wr_hdr_data;
    wire         rd0;
    wire         rd1;
    wire [6:0]   rd_slot;
    wire         adm;
    wire         err_slot;
    wire         err_closed;
    wire         err_child;
    wire [7:0]   open_count;
    wire         any_open;
    wire         hdr_wait;
    wire [6:0]   hdr_wait_slot;
    wire         pending;

    bru_ingress u_ingress (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .enable(enable),
        .in_valid(in_valid),
        .in_kind(in_kind),
        .in_slot(in_slot),
        .in_child(in_child),
        .in_data(in_data),
        .int_push(int_push),
        .int_slot(int_slot),
        .int_child(int_child),
        .int_data(int_data),
        .arr_take(arr_take),
        .in_ready_q(in_ready_q),
        .arr_valid(arr_valid),
        .arr_internal(arr_internal),
        .arr_kind(arr_kind),
        .arr_slot(arr_slot),
        .arr_child(arr_child),
        .arr_data(arr_data),
        .ext_count(ext_count),
        .int_count(int_count)
    );

    assign in_ready = in_ready_q & ~core_rst;

    bru_arrival u_arrival (
        .clk(clk),
        .rst(core_rst),
        .arr_valid(arr_valid),
        .arr_internal(arr_internal),
        .arr_kind(arr_kind),
        .arr_slot(arr_slot),
        .arr_child(arr_child),
        .arr_data(arr_data),
        .limit_active(limit_active),
        .cb_room(cb_room),
        .arr_take(arr_take),
        .wr_box_valid(wr_box_valid),
        .wr_box_bank(wr_box_bank),
        .wr_box_addr(wr_box_addr),
        .wr_box_data(wr_box_data),
        .wr_hdr_valid(wr_hdr_valid),
        .wr_hdr_addr(wr_hdr_addr),
        .wr_hdr_data(wr_hdr_data),
        .rd0(rd0),
        .rd1(rd1),
        .rd_slot(rd_slot),
        .adm(adm),
        .err_slot(err_slot),
        .err_closed(err_closed),
        .err_child(err_child),
        .open_count(open_count),
        .any_open(any_open),
        .hdr_wait(hdr_wait),
        .hdr_wait_slot(hdr_wait_slot),
        .pending(pending)
    );

    // Header store
    wire [63:0] hdr_rd_data;

    bru_header_store u_header_store (
        .clk(clk),
        .rst(core_rst),
        .wr_valid(wr_hdr_valid),
        .wr_addr(wr_hdr_addr),
        .wr_data(wr_hdr_data),
        .rd_valid(rd0),
        .rd_addr(rd_slot),
        .rd_data(hdr_rd_data)
    );

    // Child store entries
    // An entry is taken at admission and given back at the end of stage 5,
    // so a node read now always has an entry to land in.
    reg  [1:0]  alloc_tag;
    reg  [2:0]  entry_busy;
    reg  [2:0]  entry_ready;
    reg  [1:0]  read_tag;
    reg         rd0_delayed;
    reg  [51:0] entry_header [0:2];
    reg  [1:0]  enter_tag;
    reg  [1:0]  since_entry;

    reg         s0_valid;
    reg         s1_valid;
    reg         s2_valid;
    reg         s3_valid;
    reg         s4_valid;
    reg         s5_valid;
    reg         s6_valid;
    reg         s7_valid;
    reg  [1:0]  s0_tag;
    reg  [1:0]  s1_tag;
    reg  [1:0]  s2_tag;
    reg  [1:0]  s3_tag;
    reg  [1:0]  s4_tag;
    reg  [1:0]  s5_tag;

    wire        freeze;
    wire        advance = ~freeze;
    wire        release_entry = s5_valid & advance;
    // Tags run 0 to 2 only
    wire        enter_ready = (enter_tag == 2'd2) ? entry_ready[2] : ((enter_tag == 2'd1) ? entry_ready[1] : entry_ready[0]);
    wire        alloc_busy = (alloc_tag == 2'd2) ? entry_busy[2] : ((alloc_tag == 2'd1) ? entry_busy[1] : entry_busy[0]);
    wire        enter = enter_ready & (since_entry >= 2'd2) & advance;

    assign cb_room = ~alloc_busy | (release_entry & (s5_tag == alloc_tag));

    always @(posedge clk) begin
        if (core_rst) begin
            alloc_tag <= 2'd0;
            read_tag <= 2'd0;
        end else if (adm) begin
            alloc_tag <= (alloc_tag == 2'd2) ? 2'd0 : alloc_tag + 2'd1;
            read_tag <= alloc_tag;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            rd0_delayed <= 1'b0;
        end else begin
            rd0_delayed <= rd0;
        end
    end

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_entry
            always @(posedge clk) begin
                if (core_rst) begin
                    entry_busy[t] <= 1'b0;
                end else if (adm && alloc_tag == t) begin
                    entry_busy[t] <= 1'b1;
                end else if (release_entry && s5_tag == t) begin
                    entry_busy[t] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (core_rst) begin
                    entry_ready[t] <= 1'b0;
                end else if (rd1 && read_tag == t) begin
                    entry_ready[t] <= 1'b1;
                end else if (enter && enter_tag == t) begin
                    entry_ready[t] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rd0_delayed && read_tag == t) begin
                    entry_header[t] <= hdr_rd_data[51:0];
                end
            end
        end
    endgenerate

    // Pipeline stages
    // An entry is marked ready in the cycle of its second read, so that the
    // node is in stage 0 right after its upper half lands. A node enters
    // stage 0 at most every third advancing cycle, because the lanes take two
    // cycles a node and hold per-node values for three.
    always @(posedge clk) begin
        if (core_rst) begin
            enter_tag <= 2'd0;
            since_entry <= 2'd3;
        end else if (enter) begin
            enter_tag <= (enter_tag == 2'd2) ? 2'd0 : enter_tag + 2'd1;
            since_entry <= 2'd0;
        end else if (advance && since_entry != 2'd3) begin
            since_entry <= since_entry + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
        end else if (advance) begin
            s0_valid <= enter;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            s0_tag <= enter_tag;
            s1_tag <= s0_tag;
            s2_tag <= s1_tag;
            s3_tag <= s2_tag;
            s4_tag <= s3_tag;
            s5_tag <= s4_tag;
        end
    end

    wire en_s0 = s0_valid & advance;
    wire en_s1 = s1_valid & advance;
    wire en_s2 = s2_valid & advance;
    wire en_s3 = s3_valid & advance;
    wire en_s4 = s4_valid & advance;
    wire en_s5 = s5_valid & advance;
    wire en_s6 = s6_valid & advance;
    wire en_s7 = s7_valid & advance;

    wire [51:0] s0_header = (s0_tag == 2'd2) ? entry_header[2] : ((s0_tag == 2'd1) ? entry_header[1] : entry_header[0]);
    wire [51:0] s3_header = (s3_tag == 2'd2) ? entry_header[2] : ((s3_tag == 2'd1) ? entry_header[1] : entry_header[0]);
    wire [51:0] s5_header = (s5_tag == 2'd2) ? entry_header[2] : ((s5_tag == 2'd1) ? entry_header[1] : entry_header[0]);

    // Box store and child store
    wire [8*192-1:0] u_children;
    wire [4*192-1:0] q_children;
    wire [8*40-1:0]  m_refs;
    wire [1:0]       q_tag = s4_valid ? s4_tag : s5_tag;
    wire             q_half = ~s4_valid;

    bru_box_store u_box_store (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .wr_valid(wr_box_valid),
        .wr_bank(wr_box_bank),
        .wr_addr(wr_box_addr),
        .wr_data(wr_box_data),
        .rd0(rd0),
        .rd1(rd1),
        .rd_slot(rd_slot),
        .cap_tag(read_tag),
        .u_tag(s0_tag),
        .u_children(u_children),
        .q_tag(q_tag),
        .q_half(q_half),
        .q_children(q_children),
        .m_tag(s5_tag),
        .m_refs(m_refs)
    );

    // Union
    wire [191:0] union_q;

    bru_union u_union (
        .clk(clk),
        .scan_en(scan_en),
        .en_s0(en_s0),
        .en_s1(en_s1),
        .en_s2(en_s2),
        .children(u_children),
        .eight(s0_header[50]),
        .union_q(union_q)
    );

    // Internal arrival to the parent slot
    assign int_push = en_s3 & ~s3_header[51];
    assign int_slot = s3_header[46:40];
    assign int_child = s3_header[49:47];
    assign int_data = {24'h0, s3_header[39:0], union_q};

    // Origin and exponents
    wire [23:0] code_next;
    wire [23:0] code_q;

    bru_exponent u_exponent (
        .clk(clk),
        .scan_en(scan_en),
        .en_s3(en_s3),
        .en_s4(en_s4),
        .union_q(union_q),
        .code_next(code_next),
        .code_q(code_q)
    );

    // Requantizer lanes, one a bank
    wire [4*48-1:0] lane_q_a;
    wire [4*48-1:0] lane_q_b;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            bru_requant_lane u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .en_s3(en_s3),
                .en_s4(en_s4),
                .en_s5(en_s5),
                .en_s6(en_s6),
                .union_min(union_q[95:0]),
                .code_next(code_next),
                .child(q_children[lane*192 +: 192]),
                .q_a(lane_q_a[lane*48 +: 48]),
                .q_b(lane_q_b[lane*48 +: 48])
            );
        end
    endgenerate

    // Node writer and egress
    wire       l1_valid_q;
    wire [2:0] egress_count;
    wire       node_done;
    wire       err_ref;

    bru_node_writer u_node_writer (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .en_s5(en_s5),
        .en_s6(en_s6),
        .en_s7(en_s7),
        .node_addr(s5_header[39:0]),
        .origin(union_q[95:0]),
        .codes(code_q),
        .eight(s5_header[50]),
        .refs(m_refs),
        .lane_q_a(lane_q_a),
        .lane_q_b(lane_q_b),
        .l1_ready(l1_ready),
        .l1_valid_q(l1_valid_q),
        .l1_last(l1_last),
        .l1_addr(l1_addr),
        .l1_data(l1_data),
        .freeze_q(freeze),
        .egress_count(egress_count),
        .node_done(node_done),
        .err_ref(err_ref)
    );

    assign l1_valid = l1_valid_q & ~core_rst;

    // Status
    wire pipe_busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;
    wire busy = any_open | pending | (ext_count != 2'd0) | (int_count != 3'd0) | (entry_busy != 3'b000) | pipe_busy | (egress_count != 3'd0);

    // APB and registers
    bru_apb u_apb (
        .pclk(pclk),
        .prst(apb_rst),
        .scan_en(scan_en),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_addr(apb_addr),
        .apb_wdata(apb_wdata),
        .ack(core_ack),
        .rdata_core(core_rdata),
        .slverr_core(core_slverr),
        .core_rst(core_rst),
        .apb_rdata(apb_rdata),
        .apb_ready_q(apb_ready_q),
        .apb_slverr(apb_slverr),
        .req(apb_req),
        .addr_hold(apb_addr_hold),
        .write_hold(apb_write_hold),
        .wdata_hold(apb_wdata_hold)
    );

    assign apb_ready = apb_ready_q & ~apb_rst;

    bru_regs u_regs (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .req(apb_req),
        .addr_hold(apb_addr_hold),
        .write_hold(apb_write_hold),
        .wdata_hold(apb_wdata_hold),
        .busy(busy),
        .hdr_wait(hdr_wait),
        .hdr_wait_slot(hdr_wait_slot),
        .open_count(open_count),
        .node_done(node_done),
        .err_slot(err_slot),
        .err_closed(err_closed),
        .err_child(err_child),
        .err_ref(err_ref),
        .ack(core_ack),
        .rdata_core(core_rdata),
        .slverr_core(core_slverr),
        .enable(enable),
        .limit_active(limit_active)
    );

endmodule
