`timescale 1ns/1ps

// Simulation model of the kit's 64 x 256 single-port SRAM
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] mem [0:63];

    // Read data follows one cycle after the access and holds while idle; a write returns the old word
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

endmodule
