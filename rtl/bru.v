// Gozo-BRU top: wide-BVH refit unit
// Arrivals are counted per node slot. A completed node is read from the box
// store into one of three child store entries and then flows through a fixed
// pipeline (union, exponents, LANES requantizer lanes, node writer) whose
// stages all stop together while the egress buffer is full.
`ifndef BRU_LANES
`define BRU_LANES 2
`endif

module bru #(
    parameter integer LANES = `BRU_LANES
) (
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

    // Lane schedule
    // A node takes PASSES lane cycles. Nodes enter S0 at least SPACING
    // advancing cycles apart, and the pipeline ends with beat 1 in S5+PASSES.
    localparam integer PASSES = 8 / LANES;
    localparam integer SPACING = (PASSES > 3) ? PASSES : 3;
    localparam integer LAST = 5 + PASSES;
    localparam integer RELEASE = (PASSES + 3 > 5) ? PASSES + 3 : 5;
    localparam [2:0]   ENTER_GAP = SPACING - 1;

    generate
        if (LANES != 2 && LANES != 4) begin : g_bad_lanes
            $error("LANES must be 2 or 4");
        end
    endgenerate

    // Child store entries
    // An entry is taken at admission and given back at the end of the last
    // stage that reads it, so a node read now always has an entry to land in.
    reg  [1:0]  alloc_tag;
    reg  [2:0]  entry_busy;
    reg  [2:0]  entry_ready;
    reg  [1:0]  read_tag;
    reg         rd0_delayed;
    reg  [51:0] entry_header [0:2];
    reg  [1:0]  enter_tag;
    reg  [2:0]  since_entry;

    reg  [LAST:0]      stage_valid;
    reg  [1:0]         stage_tag [0:RELEASE];
    wire [LAST:0]      stage_enable;

    wire        freeze;
    wire        advance = ~freeze;
    wire        release_entry = stage_valid[RELEASE] & advance;
    wire [1:0]  release_tag = stage_tag[RELEASE];
    // Tags run 0 to 2 only
    wire        enter_ready = (enter_tag == 2'd2) ? entry_ready[2] : ((enter_tag == 2'd1) ? entry_ready[1] : entry_ready[0]);
    wire        alloc_busy = (alloc_tag == 2'd2) ? entry_busy[2] : ((alloc_tag == 2'd1) ? entry_busy[1] : entry_busy[0]);
    wire        enter = enter_ready & (since_entry == ENTER_GAP) & advance;

    assign cb_room = ~alloc_busy | (release_entry & (release_tag == alloc_tag));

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
                end else if (release_entry && release_tag == t) begin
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
    // stage 0 at most every SPACING advancing cycles, because the lanes hold
    // per-node values until its last pass.
    always @(posedge clk) begin
        if (core_rst) begin
            enter_tag <= 2'd0;
            since_entry <= ENTER_GAP;
        end else if (enter) begin
            enter_tag <= (enter_tag == 2'd2) ? 2'd0 : enter_tag + 2'd1;
            since_entry <= 3'd0;
        end else if (advance && since_entry != ENTER_GAP) begin
            since_entry <= since_entry + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            stage_valid <= {(LAST + 1){1'b0}};
        end else if (advance) begin
            stage_valid <= {stage_valid[LAST-1:0], enter};
        end
    end

    genvar k;
    generate
        for (k = 0; k <= RELEASE; k = k + 1) begin : g_stage_tag
            if (k == 0) begin : g_first
                always @(posedge clk) begin
                    if (advance) begin
                        stage_tag[0] <= enter_tag;
                    end
                end
            end else begin : g_next
                always @(posedge clk) begin
                    if (advance) begin
                        stage_tag[k] <= stage_tag[k-1];
                    end
                end
            end
        end
    endgenerate

    assign stage_enable = stage_valid & {(LAST + 1){advance}};

    wire [51:0] s0_header = (stage_tag[0] == 2'd2) ? entry_header[2] : ((stage_tag[0] == 2'd1) ? entry_header[1] : entry_header[0]);
    wire [51:0] s3_header = (stage_tag[3] == 2'd2) ? entry_header[2] : ((stage_tag[3] == 2'd1) ? entry_header[1] : entry_header[0]);
    wire [51:0] s5_header = (stage_tag[5] == 2'd2) ? entry_header[2] : ((stage_tag[5] == 2'd1) ? entry_header[1] : entry_header[0]);

    // Lane passes run in S4 to S3+PASSES, one node at a time
    wire [PASSES-1:0] q_pass = stage_valid[3+PASSES:4];
    reg  [1:0]        q_tag;
    integer           pass;

    always @(*) begin
        q_tag = 2'd0;
        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            q_tag = q_tag | ({2{stage_valid[4+pass]}} & stage_tag[4+pass]);
        end
    end

    // Box store and child store
    wire [8*192-1:0]     u_children;
    wire [LANES*192-1:0] q_children;
    wire [8*40-1:0]      m_refs;

    bru_box_store #(
        .LANES(LANES),
        .PASSES(PASSES)
    ) u_box_store (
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
        .u_tag(stage_tag[0]),
        .u_children(u_children),
        .q_tag(q_tag),
        .q_pass(q_pass),
        .q_children(q_children),
        .m_tag(stage_tag[5]),
        .m_refs(m_refs)
    );

    // Union
    wire [191:0] union_q;

    bru_union u_union (
        .clk(clk),
        .scan_en(scan_en),
        .en_s0(stage_enable[0]),
        .en_s1(stage_enable[1]),
        .en_s2(stage_enable[2]),
        .children(u_children),
        .eight(s0_header[50]),
        .union_q(union_q)
    );

    // Internal arrival to the parent slot
    assign int_push = stage_enable[3] & ~s3_header[51];
    assign int_slot = s3_header[46:40];
    assign int_child = s3_header[49:47];
    assign int_data = {24'h0, s3_header[39:0], union_q};

    // Origin and exponents
    wire [23:0] code_next;
    wire [23:0] code_q;

    bru_exponent u_exponent (
        .clk(clk),
        .scan_en(scan_en),
        .en_s3(stage_enable[3]),
        .en_s4(stage_enable[4]),
        .union_q(union_q),
        .code_next(code_next),
        .code_q(code_q)
    );

    // Requantizer lanes
    // Each lane serves 4 / LANES neighbouring banks and takes their low
    // children first, then their high ones.
    localparam integer LANE_BANKS = 4 / LANES;

    wire [8*48-1:0] quantized;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [PASSES*48-1:0] result;

            bru_requant_lane #(
                .PASSES(PASSES)
            ) u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .en_s3(stage_enable[3]),
                .en_s4(stage_enable[4]),
                .en_q1(|stage_enable[3+PASSES:4]),
                .en_q2(stage_enable[4+PASSES:5]),
                .union_min(union_q[95:0]),
                .code_next(code_next),
                .child(q_children[lane*192 +: 192]),
                .q(result)
            );

            for (k = 0; k < PASSES; k = k + 1) begin : g_child
                assign quantized[48*(LANE_BANKS*lane + k%LANE_BANKS + 4*(k/LANE_BANKS)) +: 48] = result[48*k +: 48];
            end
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
        .en_s5(stage_enable[5]),
        .en_beat0(stage_enable[LAST-1]),
        .en_beat1(stage_enable[LAST]),
        .node_addr(s5_header[39:0]),
        .origin(union_q[95:0]),
        .codes(code_q),
        .eight(s5_header[50]),
        .refs(m_refs),
        .quantized(quantized),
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
    wire pipe_busy = |stage_valid;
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
        // loaded every cycle with the slot of the transfer that the arrival stage
        // checked, as err_slot is, so it holds the dropped header's slot while
        // err_slot is high
        .drop_slot(wr_hdr_addr),
        .err_closed(err_closed),
        .err_child(err_child),
        .err_ref(err_ref),
        // ECO 2: a beat offered to L1 and not taken, and the ingress buffer full (both
        // entries taken, which holds in_ready low) while enabled
        .l1_stall(l1_valid_q & ~l1_ready),
        .ingress_full(enable & ext_count[1]),
        .ack(core_ack),
        .rdata_core(core_rdata),
        .slverr_core(core_slverr),
        .enable(enable),
        .limit_active(limit_active)
    );

endmodule
