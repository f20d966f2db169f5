`timescale 1ns/1ps

// Simulation model of the kit's 256 x 34 single-port SRAM, with offset corruption for error tests
module fakeram7_256x34 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [33:0] wd_in,
    output logic [33:0] rd_out
);

    logic [33:0] mem [0:255];
    logic [33:0] stored;

    // A word whose offset matches corrupt_offset is stored with bit 30 flipped, so its parity fails on read
    always_comb begin
        stored = wd_in;
        if (rfl_tb_pkg::corrupt_offset >= 0 && {32'd0, wd_in[31:0]} == rfl_tb_pkg::corrupt_offset) begin
            stored[30] = ~wd_in[30];
        end
    end

    // Read data follows one cycle after the access and holds while idle; a write returns the old word
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= stored;
        end
    end

endmodule
