// APB slave on pclk.
// Each access is handed to the core registers by a four-phase handshake: we hold the address
// and data, raise req, wait for the synchronized ack, take the core's answer, drop req and end
// the access with apb_ready. A new request starts only when the synchronized ack is low again.
// While the synchronized core reset is high we answer every access ourselves with an error.
module bru_apb (
    input  wire        pclk,
    input  wire        prst,
    input  wire        scan_en,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    input  wire        ack,
    input  wire [31:0] rdata_core,
    input  wire        slverr_core,
    input  wire        core_rst,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready_q,
    output reg         apb_slverr,
    output reg         req,
    output reg  [11:0] addr_hold,
    output reg         write_hold,
    output reg  [31:0] wdata_hold
);

    // crossings from the core
    wire ack_sync;
    wire core_rst_sync;

    bru_sync u_ack_sync (
        .clk (pclk),
        .rst (prst),
        .d   (ack),
        .q   (ack_sync)
    );

    bru_sync u_core_rst_sync (
        .clk (pclk),
        .rst (prst),
        .d   (core_rst),
        .q   (core_rst_sync)
    );

    // The core does not serve a request that was up across its reset or shortly after it,
    // and a core reset shorter than a pclk cycle can slip past the synchronizer. Such a
    // request would wait for ever, so a request gives up after a timeout with an error.
    localparam [3:0] TIMEOUT_CYCLES = 4'd15;

    reg [3:0] wait_q;

    always @(posedge pclk) begin
        if (prst || !req)
            wait_q <= 4'd0;
        else if (wait_q != TIMEOUT_CYCLES)
            wait_q <= wait_q + 4'd1;
    end

    // access steps
    wire idle = ~req & ~apb_ready_q;
    wire answer = req & ack_sync & ~core_rst_sync;
    wire abort = req & ~answer & (core_rst_sync | (wait_q == TIMEOUT_CYCLES));
    wire refuse = (idle & apb_sel & core_rst_sync) | abort;
    wire respond = refuse | answer;

    // After either reset the ack of an old request can still be on its way. New
    // requests wait four cycles so that such an ack reaches ack_sync first.
    localparam [2:0] GUARD_CYCLES = 3'd4;

    reg [2:0] guard_q;

    always @(posedge pclk) begin
        if (prst || core_rst_sync)
            guard_q <= GUARD_CYCLES;
        else if (guard_q != 3'd0)
            guard_q <= guard_q - 3'd1;
    end

    wire start = idle & apb_sel & ~core_rst_sync & ~ack_sync & (guard_q == 3'd0);

    always @(posedge pclk) begin
        if (prst) begin
            req <= 1'b0;
            apb_ready_q <= 1'b0;
        end else begin
            if (start)
                req <= 1'b1;
            else if (respond)
                req <= 1'b0;
            apb_ready_q <= respond;
        end
    end

    // request hold
    wire hold_clk;

    bru_clock_gate u_hold_gate (
        .clk     (pclk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        addr_hold <= apb_addr;
        write_hold <= apb_write;
        wdata_hold <= apb_wdata;
    end

    // response
    wire response_clk;

    bru_clock_gate u_response_gate (
        .clk     (pclk),
        .enable  (respond | prst),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    // rdata_core and slverr_core are stable here because ack_sync is high and req is still up.
    always @(posedge response_clk) begin
        if (prst || refuse) begin
            apb_rdata <= 32'd0;
            apb_slverr <= prst ? 1'b0 : 1'b1;
        end else begin
            apb_rdata <= rdata_core;
            apb_slverr <= slverr_core;
        end
    end

    // The master must be in its access phase whenever we show apb_ready.
    always @(posedge pclk) begin
        if (!prst) begin
            assert (!(apb_ready_q && !(apb_sel && apb_enable))) else $error("apb_ready outside an access phase");
        end
    end

endmodule
