// Box store: the four box banks and the child registers behind them.
// Child k of slot s lives in bank k mod 4 at address {s, k[2]}, so a node is
// read in two cycles, children 0 to 3 then 4 to 7. The bank data are valid
// for one cycle only and are captured the cycle after each read into one of
// three child-register entries, each half behind its own clock gate. Planes
// are made finite and normal on the way in, so every later stage sees them so.
module bru_box_store #(
    parameter integer LANES = 4,
    parameter integer PASSES = 2
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,

    input  wire           wr_valid,
    input  wire [1:0]     wr_bank,
    input  wire [7:0]     wr_addr,
    input  wire [255:0]   wr_data,

    input  wire           rd0,
    input  wire           rd1,
    input  wire [6:0]     rd_slot,
    input  wire [1:0]     cap_tag,

    input  wire [1:0]     u_tag,
    output wire [1535:0]  u_children,
    input  wire [1:0]        q_tag,
    input  wire [PASSES-1:0] q_pass,
    output wire [LANES*192-1:0] q_children,
    input  wire [1:0]     m_tag,
    output wire [319:0]   m_refs
);

    localparam [31:0] MAX_FINITE = 32'h7F7FFFFF;
    localparam [31:0] MIN_FINITE = 32'hFF7FFFFF;

    // Plane sanitizing
    wire [255:0] bank_wdata;

    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_plane
            wire [31:0] value = wr_data[32*p+31:32*p];
            wire        exponent_zero = value[30:23] == 8'h00;
            wire        exponent_ones = value[30:23] == 8'hFF;
            wire        mantissa_zero = value[22:0] == 23'd0;
            wire        negative_limit;

            // A NaN never shrinks a box: min planes take the most negative
            // finite value and max planes the largest.
            if (p < 3) begin : g_min
                assign negative_limit = value[31] || !mantissa_zero;
            end else begin : g_max
                assign negative_limit = value[31] && mantissa_zero;
            end

            assign bank_wdata[32*p+31:32*p] = exponent_zero ? 32'd0
                                            : exponent_ones ? (negative_limit ? MIN_FINITE : MAX_FINITE)
                                            : value;
        end
    endgenerate

    assign bank_wdata[255:192] = wr_data[255:192];

    // Banks
    wire [255:0] bank_rdata [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       write = wr_valid && wr_bank == b;
            wire [7:0] address = write ? wr_addr : {rd_slot, rd1};

            bru_sram_256x256 u_bank (
                .clk(clk),
                .ce(write || rd0 || rd1),
                .we(write),
                .addr(address),
                .wdata(bank_wdata),
                .rdata(bank_rdata[b])
            );
        end
    endgenerate

    // Each bank's clock stops in cycles without an access and its read data
    // then hold, so a capture must follow a read of every bank, with none of
    // them written, in the cycle before
    reg  [3:0] bank_read_q;
    wire [3:0] bank_write = {4{wr_valid}} & (4'b0001 << wr_bank);

    always @(posedge clk) begin
        bank_read_q <= {4{rd0 || rd1}} & ~bank_write;
    end

    // Capture control, one cycle behind the reads
    reg       capture_low_q;
    reg       capture_high_q;
    reg [1:0] capture_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            capture_low_q <= 1'b0;
            capture_high_q <= 1'b0;
            capture_tag_q <= 2'd0;
        end else begin
            capture_low_q <= rd0;
            capture_high_q <= rd1;
            if (rd0) begin
                capture_tag_q <= cap_tag;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(capture_low_q || capture_high_q) || bank_read_q == 4'hf);
        end
    end

    // Child registers, entry e child k at index 8e+k
    wire [191:0] planes_q [0:23];
    wire [39:0]  refs_q [0:23];

    genvar e;
    genvar h;
    genvar k;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_entry
            for (h = 0; h < 2; h = h + 1) begin : g_half
                wire capture = (h == 0 ? capture_low_q : capture_high_q) && capture_tag_q == e;
                wire gclk;

                bru_clock_gate u_gate (
                    .clk(clk),
                    .enable(capture),
                    .scan_en(scan_en),
                    .gclk(gclk)
                );

                for (k = 0; k < 4; k = k + 1) begin : g_child
                    reg [191:0] planes;
                    reg [39:0]  reference;

                    always @(posedge gclk) begin
                        planes <= bank_rdata[k][191:0];
                        reference <= bank_rdata[k][231:192];
                    end

                    assign planes_q[8*e+4*h+k] = planes;
                    assign refs_q[8*e+4*h+k] = reference;
                end
            end
        end
    endgenerate

    // Read ports, one-hot selects over the three entries and the passes
    wire [2:0]          u_select;
    wire [2:0]          m_select;
    wire [3*PASSES-1:0] q_select;

    genvar m;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_select
            assign u_select[e] = u_tag == e;
            assign m_select[e] = m_tag == e;

            for (m = 0; m < PASSES; m = m + 1) begin : g_pass
                assign q_select[PASSES*e+m] = q_tag == e && q_pass[m];
            end
        end
    endgenerate

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_union_port
            assign u_children[192*k+191:192*k] = ({192{u_select[0]}} & planes_q[k])
                                               | ({192{u_select[1]}} & planes_q[8+k])
                                               | ({192{u_select[2]}} & planes_q[16+k]);
            assign m_refs[40*k+39:40*k] = ({40{m_select[0]}} & refs_q[k])
                                        | ({40{m_select[1]}} & refs_q[8+k])
                                        | ({40{m_select[2]}} & refs_q[16+k]);
        end
    endgenerate

    // In pass m, lane l reads the entry's child in bank l x 4 / LANES + m mod
    // (4 / LANES), from the low half first
    localparam integer LANE_BANKS = 4 / LANES;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane_port
            reg [191:0] child;
            integer     s;

            always @(*) begin
                child = 192'd0;
                for (s = 0; s < 3 * PASSES; s = s + 1) begin
                    child = child | ({192{q_select[s]}} & planes_q[8 * (s / PASSES) + LANE_BANKS * l
                                                                  + (s % PASSES) % LANE_BANKS + 4 * ((s % PASSES) / LANE_BANKS)]);
                end
            end

            assign q_children[192*l+191:192*l] = child;
        end
    endgenerate

    // A bank is read only while arrivals are stopped, so no write meets a read
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(wr_valid && (rd0 || rd1)));
            assert (!(rd0 && rd1));
        end
    end

endmodule
