// Sensor code capture in the ref_clk domain and transfer into the ring domain.
// The codes are captured on every ref_clk edge, and every fourth edge the capture is copied into a hold
// register while a toggle flips. The ring side synchronises the toggle and copies the hold register into the
// SENSOR value on every change; the hold register stays put for 40 ns, and the copy is done within 32 ns.
module rfl_sensor_if (
    input  logic        ref_clk,
    input  logic        ref_rst,
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        scan_en,

    output logic        sensor_enable,
    input  logic [9:0]  temp_code,
    input  logic [7:0]  droop_code,

    output logic [31:0] sensor_value
);

    logic [9:0]  temp_capture;
    logic [7:0]  droop_capture;
    logic [1:0]  phase;
    logic        hold_enable;
    logic        hold_clk;
    logic [9:0]  temp_hold;
    logic [7:0]  droop_hold;
    logic        toggle;
    logic        toggle_sync;
    logic        toggle_last;
    logic        update;
    logic        value_enable;
    logic        value_clk;
    logic        arrived;
    logic [9:0]  temp_value;
    logic [7:0]  droop_value;

    assign sensor_enable = ~ref_rst;

    // Ref side: capture
    always_ff @(posedge ref_clk) begin
        temp_capture  <= temp_code;
        droop_capture <= droop_code;
    end

    // A ref reset may flip the toggle without a new hold value, which only repeats the last copy
    always_ff @(posedge ref_clk) begin
        if (ref_rst) begin
            phase  <= '0;
            toggle <= 1'b0;
        end else begin
            phase  <= phase + 2'd1;
            toggle <= toggle ^ hold_enable;
        end
    end

    // Ref side: hold
    assign hold_enable = ~ref_rst & (phase == 2'd3);

    rfl_clock_gate u_hold_gate (
        .clk         (ref_clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        temp_hold  <= temp_capture;
        droop_hold <= droop_capture;
    end

    // Ring side: toggle detection
    rfl_sync u_toggle_sync (
        .clk (ring_clk),
        .d   (toggle),
        .q   (toggle_sync)
    );

    always_ff @(posedge ring_clk) begin
        toggle_last <= toggle_sync;
    end

    assign update = toggle_sync != toggle_last;

    // Ring side: SENSOR value
    assign value_enable = ring_rst | update;

    rfl_clock_gate u_value_gate (
        .clk         (ring_clk),
        .enable      (value_enable),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
        if (ring_rst) begin
            arrived     <= 1'b0;
            temp_value  <= '0;
            droop_value <= '0;
        end else begin
            arrived     <= 1'b1;
            temp_value  <= temp_hold;
            droop_value <= droop_hold;
        end
    end

    assign sensor_value = {arrived, 7'd0, droop_value, 6'd0, temp_value};

endmodule
