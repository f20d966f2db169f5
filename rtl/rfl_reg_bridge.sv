// Four-phase request/acknowledge bridge between the ring node (ring_clk) and the register bank (core_clk).
// The ring side holds the access in registers and raises req; the core side synchronises req, performs one
// access and raises ack with the read data held; the ring side synchronises ack, reports done and drops req.
// The core's reset state also crosses here, so the ring side can drop a request that the core will never see.
module rfl_reg_bridge (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        scan_en,

    input  logic        ring_start,
    input  logic        ring_write,
    input  logic [8:0]  ring_addr,
    input  logic [31:0] ring_wdata,
    output logic        ring_busy,
    output logic        ring_done,
    output logic [31:0] ring_rdata,
    output logic        ring_core_in_reset,

    input  logic        core_clk,
    input  logic        core_rst,

    output logic        reg_access,
    output logic        reg_write,
    output logic [8:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    logic        req;
    logic        req_sync;
    logic        ack;
    logic        ack_sync;
    logic        held_write;
    logic [8:0]  held_addr;
    logic [31:0] held_wdata;
    logic        held_clk;
    logic        armed;
    logic [31:0] rdata_hold;
    logic        rdata_clk;

    // Ring side: held access
    rfl_clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (ring_start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    // Not reset: a ring reset leaves these alone, and req qualifies them
    always_ff @(posedge held_clk) begin
        held_write <= ring_write;
        held_addr  <= ring_addr;
        held_wdata <= ring_wdata;
    end

    // Ring side: request
    rfl_sync u_core_reset_sync (
        .clk (ring_clk),
        .d   (core_rst),
        .q   (ring_core_in_reset)
    );

    rfl_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    always_ff @(posedge ring_clk) begin
        if (ring_rst || ring_core_in_reset) begin
            req <= 1'b0;
        end else if (ring_start) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

    assign ring_done  = req & ack_sync & ~ring_core_in_reset;
    assign ring_busy  = req | ack_sync;
    assign ring_rdata = rdata_hold;

    // Core side: access
    rfl_sync u_req_sync (
        .clk (core_clk),
        .d   (req),
        .q   (req_sync)
    );

    // After a core reset, a request is served only once req has been seen low
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            armed <= 1'b0;
        end else if (!req_sync) begin
            armed <= 1'b1;
        end
    end

    assign reg_access = armed & req_sync & ~ack;
    assign reg_write  = held_write;
    assign reg_addr   = held_addr;
    assign reg_wdata  = held_wdata;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            ack <= 1'b0;
        end else if (reg_access) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // Core side: read data, or the write data echoed
    rfl_clock_gate u_rdata_gate (
        .clk         (core_clk),
        .enable      (reg_access),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata_hold <= held_write ? held_wdata : reg_rdata;
    end

endmodule
