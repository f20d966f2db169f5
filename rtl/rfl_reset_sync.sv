// Reset synchroniser: both edges synchronised, active-high registered output
module rfl_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_out
);

    logic stage1;
    logic stage2;
    logic reset_reg;

    // Assertion is synchronous as well, so the clock must run while the pin is low
    always_ff @(posedge clk) begin
        stage1    <= ~rst_n_in;
        stage2    <= stage1;
        reset_reg <= stage2;
    end

    // Scan bypass: in test mode the pin controls the reset directly
    assign rst_out = test_mode ? ~rst_n_in : reset_reg;

endmodule
