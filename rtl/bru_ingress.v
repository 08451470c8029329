// Ingress buffers and the choice of the next arrival.
// External transfers enter a two-entry buffer behind the registered in_ready,
// and finished nodes' boxes enter a four-entry internal queue, internal head
// first. Both are ring buffers, so an entry is written only when a transfer
// enters it and its clock gate does not wait for the arrival stage's take.
// The kind, slot and child of the next presented transfer are registered
// here, because they start the arrival stage's one-cycle slot loop.
module bru_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         enable,

    input  wire         in_valid,
    input  wire         in_kind,
    input  wire [6:0]   in_slot,
    input  wire [2:0]   in_child,
    input  wire [255:0] in_data,
    output reg          in_ready_q,

    input  wire         int_push,
    input  wire [6:0]   int_slot,
    input  wire [2:0]   int_child,
    input  wire [255:0] int_data,

    input  wire         arr_take,
    output wire         arr_valid,
    output wire         arr_internal,
    output wire         arr_kind,
    output wire [6:0]   arr_slot,
    output wire [2:0]   arr_child,
    output wire [255:0] arr_data,

    output wire [1:0]   ext_count,
    output wire [2:0]   int_count
);

    // Transfer fields: {kind, slot, child} and the data
    localparam FIELD_WIDTH = 11;

    wire [FIELD_WIDTH-1:0] ext_in_field = {in_kind, in_slot, in_child};
    wire [FIELD_WIDTH-1:0] int_in_field = {1'b1, int_slot, int_child};

    reg  [1:0]             ext_valid_q;
    reg                    ext_write_q;
    reg                    ext_read_q;
    reg  [3:0]             int_valid_q;
    reg  [1:0]             int_write_q;
    reg  [1:0]             int_read_q;
    reg  [FIELD_WIDTH-1:0] present_q;

    wire [FIELD_WIDTH-1:0] ext_field [0:1];
    wire [255:0]           ext_data [0:1];
    wire [FIELD_WIDTH-1:0] int_field [0:3];
    wire [255:0]           int_data_q [0:3];

    // Handshakes
    wire ext_accept = in_valid && in_ready_q;
    wire int_pop = arr_take && int_valid_q[0];
    wire ext_pop = arr_take && !int_valid_q[0];

    // Occupancy, kept as thermometer codes
    wire [1:0] ext_valid_d;
    wire [3:0] int_valid_d;

    assign ext_valid_d[0] = ext_valid_q[1] || (ext_valid_q[0] && !ext_pop) || ext_accept;
    assign ext_valid_d[1] = ext_valid_q[1] ? !ext_pop : (ext_valid_q[0] && !ext_pop && ext_accept);

    assign int_valid_d = int_pop
        ? ({1'b0, int_valid_q[3:1]} | (int_valid_q & {4{int_push}}))
        : (int_valid_q | ({int_valid_q[2:0], 1'b1} & {4{int_push}}));

    always @(posedge clk) begin
        if (rst) begin
            ext_valid_q <= 2'b00;
            ext_write_q <= 1'b0;
            ext_read_q <= 1'b0;
            int_valid_q <= 4'b0000;
            int_write_q <= 2'd0;
            int_read_q <= 2'd0;
            in_ready_q <= 1'b0;
        end else begin
            ext_valid_q <= ext_valid_d;
            ext_write_q <= ext_write_q ^ ext_accept;
            ext_read_q <= ext_read_q ^ ext_pop;
            int_valid_q <= int_valid_d;
            int_write_q <= int_write_q + {1'b0, int_push};
            int_read_q <= int_read_q + {1'b0, int_pop};
            in_ready_q <= enable && !ext_valid_d[1];
        end
    end

    // External entries
    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_ext
            reg  [FIELD_WIDTH-1:0] field_q;
            reg  [255:0]           data_q;
            wire                   gclk;

            bru_clock_gate u_gate (
                .clk(clk),
                .enable(ext_accept && ext_write_q == k),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                field_q <= ext_in_field;
                data_q <= in_data;
            end

            assign ext_field[k] = field_q;
            assign ext_data[k] = data_q;
        end
    endgenerate

    // Internal entries
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_int
            reg  [FIELD_WIDTH-2:0] field_q;
            reg  [255:0]           data_q;
            wire                   gclk;

            bru_clock_gate u_gate (
                .clk(clk),
                .enable(int_push && int_write_q == k),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                field_q <= {int_slot, int_child};
                data_q <= int_data;
            end

            assign int_field[k] = {1'b1, field_q};
            assign int_data_q[k] = data_q;
        end
    endgenerate

    // Next presented fields. Each candidate comes from registers and inputs,
    // and arr_take, which arrives late, only makes the last choice.
    wire [1:0] int_read_next = int_read_q + 2'd1;

    wire [FIELD_WIDTH-1:0] int_head_hold = int_valid_q[0] ? int_field[int_read_q] : int_in_field;
    wire [FIELD_WIDTH-1:0] int_head_pop = int_valid_q[1] ? int_field[int_read_next] : int_in_field;
    wire [FIELD_WIDTH-1:0] ext_head_hold = ext_valid_q[0] ? ext_field[ext_read_q] : ext_in_field;
    wire [FIELD_WIDTH-1:0] ext_head_pop = ext_valid_q[1] ? ext_field[!ext_read_q] : ext_in_field;

    wire int_any_hold = int_valid_q[0] || int_push;
    wire int_any_pop = int_valid_q[1] || int_push;

    wire [FIELD_WIDTH-1:0] present_hold = int_any_hold ? int_head_hold : ext_head_hold;
    wire [FIELD_WIDTH-1:0] present_after_int = int_any_pop ? int_head_pop : ext_head_hold;
    wire [FIELD_WIDTH-1:0] present_after_ext = int_push ? int_in_field : ext_head_pop;
    wire [FIELD_WIDTH-1:0] present_take = int_valid_q[0] ? present_after_int : present_after_ext;

    always @(posedge clk) begin
        present_q <= arr_take ? present_take : present_hold;
    end

    // Presented arrival
    assign arr_valid = int_valid_q[0] || ext_valid_q[0];
    assign arr_internal = int_valid_q[0];
    assign arr_kind = present_q[10];
    assign arr_slot = present_q[9:3];
    assign arr_child = present_q[2:0];
    assign arr_data = int_valid_q[0] ? int_data_q[int_read_q] : ext_data[ext_read_q];

    assign ext_count = {ext_valid_q[1], ext_valid_q[0] && !ext_valid_q[1]};
    assign int_count = {int_valid_q[3], int_valid_q[1] && !int_valid_q[3], int_valid_q[0] ^ int_valid_q[1] ^ int_valid_q[2] ^ int_valid_q[3]};

    // Queue bounds
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(int_push && int_valid_q[3] && !int_pop));
            assert (!(ext_accept && ext_valid_q[1]));
            assert (!(arr_take && !arr_valid));
        end
    end

endmodule
