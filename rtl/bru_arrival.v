// Arrival stage: the 128 node slots and the completion handshake.
// Each cycle it checks the presented transfer against its slot, updates the
// slot and registers the header or box write. Every slot updates from its own
// flops and the decoded slot number, so the 128-way select feeds only the
// take, the errors and the completion, never the slot write-back. A
// completion stops arrivals until the child store has room and the first
// read has been issued.
module bru_arrival (
    input  wire         clk,
    input  wire         rst,

    input  wire         arr_valid,
    input  wire         arr_internal,
    input  wire         arr_kind,
    input  wire [6:0]   arr_slot,
    input  wire [2:0]   arr_child,
    input  wire [255:0] arr_data,
    output wire         arr_take,

    input  wire [7:0]   limit_active,
    input  wire         cb_room,

    output reg          wr_box_valid,
    output reg  [1:0]   wr_box_bank,
    output reg  [7:0]   wr_box_addr,
    output reg  [255:0] wr_box_data,
    output reg          wr_hdr_valid,
    output wire [6:0]   wr_hdr_addr,
    output wire [63:0]  wr_hdr_data,

    output wire         rd0,
    output wire         rd1,
    output wire [6:0]   rd_slot,
    output wire         adm,

    output reg          err_slot,
    output reg          err_closed,
    output reg          err_child,

    output wire [7:0]   open_count,
    output wire         any_open,
    output wire         hdr_wait,
    output wire [6:0]   hdr_wait_slot,
    output wire         pending
);

    // Slot table
    reg  [127:0] open_q;
    reg  [127:0] eight_q;
    reg  [3:0]   count_q [0:127];
    wire [127:0] slot_hit;
    wire [127:0] slot_last;

    reg          admit_q;
    reg          rd0_q;
    reg          rd1_q;
    reg  [6:0]   rd_slot_q;
    reg          hdr_wait_q;
    reg  [6:0]   hdr_wait_slot_q;

    // Transfer checks
    wire stall = admit_q || rd0_q;
    wire offer = arr_valid && !stall;
    wire offer_box = offer && arr_kind;
    wire offer_header = offer && !arr_kind;
    wire child_high = arr_child[2] && arr_child[1];
    wire below_limit = {1'b0, arr_slot} < limit_active;

    wire sel_open = open_q[arr_slot];
    wire sel_eight = eight_q[arr_slot];
    wire sel_last = slot_last[arr_slot];

    wire box_fits = sel_open && (sel_eight || !child_high);
    wire stores = offer_box && box_fits;
    wire completes = stores && sel_last;
    wire opens = offer_header && !sel_open && below_limit;

    assign arr_take = offer && (arr_kind || !sel_open);

    // Slot decode, from two predecoded groups
    wire [7:0]  slot_high = 8'd1 << arr_slot[6:4];
    wire [15:0] slot_low = 16'd1 << arr_slot[3:0];

    // Per-slot update
    genvar s;
    generate
        for (s = 0; s < 128; s = s + 1) begin : g_slot
            wire counts;
            wire starts;

            assign slot_hit[s] = slot_high[s/16] && slot_low[s%16];

            // Comparing count with 5 or 7 keeps the adder off the close path
            assign slot_last[s] = count_q[s] == {2'b01, eight_q[s], 1'b1};

            assign counts = slot_hit[s] && offer_box && open_q[s] && (eight_q[s] || !child_high);
            assign starts = slot_hit[s] && offer_header && !open_q[s] && below_limit;

            always @(posedge clk) begin
                if (rst) begin
                    open_q[s] <= 1'b0;
                end else if (starts) begin
                    open_q[s] <= 1'b1;
                end else if (counts && slot_last[s]) begin
                    open_q[s] <= 1'b0;
                end
            end

            // Count and child count are written when the slot opens and need no reset
            always @(posedge clk) begin
                if (starts) begin
                    eight_q[s] <= arr_data[50];
                    count_q[s] <= 4'd0;
                end else if (counts) begin
                    count_q[s] <= count_q[s] + 4'd1;
                end
            end
        end
    endgenerate

    // Store writes, valid in the next cycle. The header fields are
    // arr_data[51:0] in stored order, so the header write shares the box
    // write's registers.
    always @(posedge clk) begin
        if (rst) begin
            wr_box_valid <= 1'b0;
            wr_hdr_valid <= 1'b0;
        end else begin
            wr_box_valid <= stores;
            wr_hdr_valid <= opens;
        end
    end

    always @(posedge clk) begin
        wr_box_bank <= arr_child[1:0];
        wr_box_addr <= {arr_slot, arr_child[2]};
        wr_box_data <= arr_data;
    end

    assign wr_hdr_addr = wr_box_addr[7:1];
    assign wr_hdr_data = {12'd0, wr_box_data[51:0]};

    // Completion: admission, then the two read cycles
    assign adm = admit_q && cb_room;

    always @(posedge clk) begin
        if (rst) begin
            admit_q <= 1'b0;
            rd0_q <= 1'b0;
            rd1_q <= 1'b0;
            rd_slot_q <= 7'd0;
        end else begin
            if (completes) begin
                admit_q <= 1'b1;
                rd_slot_q <= arr_slot;
            end else if (adm) begin
                admit_q <= 1'b0;
            end
            rd0_q <= adm;
            rd1_q <= rd0_q;
        end
    end

    assign rd0 = rd0_q;
    assign rd1 = rd1_q;
    assign rd_slot = rd_slot_q;
    assign pending = admit_q || rd0_q || rd1_q;

    // Errors
    always @(posedge clk) begin
        if (rst) begin
            err_slot <= 1'b0;
            err_closed <= 1'b0;
            err_child <= 1'b0;
        end else begin
            err_slot <= offer_header && !sel_open && !below_limit;
            err_closed <= offer_box && !sel_open;
            err_child <= offer_box && sel_open && !sel_eight && child_high;
        end
    end

    // Status. The open count is kept as a registered base and a registered
    // step (the header write marks an opening), so that its adder is off the
    // slot select path and the count is still exact in every cycle.
    reg        closed_q;
    reg  [7:0] open_base_q;
    wire [7:0] open_base_up = open_base_q + 8'd1;
    wire [7:0] open_base_down = open_base_q - 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            closed_q <= 1'b0;
            open_base_q <= 8'd0;
        end else begin
            closed_q <= completes;
            if (wr_hdr_valid) begin
                open_base_q <= open_base_up;
            end else if (closed_q) begin
                open_base_q <= open_base_down;
            end
        end
    end

    // The waiting header is tracked from the external transfers alone, so the
    // flag holds while internal arrivals are taken around it.
    always @(posedge clk) begin
        if (rst) begin
            hdr_wait_q <= 1'b0;
            hdr_wait_slot_q <= 7'd0;
        end else if (offer && !arr_internal) begin
            hdr_wait_q <= !arr_kind && sel_open;
            hdr_wait_slot_q <= arr_slot;
        end
    end

    assign open_count = wr_hdr_valid ? open_base_up : (closed_q ? open_base_down : open_base_q);
    assign any_open = |open_q;
    assign hdr_wait = hdr_wait_q;
    assign hdr_wait_slot = hdr_wait_slot_q;

    // A completion can only be taken while no other is waiting
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(completes && admit_q));
            assert (!(arr_take && !arr_valid));
        end
    end

endmodule
